module fic_source_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bist_en,
  input  logic        bist_start,
  output logic        bist_done,
  output logic [3:0]  bist_fail,

  input  logic        iss_valid,
  input  logic [3:0]  iss_link,
  input  logic [7:0]  iss_tag,
  input  logic [7:0]  iss_src,
  input  logic [15:0] iss_seq,
  input  logic [1:0]  iss_stat,
  input  logic        tag_clear,

  output logic        rsl_valid,
  output logic [3:0]  rsl_link,
  output logic [7:0]  rsl_tag,
  output logic [7:0]  rsl_src,
  output logic [2:0]  rsl_code,

  input  logic        snap_start,
  input  logic [7:0]  snap_src,
  output logic        snap_pending,
  output logic        snap_done,
  output logic        snap_hold,
  output logic [63:0] snap_window,
  output logic [63:0] snap_state
);

  // read stage
  logic        s1_valid;
  logic [3:0]  s1_link;
  logic [7:0]  s1_tag;
  logic [7:0]  s1_src;
  logic [15:0] s1_seq;
  logic [1:0]  s1_stat;

  always_ff @(posedge clk) begin
    if (!rst_n)
      s1_valid <= 1'b0;
    else
      s1_valid <= iss_valid & ~bist_en & ~tag_clear;
  end

  always_ff @(posedge clk) begin
    s1_link <= iss_link;
    s1_tag <= iss_tag;
    s1_src <= iss_src;
    s1_seq <= iss_seq;
    s1_stat <= iss_stat;
  end

  // data stage
  logic        s2_valid;
  logic        s2_write;
  logic [3:0]  s2_link;
  logic [7:0]  s2_tag;
  logic [7:0]  s2_src;
  logic [15:0] s2_seq;
  logic [15:0] s2_seq_next;
  logic [9:0]  s2_seq_high_up;
  logic [9:0]  s2_seq_high_down;
  logic [1:0]  s2_stat;
  logic [8:0][4:0] s2_select;

  logic [1:0][63:0] rf_window;
  logic [1:0][63:0] rf_state;
  logic [1:0][63:0] rd_window;
  logic [1:0][63:0] rd_state;

  // result and history stages
  logic        s3_valid;
  logic        s3_write;
  logic        s3_write_lo;
  logic        s3_write_hi;
  logic [3:0]  s3_link;
  logic [7:0]  s3_tag;
  logic [7:0]  s3_src;
  logic [2:0]  s3_code;
  logic [63:0] s3_window;
  logic [63:0] s3_state;

  logic        h1_write;
  logic [7:0]  h1_src;
  logic [63:0] h1_window;
  logic [63:0] h1_state;

  logic [63:0] h2_window;
  logic [63:0] h2_state;

  // forward selects, one cycle ahead of their use
  logic match0;
  logic match1;
  logic match2;
  logic [4:0] select;

  assign match0 = s2_write & (s2_src == s1_src);
  assign match1 = s3_write & (s3_src == s1_src);
  assign match2 = h1_write & (h1_src == s1_src);

  assign select[0] = ~match0 & ~match1 & ~match2 & ~s1_src[7];
  assign select[1] = ~match0 & ~match1 & ~match2 & s1_src[7];
  assign select[2] = match0;
  assign select[3] = ~match0 & match1;
  assign select[4] = ~match0 & ~match1 & match2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_write <= 1'b0;
    end else begin
      s2_valid <= s1_valid & ~tag_clear;
      s2_write <= s1_valid & ~|s1_stat & ~tag_clear;
    end
  end

  always_ff @(posedge clk) begin
    s2_link <= s1_link;
    s2_tag <= s1_tag;
    s2_src <= s1_src;
    s2_seq <= s1_seq;
    s2_seq_next <= s1_seq + 16'd1;
    s2_seq_high_up <= s1_seq[15:6] + 10'd1;
    s2_seq_high_down <= s1_seq[15:6] - 10'd1;
    s2_stat <= s1_stat;
  end

  // Nine copies of the select, one per 16 bits of each word and one for the code,
  // bound the fan-out on the update path. Keep stops synthesis merging them.
  for (genvar g = 0; g < 9; g++) begin : g_select
    (* keep *)
    always_ff @(posedge clk) begin
      s2_select[g] <= select;
    end
  end

  // nothing but wires from the macro outputs to these registers
  always_ff @(posedge clk) begin
    rd_window <= rf_window;
    rd_state <= rf_state;
  end

  // update
  logic [2:0]  code;
  logic [63:0] window_new;
  logic [63:0] state_new;

  fic_source_update u_update (
    .select        (s2_select),
    .windows       ({h2_window, h1_window, s3_window, rd_window[1], rd_window[0]}),
    .states        ({h2_state, h1_state, s3_state, rd_state[1], rd_state[0]}),
    .seq           (s2_seq),
    .seq_next      (s2_seq_next),
    .seq_high_up   (s2_seq_high_up),
    .seq_high_down (s2_seq_high_down),
    .stat          (s2_stat),
    .code          (code),
    .window_new    (window_new),
    .state_new     (state_new)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_write <= 1'b0;
      s3_write_lo <= 1'b0;
      s3_write_hi <= 1'b0;
      h1_write <= 1'b0;
    end else begin
      s3_valid <= s2_valid & ~tag_clear;
      s3_write <= s2_write & ~tag_clear;
      s3_write_lo <= s2_write & ~s2_src[7] & ~tag_clear;
      s3_write_hi <= s2_write & s2_src[7] & ~tag_clear;
      h1_write <= s3_write & ~tag_clear;
    end
  end

  always_ff @(posedge clk) begin
    s3_link <= s2_link;
    s3_tag <= s2_tag;
    s3_src <= s2_src;
    s3_code <= code;
    s3_window <= window_new;
    s3_state <= state_new;
    h1_src <= s3_src;
    h1_window <= s3_window;
    h1_state <= s3_state;
    h2_window <= h1_window;
    h2_state <= h1_state;
  end

  // a tag clear voids every cell in the pipeline: no verdict, no write
  assign rsl_valid = s3_valid & ~tag_clear;
  assign rsl_link = s3_link;
  assign rsl_tag = s3_tag;
  assign rsl_src = s3_src;
  assign rsl_code = s3_code;

  // snapshot
  //
  // The snapshot takes its words in one of three ways, each of which holds
  // every cell issued up to the cycle after the request. It reads the half's
  // port in a cycle in which the issue register holds no good cell of that
  // half and no good cell of the source is in flight. It takes the new words
  // of a good cell of the source in the result register once it has been
  // pending for three cycles. After SNAP_WAIT cycles with neither, it holds
  // the top merge for one cycle, which frees the port in the next.
  //
  // At full rate the merge can repay a held cycle only in a cycle in which it
  // has nothing to issue, so at most SNAP_SLOTS holds are taken between two
  // such cycles. Past that the snapshot waits for the idle cycle, whose free
  // port serves the read.
  localparam int SNAP_WAIT = 16;
  localparam int SNAP_SLOTS = 8;

  logic [7:0] snap_source;
  logic       snap_request;
  logic       snap_read;
  logic       snap_busy;
  logic       snap_hazard;
  logic       snap_port_busy;
  logic       snap_in_flight;
  logic       snap_forward;
  logic       snap_steal;
  logic       snap_stolen;
  logic [4:0] snap_wait;
  logic       snap_hold_last;
  logic       merge_idle;
  logic [3:0] snap_slots;
  logic       snap_stage1;
  logic       snap_stage2;
  logic       snap_capture;
  logic [1:0] snap_read_half;

  assign snap_request = snap_start & ~bist_en;
  assign snap_busy = snap_stage1 | snap_stage2;

  // the write held in s3 lands on the same edge as the snapshot read
  assign snap_hazard = (s1_valid & ~|s1_stat & (s1_src == snap_source))
                     | (s2_write & (s2_src == snap_source))
                     | (s3_write & (s3_src == snap_source));

  // CRC and FRAME cells need no words, so their read cycle is free
  assign snap_port_busy = iss_valid & ~|iss_stat & (iss_src[7] == snap_source[7]);

  assign snap_in_flight = snap_hazard | (iss_valid & ~|iss_stat & (iss_src == snap_source));

  assign snap_read = snap_pending & ~snap_busy & ~snap_request & ~snap_hazard
                   & ~snap_port_busy;

  assign snap_forward = snap_pending & ~snap_busy & ~snap_request & ~tag_clear
                      & (snap_wait >= 5'd3) & s3_write & (s3_src == snap_source);

  // the issue register is empty after a held cycle without the merge being idle
  assign merge_idle = ~iss_valid & ~snap_hold_last;

  assign snap_steal = snap_pending & ~snap_busy & ~snap_request & ~snap_read
                    & ~snap_stolen & (snap_wait == 5'(SNAP_WAIT)) & ~snap_in_flight
                    & (snap_slots != 4'(SNAP_SLOTS));

  assign snap_read_half[0] = snap_read & ~snap_source[7];
  assign snap_read_half[1] = snap_read & snap_source[7];

  assign snap_capture = (snap_stage2 & ~snap_request) | snap_forward;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_pending <= 1'b0;
      snap_done <= 1'b0;
      snap_stage1 <= 1'b0;
      snap_stage2 <= 1'b0;
      snap_hold <= 1'b0;
      snap_hold_last <= 1'b0;
      snap_slots <= '0;
      snap_stolen <= 1'b0;
      snap_wait <= '0;
    end else begin
      snap_stage1 <= snap_read;
      snap_stage2 <= snap_stage1 & ~snap_request;
      snap_hold <= snap_steal;
      snap_hold_last <= snap_hold;
      // a hold that follows an idle cycle opens the next count
      snap_slots <= (merge_idle ? 4'(snap_hold) : snap_slots) + 4'(snap_steal);
      if (snap_request) begin
        snap_pending <= 1'b1;
        snap_done <= 1'b0;
      end else if (snap_capture) begin
        snap_pending <= 1'b0;
        snap_done <= 1'b1;
      end
      if (snap_request) begin
        snap_stolen <= 1'b0;
        snap_wait <= '0;
      end else begin
        if (snap_steal)
          snap_stolen <= 1'b1;
        if (snap_pending & ~snap_busy & (snap_wait != 5'(SNAP_WAIT)))
          snap_wait <= snap_wait + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (snap_request)
      snap_source <= snap_src;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_window <= '0;
      snap_state <= '0;
    end else if (snap_forward) begin
      snap_window <= s3_window;
      snap_state <= s3_state;
    end else if (snap_capture) begin
      snap_window <= rd_window[snap_source[7]];
      snap_state <= rd_state[snap_source[7]];
    end
  end

  // reset walk
  logic       walk_active;
  logic [6:0] walk_address;

  always_ff @(posedge clk) begin
    walk_active <= ~rst_n;
  end

  // written as a clear outside reset so that an unknown reset in four-state
  // simulation still leaves a known address
  always_ff @(posedge clk) begin
    if (!rst_n)
      walk_address <= walk_address + 7'd1;
    else
      walk_address <= '0;
  end

  // memory BIST
  logic [3:0]       mbist_done;
  logic [3:0]       mbist_ce;
  logic [3:0]       mbist_we;
  logic [3:0][6:0]  mbist_addr;
  logic [3:0][63:0] mbist_wdata;
  logic [3:0][63:0] rf_rdata;

  for (genvar m = 0; m < 4; m++) begin : g_mbist
    fic_mbist #(.ADDR_BITS(7)) u_mbist (
      .clk       (clk),
      .rst_n     (rst_n),
      .start     (bist_en & bist_start),
      .done      (mbist_done[m]),
      .fail      (bist_fail[m]),
      .mem_ce    (mbist_ce[m]),
      .mem_we    (mbist_we[m]),
      .mem_addr  (mbist_addr[m]),
      .mem_wdata (mbist_wdata[m]),
      .mem_rdata (rf_rdata[m])
    );
  end

  assign bist_done = &mbist_done;

  // per-source macros: RF0, RF1 windows, RF2, RF3 states
  assign rf_window[0] = rf_rdata[0];
  assign rf_window[1] = rf_rdata[1];
  assign rf_state[0] = rf_rdata[2];
  assign rf_state[1] = rf_rdata[3];

  for (genvar m = 0; m < 4; m++) begin : g_rf
    localparam bit HALF = m % 2 == 1;

    logic        read_enable;
    logic        write_enable;
    logic [63:0] write_data;

    assign read_enable = iss_valid & (iss_src[7] == HALF);
    assign write_enable = (HALF ? s3_write_hi : s3_write_lo) & ~tag_clear;
    assign write_data = (m < 2) ? s3_window : s3_state;

    // scan_en takes the aux leg with its enables low
    fic_sram_rf128x64 u_rf (
      .clk       (clk),
      .ren       (read_enable),
      .raddr     (iss_src[6:0]),
      .rdata     (rf_rdata[m]),
      .wen       (write_enable),
      .waddr     (s3_src[6:0]),
      .wdata     (write_data),
      .aux_rsel  (scan_en | bist_en | snap_read_half[HALF]),
      .aux_ren   (~scan_en & (bist_en ? (mbist_ce[m] & ~mbist_we[m]) : 1'b1)),
      .aux_raddr (bist_en ? mbist_addr[m] : snap_source[6:0]),
      .aux_wsel  (scan_en | bist_en | walk_active),
      .aux_wen   (~scan_en & (bist_en ? (mbist_ce[m] & mbist_we[m]) : 1'b1)),
      .aux_waddr (bist_en ? mbist_addr[m] : walk_address),
      .aux_wdata (bist_en ? mbist_wdata[m] : 64'd0)
    );
  end

endmodule
