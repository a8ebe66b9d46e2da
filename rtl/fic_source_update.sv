module fic_source_update (
  input  logic [8:0][4:0]   select,
  input  logic [4:0][63:0]  windows,
  input  logic [4:0][63:0]  states,
  input  logic [15:0]       seq,
  input  logic [15:0]       seq_next,
  input  logic [9:0]        seq_high_up,
  input  logic [9:0]        seq_high_down,
  input  logic [1:0]        stat,
  output logic [2:0]        code,
  output logic [63:0]       window_new,
  output logic [63:0]       state_new
);

  localparam logic [2:0] CODE_OK = 3'd0;
  localparam logic [2:0] CODE_GAP = 3'd1;
  localparam logic [2:0] CODE_LATE = 3'd2;
  localparam logic [2:0] CODE_DUP = 3'd3;
  localparam logic [2:0] CODE_STALE = 3'd4;
  localparam logic [2:0] CODE_CRC = 3'd5;
  localparam logic [2:0] CODE_FRAME = 3'd6;

  // Select copy g drives window bits and state bits 16g to 16g+15 (copies 0 to 3
  // and 4 to 7), and copy 8 drives the code. Every copy holds the same one-hot value.
  localparam int STATE_COPY = 4;
  localparam int CODE_COPY = 8;

  // Every candidate is judged and its counters incremented before the select,
  // so only the one-hot select and the counter condition remain in front of the
  // result register.
  logic [4:0][5:0]  delta_low;
  logic [4:0]       restart;
  logic [4:0]       advance;
  logic [4:0]       behind;
  logic [4:0][2:0]  candidate_code;
  logic [4:0][63:0] candidate_state;
  logic [4:0][63:0] candidate_count;
  logic [4:0]       count_ok;
  logic [4:0]       count_late;
  logic [4:0]       count_stale;

  for (genvar c = 0; c < 5; c++) begin : g_candidate
    logic [15:0] next;
    logic        synced;
    logic        borrow;
    logic        negative;
    logic        high_ones;
    logic        high_zeros;
    logic        first;
    logic        in_order;
    logic        ahead;
    logic        far_ahead;
    logic        stale;
    logic        seen;

    // range tests from compares of the upper ten bits against seq_high +/- 1,
    // so that no test waits for a full subtract
    assign next = states[c][15:0];
    assign synced = states[c][16];
    assign delta_low[c] = seq[5:0] - next[5:0];
    assign borrow = seq[5:0] < next[5:0];
    assign negative = seq[15] ^ next[15] ^ (seq[14:0] < next[14:0]);
    assign high_ones = borrow ? (seq[15:6] == next[15:6]) : (seq_high_up == next[15:6]);
    assign high_zeros = borrow ? (seq_high_down == next[15:6]) : (seq[15:6] == next[15:6]);

    assign first = ~synced;
    assign in_order = synced & high_zeros & (delta_low[c] == 6'd0);
    assign ahead = synced & ~negative & ~in_order;
    assign far_ahead = synced & ~negative & ~high_zeros;
    assign behind[c] = synced & high_ones;
    assign stale = synced & negative & ~high_ones;

    assign restart[c] = first | far_ahead;
    assign advance[c] = first | in_order | ahead;

    // window bit of a late cell, at position -delta-1
    assign seen = windows[c][~delta_low[c]];

    // sequence code
    always_comb begin
      if (first | in_order)
        candidate_code[c] = CODE_OK;
      else if (ahead)
        candidate_code[c] = CODE_GAP;
      else if (behind[c] & seen)
        candidate_code[c] = CODE_DUP;
      else if (behind[c])
        candidate_code[c] = CODE_LATE;
      else
        candidate_code[c] = CODE_STALE;
    end

    // saturating counters
    logic [15:0] ok_count;
    logic [15:0] late_count;
    logic [14:0] stale_count;
    logic [15:0] ok_count_next;
    logic [15:0] late_count_next;
    logic [14:0] stale_count_next;

    assign ok_count = states[c][32:17];
    assign late_count = states[c][48:33];
    assign stale_count = states[c][63:49];

    assign ok_count_next = (&ok_count) ? ok_count : ok_count + 16'd1;
    assign late_count_next = (&late_count) ? late_count : late_count + 16'd1;
    assign stale_count_next = (&stale_count) ? stale_count : stale_count + 15'd1;

    assign candidate_state[c][15:0] = advance[c] ? seq_next : next;
    assign candidate_state[c][16] = 1'b1;
    assign candidate_state[c][63:17] = {stale_count, late_count, ok_count};
    assign candidate_count[c][63:17] = {stale_count_next, late_count_next, ok_count_next};
    assign candidate_count[c][16:0] = '0;
    assign count_ok[c] = first | in_order;
    assign count_late[c] = behind[c] & ~seen;
    assign count_stale[c] = stale;
  end

  // candidate select for the window, per group of 16 bits
  logic [63:0]     window;
  logic [3:0][5:0] shift;
  logic [3:0]      is_restart;
  logic [3:0]      is_advance;
  logic [3:0]      is_behind;

  for (genvar g = 0; g < 4; g++) begin : g_window_select
    logic [4:0][15:0] window_term;
    logic [4:0][5:0]  shift_term;

    for (genvar c = 0; c < 5; c++) begin : g_term
      assign window_term[c] = windows[c][16 * g +: 16] & {16{select[g][c]}};
      assign shift_term[c] = delta_low[c] & {6{select[g][c]}};
    end

    assign window[16 * g +: 16] = window_term[0] | window_term[1] | window_term[2] | window_term[3] | window_term[4];
    assign shift[g] = shift_term[0] | shift_term[1] | shift_term[2] | shift_term[3] | shift_term[4];
    assign is_restart[g] = |(restart & select[g]);
    assign is_advance[g] = |(advance & select[g]);
    assign is_behind[g] = |(behind & select[g]);
  end

  // window shift, low bit of the shift first because it settles first
  logic [6:0][63:0] stage;

  assign stage[0] = {window[62:0], 1'b0};

  for (genvar b = 0; b < 6; b++) begin : g_shift
    for (genvar i = 0; i < 64; i++) begin : g_bit
      if (i >= (1 << b)) begin : g_move
        assign stage[b + 1][i] = shift[i / 16][b] ? stage[b][i - (1 << b)] : stage[b][i];
      end else begin : g_fill
        assign stage[b + 1][i] = ~shift[i / 16][b] & stage[b][i];
      end
    end
  end

  // new window
  for (genvar i = 0; i < 64; i++) begin : g_window_new
    localparam int G = i / 16;

    logic late_bit;

    assign late_bit = shift[G] == 6'(63 - i);

    always_comb begin
      if (is_restart[G] | (is_advance[G] & (i == 0)))
        window_new[i] = i == 0;
      else if (is_advance[G])
        window_new[i] = stage[6][i];
      else if (is_behind[G])
        window_new[i] = window[i] | late_bit;
      else
        window_new[i] = window[i];
    end
  end

  // new state
  logic [63:0] state;
  logic [63:0] count;
  logic [3:0]  is_ok;
  logic [3:0]  is_late;
  logic [3:0]  is_stale;

  for (genvar g = 0; g < 4; g++) begin : g_state_select
    logic [4:0][15:0] state_term;
    logic [4:0][15:0] count_term;

    for (genvar c = 0; c < 5; c++) begin : g_term
      assign state_term[c] = candidate_state[c][16 * g +: 16] & {16{select[STATE_COPY + g][c]}};
      assign count_term[c] = candidate_count[c][16 * g +: 16] & {16{select[STATE_COPY + g][c]}};
    end

    assign state[16 * g +: 16] = state_term[0] | state_term[1] | state_term[2] | state_term[3] | state_term[4];
    assign count[16 * g +: 16] = count_term[0] | count_term[1] | count_term[2] | count_term[3] | count_term[4];
    assign is_ok[g] = |(count_ok & select[STATE_COPY + g]);
    assign is_late[g] = |(count_late & select[STATE_COPY + g]);
    assign is_stale[g] = |(count_stale & select[STATE_COPY + g]);
  end

  for (genvar i = 0; i < 64; i++) begin : g_state_new
    localparam int G = i / 16;

    if (i >= 49) begin : g_stale
      assign state_new[i] = is_stale[G] ? count[i] : state[i];
    end else if (i >= 33) begin : g_late
      assign state_new[i] = is_late[G] ? count[i] : state[i];
    end else if (i >= 17) begin : g_ok
      assign state_new[i] = is_ok[G] ? count[i] : state[i];
    end else begin : g_next
      assign state_new[i] = state[i];
    end
  end

  // verdict
  logic [2:0] sequence_code;

  logic [4:0][2:0] code_term;

  for (genvar c = 0; c < 5; c++) begin : g_code_select
    assign code_term[c] = candidate_code[c] & {3{select[CODE_COPY][c]}};
  end

  assign sequence_code = code_term[0] | code_term[1] | code_term[2] | code_term[3] | code_term[4];

  always_comb begin
    if (stat[1])
      code = CODE_FRAME;
    else if (stat[0])
      code = CODE_CRC;
    else
      code = sequence_code;
  end

endmodule
