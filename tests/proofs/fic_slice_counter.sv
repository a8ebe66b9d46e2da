// reg_busy of the counter unit never decides whether an access starts: while it is set, the pipeline stages
// of the access or its reg_done hold the port anyway.
//
// Counter macro read data is used only two cycles after a read, by the modify stage of the counter unit
// (unless it forwards) and by the compare stage of the BIST engine, so a read added in an idle cycle reaches
// nothing. The unit is judged in functional mode and the engine in BIST mode, each with bist_en steady over
// the access. In the other mode the far side of the multiplexer owns the macro, counter reads answer 0, and
// a reset must follow BIST mode before the words mean anything.
module fic_slice_counter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   lnk_valid,
  input  logic [3:0]   lnk_sop,
  input  logic [255:0] lnk_data,
  input  logic         tag_clear,
  input  logic         dsc_ready,
  input  logic         res_valid,
  input  logic [1:0]   res_link,
  input  logic [7:0]   res_src,
  input  logic [2:0]   res_code,
  input  logic         sreg_req,
  input  logic         sreg_we,
  input  logic [11:0]  sreg_addr,
  input  logic [31:0]  sreg_wdata,
  input  logic         bist_en,
  input  logic         bist_start,
  input  logic         scan_en,
  input  logic [15:0]  scan_in
);

  logic        dsc_valid;
  logic [1:0]  dsc_link;
  logic [7:0]  dsc_tag;
  logic [7:0]  dsc_src;
  logic [15:0] dsc_seq;
  logic [1:0]  dsc_stat;
  logic        sreg_ack;
  logic [31:0] sreg_rdata;
  logic        bist_done;
  logic [3:0]  bist_fail;
  logic [15:0] scan_out;

  fic_slice dut (.*);

  // slice register bus as fic_top_regs drives it
  logic        started = 1'b0;
  logic        past_req;
  logic        past_ack;
  logic        past_we;
  logic [11:0] past_addr;
  logic [31:0] past_wdata;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    past_req <= sreg_req;
    past_ack <= sreg_ack;
    past_we <= sreg_we;
    past_addr <= sreg_addr;
    past_wdata <= sreg_wdata;
  end

  always @(*) begin
    if (!started)
      assume (!rst_n);
    if (started && past_req && !past_ack)
      assume (sreg_req && sreg_we == past_we && sreg_addr == past_addr && sreg_wdata == past_wdata);
    if (started && past_ack)
      assume (!sreg_req);
    assume (!scan_en);
  end

  // macro reads of each link two cycles back, and bist_en held over the last four cycles
  logic [3:0] read_edge;
  logic [3:0] read_before;
  logic [2:0] mode_history;
  logic [2:0] settled = '0;
  logic       mode_steady;

  always_ff @(posedge clk) begin
    mode_history <= {mode_history[1:0], bist_en};
    if (settled != 3'd4)
      settled <= settled + 3'd1;
  end

  assign mode_steady = settled == 3'd4 && mode_history == {3{bist_en}} && dut.local_rst_n;

  for (genvar j = 0; j < 4; j++) begin : g_link
    always_ff @(posedge clk) begin
      read_edge[j] <= dut.g_link[j].u_sram.ce;
    // a flawed variant drops one condition of a property, and its proof must fail
`ifdef FLAWED_DISTANCE
      read_before[j] <= dut.g_link[j].u_sram.ce;
`else
      read_before[j] <= read_edge[j];
`endif
    end

    always @(posedge clk) begin
      if (started)
        assert (!(dut.g_link[j].u_counters.reg_busy && dut.g_link[j].u_counters.slot_free
                  && !dut.g_link[j].u_counters.capture_valid && !dut.g_link[j].u_counters.buffer_valid
                  && dut.g_link[j].u_counters.reg_req
`ifndef FLAWED_BUSY
                  && !dut.g_link[j].u_counters.reg_done
`endif
                  ));
      if (mode_steady && !bist_en && dut.g_link[j].u_counters.modify_valid && !dut.g_link[j].u_counters.modify_forward)
        assert (read_before[j]);
      if (mode_steady && bist_en && dut.g_link[j].u_mbist.check_compare)
        assert (read_before[j]);
    end
  end

endmodule
