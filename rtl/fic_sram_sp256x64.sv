module fic_sram_sp256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        bist_en,
  input  logic        func_ce,
  input  logic        func_we,
  input  logic [7:0]  func_addr,
  input  logic [63:0] func_wdata,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_wdata,
  output logic [63:0] rdata
);

  logic        bist_select;
  logic        ce;
  logic        we;
  logic [7:0]  addr;
  logic [63:0] wdata;

  // scan_en steers the mux to the functional side and gates that side's enable,
  // so the macro pins see one mux level from either source
  assign bist_select = bist_en && !scan_en;
  assign ce = bist_select ? bist_ce : (func_ce && !scan_en);
  assign we = bist_select ? bist_we : func_we;
  assign addr = bist_select ? bist_addr : func_addr;
  assign wdata = bist_select ? bist_wdata : func_wdata;

  fakeram_256x64 u_macro (
    .clk    (clk),
    .ce_in  (ce),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
