// Per-source macro read data is used only two cycles after a read, by the data stage of a cell, by the
// snapshot capture and by the compare stage of the BIST engines, so a read added in an idle cycle reaches
// no register and no verdict. vrd_code in a cycle without vrd_valid is left out, because the interface
// manual gives it no meaning there. Modes are held steady over the access, as for the counter macros.
//
// With rst_n low for at least three cycles, the top never samples a slice's BIST result register in the
// first cycle of the slice's reset, and from the second cycle on the engines' results are clear, so a result
// register cleared one cycle late is never seen.
//
// With scan_en low during a BIST run, as the interface manual requires, no engine enables a macro while
// scan_en is high, so the macro enables stay low whichever side of the multiplexer scan_en selects.
module fic_top_properties (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [15:0]   lnk_valid,
  input  logic [15:0]   lnk_sop,
  input  logic [1023:0] lnk_data,
  input  logic          lnk_tag_clear,
  input  logic          reg_req,
  input  logic          reg_we,
  input  logic [15:0]   reg_addr,
  input  logic [31:0]   reg_wdata,
  input  logic          bist_en,
  input  logic          bist_start,
  input  logic          scan_en,
  input  logic [71:0]   scan_in
);

  logic        vrd_valid;
  logic [3:0]  vrd_link;
  logic [7:0]  vrd_tag;
  logic [2:0]  vrd_code;
  logic [15:0] spray_mask;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        bist_done;
  logic        bist_fail;
  logic [71:0] scan_out;

  fic_top dut (.*);

  // A flawed variant drops one condition of a property and keeps only that property, whose proof must fail.
`ifdef FLAWED_RESET
  localparam logic [2:0] MINIMUM_RESET = 3'd1;
`else
  localparam logic [2:0] MINIMUM_RESET = 3'd3;
`endif
`ifdef FLAWED_DISTANCE
  localparam bit CHECK_READS = 1'b1;
  localparam bit CHECK_RESET = 1'b0;
  localparam bit CHECK_SCAN = 1'b0;
`elsif FLAWED_RESET
  localparam bit CHECK_READS = 1'b0;
  localparam bit CHECK_RESET = 1'b1;
  localparam bit CHECK_SCAN = 1'b0;
`elsif FLAWED_SCAN
  localparam bit CHECK_READS = 1'b0;
  localparam bit CHECK_RESET = 1'b0;
  localparam bit CHECK_SCAN = 1'b1;
`else
  localparam bit CHECK_READS = 1'b1;
  localparam bit CHECK_RESET = 1'b1;
  localparam bit CHECK_SCAN = 1'b1;
`endif

  // pins: a reset of at least three cycles first and each time, and scan_en low from a BIST start until
  // bist_done or until the reset has acted
  logic [2:0] low_cycles = '0;
  logic [2:0] settled = '0;
  logic       run_open = 1'b0;
  logic       past_rst_n;

  always_ff @(posedge clk) begin
    past_rst_n <= rst_n;
    if (rst_n)
      low_cycles <= '0;
    else if (low_cycles != 3'd7)
      low_cycles <= low_cycles + 3'd1;
    if (settled != 3'd7)
      settled <= settled + 3'd1;
    if (bist_en && bist_start)
      run_open <= 1'b1;
    else if (bist_done || low_cycles >= 3'd6)
      run_open <= 1'b0;
  end

  always @(*) begin
    if (settled < 3'd3)
      assume (!rst_n);
    if (settled != 3'd0 && !past_rst_n && low_cycles < MINIMUM_RESET)
      assume (!rst_n);
`ifndef FLAWED_SCAN
    if (run_open || (bist_en && bist_start))
      assume (!scan_en);
`endif
  end

  // per-source macro reads two cycles back, and modes held over the last four cycles
  logic [3:0] read_edge;
  logic [3:0] read_before;
  logic [2:0] bist_history;
  logic [2:0] scan_history;
  logic       steady;
  logic       functional;
  logic       testing;

  always_ff @(posedge clk) begin
    bist_history <= {bist_history[1:0], dut.bist_en_q};
    scan_history <= {scan_history[1:0], scan_en};
  end

  assign steady = settled == 3'd7 && dut.top_rst_n && scan_history == 3'b000 && !scan_en
                && bist_history == {3{dut.bist_en_q}};
  assign functional = CHECK_READS && steady && !dut.bist_en_q;
  assign testing = CHECK_READS && steady && dut.bist_en_q;

  for (genvar m = 0; m < 4; m++) begin : g_rf
    always_ff @(posedge clk) begin
      read_edge[m] <= dut.u_source_check.g_rf[m].u_rf.read_enable;
`ifdef FLAWED_DISTANCE
      read_before[m] <= dut.u_source_check.g_rf[m].u_rf.read_enable;
`else
      read_before[m] <= read_edge[m];
`endif
    end

    always @(posedge clk) begin
      if (testing && dut.u_source_check.g_mbist[m].u_mbist.check_compare)
        assert (read_before[m]);
    end
  end

  always @(posedge clk) begin
    if (functional && dut.u_source_check.s2_valid) begin
      for (int g = 0; g < 9; g++) begin
        if (dut.u_source_check.s2_select[g][0])
          assert (read_before[0] && read_before[2]);
        if (dut.u_source_check.s2_select[g][1])
          assert (read_before[1] && read_before[3]);
      end
    end
    if (functional && dut.u_source_check.snap_capture) begin
      if (dut.u_source_check.snap_source[7])
        assert (read_before[1] && read_before[3]);
      else
        assert (read_before[0] && read_before[2]);
    end
  end

  // BIST results around a slice reset
  logic [3:0] slice_reset_1;
  logic [3:0] slice_reset_2;

  always_ff @(posedge clk) begin
    slice_reset_1 <= ~{dut.u_slice3.local_rst_n, dut.u_slice2.local_rst_n, dut.u_slice1.local_rst_n, dut.u_slice0.local_rst_n};
    slice_reset_2 <= slice_reset_1;
  end

  always @(posedge clk) begin
    if (CHECK_RESET && settled == 3'd7) begin
      for (int k = 0; k < 4; k++)
        if (dut.top_rst_n && slice_reset_1[k])
          assert (slice_reset_2[k]);
      if (slice_reset_1[0])
        assert (dut.u_slice0.mbist_done == '0 && dut.u_slice0.mbist_fail == '0);
      if (slice_reset_1[1])
        assert (dut.u_slice1.mbist_done == '0 && dut.u_slice1.mbist_fail == '0);
      if (slice_reset_1[2])
        assert (dut.u_slice2.mbist_done == '0 && dut.u_slice2.mbist_fail == '0);
      if (slice_reset_1[3])
        assert (dut.u_slice3.mbist_done == '0 && dut.u_slice3.mbist_fail == '0);
    end
  end

  // no macro enable from an engine while scan_en is high
  for (genvar j = 0; j < 4; j++) begin : g_link
    always @(posedge clk) begin
      if (CHECK_SCAN && settled == 3'd7 && scan_en) begin
        assert (!dut.u_slice0.g_link[j].u_sram.bist_ce);
        assert (!dut.u_slice1.g_link[j].u_sram.bist_ce);
        assert (!dut.u_slice2.g_link[j].u_sram.bist_ce);
        assert (!dut.u_slice3.g_link[j].u_sram.bist_ce);
      end
    end
  end

endmodule
