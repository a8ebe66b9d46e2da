module fic_source_update (
  input  logic [4:0]        select,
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

  // range tests for every candidate in parallel, from compares of the upper
  // ten bits against seq_high +/- 1 so that no test waits for a full subtract
  logic [4:0][5:0] delta_low;
  logic [4:0]       first;
  logic [4:0]       in_order;
  logic [4:0]       ahead;
  logic [4:0]       far_ahead;
  logic [4:0]       behind;
  logic [4:0]       stale;

  for (genvar c = 0; c < 5; c++) begin : g_candidate
    logic [15:0] next;
    logic        synced;
    logic        borrow;
    logic        negative;
    logic        high_ones;
    logic        high_zeros;

    assign next = states[c][15:0];
    assign synced = states[c][16];
    assign delta_low[c] = seq[5:0] - next[5:0];
    assign borrow = seq[5:0] < next[5:0];
    assign negative = seq[15] ^ next[15] ^ (seq[14:0] < next[14:0]);
    assign high_ones = borrow ? (seq[15:6] == next[15:6]) : (seq_high_up == next[15:6]);
    assign high_zeros = borrow ? (seq_high_down == next[15:6]) : (seq[15:6] == next[15:6]);

    assign first[c] = ~synced;
    assign in_order[c] = synced & high_zeros & (delta_low[c] == 6'd0);
    assign ahead[c] = synced & ~negative & ~in_order[c];
    assign far_ahead[c] = synced & ~negative & ~high_zeros;
    assign behind[c] = synced & high_ones;
    assign stale[c] = synced & negative & ~high_ones;
  end

  // candidate select
  logic [63:0] window;
  logic [63:0] state;
  logic [5:0]  shift;
  logic        is_first;
  logic        is_in_order;
  logic        is_ahead;
  logic        is_far_ahead;
  logic        is_behind;
  logic        is_stale;

  always_comb begin
    window = '0;
    state = '0;
    shift = '0;
    is_first = 1'b0;
    is_in_order = 1'b0;
    is_ahead = 1'b0;
    is_far_ahead = 1'b0;
    is_behind = 1'b0;
    is_stale = 1'b0;
    for (int c = 0; c < 5; c++) begin
      window = window | (windows[c] & {64{select[c]}});
      state = state | (states[c] & {64{select[c]}});
      shift = shift | (delta_low[c] & {6{select[c]}});
      is_first = is_first | (first[c] & select[c]);
      is_in_order = is_in_order | (in_order[c] & select[c]);
      is_ahead = is_ahead | (ahead[c] & select[c]);
      is_far_ahead = is_far_ahead | (far_ahead[c] & select[c]);
      is_behind = is_behind | (behind[c] & select[c]);
      is_stale = is_stale | (stale[c] & select[c]);
    end
  end

  // window shift, low bit of the shift first because it settles first
  logic [6:0][63:0] stage;

  assign stage[0] = {window[62:0], 1'b0};

  for (genvar b = 0; b < 6; b++) begin : g_shift
    assign stage[b + 1] = shift[b] ? (stage[b] << (1 << b)) : stage[b];
  end

  // late bit, at position -delta-1
  logic [5:0]  late_index;
  logic [63:0] late_bit;
  logic        seen;

  assign late_index = ~shift;
  assign late_bit = 64'd1 << late_index;
  assign seen = window[late_index];

  // new window
  always_comb begin
    if (is_first | is_far_ahead)
      window_new = 64'd1;
    else if (is_in_order | is_ahead)
      window_new = stage[6] | 64'd1;
    else if (is_behind)
      window_new = window | late_bit;
    else
      window_new = window;
  end

  // verdict
  always_comb begin
    if (stat[1])
      code = CODE_FRAME;
    else if (stat[0])
      code = CODE_CRC;
    else if (is_first | is_in_order)
      code = CODE_OK;
    else if (is_ahead)
      code = CODE_GAP;
    else if (is_behind & seen)
      code = CODE_DUP;
    else if (is_behind)
      code = CODE_LATE;
    else
      code = CODE_STALE;
  end

  // counters saturate
  logic [15:0] ok_count;
  logic [15:0] late_count;
  logic [14:0] stale_count;
  logic [15:0] ok_count_next;
  logic [15:0] late_count_next;
  logic [14:0] stale_count_next;

  assign ok_count = state[32:17];
  assign late_count = state[48:33];
  assign stale_count = state[63:49];

  assign ok_count_next = (&ok_count) ? ok_count : ok_count + 16'd1;
  assign late_count_next = (&late_count) ? late_count : late_count + 16'd1;
  assign stale_count_next = (&stale_count) ? stale_count : stale_count + 15'd1;

  // new state
  logic advance;

  assign advance = is_first | is_in_order | is_ahead;

  assign state_new[15:0] = advance ? seq_next : state[15:0];
  assign state_new[16] = 1'b1;
  assign state_new[32:17] = (is_first | is_in_order) ? ok_count_next : ok_count;
  assign state_new[48:33] = (is_behind & ~seen) ? late_count_next : late_count;
  assign state_new[63:49] = is_stale ? stale_count_next : stale_count;

endmodule
