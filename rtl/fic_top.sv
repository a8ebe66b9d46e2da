module fic_top (
  input  logic          clk,
  input  logic          rst_n,

  input  logic [15:0]   lnk_valid,
  input  logic [15:0]   lnk_sop,
  input  logic [1023:0] lnk_data,
  input  logic          lnk_tag_clear,

  output logic          vrd_valid,
  output logic [3:0]    vrd_link,
  output logic [7:0]    vrd_tag,
  output logic [2:0]    vrd_code,

  output logic [15:0]   spray_mask,

  input  logic          reg_req,
  input  logic          reg_we,
  input  logic [15:0]   reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,

  input  logic          bist_en,
  input  logic          bist_start,
  output logic          bist_done,
  output logic          bist_fail,

  input  logic          scan_en,
  input  logic [71:0]   scan_in,
  output logic [71:0]   scan_out
);

  logic             sync_rst_n;
  logic             top_rst_n;
  logic [3:0]       slice_rst_n;
  logic             tag_clear;

  logic [3:0]       dsc_valid;
  logic [3:0]       dsc_ready;
  logic [3:0][1:0]  dsc_link;
  logic [3:0][7:0]  dsc_tag;
  logic [3:0][7:0]  dsc_src;
  logic [3:0][15:0] dsc_seq;
  logic [3:0][1:0]  dsc_stat;

  logic [3:0]       head_valid;
  logic [3:0][35:0] head_word;
  logic [3:0]       pop;

  logic             iss_valid;
  logic [3:0]       iss_link;
  logic [7:0]       iss_tag;
  logic [7:0]       iss_src;
  logic [15:0]      iss_seq;
  logic [1:0]       iss_stat;

  logic             rsl_valid;
  logic [3:0]       rsl_link;
  logic [7:0]       rsl_tag;
  logic [7:0]       rsl_src;
  logic [2:0]       rsl_code;

  logic [3:0]       res_valid;
  logic [3:0][1:0]  res_link;
  logic [3:0][7:0]  res_src;
  logic [3:0][2:0]  res_code;

  logic [3:0]       sreg_req;
  logic             sreg_we;
  logic [11:0]      sreg_addr;
  logic [31:0]      sreg_wdata;
  logic [3:0]       sreg_ack;
  logic [3:0][31:0] sreg_rdata;

  logic [15:0][7:0] streak;
  logic [15:0]      restore;
  logic [7:0]       threshold;

  logic             bist_en_q;
  logic             bist_start_q;
  logic [3:0]       slice_bist_done;
  logic [3:0][3:0]  slice_bist_fail;
  logic             rf_bist_done;
  logic [3:0]       rf_bist_fail;
  logic [19:0]      bist_fail_bits;

  logic             snap_start;
  logic [7:0]       snap_src;
  logic             snap_pending;
  logic             snap_done;
  logic             snap_hold;
  logic [63:0]      snap_window;
  logic [63:0]      snap_state;

  // reset synchronizer and distribution
  fic_reset_sync u_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .rst_n       (sync_rst_n)
  );

  always_ff @(posedge clk) begin
    top_rst_n <= sync_rst_n;
    slice_rst_n <= {4{sync_rst_n}};
  end

  // tag clear, aligned with the link input registers of the slices
  always_ff @(posedge clk) begin
    tag_clear <= lnk_tag_clear;
  end

  // slices
  fic_slice u_slice0 (
    .clk        (clk),
    .rst_n      (slice_rst_n[0]),
    .lnk_valid  (lnk_valid[3:0]),
    .lnk_sop    (lnk_sop[3:0]),
    .lnk_data   (lnk_data[255:0]),
    .tag_clear  (tag_clear),
    .dsc_valid  (dsc_valid[0]),
    .dsc_ready  (dsc_ready[0]),
    .dsc_link   (dsc_link[0]),
    .dsc_tag    (dsc_tag[0]),
    .dsc_src    (dsc_src[0]),
    .dsc_seq    (dsc_seq[0]),
    .dsc_stat   (dsc_stat[0]),
    .res_valid  (res_valid[0]),
    .res_link   (res_link[0]),
    .res_src    (res_src[0]),
    .res_code   (res_code[0]),
    .sreg_req   (sreg_req[0]),
    .sreg_we    (sreg_we),
    .sreg_addr  (sreg_addr),
    .sreg_wdata (sreg_wdata),
    .sreg_ack   (sreg_ack[0]),
    .sreg_rdata (sreg_rdata[0]),
    .bist_en    (bist_en_q),
    .bist_start (bist_start_q),
    .bist_done  (slice_bist_done[0]),
    .bist_fail  (slice_bist_fail[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:0]),
    .scan_out   (scan_out[15:0])
  );

  fic_slice u_slice1 (
    .clk        (clk),
    .rst_n      (slice_rst_n[1]),
    .lnk_valid  (lnk_valid[7:4]),
    .lnk_sop    (lnk_sop[7:4]),
    .lnk_data   (lnk_data[511:256]),
    .tag_clear  (tag_clear),
    .dsc_valid  (dsc_valid[1]),
    .dsc_ready  (dsc_ready[1]),
    .dsc_link   (dsc_link[1]),
    .dsc_tag    (dsc_tag[1]),
    .dsc_src    (dsc_src[1]),
    .dsc_seq    (dsc_seq[1]),
    .dsc_stat   (dsc_stat[1]),
    .res_valid  (res_valid[1]),
    .res_link   (res_link[1]),
    .res_src    (res_src[1]),
    .res_code   (res_code[1]),
    .sreg_req   (sreg_req[1]),
    .sreg_we    (sreg_we),
    .sreg_addr  (sreg_addr),
    .sreg_wdata (sreg_wdata),
    .sreg_ack   (sreg_ack[1]),
    .sreg_rdata (sreg_rdata[1]),
    .bist_en    (bist_en_q),
    .bist_start (bist_start_q),
    .bist_done  (slice_bist_done[1]),
    .bist_fail  (slice_bist_fail[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[31:16]),
    .scan_out   (scan_out[31:16])
  );

  fic_slice u_slice2 (
    .clk        (clk),
    .rst_n      (slice_rst_n[2]),
    .lnk_valid  (lnk_valid[11:8]),
    .lnk_sop    (lnk_sop[11:8]),
    .lnk_data   (lnk_data[767:512]),
    .tag_clear  (tag_clear),
    .dsc_valid  (dsc_valid[2]),
    .dsc_ready  (dsc_ready[2]),
    .dsc_link   (dsc_link[2]),
    .dsc_tag    (dsc_tag[2]),
    .dsc_src    (dsc_src[2]),
    .dsc_seq    (dsc_seq[2]),
    .dsc_stat   (dsc_stat[2]),
    .res_valid  (res_valid[2]),
    .res_link   (res_link[2]),
    .res_src    (res_src[2]),
    .res_code   (res_code[2]),
    .sreg_req   (sreg_req[2]),
    .sreg_we    (sreg_we),
    .sreg_addr  (sreg_addr),
    .sreg_wdata (sreg_wdata),
    .sreg_ack   (sreg_ack[2]),
    .sreg_rdata (sreg_rdata[2]),
    .bist_en    (bist_en_q),
    .bist_start (bist_start_q),
    .bist_done  (slice_bist_done[2]),
    .bist_fail  (slice_bist_fail[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[47:32]),
    .scan_out   (scan_out[47:32])
  );

  fic_slice u_slice3 (
    .clk        (clk),
    .rst_n      (slice_rst_n[3]),
    .lnk_valid  (lnk_valid[15:12]),
    .lnk_sop    (lnk_sop[15:12]),
    .lnk_data   (lnk_data[1023:768]),
    .tag_clear  (tag_clear),
    .dsc_valid  (dsc_valid[3]),
    .dsc_ready  (dsc_ready[3]),
    .dsc_link   (dsc_link[3]),
    .dsc_tag    (dsc_tag[3]),
    .dsc_src    (dsc_src[3]),
    .dsc_seq    (dsc_seq[3]),
    .dsc_stat   (dsc_stat[3]),
    .res_valid  (res_valid[3]),
    .res_link   (res_link[3]),
    .res_src    (res_src[3]),
    .res_code   (res_code[3]),
    .sreg_req   (sreg_req[3]),
    .sreg_we    (sreg_we),
    .sreg_addr  (sreg_addr),
    .sreg_wdata (sreg_wdata),
    .sreg_ack   (sreg_ack[3]),
    .sreg_rdata (sreg_rdata[3]),
    .bist_en    (bist_en_q),
    .bist_start (bist_start_q),
    .bist_done  (slice_bist_done[3]),
    .bist_fail  (slice_bist_fail[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[63:48]),
    .scan_out   (scan_out[63:48])
  );

  assign scan_out[71:64] = 8'h00;

  // input buffers and top merge
  for (genvar k = 0; k < 4; k++) begin : g_buffer
    fic_top_buffer u_buffer (
      .clk        (clk),
      .rst_n      (top_rst_n),
      .flush      (tag_clear),
      .dsc_valid  (dsc_valid[k]),
      .dsc_ready  (dsc_ready[k]),
      .dsc_word   ({dsc_link[k], dsc_tag[k], dsc_src[k], dsc_seq[k], dsc_stat[k]}),
      .head_valid (head_valid[k]),
      .head_word  (head_word[k]),
      .pop        (pop[k])
    );
  end

  // the snapshot takes one issue slot when its half's read port stays busy
  fic_top_merge u_merge (
    .clk        (clk),
    .rst_n      (top_rst_n),
    .head_valid (head_valid & {4{~snap_hold}}),
    .head_word  (head_word),
    .pop        (pop),
    .iss_valid  (iss_valid),
    .iss_link   (iss_link),
    .iss_tag    (iss_tag),
    .iss_src    (iss_src),
    .iss_seq    (iss_seq),
    .iss_stat   (iss_stat)
  );

  // per-source check
  fic_source_check u_source_check (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .scan_en      (scan_en),
    .bist_en      (bist_en_q),
    .bist_start   (bist_start_q),
    .bist_done    (rf_bist_done),
    .bist_fail    (rf_bist_fail),
    .iss_valid    (iss_valid),
    .iss_link     (iss_link),
    .iss_tag      (iss_tag),
    .iss_src      (iss_src),
    .iss_seq      (iss_seq),
    .iss_stat     (iss_stat),
    .tag_clear    (tag_clear),
    .rsl_valid    (rsl_valid),
    .rsl_link     (rsl_link),
    .rsl_tag      (rsl_tag),
    .rsl_src      (rsl_src),
    .rsl_code     (rsl_code),
    .snap_start   (snap_start),
    .snap_src     (snap_src),
    .snap_pending (snap_pending),
    .snap_done    (snap_done),
    .snap_hold    (snap_hold),
    .snap_window  (snap_window),
    .snap_state   (snap_state)
  );

  // verdict output register
  always_ff @(posedge clk) begin
    if (!top_rst_n)
      vrd_valid <= 1'b0;
    else
      vrd_valid <= rsl_valid;
  end

  always_ff @(posedge clk) begin
    vrd_link <= rsl_link;
    vrd_tag <= rsl_tag;
    vrd_code <= rsl_code;
  end

  // result return, one register per slice
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (!top_rst_n)
        res_valid[k] <= 1'b0;
      else
        res_valid[k] <= rsl_valid && rsl_link[3:2] == 2'(k);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      res_link[k] <= rsl_link[1:0];
      res_src[k] <= rsl_src;
      res_code[k] <= rsl_code;
    end
  end

  // streaks and spray mask
  fic_top_streak u_streak (
    .clk        (clk),
    .rst_n      (top_rst_n),
    .rsl_valid  (rsl_valid),
    .rsl_link   (rsl_link),
    .rsl_code   (rsl_code),
    .threshold  (threshold),
    .restore    (restore),
    .streak     (streak),
    .spray_mask (spray_mask)
  );

  // register port
  fic_top_regs u_regs (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .sreg_req       (sreg_req),
    .sreg_we        (sreg_we),
    .sreg_addr      (sreg_addr),
    .sreg_wdata     (sreg_wdata),
    .sreg_ack       (sreg_ack),
    .sreg_rdata     (sreg_rdata),
    .spray_mask     (spray_mask),
    .streak         (streak),
    .restore        (restore),
    .threshold      (threshold),
    .bist_en        (bist_en_q),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .bist_fail_bits (bist_fail_bits),
    .snap_start     (snap_start),
    .snap_src       (snap_src),
    .snap_pending   (snap_pending),
    .snap_done      (snap_done),
    .snap_window    (snap_window),
    .snap_state     (snap_state)
  );

  // memory BIST control
  fic_top_bist u_bist (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .bist_en_pin    (bist_en),
    .bist_start_pin (bist_start),
    .bist_en        (bist_en_q),
    .bist_start     (bist_start_q),
    .slice_done     (slice_bist_done),
    .slice_fail     (slice_bist_fail),
    .rf_done        (rf_bist_done),
    .rf_fail        (rf_bist_fail),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .fail_bits      (bist_fail_bits)
  );

endmodule
