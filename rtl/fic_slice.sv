module fic_slice #(
  parameter int DESC_DEPTH = 9
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   lnk_valid,
  input  logic [3:0]   lnk_sop,
  input  logic [255:0] lnk_data,
  input  logic         tag_clear,
  output logic         dsc_valid,
  input  logic         dsc_ready,
  output logic [1:0]   dsc_link,
  output logic [7:0]   dsc_tag,
  output logic [7:0]   dsc_src,
  output logic [15:0]  dsc_seq,
  output logic [1:0]   dsc_stat,
  input  logic         res_valid,
  input  logic [1:0]   res_link,
  input  logic [7:0]   res_src,
  input  logic [2:0]   res_code,
  input  logic         sreg_req,
  input  logic         sreg_we,
  input  logic [11:0]  sreg_addr,
  input  logic [31:0]  sreg_wdata,
  output logic         sreg_ack,
  output logic [31:0]  sreg_rdata,
  input  logic         bist_en,
  input  logic         bist_start,
  output logic         bist_done,
  output logic [3:0]   bist_fail,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // a drained queue, the dsc register, the top's two buffer entries and one new cell reach a
  // counter unit back to back (DESC_DEPTH + 4 results), and one register access may hold the port
  localparam int RESULT_DEPTH = DESC_DEPTH / 2 + 3;

  logic        local_rst_n;

  logic        desc_valid [4];
  logic [7:0]  desc_tag [4];
  logic [7:0]  desc_src [4];
  logic [15:0] desc_seq [4];
  logic [1:0]  desc_stat [4];

  logic [3:0]  queue_valid;
  logic [33:0] queue_data [4];
  logic [3:0]  queue_pop;

  logic [15:0] frame_errors [4];
  logic [15:0] dropped_beats [4];
  logic [15:0] overflow_count [4];
  logic [3:0]  overflow_seen;
  logic [7:0]  next_tag [4];
  logic [3:0]  cell_open;
  logic [3:0]  frame_errors_we;
  logic [3:0]  dropped_beats_we;
  logic [3:0]  overflow_we;

  logic [3:0]  counter_req;
  logic [3:0]  counter_done;
  logic [31:0] counter_rdata [4];

  logic [3:0]  mbist_done;
  logic [3:0]  mbist_fail;
  logic        mbist_start;

  assign mbist_start = bist_en && bist_start;

  // the reset pin has half a period left after the top's budget, so it is registered before it fans out
  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // per link: receive, queue, counters and their macro
  for (genvar j = 0; j < 4; j++) begin : g_link
    logic        mem_ce;
    logic        mem_we;
    logic [7:0]  mem_addr;
    logic [63:0] mem_wdata;
    logic [63:0] mem_rdata;
    logic        test_ce;
    logic        test_we;
    logic [7:0]  test_addr;
    logic [63:0] test_wdata;

    fic_link_rx u_rx (
      .clk             (clk),
      .rst_n           (local_rst_n),
      .bist_en         (bist_en),
      .tag_clear       (tag_clear),
      .lnk_valid       (lnk_valid[j]),
      .lnk_sop         (lnk_sop[j]),
      .lnk_data        (lnk_data[64*j +: 64]),
      .desc_valid      (desc_valid[j]),
      .desc_tag        (desc_tag[j]),
      .desc_src        (desc_src[j]),
      .desc_seq        (desc_seq[j]),
      .desc_stat       (desc_stat[j]),
      .frame_errors_we (frame_errors_we[j]),
      .dropped_beats_we(dropped_beats_we[j]),
      .reg_wdata       (sreg_wdata[15:0]),
      .frame_errors    (frame_errors[j]),
      .dropped_beats   (dropped_beats[j]),
      .next_tag        (next_tag[j]),
      .cell_open       (cell_open[j])
    );

    fic_desc_queue #(
      .DEPTH(DESC_DEPTH),
      .WIDTH(34)
    ) u_queue (
      .clk           (clk),
      .rst_n         (local_rst_n),
      .write_valid   (desc_valid[j]),
      .write_data    ({desc_tag[j], desc_src[j], desc_seq[j], desc_stat[j]}),
      .read_valid    (queue_valid[j]),
      .read_data     (queue_data[j]),
      .read_pop      (queue_pop[j]),
      .flush         (tag_clear),
      .overflow_we   (overflow_we[j]),
      .reg_wdata     (sreg_wdata[16:0]),
      .overflow_count(overflow_count[j]),
      .overflow_seen (overflow_seen[j])
    );

    fic_counter_unit #(
      .BUFFER_DEPTH(RESULT_DEPTH)
    ) u_counters (
      .clk         (clk),
      .rst_n       (local_rst_n),
      .result_valid(res_valid && (res_link == 2'(j))),
      .result_src  (res_src),
      .result_code (res_code),
      .reg_req     (counter_req[j]),
      .reg_we      (sreg_we),
      .reg_addr    (sreg_addr[8:0]),
      .reg_wdata   (sreg_wdata),
      .reg_done    (counter_done[j]),
      .reg_rdata   (counter_rdata[j]),
      .mem_ce      (mem_ce),
      .mem_we      (mem_we),
      .mem_addr    (mem_addr),
      .mem_wdata   (mem_wdata),
      .mem_rdata   (mem_rdata)
    );

    fic_mbist #(
      .ADDR_BITS(8)
    ) u_mbist (
      .clk      (clk),
      .rst_n    (local_rst_n),
      .start    (mbist_start),
      .done     (mbist_done[j]),
      .fail     (mbist_fail[j]),
      .mem_ce   (test_ce),
      .mem_we   (test_we),
      .mem_addr (test_addr),
      .mem_wdata(test_wdata),
      .mem_rdata(mem_rdata)
    );

    fic_sram_sp256x64 u_sram (
      .clk       (clk),
      .scan_en   (scan_en),
      .bist_en   (bist_en),
      .func_ce   (mem_ce),
      .func_we   (mem_we),
      .func_addr (mem_addr),
      .func_wdata(mem_wdata),
      .bist_ce   (test_ce),
      .bist_we   (test_we),
      .bist_addr (test_addr),
      .bist_wdata(test_wdata),
      .rdata     (mem_rdata)
    );
  end

  // slice merge
  fic_slice_merge u_merge (
    .clk        (clk),
    .rst_n      (local_rst_n),
    .flush      (tag_clear),
    .queue_valid(queue_valid),
    .queue_data (queue_data),
    .queue_pop  (queue_pop),
    .dsc_valid  (dsc_valid),
    .dsc_ready  (dsc_ready),
    .dsc_link   (dsc_link),
    .dsc_tag    (dsc_tag),
    .dsc_src    (dsc_src),
    .dsc_seq    (dsc_seq),
    .dsc_stat   (dsc_stat)
  );

  // register decode
  fic_slice_regs u_regs (
    .clk             (clk),
    .rst_n           (local_rst_n),
    .bist_en         (bist_en),
    .sreg_req        (sreg_req),
    .sreg_we         (sreg_we),
    .sreg_addr       (sreg_addr),
    .sreg_ack        (sreg_ack),
    .sreg_rdata      (sreg_rdata),
    .frame_errors    (frame_errors),
    .dropped_beats   (dropped_beats),
    .overflow_count  (overflow_count),
    .overflow_seen   (overflow_seen),
    .next_tag        (next_tag),
    .cell_open       (cell_open),
    .frame_errors_we (frame_errors_we),
    .dropped_beats_we(dropped_beats_we),
    .overflow_we     (overflow_we),
    .counter_req     (counter_req),
    .counter_done    (counter_done),
    .counter_rdata   (counter_rdata)
  );

  // bist result
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= 4'b0000;
    end else begin
      bist_done <= &mbist_done;
      bist_fail <= mbist_fail;
    end
  end

  // chains are stitched in the layout
  assign scan_out = 16'h0000;

endmodule
