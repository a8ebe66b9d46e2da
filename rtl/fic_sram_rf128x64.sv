// kept as its own level so that synthesis cannot pull other logic into the
// single mux level in front of the macro
(* keep_hierarchy *)
module fic_sram_rf128x64 (
  input  logic        clk,

  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,

  input  logic        aux_rsel,
  input  logic        aux_ren,
  input  logic [6:0]  aux_raddr,
  input  logic        aux_wsel,
  input  logic        aux_wen,
  input  logic [6:0]  aux_waddr,
  input  logic [63:0] aux_wdata
);

  logic        read_enable;
  logic [6:0]  read_address;
  logic        write_enable;
  logic [6:0]  write_address;
  logic [63:0] write_data;

  // scan_en is folded into aux_rsel and aux_ren by the caller, because gating
  // it here would add a second level on the functional enable
  assign read_enable = aux_rsel ? aux_ren : ren;
  assign read_address = aux_rsel ? aux_raddr : raddr;

  assign write_enable = aux_wsel ? aux_wen : wen;
  assign write_address = aux_wsel ? aux_waddr : waddr;
  assign write_data = aux_wsel ? aux_wdata : wdata;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
