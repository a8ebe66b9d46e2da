package fic_model_pkg;

  localparam int LINKS = 16;
  localparam int SOURCES = 256;

  localparam int CODE_OK = 0;
  localparam int CODE_GAP = 1;
  localparam int CODE_LATE = 2;
  localparam int CODE_DUP = 3;
  localparam int CODE_STALE = 4;
  localparam int CODE_CRC = 5;
  localparam int CODE_FRAME = 6;
  localparam int NOT_CHECKED = 7;

  localparam int THRESHOLD_RESET = 8;

  typedef struct {
    bit          valid;
    bit          sop;
    logic [63:0] data;
    int          expected;
    bit          strict;
  } beat_t;

  typedef struct {
    int     link;
    int     tag;
    int     source;
    int     number;
    bit     crc_bad;
    bit     short_cell;
    longint end_cycle;
    int     expected;
    bit     strict;
    int     older;
    longint sop_cycle;
    bit     retired;
    longint retire_cycle;
  } cell_t;

  // per-source state of the top
  logic [15:0] next_expected [SOURCES];
  bit          synced [SOURCES];
  logic [63:0] window [SOURCES];
  int          ok_count [SOURCES];
  int          late_count [SOURCES];
  int          stale_count [SOURCES];

  // slice counters
  logic [63:0] counter_word [LINKS][SOURCES];
  int          frame_errors [LINKS];
  int          dropped_beats [LINKS];
  int          overflow_count [LINKS];
  bit          overflow_flag [LINKS];

  // streaks and mask
  int          streak [LINKS];
  int          threshold;
  logic [15:0] mask;

  // framer
  bit          cell_open [LINKS];
  int          beat_count [LINKS];
  logic [63:0] cell_beats [LINKS][16];
  int          next_tag [LINKS];
  cell_t       open_cell [LINKS];

  logic [31:0] crc_table [256];

  function automatic int saturate(int value, int limit);
    return value > limit ? limit : value;
  endfunction

  function automatic void crc_init();
    for (int i = 0; i < 256; i++) begin
      logic [31:0] value;
      value = i;
      for (int k = 0; k < 8; k++)
        value = value[0] ? (value >> 1) ^ 32'hEDB8_8320 : value >> 1;
      crc_table[i] = value;
    end
  endfunction

  // CRC-32 over bytes 0 to 123, byte 0 in the top of beat 0
  function automatic logic [31:0] cell_crc(logic [63:0] beats [16]);
    logic [31:0] value;
    value = 32'hFFFF_FFFF;
    for (int b = 0; b < 124; b++) begin
      logic [7:0] data;
      data = beats[b / 8][63 - 8 * (b % 8) -: 8];
      value = (value >> 8) ^ crc_table[value[7:0] ^ data];
    end
    return ~value;
  endfunction

  // the FCS goes least significant byte first, so byte 124 holds bits 7:0
  function automatic logic [31:0] fcs_field(logic [31:0] crc);
    return {crc[7:0], crc[15:8], crc[23:16], crc[31:24]};
  endfunction

  function automatic void framer_reset();
    for (int l = 0; l < LINKS; l++) begin
      cell_open[l] = 0;
      beat_count[l] = 0;
      next_tag[l] = 0;
    end
  endfunction

  function automatic void model_reset();
    for (int s = 0; s < SOURCES; s++) begin
      next_expected[s] = '0;
      synced[s] = 0;
      window[s] = '0;
      ok_count[s] = 0;
      late_count[s] = 0;
      stale_count[s] = 0;
    end
    for (int l = 0; l < LINKS; l++) begin
      for (int s = 0; s < SOURCES; s++)
        counter_word[l][s] = '0;
      frame_errors[l] = 0;
      dropped_beats[l] = 0;
      overflow_count[l] = 0;
      overflow_flag[l] = 0;
      streak[l] = 0;
    end
    threshold = THRESHOLD_RESET;
    mask = 16'hFFFF;
    framer_reset();
  endfunction

  // one beat of one link; returns 1 with the cell that it ends
  function automatic bit frame_beat(int link, beat_t beat, bit tag_clear, longint cycle, output cell_t ended);
    bit done;
    done = 0;
    ended = '{default: 0};
    // a clear retires the cell that is open on the link, which then ends without a descriptor
    if (tag_clear) begin
      next_tag[link] = 0;
      if (cell_open[link]) begin
        open_cell[link].retired = 1;
        open_cell[link].retire_cycle = cycle;
      end
    end
    if (!beat.valid)
      return 0;

    if (beat.sop) begin
      if (cell_open[link]) begin
        ended = open_cell[link];
        ended.short_cell = 1;
        ended.end_cycle = cycle;
        frame_errors[link] = saturate(frame_errors[link] + 1, 16'hFFFF);
        done = 1;
      end
      open_cell[link] = '{link: link, tag: next_tag[link], source: int'(beat.data[63:56]),
                          number: int'(beat.data[55:40]), crc_bad: 0, short_cell: 0, end_cycle: 0,
                          expected: beat.expected, strict: beat.strict, older: 0, sop_cycle: cycle, retired: 0,
                          retire_cycle: -1};
      next_tag[link] = (next_tag[link] + 1) % 256;
      cell_open[link] = 1;
      cell_beats[link][0] = beat.data;
      beat_count[link] = 1;
      return done;
    end

    if (!cell_open[link]) begin
      dropped_beats[link] = saturate(dropped_beats[link] + 1, 16'hFFFF);
      return 0;
    end

    cell_beats[link][beat_count[link]] = beat.data;
    beat_count[link]++;
    if (beat_count[link] < 16)
      return 0;
    ended = open_cell[link];
    ended.crc_bad = cell_crc(cell_beats[link]) != fcs_field(beat.data[31:0]);
    ended.end_cycle = cycle;
    cell_open[link] = 0;
    return 1;
  endfunction

  function automatic int sequence_check(int source, int carried);
    logic [15:0] number;
    logic [15:0] difference;
    int          delta;
    int          position;
    number = carried[15:0];

    if (!synced[source]) begin
      next_expected[source] = number + 16'd1;
      window[source] = 64'd1;
      synced[source] = 1;
      ok_count[source] = saturate(ok_count[source] + 1, 16'hFFFF);
      return CODE_OK;
    end

    difference = number - next_expected[source];
    delta = int'(difference);
    if (delta >= 32768)
      delta -= 65536;

    if (delta == 0) begin
      next_expected[source] = number + 16'd1;
      window[source] = (window[source] << 1) | 64'd1;
      ok_count[source] = saturate(ok_count[source] + 1, 16'hFFFF);
      return CODE_OK;
    end
    if (delta > 0) begin
      next_expected[source] = number + 16'd1;
      window[source] = delta + 1 >= 64 ? 64'd1 : (window[source] << (delta + 1)) | 64'd1;
      return CODE_GAP;
    end
    if (delta >= -64) begin
      position = -delta - 1;
      if (window[source][position])
        return CODE_DUP;
      window[source][position] = 1'b1;
      late_count[source] = saturate(late_count[source] + 1, 16'hFFFF);
      return CODE_LATE;
    end
    stale_count[source] = saturate(stale_count[source] + 1, 16'h7FFF);
    return CODE_STALE;
  endfunction

  function automatic int verdict_code(cell_t arrived);
    if (arrived.short_cell)
      return CODE_FRAME;
    if (arrived.crc_bad)
      return CODE_CRC;
    return sequence_check(arrived.source, arrived.number);
  endfunction

  // counter word increments of one verdict, as a word of field deltas
  function automatic logic [63:0] counter_delta(int code);
    logic [63:0] delta;
    delta = '0;
    if (code > CODE_CRC)
      return delta;
    delta[15:0] = 1;
    if (code == CODE_CRC)
      delta[31:16] = 1;
    if (code == CODE_GAP)
      delta[47:32] = 1;
    if (code == CODE_DUP)
      delta[63:48] = 1;
    return delta;
  endfunction

  function automatic logic [63:0] add_fields(logic [63:0] word, logic [63:0] delta);
    logic [63:0] sum;
    for (int f = 0; f < 4; f++)
      sum[16 * f +: 16] = 16'(saturate(int'(word[16 * f +: 16]) + int'(delta[16 * f +: 16]), 16'hFFFF));
    return sum;
  endfunction

  function automatic void count_verdict(int link, int source, int code);
    counter_word[link][source] = add_fields(counter_word[link][source], counter_delta(code));
  endfunction

  // returns 1 when the verdict takes the link out of the mask
  function automatic bit count_streak(int link, int code);
    if (code == CODE_CRC || code == CODE_FRAME) begin
      streak[link] = saturate(streak[link] + 1, 255);
      return streak[link] > threshold;
    end
    streak[link] = 0;
    return 0;
  endfunction

  function automatic void count_overflow(int link);
    overflow_count[link] = saturate(overflow_count[link] + 1, 16'hFFFF);
    overflow_flag[link] = 1;
  endfunction

  function automatic logic [63:0] state_word(int source);
    return {15'(stale_count[source]), 16'(late_count[source]), 16'(ok_count[source]), synced[source], next_expected[source]};
  endfunction

endpackage
