module fic_tb;

  import fic_model_pkg::*;

  localparam int     PENDING_LIMIT = 400;
  localparam int     FAIL_LIMIT = 8;
  localparam longint CYCLE_LIMIT = 600000;
  localparam int     VERDICT_LATENCY = 10;
  localparam int     VERDICT_CONTENDED = 25;
  localparam int     SNAPSHOT_FREE_DONE = 4;
  localparam int     SNAPSHOT_SLOT_DONE = 22;
  localparam int     SNAPSHOT_SLOTS = 8;
  localparam int     SNAPSHOT_FREE_TO_DONE = 3;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0001;
  localparam logic [15:0] ADDR_SPRAY_MASK = 16'h0002;
  localparam logic [15:0] ADDR_THRESHOLD = 16'h0003;
  localparam logic [15:0] ADDR_BIST_FAIL = 16'h0004;
  localparam logic [15:0] ADDR_SNAPSHOT_SOURCE = 16'h0005;
  localparam logic [15:0] ADDR_SNAPSHOT_WINDOW_LO = 16'h0006;
  localparam logic [15:0] ADDR_SNAPSHOT_WINDOW_HI = 16'h0007;
  localparam logic [15:0] ADDR_SNAPSHOT_STATE_LO = 16'h0008;
  localparam logic [15:0] ADDR_SNAPSHOT_STATE_HI = 16'h0009;
  localparam logic [15:0] ADDR_STREAK = 16'h0010;
  localparam logic [31:0] ID_VALUE = 32'h4649_4301;

  localparam int FRAME_ERRORS = 0;
  localparam int DROPPED_BEATS = 1;
  localparam int OVERFLOW = 2;
  localparam int LINK_STATUS = 3;

  localparam int MODE_IDLE = 0;
  localparam int MODE_STAGGER = 1;
  localparam int MODE_RANDOM = 2;
  localparam int MODE_SOP_STUCK = 3;
  localparam int MODE_SOP_ALTERNATE = 4;

  localparam int FILL_ANY = 0;
  localparam int FILL_HALF0 = 1;
  localparam int FILL_LOW = 2;
  localparam int FILL_POOL = 3;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic [15:0]   lnk_valid = '0;
  logic [15:0]   lnk_sop = '0;
  logic [1023:0] lnk_data = '0;
  logic          lnk_tag_clear = 1'b0;
  logic          vrd_valid;
  logic [3:0]    vrd_link;
  logic [7:0]    vrd_tag;
  logic [2:0]    vrd_code;
  logic [15:0]   spray_mask;
  logic          reg_req = 1'b0;
  logic          reg_we = 1'b0;
  logic [15:0]   reg_addr = '0;
  logic [31:0]   reg_wdata = '0;
  logic          reg_ack;
  logic [31:0]   reg_rdata;
  logic          bist_en = 1'b0;
  logic          bist_start = 1'b0;
  logic          bist_done;
  logic          bist_fail;
  logic          scan_en = 1'b0;
  logic [71:0]   scan_in = '0;
  logic [71:0]   scan_out;

  fic_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .lnk_valid     (lnk_valid),
    .lnk_sop       (lnk_sop),
    .lnk_data      (lnk_data),
    .lnk_tag_clear (lnk_tag_clear),
    .vrd_valid     (vrd_valid),
    .vrd_link      (vrd_link),
    .vrd_tag       (vrd_tag),
    .vrd_code      (vrd_code),
    .spray_mask    (spray_mask),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .bist_en       (bist_en),
    .bist_start    (bist_start),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clock
  real period_ns = 0.941;

  initial begin
    int period_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) / 1000.0) clk = 1'b1;
      #(high_ps / 1000.0) clk = 1'b0;
    end
  end

  initial begin
    #2_000_000;
    $display("BENCH FAIL watchdog: simulation time limit reached in cycle %0d", cycle);
    $finish;
  end

  // run state
  longint cycle = 0;
  int     errors = 0;
  string  test = "";
  bit     trace = 0;

  function automatic void fail(string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    errors++;
    if (errors >= FAIL_LIMIT) begin
      $display("BENCH FAIL stopped after %0d failures", errors);
      $finish;
    end
  endfunction

  function automatic void abort(string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    $finish;
  endfunction

  // cover points
  // a test names the points that it must reach with cover_expect; a point still at zero when the run
  // ends fails the run, and every point of the run is printed with its count
  int cover_count [string];
  bit cover_needed [string];

  function automatic void cover_hit(string name);
    if (cover_count.exists(name))
      cover_count[name]++;
    else
      cover_count[name] = 1;
  endfunction

  function automatic void cover_expect(string name);
    cover_needed[name] = 1;
    if (!cover_count.exists(name))
      cover_count[name] = 0;
  endfunction

  function automatic void cover_report();
    foreach (cover_count[name])
      $display("COVER %s %0d%s", name, cover_count[name], cover_needed.exists(name) ? "" : " (not required)");
    foreach (cover_needed[name])
      if (cover_count[name] == 0)
        fail($sformatf("cover point %s not reached", name));
  endfunction

  // inputs for the next cycle
  bit     hold_reset = 1;
  bit     hold_bist_en = 0;
  bit     bist_en_before = 0;
  bit     hold_bist_start = 0;
  int     tag_clear_cycles = 0;
  bit     noisy = 0;
  beat_t  link_beats [LINKS][$];
  int     link_mode [LINKS];
  int     driven_expected [LINKS];

  // reset timing
  bit     reset_on = 1;
  longint reset_low = 0;
  longint reset_high = -1;

  // verdicts
  cell_t  pending [LINKS][$];
  bit     drops_allowed = 0;
  int     drops [LINKS];
  int     overflow_unsure [LINKS];
  longint purge_cycle [LINKS];
  longint purge_before [LINKS];
  longint first_drop_cell = -1;
  int     verdict_count = 0;
  int     worst_strict_latency = 0;
  int     worst_latency = 0;
  longint latency_total = 0;
  int     latency_verdicts = 0;
  int     worst_mask_latency = 0;
  longint window_start = -1;
  longint window_end = -1;
  int     window_verdicts = 0;
  longint last_verdict [LINKS];
  longint last_update [LINKS];
  longint last_frame_event [LINKS];
  longint last_drop_event [LINKS];
  longint last_link_activity [LINKS];
  longint last_mask_event = -100;
  longint mask_clear_end [LINKS];
  bit     touched [LINKS][SOURCES];

  typedef struct {
    longint      cycle;
    int          link;
    int          source;
    logic [63:0] delta;
  } update_t;
  update_t update_log [$];

  // mask
  logic [15:0] mask_seen = 16'hFFFF;
  logic [15:0] mask_unsure = '0;
  longint      mask_unsure_until = -1;

  // register port
  bit          reg_launch = 0;
  bit          reg_busy = 0;
  bit          reg_late_reported = 0;
  bit          request_we = 0;
  logic [15:0] request_addr = '0;
  logic [31:0] request_wdata = '0;
  bit          request_auto = 1;
  longint      reg_issue = 0;
  longint      reg_base = 0;
  longint      reg_ack_cycle = 0;
  int          reg_bound = 4;
  logic [31:0] reg_result = '0;
  logic [63:0] request_word = '0;
  int          request_counts [3];

  // snapshot
  typedef struct {
    longint      cycle;
    logic [63:0] window;
    logic [63:0] state;
  } snapshot_t;
  int          snap_register = 0;
  int          snap_phase = 0;
  int          snap_source = 0;
  longint      snap_ack = 0;
  snapshot_t   snap_history [$];

  // snapshot engine as the cover model rebuilds it, and the issue slots that it takes
  typedef struct {
    longint request;
    longint done;
    string  way;
    bit     refused;
    longint free;
  } snap_log_t;

  longint      snap_model_seen = -1;
  longint      snap_model_request = -1;
  longint      snap_model_done = -1;
  string       snap_model_way = "";
  longint      issue_slot_last = -1;
  longint      issue_idle_last = -1;
  int          issue_slots_taken = 0;
  int          issue_slots_busy = 0;
  int          issue_slots_held = 0;
  int          issue_slots_held_max = 0;
  longint      issue_slot_history [$];
  snap_log_t   snap_model_log [$];
  int          verdict_latency_last = 0;
  longint      verdict_end_last = 0;

  // BIST
  int          bist_phase = 0;
  longint      bist_start_cycle = -1;
  longint      bist_done_cycle = -1;
  logic [19:0] bist_expected = '0;

  // stimulus
  typedef struct {
    int source;
    int number;
    bit crc_bad;
    int expected;
  } entry_t;
  entry_t script [$];
  int     filler_mode = FILL_ANY;
  int     crc_rate = 0;
  bit     stagger_strict = 0;
  int     stagger_rest = 0;
  int     next_sequence [SOURCES];
  int     pool [$];
  int     random_idle = 4;
  int     random_short = 0;
  int     random_stray = 0;
  int     random_hole = 0;
  int     random_crc = 0;
  int     random_sequence_noise = 0;

  function automatic bit reset_acting(longint c);
    return c >= reset_low + 5 && (reset_on || c < reset_high + 4);
  endfunction

  function automatic bit reset_settling(longint c);
    return c >= reset_low && c < reset_low + 5;
  endfunction

  // after a reset bist_en is first taken in the same cycle as the links, so the pin before it ignores no beat
  function automatic bit links_live(longint c);
    return !reset_on && c >= reset_high + 4 && !(bist_en_before && c >= reset_high + 5);
  endfunction

  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  // arrived building
  function automatic void push_cell(int link, int source, int number, bit crc_bad, int expected, bit strict,
                                    int length = 16, int holes = 0, logic [31:0] fcs_error = '0);
    logic [63:0] beats [16];
    logic [31:0] crc;
    beat_t       beat;

    beats[0] = {source[7:0], number[15:0], 40'(random_word())};
    for (int i = 1; i < 16; i++)
      beats[i] = random_word();
    crc = cell_crc(beats);
    beats[15][31:0] = fcs_field(crc ^ fcs_error);
    if (crc_bad) begin
      int position;
      position = $urandom_range(64 * 15 - 1);
      beats[1 + position / 64][position % 64] ^= 1'b1;
    end

    for (int i = 0; i < length; i++) begin
      if (i > 0 && holes > 0 && $urandom_range(holes - 1) == 0) begin
        beat = '{valid: 0, sop: noisy && $urandom_range(1), data: random_word(), expected: 0, strict: 0};
        link_beats[link].push_back(beat);
      end
      beat = '{valid: 1, sop: i == 0, data: beats[i], expected: i == 0 ? expected : 0, strict: i == 0 && strict};
      link_beats[link].push_back(beat);
    end
  endfunction

  function automatic void push_idle(int link, int count);
    beat_t beat;
    for (int i = 0; i < count; i++) begin
      beat = '{valid: 0, sop: noisy && $urandom_range(3) == 0, data: noisy ? random_word() : '0, expected: 0, strict: 0};
      link_beats[link].push_back(beat);
    end
  endfunction

  function automatic void push_stray(int link, int count);
    beat_t beat;
    for (int i = 0; i < count; i++) begin
      beat = '{valid: 1, sop: 0, data: random_word(), expected: 0, strict: 0};
      link_beats[link].push_back(beat);
    end
  endfunction

  function automatic entry_t filler();
    entry_t entry;
    case (filler_mode)
      FILL_HALF0: entry.source = $urandom_range(127);
      FILL_LOW:   entry.source = $urandom_range(191) % 96 + ($urandom_range(1) ? 128 : 0);
      FILL_POOL:  entry.source = pool[$urandom_range(pool.size() - 1)];
      default:    entry.source = $urandom_range(255);
    endcase
    entry.crc_bad = crc_rate > 0 && $urandom_range(crc_rate - 1) == 0;
    entry.number = next_sequence[entry.source];
    if (!entry.crc_bad)
      next_sequence[entry.source] = (next_sequence[entry.source] + 1) % 65536;
    entry.expected = NOT_CHECKED;
    return entry;
  endfunction

  function automatic void add_step(int source, int number, int expected = NOT_CHECKED, bit crc_bad = 0);
    script.push_back('{source: source, number: number % 65536, crc_bad: crc_bad, expected: expected});
  endfunction

  function automatic void add_filler(int count);
    for (int i = 0; i < count; i++)
      script.push_back('{source: -1, number: 0, crc_bad: 0, expected: NOT_CHECKED});
  endfunction

  function automatic int pick_sequence(int source);
    int roll;
    int number;
    roll = $urandom_range(99);
    number = next_sequence[source];
    if (roll < random_sequence_noise / 4)
      number = next_sequence[source] - $urandom_range(70, 1);
    else if (roll < random_sequence_noise / 2)
      number = next_sequence[source] + $urandom_range(70, 1);
    else if (roll < 3 * random_sequence_noise / 4)
      number = next_sequence[source] - 1;
    else if (roll < random_sequence_noise)
      number = $urandom_range(65535);
    number = (number + 65536) % 65536;
    if ((number - next_sequence[source] + 65536) % 65536 < 32768)
      next_sequence[source] = (number + 1) % 65536;
    return number;
  endfunction

  function automatic void random_cell(int link);
    int source;
    int length;
    push_idle(link, $urandom_range(random_idle));
    if (random_stray > 0 && $urandom_range(random_stray - 1) == 0)
      push_stray(link, $urandom_range(3, 1));
    source = pool[$urandom_range(pool.size() - 1)];
    length = random_short > 0 && $urandom_range(random_short - 1) == 0 ? $urandom_range(15, 1) : 16;
    push_cell(link, source, pick_sequence(source), random_crc > 0 && $urandom_range(random_crc - 1) == 0,
              NOT_CHECKED, 0, length, random_hole);
  endfunction

  function automatic void stagger_cell(int link);
    entry_t entry;
    entry = script.size() > 0 ? script.pop_front() : filler();
    if (entry.source < 0)
      entry = filler();
    push_cell(link, entry.source, entry.number, entry.crc_bad, entry.expected, stagger_strict);
  endfunction

  // with stagger_rest set, a link rests for one cycle at that chance in percent before each cell
  function automatic void refill(int link);
    beat_t beat;
    case (link_mode[link])
      MODE_STAGGER:
        if (stagger_rest > 0 && $urandom_range(99) < stagger_rest)
          push_idle(link, 1);
        else
          stagger_cell(link);
      MODE_RANDOM:
        random_cell(link);
      MODE_SOP_STUCK: begin
        beat = '{valid: 1, sop: 1, data: random_word(), expected: CODE_FRAME, strict: 0};
        link_beats[link].push_back(beat);
      end
      MODE_SOP_ALTERNATE: begin
        beat = '{valid: 1, sop: 1, data: random_word(), expected: CODE_FRAME, strict: 0};
        link_beats[link].push_back(beat);
        push_stray(link, 1);
      end
      default: ;
    endcase
  endfunction

  // one cycle of inputs, decided from outputs up to the last cycle
  task automatic drive();
    logic [15:0]   valid;
    logic [15:0]   sop;
    logic [1023:0] data;
    bit            tag_clear;
    bit            live;
    beat_t         beat;
    cell_t         ended;

    if (hold_reset && !reset_on) begin
      reset_on = 1;
      reset_low = cycle;
      framer_reset();
    end
    if (!hold_reset && reset_on) begin
      reset_on = 0;
      reset_high = cycle;
    end
    rst_n = !hold_reset;

    if (hold_bist_start && hold_bist_en && bist_phase == 0) begin
      bist_phase = 1;
      bist_start_cycle = cycle;
    end
    // bist_en acts one cycle late, so a beat counts by the value of the cycle before
    bist_en_before = bist_en;
    bist_en = hold_bist_en;
    bist_start = hold_bist_start;

    tag_clear = tag_clear_cycles > 0;
    if (tag_clear)
      tag_clear_cycles--;
    lnk_tag_clear = tag_clear;

    live = links_live(cycle);
    if (live && tag_clear)
      retire_pending(cycle);
    for (int l = 0; l < LINKS; l++) begin
      if (link_beats[l].size() == 0)
        refill(l);
      if (link_beats[l].size() > 0)
        beat = link_beats[l].pop_front();
      else
        beat = '{valid: 0, sop: 0, data: '0, expected: 0, strict: 0};
      valid[l] = beat.valid;
      sop[l] = beat.sop;
      driven_expected[l] = beat.expected;
      data[64 * l +: 64] = beat.data;
      if (beat.valid || tag_clear)
        last_link_activity[l] = cycle;
      if (live) begin
        int frames;
        int dropped;
        frames = frame_errors[l];
        dropped = dropped_beats[l];
        if (frame_beat(l, beat, tag_clear, cycle, ended) && !ended.retired) begin
          ended.older = pending[l].size();
          pending[l].push_back(ended);
        end
        if (frame_errors[l] != frames)
          last_frame_event[l] = cycle;
        if (dropped_beats[l] != dropped)
          last_drop_event[l] = cycle;
      end
    end
    lnk_valid = valid;
    lnk_sop = sop;
    lnk_data = data;

    if (reg_launch && cycle >= reg_ack_cycle + 2) begin
      reg_launch = 0;
      reg_busy = 1;
      reg_late_reported = 0;
      reg_issue = cycle;
      reg_base = cycle;
      reg_bound = register_bound(request_addr);
      prepare_request();
    end
    reg_req = reg_busy;
    if (reg_busy || !noisy) begin
      reg_we = request_we;
      reg_addr = request_addr;
      reg_wdata = request_wdata;
    end else begin
      reg_we = $urandom_range(1);
      reg_addr = 16'($urandom);
      reg_wdata = $urandom;
    end
    if (noisy)
      scan_in = {8'($urandom), random_word()};
  endtask

  function automatic int register_bound(logic [15:0] address);
    int link;
    if (address[15:14] == 2'd0)
      return 4;
    if (address[15:14] != 2'd1 || !address[11])
      return 8;
    link = 4 * address[13:12] + address[10:9];
    if (meet_after_backlog(link))
      return 70;
    return pending[link].size() == 0 && last_update[link] < cycle - 40 ? 10 : 40;
  endfunction

  // state at issue that a read is later judged against
  function automatic void prepare_request();
    int link;
    int source;
    if (request_addr[15:14] != 2'd1)
      return;
    if (request_addr[11]) begin
      link = 4 * request_addr[13:12] + request_addr[10:9];
      source = request_addr[8:1];
      request_word = counter_word[link][source];
    end else begin
      link = 4 * request_addr[13:12] + request_addr[3:2];
      request_counts[0] = frame_errors[link];
      request_counts[1] = dropped_beats[link];
      request_counts[2] = overflow_count[link];
    end
  endfunction

  // A clear in cycle t retires every cell whose lnk_sop beat came before t. Such a cell can still get its verdict
  // up to cycle t + 1 and never later. A retired cell whose descriptor met its queue up to cycle t + 1 may also
  // have been dropped there and counted in OVERFLOW, which the verdicts cannot tell from a flush, so its link's
  // count is then known only to a range.
  function automatic void retire_pending(longint t);
    for (int l = 0; l < LINKS; l++)
      foreach (pending[l][i])
        if (!pending[l][i].retired) begin
          pending[l][i].retired = 1;
          pending[l][i].retire_cycle = t;
        end
  endfunction

  // from cycle t + 2 on no verdict names a retired cell
  function automatic void purge_retired(longint o);
    cell_t gone;
    for (int l = 0; l < LINKS; l++) begin
      while (pending[l].size() > 0 && pending[l][0].retired && o >= pending[l][0].retire_cycle + 2) begin
        gone = pending[l].pop_front();
        purge_cycle[l] = o;
        purge_before[l] = gone.retire_cycle;
        if (drops_allowed && gone.older >= 4 && gone.end_cycle <= gone.retire_cycle - 1)
          overflow_unsure[l]++;
      end
    end
  endfunction

  // outputs of this cycle
  task automatic observe();
    longint o;
    bit     judged;
    o = cycle;
    if (o == reset_low + 5)
      flush_after_reset();
    judged = !reset_settling(o);

    // the reset has not acted yet in the first cycles after power-up, so nothing there is judged
    if (o < 5)
      return;

    if (judged)
      check_mask(o);
    purge_retired(o);
    if (vrd_valid)
      take_verdict(o);
    watch_register_port(o, judged);
    if (judged)
      watch_bist(o);
    watch_pending(o);
  endtask

  function automatic void flush_after_reset();
    for (int l = 0; l < LINKS; l++) begin
      pending[l].delete();
      drops[l] = 0;
      overflow_unsure[l] = 0;
      last_verdict[l] = -100;
      last_update[l] = -100;
      last_frame_event[l] = -100;
      last_drop_event[l] = -100;
      mask_clear_end[l] = -1;
      for (int s = 0; s < SOURCES; s++)
        touched[l][s] = 0;
    end
    model_reset();
    update_log.delete();
    first_drop_cell = -1;
    mask_seen = 16'hFFFF;
    mask_unsure = '0;
    snap_register = 0;
    snap_phase = 0;
    snap_history.delete();
    bist_phase = 0;
    bist_expected = '0;
  endfunction

  function automatic void check_mask(longint o);
    logic [15:0] wrong;
    if (o > mask_unsure_until)
      mask_unsure = '0;
    wrong = (spray_mask ^ mask) & ~mask_unsure;
    if (wrong != 0)
      fail($sformatf("spray_mask %04h, expected %04h (bits %04h differ)", spray_mask, mask, wrong));
    for (int l = 0; l < LINKS; l++) begin
      if (mask_seen[l] && !spray_mask[l] && mask_clear_end[l] >= 0) begin
        int latency;
        latency = int'(o - mask_clear_end[l]);
        if (latency > worst_mask_latency)
          worst_mask_latency = latency;
        mask_clear_end[l] = -1;
      end
    end
    mask_seen = spray_mask;
  endfunction

  function automatic int find_tag(int link, int tag);
    foreach (pending[link][i])
      if (pending[link][i].tag == tag)
        return i;
    return -1;
  endfunction

  function automatic void take_verdict(longint o);
    int    link;
    int    tag;
    int    code;
    int    expected;
    int    latency;
    cell_t arrived;
    link = int'(vrd_link);
    tag = int'(vrd_tag);
    code = int'(vrd_code);

    if (reset_acting(o)) begin
      fail($sformatf("link %0d tag %0d: verdict %0d while reset is applied", link, tag, code));
      return;
    end
    if (pending[link].size() == 0) begin
      fail($sformatf("link %0d tag %0d: verdict %0d with no arrived of the link waiting", link, tag, code));
      return;
    end
    while (pending[link][0].tag != tag) begin
      int found;
      found = find_tag(link, tag);
      if (drops_allowed && pending[link][0].older >= 4 && found > 0) begin
        count_overflow(link);
        drops[link]++;
        if (first_drop_cell < 0)
          first_drop_cell = pending[link][0].end_cycle;
        void'(pending[link].pop_front());
        continue;
      end
      fail($sformatf("link %0d: verdict for tag %0d, expected tag %0d (arrived ended in cycle %0d)",
                     link, tag, pending[link][0].tag, pending[link][0].end_cycle));
      if (found < 0)
        return;
      for (int i = 0; i < found; i++)
        void'(pending[link].pop_front());
    end

    arrived = pending[link].pop_front();
    expected = verdict_code(arrived);
    if (arrived.expected != NOT_CHECKED && arrived.expected != expected)
      fail($sformatf("link %0d tag %0d: the model gives code %0d where the stimulus states %0d (source %0d, sequence %0d)",
                     link, tag, expected, arrived.expected, arrived.source, arrived.number));
    if (code != expected)
      fail($sformatf("link %0d tag %0d: expected code %0d, got %0d (source %0d, sequence %0d, ended in cycle %0d)",
                     link, tag, expected, code, arrived.source, arrived.number, arrived.end_cycle));

    latency = int'(o - arrived.end_cycle);
    verdict_latency_last = latency;
    verdict_end_last = arrived.end_cycle;
    if (!arrived.short_cell) begin
      latency_total += latency;
      latency_verdicts++;
      if (latency > worst_latency)
        worst_latency = latency;
      // An issue slot that a snapshot took delays every cell that waits at the merges until the top next
      // finds nothing to issue, so such a cell is contended. It is held to the bound of full cells that
      // contend, one cycle later for each slot taken since the top last found nothing to issue, and at most
      // SNAPSHOT_SLOTS later in all.
      if (arrived.strict && issue_slot_last > issue_idle_last) begin
        int bound;
        bound = VERDICT_CONTENDED + (issue_slots_busy < SNAPSHOT_SLOTS ? issue_slots_busy : SNAPSHOT_SLOTS);
        if (latency < VERDICT_LATENCY || latency > bound)
          fail($sformatf("link %0d tag %0d: verdict %0d cycles after the last beat, behind %0d taken issue slots, %0d to %0d expected",
                         link, tag, latency, issue_slots_busy, VERDICT_LATENCY, bound));
        cover_hit("strict_cell_behind_issue_slot");
      end else if (arrived.strict) begin
        if (latency != VERDICT_LATENCY)
          fail($sformatf("link %0d tag %0d: verdict %0d cycles after the last beat, expected %0d without contention",
                         link, tag, latency, VERDICT_LATENCY));
        if (latency > worst_strict_latency)
          worst_strict_latency = latency;
      end
    end

    count_verdict(link, arrived.source, expected);
    last_verdict[link] = o;
    if (expected <= CODE_CRC) begin
      last_update[link] = o;
      touched[link][arrived.source] = 1;
      update_log.push_back('{cycle: o, link: link, source: arrived.source, delta: counter_delta(expected)});
      while (update_log.size() > 0 && update_log[0].cycle < o - 200)
        void'(update_log.pop_front());
    end
    if (count_streak(link, expected) && mask[link]) begin
      mask[link] = 1'b0;
      last_mask_event = o;
      mask_clear_end[link] = arrived.strict ? arrived.end_cycle : -1;
    end
    if (snap_phase != 0 && arrived.source == snap_source && expected <= CODE_STALE)
      snap_history.push_back('{cycle: o, window: window[snap_source], state: state_word(snap_source)});

    verdict_count++;
    if (o >= window_start && o < window_end)
      window_verdicts++;
  endfunction

  function automatic void watch_pending(longint o);
    for (int l = 0; l < LINKS; l++) begin
      if (pending[l].size() > 0 && o - pending[l][0].end_cycle > PENDING_LIMIT) begin
        if (drops_allowed && pending[l][0].older >= 4) begin
          count_overflow(l);
          drops[l]++;
          if (first_drop_cell < 0)
            first_drop_cell = pending[l][0].end_cycle;
        end else begin
          fail($sformatf("link %0d tag %0d: no verdict, arrived ended in cycle %0d", l, pending[l][0].tag,
                         pending[l][0].end_cycle));
        end
        void'(pending[l].pop_front());
      end
    end
  endfunction

  function automatic void watch_bist(longint o);
    case (bist_phase)
      0: if (bist_done || bist_fail)
        fail($sformatf("bist_done %0d, bist_fail %0d without a BIST run", bist_done, bist_fail));
      1: begin
        if (bist_done) begin
          bist_phase = 2;
          bist_done_cycle = o;
          if (bist_fail != (bist_expected != 0))
            fail($sformatf("bist_fail %0d at bist_done, expected %0d", bist_fail, bist_expected != 0));
        end else if (o == bist_start_cycle + 8000) begin
          fail("bist_done not reached 8000 cycles after bist_start");
        end
      end
      default: begin
        if (!bist_done)
          fail("bist_done fell before a reset");
        if (bist_fail != (bist_expected != 0))
          fail($sformatf("bist_fail %0d while bist_done, expected %0d", bist_fail, bist_expected != 0));
      end
    endcase
  endfunction

  function automatic void watch_register_port(longint o, bit judged);
    if (reg_busy && (reset_on || o < reset_high + 4))
      reg_base = o + 1;
    if (reg_ack) begin
      if (reset_acting(o))
        fail("reg_ack while reset is applied");
      if (!reg_busy) begin
        fail($sformatf("reg_ack without a request (last address %04h)", request_addr));
      end else begin
        if (o - reg_issue < 2)
          fail($sformatf("reg_ack %0d cycles after the request to %04h, at least 2 expected", o - reg_issue, request_addr));
        if (o - reg_base > reg_bound && !reg_late_reported)
          fail($sformatf("reg_ack %0d cycles after the request to %04h, at most %0d expected", o - reg_base, request_addr, reg_bound));
        if (request_we && reg_rdata != 0)
          fail($sformatf("reg_rdata %08h on the acknowledge of a write to %04h", reg_rdata, request_addr));
        reg_busy = 0;
        reg_ack_cycle = o;
        reg_result = reg_rdata;
        if (request_we)
          apply_write(o);
        else if (request_auto)
          check_read(o, reg_rdata);
      end
    end else if (judged && reg_rdata != 0) begin
      fail($sformatf("reg_rdata %08h without reg_ack", reg_rdata));
    end
    if (reg_busy && !reg_late_reported && o - reg_base > reg_bound) begin
      reg_late_reported = 1;
      fail($sformatf("no reg_ack %0d cycles after the request to %04h", reg_bound, request_addr));
    end
  endfunction

  // write effects, taken at the acknowledge
  function automatic void apply_write(longint o);
    logic [15:0] address;
    logic [31:0] data;
    int          link;
    int          source;
    address = request_addr;
    data = request_wdata;

    if (address[15:14] == 2'd0) begin
      case (address)
        ADDR_SPRAY_MASK: begin
          mask = mask | data[15:0];
          for (int l = 0; l < LINKS; l++)
            if (data[l])
              streak[l] = 0;
          mask_unsure_until = o + 2;
          last_mask_event = o;
        end
        ADDR_THRESHOLD:
          threshold = int'(data[7:0]);
        ADDR_SNAPSHOT_SOURCE:
          if (!hold_bist_en) begin
            snap_register = int'(data[7:0]);
            snap_phase = 1;
            snap_source = int'(data[7:0]);
            snap_ack = o;
            snap_history.delete();
            snap_history.push_back('{cycle: o, window: window[snap_source], state: state_word(snap_source)});
          end
        default: ;
      endcase
      return;
    end
    if (address[15:14] != 2'd1)
      return;

    if (address[11]) begin
      if (hold_bist_en)
        return;
      link = 4 * address[13:12] + address[10:9];
      source = address[8:1];
      if (address[0])
        counter_word[link][source][63:32] = {data[31:16], data[15:0]};
      else
        counter_word[link][source][31:0] = {data[31:16], data[15:0]};
      return;
    end
    if (address[10:4] != 0)
      return;
    link = 4 * address[13:12] + address[3:2];
    case (int'(address[1:0]))
      FRAME_ERRORS: frame_errors[link] = int'(data[15:0]);
      DROPPED_BEATS: dropped_beats[link] = int'(data[15:0]);
      OVERFLOW: begin
        overflow_count[link] = int'(data[15:0]);
        overflow_flag[link] = data[16];
        overflow_unsure[link] = 0;
      end
      default: ;
    endcase
  endfunction

  function automatic void expect_field(string what, int got, int low, int high);
    if (got < low || got > high)
      fail($sformatf("%s reads %0d, expected %0d to %0d", what, got, low, high));
  endfunction

  function automatic void expect_value(string what, logic [31:0] got, logic [31:0] expected);
    if (got != expected)
      fail($sformatf("%s reads %08h, expected %08h", what, got, expected));
  endfunction

  // a read is judged exactly where nothing can move the value between issue and acknowledge
  function automatic void check_read(longint o, logic [31:0] got);
    logic [15:0] address;
    string       what;
    int          link;
    address = request_addr;
    what = $sformatf("register %04h", address);

    if (address[15:14] == 2'd0) begin
      if (address >= ADDR_STREAK && address < ADDR_STREAK + 16) begin
        link = int'(address - ADDR_STREAK);
        if (last_verdict[link] < reg_issue - 2)
          expect_value($sformatf("STREAK%0d", link), got, 32'(streak[link]));
        return;
      end
      case (address)
        ADDR_ID: expect_value("ID", got, ID_VALUE);
        ADDR_STATUS: check_status(got);
        ADDR_SPRAY_MASK:
          if (last_mask_event < reg_issue - 2 && mask_unsure == 0)
            expect_value("SPRAY_MASK", got, {16'h0, mask});
          else
            expect_value("SPRAY_MASK upper bits", got & 32'hFFFF_0000, 0);
        ADDR_THRESHOLD: expect_value("STREAK_THRESHOLD", got, 32'(threshold));
        ADDR_BIST_FAIL:
          if (bist_phase != 1)
            expect_value("BIST_FAIL", got, {12'h0, bist_expected});
        ADDR_SNAPSHOT_SOURCE: expect_value("SNAPSHOT_SOURCE", got, 32'(snap_register));
        ADDR_SNAPSHOT_WINDOW_LO, ADDR_SNAPSHOT_WINDOW_HI, ADDR_SNAPSHOT_STATE_LO, ADDR_SNAPSHOT_STATE_HI: ;
        default: expect_value(what, got, 0);
      endcase
      return;
    end
    if (address[15:14] != 2'd1) begin
      expect_value(what, got, 0);
      return;
    end

    if (address[11]) begin
      check_counter_read(o, got);
      return;
    end
    if (address[10:4] != 0) begin
      expect_value(what, got, 0);
      return;
    end
    link = 4 * address[13:12] + address[3:2];
    case (int'(address[1:0]))
      FRAME_ERRORS:
        if (last_frame_event[link] < reg_issue - 8)
          expect_value($sformatf("FRAME_ERRORS of link %0d", link), got, 32'(frame_errors[link]));
        else
          expect_field($sformatf("FRAME_ERRORS of link %0d", link), int'(got), request_counts[0] - 8, frame_errors[link]);
      DROPPED_BEATS:
        if (last_drop_event[link] < reg_issue - 8)
          expect_value($sformatf("DROPPED_BEATS of link %0d", link), got, 32'(dropped_beats[link]));
        else
          expect_field($sformatf("DROPPED_BEATS of link %0d", link), int'(got), request_counts[1] - 8, dropped_beats[link]);
      OVERFLOW:
        if ((!drops_allowed || pending[link].size() == 0) && overflow_unsure[link] == 0)
          expect_value($sformatf("OVERFLOW of link %0d", link), got, {15'h0, overflow_flag[link], 16'(overflow_count[link])});
        else if (pending[link].size() == 0) begin
          // retired cells that may have been dropped leave a range, and the count is known again once read
          expect_field($sformatf("OVERFLOW count of link %0d", link), int'(got[15:0]), overflow_count[link],
                       saturate(overflow_count[link] + overflow_unsure[link], 16'hFFFF));
          if (got[31:17] != 0 || got[16] != (overflow_flag[link] || int'(got[15:0]) != overflow_count[link]))
            fail($sformatf("OVERFLOW of link %0d reads %08h, flag or upper bits wrong for a count of %0d", link, got, overflow_count[link]));
          overflow_count[link] = int'(got[15:0]);
          overflow_flag[link] = got[16];
          overflow_unsure[link] = 0;
        end else
          expect_field($sformatf("OVERFLOW count of link %0d", link), int'(got[15:0]), request_counts[2], 65535);
      default:
        if (last_link_activity[link] < reg_issue - 8)
          expect_value($sformatf("LINK_STATUS of link %0d", link), got, {23'h0, cell_open[link], 8'(next_tag[link])});
    endcase
  endfunction

  // each field lies between the word without the updates that may still be in flight and the word now
  function automatic void check_counter_read(longint o, logic [31:0] got);
    int          link;
    int          source;
    logic [63:0] high;
    logic [63:0] low;
    link = 4 * request_addr[13:12] + request_addr[10:9];
    source = request_addr[8:1];
    if (hold_bist_en) begin
      expect_value($sformatf("counter word of link %0d source %0d during BIST", link, source), got, 0);
      return;
    end
    high = counter_word[link][source];
    low = high;
    foreach (update_log[i]) begin
      if (update_log[i].cycle > reg_issue - 40 && update_log[i].link == link && update_log[i].source == source) begin
        for (int f = 0; f < 4; f++)
          if (low[16 * f +: 16] != 16'hFFFF)
            low[16 * f +: 16] -= update_log[i].delta[16 * f +: 16];
      end
    end
    for (int f = 0; f < 2; f++) begin
      int field;
      field = 2 * request_addr[0] + f;
      expect_field($sformatf("counter field %0d of link %0d source %0d", field, link, source),
                   int'(got[16 * f +: 16]), int'(low[16 * field +: 16]), int'(high[16 * field +: 16]));
    end
  endfunction

  function automatic void check_status(logic [31:0] got);
    if (got[31:4] != 0)
      fail($sformatf("STATUS reads %08h, upper bits set", got));
    if (bist_phase != 1)
      expect_value("STATUS BIST bits", {30'h0, got[1:0]}, {30'h0, bist_expected != 0, bist_phase == 2});
    case (snap_phase)
      0: expect_value("STATUS snapshot bits", {30'h0, got[3:2]}, 0);
      1: begin
        if (got[3:2] == 2'b10)
          snap_phase = 2;
        else if (got[3:2] != 2'b01)
          fail($sformatf("STATUS snapshot bits %b after a snapshot request", got[3:2]));
      end
      default: expect_value("STATUS snapshot bits", {30'h0, got[3:2]}, 32'b10);
    endcase
  endfunction

  // inputs are driven and outputs judged at the falling edge, so no check depends on the order of events at
  // the rising edge, and the test sequence moves on with cycle_done
  event cycle_done;

  always @(negedge clk) begin
    cycle++;
    if (cycle > CYCLE_LIMIT)
      abort("watchdog: cycle limit reached");
    drive();
    observe();
    if (trace && (reg_req || reg_ack || vrd_valid))
      $display("trace %0d: req %0d we %0d addr %04h wdata %08h ack %0d rdata %08h | vrd %0d link %0d tag %0d code %0d | mask %04h",
               cycle, reg_req, reg_we, reg_addr, reg_wdata, reg_ack, reg_rdata, vrd_valid, vrd_link, vrd_tag, vrd_code, spray_mask);
    -> cycle_done;
  end

  task automatic tick();
    @(cycle_done);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) tick();
  endtask

  // register port
  task automatic reg_wait(output logic [31:0] data);
    longint start;
    start = cycle;
    while (reg_launch || reg_busy) begin
      tick();
      if (cycle - start > 3000)
        abort($sformatf("register port hung on address %04h", request_addr));
    end
    data = reg_result;
  endtask

  task automatic reg_issue_request(bit we, logic [15:0] address, logic [31:0] data, bit auto = 1);
    logic [31:0] unused;
    if (reg_launch || reg_busy)
      reg_wait(unused);
    request_we = we;
    request_addr = address;
    request_wdata = data;
    request_auto = auto;
    reg_launch = 1;
    if (we && address == ADDR_SPRAY_MASK) begin
      mask_unsure = mask_unsure | data[15:0];
      mask_unsure_until = CYCLE_LIMIT;
    end
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    reg_issue_request(1, address, data);
    reg_wait(unused);
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data, input bit auto = 1);
    reg_issue_request(0, address, 0, auto);
    reg_wait(data);
  endtask

  task automatic reg_check(logic [15:0] address);
    logic [31:0] unused;
    reg_read(address, unused);
  endtask

  task automatic reg_expect(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] got;
    reg_read(address, got, 0);
    expect_value(what, got, expected);
  endtask

  function automatic logic [15:0] link_address(int link, int which);
    return {2'b01, 2'(link / 4), 8'h0, 2'(link % 4), 2'(which)};
  endfunction

  function automatic logic [15:0] counter_address(int link, int source, int half);
    return {2'b01, 2'(link / 4), 1'b1, 2'(link % 4), 8'(source), 1'(half)};
  endfunction

  // traffic control
  function automatic bit traffic_left();
    for (int l = 0; l < LINKS; l++)
      if (link_beats[l].size() > 0 || link_mode[l] != MODE_IDLE)
        return 1;
    return 0;
  endfunction

  function automatic bit verdicts_left();
    for (int l = 0; l < LINKS; l++)
      if (pending[l].size() > 0)
        return 1;
    return 0;
  endfunction

  task automatic stop_traffic();
    for (int l = 0; l < LINKS; l++)
      link_mode[l] = MODE_IDLE;
  endtask

  task automatic drain(int limit = 3000);
    longint start;
    stop_traffic();
    start = cycle;
    while ((traffic_left() || verdicts_left()) && cycle - start < limit)
      tick();
    if (traffic_left() || verdicts_left())
      fail("traffic did not drain");
    wait_cycles(24);
  endtask

  task automatic start_stagger(logic [15:0] links);
    for (int l = 0; l < LINKS; l++) begin
      if (links[l]) begin
        push_idle(l, l);
        link_mode[l] = MODE_STAGGER;
      end
    end
  endtask

  // length is the number of cycles that rst_n is low
  task automatic apply_reset(int length = 320);
    hold_reset = 1;
    wait_cycles(length);
    hold_reset = 0;
    wait_cycles(4);
  endtask

  // snapshot
  task automatic snapshot_request(int source);
    reg_write(ADDR_SNAPSHOT_SOURCE, source);
  endtask

  task automatic snapshot_finish(int limit);
    logic [31:0] status;
    logic [31:0] word [4];
    longint      start;
    longint      done_cycle;
    int          first;
    int          last;
    bit          matched;
    start = cycle;
    do begin
      reg_read(ADDR_STATUS, status);
      if (cycle - start > limit) begin
        fail($sformatf("snapshot of source %0d not done %0d cycles after it was asked for", snap_source, limit));
        return;
      end
    end while (status[3:2] != 2'b10);
    done_cycle = reg_ack_cycle;

    for (int i = 0; i < 4; i++)
      reg_read(ADDR_SNAPSHOT_WINDOW_LO + 16'(i), word[i]);
    // A cell issued up to one cycle after the acknowledge holds the read port or is in flight in every cycle
    // from the request until its write lands, so the snapshot must hold it. Its verdict comes 4 cycles later.
    first = 0;
    last = 0;
    foreach (snap_history[i]) begin
      if (snap_history[i].cycle <= snap_ack + 5)
        first = i;
      if (snap_history[i].cycle <= done_cycle + 6)
        last = i;
    end
    matched = 0;
    for (int i = first; i <= last; i++)
      if ({word[1], word[0]} == snap_history[i].window && {word[3], word[2]} == snap_history[i].state)
        matched = 1;
    if (!matched)
      fail($sformatf("snapshot of source %0d: window %08h%08h state %08h%08h, expected window %016h state %016h",
                     snap_source, word[1], word[0], word[3], word[2], snap_history[last].window, snap_history[last].state));

    // Where the engine was followed, the words are exactly those after every verdict of the source up to the
    // cycle in which done was set: the cell whose words were taken has its verdict in that cycle, and a read
    // of the port leaves no cell of the source between the read and done.
    if (snap_model_request == snap_ack && snap_model_done >= 0 && snap_model_seen >= done_cycle) begin
      last = 0;
      foreach (snap_history[i])
        if (snap_history[i].cycle <= snap_model_done)
          last = i;
      if ({word[1], word[0]} != snap_history[last].window || {word[3], word[2]} != snap_history[last].state)
        fail($sformatf("snapshot of source %0d done in cycle %0d (%s): window %08h%08h state %08h%08h, expected window %016h state %016h",
                       snap_source, snap_model_done, snap_model_way, word[1], word[0], word[3], word[2],
                       snap_history[last].window, snap_history[last].state));
    end
  endtask

  task automatic check_source(int source);
    snapshot_request(source);
    snapshot_finish(64);
  endtask

  // run end
  task automatic final_checks();
    int words;
    drain();
    for (int l = 0; l < LINKS; l++)
      for (int r = 0; r < 4; r++)
        reg_check(link_address(l, r));
    for (int l = 0; l < LINKS; l++)
      reg_check(ADDR_STREAK + 16'(l));
    reg_check(ADDR_SPRAY_MASK);
    reg_check(ADDR_THRESHOLD);
    reg_check(ADDR_STATUS);
    words = 0;
    for (int l = 0; l < LINKS; l++) begin
      for (int s = 0; s < SOURCES; s++) begin
        if (touched[l][s] && words < 96) begin
          reg_check(counter_address(l, s, 0));
          reg_check(counter_address(l, s, 1));
          words++;
        end
      end
    end
    for (int i = 0; i < 8; i++)
      reg_check(counter_address($urandom_range(15), $urandom_range(255), $urandom_range(1)));
    words = 0;
    for (int s = 0; s < SOURCES && words < 4; s++) begin
      if (synced[s]) begin
        check_source(s);
        words++;
      end
    end
  endtask

  `include "fic_tb_tests.svh"
  `include "fic_tb_meet.svh"
  `include "fic_tb_reset.svh"
  `include "fic_tb_burst.svh"
  `include "fic_tb_cover.svh"
  `include "fic_tb_snapshot.svh"
  `include "fic_tb_retire.svh"

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "latency": test_latency();
      "bist": test_bist();
      "bist_stuck": test_bist_stuck();
      "malformed": test_malformed();
      "sequence": test_sequence();
      "reset": test_reset();
      "registers": test_registers();
      "mask": test_mask();
      "cases": test_cases();
      "random": test_random();
      "snapshot_busy": test_snapshot_busy();
      "snapshot_poll": test_snapshot_poll(1);
      "snapshot_poll_status": test_snapshot_poll(0);
      "tag_clear_retire": test_tag_clear_retire();
      default: abort($sformatf("unknown test '%s'", name));
    endcase
  endtask

  initial begin
    int unsigned seed;
    string       names [$];
    int          first;
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    fic_plant_pkg::clear_faults();
    crc_init();
    model_reset();
    for (int l = 0; l < LINKS; l++) begin
      link_mode[l] = MODE_IDLE;
      last_link_activity[l] = -100;
    end
    flush_after_reset();
    for (int s = 0; s < SOURCES; s++)
      next_sequence[s] = $urandom_range(65535);

    // +test=A,B runs A and then B, each ended by the final checks, with a reset between them
    names = {};
    first = 0;
    for (int i = 0; i <= test.len(); i++)
      if (i == test.len() || test[i] == ",") begin
        names.push_back(test.substr(first, i - 1));
        first = i + 1;
      end

    apply_reset();
    foreach (names[i]) begin
      if (i > 0) begin
        drops_allowed = 0;
        noisy = 0;
        apply_reset();
      end
      $display("test %s from cycle %0d", names[i], cycle);
      run_test(names[i]);
      final_checks();
    end
    cover_report();

    $display("verdicts %0d, worst latency %0d cycles", verdict_count, worst_latency);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", errors);
    $finish;
  end

endmodule
