`timescale 1ns / 1ps

module reset_x_tb;

  localparam int CHECK_CYCLES = 400;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          reg_req = 1'b0;
  logic [15:0]   reg_addr = '0;
  logic          vrd_valid;
  logic [3:0]    vrd_link;
  logic [7:0]    vrd_tag;
  logic [2:0]    vrd_code;
  logic [15:0]   spray_mask;
  logic          reg_ack;
  logic [31:0]   reg_rdata;
  logic          bist_done;
  logic          bist_fail;
  logic [71:0]   scan_out;

  fic_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .lnk_valid     (16'h0000),
    .lnk_sop       (16'h0000),
    .lnk_data      ('0),
    .lnk_tag_clear (1'b0),
    .vrd_valid     (vrd_valid),
    .vrd_link      (vrd_link),
    .vrd_tag       (vrd_tag),
    .vrd_code      (vrd_code),
    .spray_mask    (spray_mask),
    .reg_req       (reg_req),
    .reg_we        (1'b0),
    .reg_addr      (reg_addr),
    .reg_wdata     (32'h0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .bist_en       (1'b0),
    .bist_start    (1'b0),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  always #0.5 clk = ~clk;

  // a partition whose reset never arrives
`ifdef RESET_X_FAULT
  initial force dut.u_slice2.rst_n = 1'b1;
`endif

  // reads of every kind of register after reset
  localparam int READS = 16;
  logic [15:0] read_address [READS] = '{
    16'h0000, 16'h0001, 16'h0002, 16'h0003, 16'h0004, 16'h0005, 16'h0006, 16'h0009,
    16'h0010, 16'h001F, 16'h4000, 16'h5002, 16'h6003, 16'h7001, 16'h4800, 16'h7FFF
  };

  int reset_cycles = 320;
  int cycle = 0;
  int unknown = 0;
  int reads_done = 0;

  task automatic check(string name, logic [127:0] value);
    if ($isunknown(value)) begin
      if (unknown < 10)
        $display("cycle %0d after release: %s is %0h", cycle, name, value);
      unknown++;
    end
  endtask

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    repeat (reset_cycles) @(posedge clk);
    rst_n <= 1'b1;

    for (cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      check("vrd_valid", vrd_valid);
      check("vrd_link", vrd_link);
      check("vrd_tag", vrd_tag);
      check("vrd_code", vrd_code);
      check("spray_mask", spray_mask);
      check("reg_ack", reg_ack);
      check("bist_done", bist_done);
      check("bist_fail", bist_fail);
      check("scan_out", scan_out);
      if (reg_ack === 1'b1) begin
        check($sformatf("reg_rdata of 0x%h", reg_addr), reg_rdata);
        $display("cycle %0d after release: read 0x%h = 0x%h", cycle, reg_addr, reg_rdata);
        reads_done++;
        reg_req = 1'b0;
      end else if (!reg_req && cycle >= 8 && reads_done < READS) begin
        reg_addr = read_address[reads_done];
        reg_req = 1'b1;
      end
    end

    if (reads_done < READS)
      $display("%0d of %0d register reads acknowledged", reads_done, READS);
    if (unknown > 0 || reads_done < READS)
      $fatal(1, "reset x: %0d unknown values after a reset of %0d cycles", unknown, reset_cycles);
    $display("reset x: %0d cycles and %0d register reads after a reset of %0d cycles, no unknown output",
             CHECK_CYCLES, reads_done, reset_cycles);
    $finish;
  end

endmodule
