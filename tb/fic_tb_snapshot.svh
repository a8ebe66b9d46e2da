  // Snapshots under sustained full rate. Every link sends good full cells back to back, link i starting i
  // cycles after link 0, so one cell ends in every cycle and the top issues one in every cycle, all of sources
  // in half 0. The read port of that half is then never free.
  localparam int BUSY_SOURCES [4] = '{3, 17, 64, 100};
  localparam int BUSY_TRAFFIC = 300;
  localparam int BUSY_WATCHED = 17;
  localparam int BUSY_IDLE_SOURCE = 50;
  localparam int BUSY_OTHER_HALF = 200;
  localparam int BUSY_STATUS_PERIOD = 100;

  int     busy_done_min = 1000;
  int     busy_done_max = 0;
  bit     busy_watch = 0;
  int     busy_latency_max = 0;
  int     busy_beyond_max = 0;

  // verdict latency less the issue slots taken while the cell waited
  always @(cycle_done)
    if (busy_watch && vrd_valid)
      busy_note_verdict();

  function automatic void busy_note_verdict();
    int during;
    during = 0;
    foreach (issue_slot_history[i])
      if (issue_slot_history[i] > verdict_end_last && issue_slot_history[i] < cycle - 4)
        during++;
    if (verdict_latency_last > busy_latency_max)
      busy_latency_max = verdict_latency_last;
    if (verdict_latency_last - during > busy_beyond_max)
      busy_beyond_max = verdict_latency_last - during;
  endfunction

  // STATUS as it stands in cycle sample: a top-level read issued in cycle sample - 1 is acknowledged in cycle
  // sample + 1 and returns the register of the cycle before
  task automatic status_at(longint sample, output logic [31:0] got);
    wait_until(sample - 2);
    reg_issue_request(0, ADDR_STATUS, 0);
    reg_wait(got);
    if (reg_issue != sample - 1 || reg_ack_cycle != sample + 1)
      fail($sformatf("STATUS read meant for cycle %0d was issued in cycle %0d and acknowledged in cycle %0d", sample,
                     reg_issue, reg_ack_cycle));
  endtask

  // the cover model follows the engine four cycles late
  task automatic await_model(longint ack);
    while (snap_model_seen < ack + SNAPSHOT_SLOT_DONE + 1)
      tick();
  endtask

  // One snapshot whose done is due by cycle ack + bound. STATUS is sampled in that cycle, the engine's way and
  // cycle are taken from the cover model, and the words are checked against the reference model when asked.
  task automatic busy_snapshot(int source, int bound, string way, bit words, output longint done);
    logic [31:0] got;
    longint      ack;
    snapshot_request(source);
    ack = reg_ack_cycle;
    status_at(ack + bound, got);
    if (got[3:2] != 2'b10)
      fail($sformatf("snapshot of source %0d: STATUS snapshot bits %b in cycle %0d, done due by cycle %0d after the reg_ack in cycle %0d",
                     source, got[3:2], ack + bound, ack + bound, ack));
    await_model(ack);
    done = -1;
    if (snap_model_request != ack) begin
      fail($sformatf("snapshot of source %0d: the engine model did not follow the snapshot asked for in cycle %0d", source, ack));
    end else begin
      done = snap_model_done;
      if (way != "" && snap_model_way != way)
        fail($sformatf("snapshot of source %0d completed by %s, %s expected", source, snap_model_way, way));
      if (done - ack > busy_done_max)
        busy_done_max = int'(done - ack);
      if (done - ack < busy_done_min)
        busy_done_min = int'(done - ack);
    end
    if (words)
      snapshot_finish(64);
  endtask

  // mean verdict latency of the full cells judged while waiting for the given number of cycles
  task automatic busy_latency(int cycles, output real mean);
    longint total;
    int     count;
    total = latency_total;
    count = latency_verdicts;
    wait_cycles(cycles);
    mean = latency_verdicts > count ? real'(latency_total - total) / (latency_verdicts - count) : 0.0;
  endtask

  task automatic test_snapshot_busy();
    logic [31:0] got;
    longint      done;
    longint      ack;
    longint      sustained;
    longint      last;
    longint      free;
    longint      done_waited;
    int          slots;
    int          slots_sustained;
    int          snapshots;
    real         latency_start;
    real         latency_end;
    real         latency_wait;
    real         growth;

    cover_expect("snapshot_done_by_read");
    cover_expect("snapshot_done_by_cell_words");
    cover_expect("snapshot_done_by_issue_slot");
    cover_expect("strict_cell_behind_issue_slot");
    cover_expect("issue_slots_all_taken");
    cover_expect("snapshot_finds_slots_taken");
    cover_expect("snapshot_read_after_slots_taken");

    pool = {};
    foreach (BUSY_SOURCES[i])
      pool.push_back(BUSY_SOURCES[i]);
    filler_mode = FILL_POOL;
    crc_rate = 0;
    stagger_strict = 1;
    start_stagger(16'hFFFF);
    wait_cycles(BUSY_TRAFFIC);
    sustained = cycle;
    slots_sustained = issue_slots_taken;

    // a source of the other half finds its port free and is read at once
    busy_snapshot(BUSY_OTHER_HALF, SNAPSHOT_FREE_DONE, "snapshot_done_by_read", 1, done);
    if (done >= 0 && done != snap_ack + SNAPSHOT_FREE_DONE)
      fail($sformatf("snapshot of source %0d on a free port done in cycle %0d, %0d cycles after its reg_ack, %0d expected",
                     BUSY_OTHER_HALF, done, done - snap_ack, SNAPSHOT_FREE_DONE));

    // a busy source of the busy half, then STATUS every 100 cycles
    busy_snapshot(BUSY_WATCHED, SNAPSHOT_SLOT_DONE, "", 0, done);
    ack = snap_ack;
    for (int i = 1; i <= 3; i++) begin
      status_at(ack + BUSY_STATUS_PERIOD * i, got);
      if (got[3:2] != 2'b10)
        fail($sformatf("snapshot of source %0d: STATUS snapshot bits %b %0d cycles after the reg_ack", BUSY_WATCHED,
                       got[3:2], BUSY_STATUS_PERIOD * i));
    end
    snapshot_finish(64);

    // an idle source of the busy half has neither a free port nor a cell to take words from, so it takes the slot
    busy_snapshot(BUSY_IDLE_SOURCE, SNAPSHOT_SLOT_DONE, "snapshot_done_by_issue_slot", 0, done);
    ack = snap_ack;
    if (done >= 0 && done != ack + SNAPSHOT_SLOT_DONE)
      fail($sformatf("snapshot of idle source %0d done %0d cycles after its reg_ack, %0d expected with the port busy in every cycle",
                     BUSY_IDLE_SOURCE, done - ack, SNAPSHOT_SLOT_DONE));
    for (int i = 1; i <= 2; i++) begin
      status_at(ack + BUSY_STATUS_PERIOD * i, got);
      if (got[3:2] != 2'b10)
        fail($sformatf("snapshot of source %0d: STATUS snapshot bits %b %0d cycles after the reg_ack", BUSY_IDLE_SOURCE,
                       got[3:2], BUSY_STATUS_PERIOD * i));
    end
    snapshot_finish(64);

    // Back to back snapshots of the idle source. Each takes one issue slot, and the links leave the top merge no
    // cycle with nothing to issue in which to make it up, so every later verdict comes one cycle later per
    // snapshot until 8 slots are taken.
    busy_watch = 1;
    busy_latency(32, latency_start);
    slots = issue_slots_taken;
    snapshots = 0;
    while (issue_slots_held < SNAPSHOT_SLOTS && snapshots < SNAPSHOT_SLOTS) begin
      busy_snapshot(BUSY_IDLE_SOURCE, SNAPSHOT_SLOT_DONE, "snapshot_done_by_issue_slot", 1, done);
      snapshots++;
    end
    busy_latency(32, latency_end);
    if (issue_slots_taken - slots != snapshots)
      fail($sformatf("%0d back to back snapshots took %0d issue slots, one each expected", snapshots, issue_slots_taken - slots));
    if (issue_slots_taken - slots_sustained != SNAPSHOT_SLOTS || issue_slots_held != SNAPSHOT_SLOTS)
      fail($sformatf("%0d issue slots taken at full rate, %0d since the top merge last had nothing to issue, %0d expected",
                     issue_slots_taken - slots_sustained, issue_slots_held, SNAPSHOT_SLOTS));

    // the next snapshot finds the slots taken and stays pending while the links stay at full rate
    snapshot_request(BUSY_IDLE_SOURCE);
    ack = snap_ack;
    for (int i = 0; i <= 2; i++) begin
      status_at(ack + (i == 0 ? SNAPSHOT_SLOT_DONE : BUSY_STATUS_PERIOD * i), got);
      if (got[3:2] != 2'b01)
        fail($sformatf("snapshot of source %0d with %0d slots taken: STATUS snapshot bits %b %0d cycles after the reg_ack, pending expected at full rate",
                       BUSY_IDLE_SOURCE, issue_slots_held, got[3:2], reg_ack_cycle - 1 - ack));
    end
    busy_latency(32, latency_wait);
    if (cover_snap_request != ack || !cover_snap_refused)
      fail($sformatf("snapshot of source %0d: the engine model did not find the slots taken", BUSY_IDLE_SOURCE));
    if (issue_slots_taken - slots_sustained != SNAPSHOT_SLOTS)
      fail($sformatf("%0d issue slots taken at full rate while the snapshot waited, %0d expected", issue_slots_taken - slots_sustained,
                     SNAPSHOT_SLOTS));
    if (issue_idle_last > sustained)
      fail($sformatf("the top issued nothing in cycle %0d without a snapshot taking the slot, under full rate", issue_idle_last));

    // The links pause after the cells under way, the last of which ends in cycle last. An uncontended cell is
    // in the issue register 6 cycles after its last beat, and the merge still issues one cell a cycle with 8
    // cycles of backlog, so the issue register first holds no cell in cycle free.
    stop_traffic();
    last = cycle;
    for (int l = 0; l < LINKS; l++)
      if (cycle + link_beats[l].size() > last)
        last = cycle + link_beats[l].size();
    free = last + VERDICT_LATENCY - 4 + SNAPSHOT_SLOTS + 1;
    status_at(free - 1, got);
    if (got[3:2] != 2'b01)
      fail($sformatf("snapshot of source %0d with the slots taken: STATUS snapshot bits %b in cycle %0d, pending expected up to cycle %0d",
                     BUSY_IDLE_SOURCE, got[3:2], free - 1, free));
    status_at(free + SNAPSHOT_FREE_TO_DONE, got);
    if (got[3:2] != 2'b10)
      fail($sformatf("snapshot of source %0d with the slots taken: STATUS snapshot bits %b in cycle %0d, done expected %0d cycles after the port was free in cycle %0d",
                     BUSY_IDLE_SOURCE, got[3:2], free + SNAPSHOT_FREE_TO_DONE, SNAPSHOT_FREE_TO_DONE, free));
    while (snap_model_seen < free + SNAPSHOT_FREE_TO_DONE)
      tick();
    if (snap_model_request != ack || snap_model_way != "snapshot_done_by_read")
      fail($sformatf("snapshot of source %0d with the slots taken: the engine model gives %s for the write in cycle %0d, a read expected",
                     BUSY_IDLE_SOURCE, snap_model_request == ack ? snap_model_way : "no completion", ack));
    else if (snap_model_done != free + SNAPSHOT_FREE_TO_DONE)
      fail($sformatf("snapshot of source %0d with the slots taken done in cycle %0d, the port free from cycle %0d",
                     BUSY_IDLE_SOURCE, snap_model_done, free));
    done_waited = snap_model_done - ack;
    snapshot_finish(64);

    // after the pause a snapshot takes a slot again
    start_stagger(16'hFFFF);
    wait_cycles(BUSY_TRAFFIC);
    sustained = cycle;
    busy_snapshot(BUSY_IDLE_SOURCE, SNAPSHOT_SLOT_DONE, "snapshot_done_by_issue_slot", 1, done);
    if (done >= 0 && done != snap_ack + SNAPSHOT_SLOT_DONE)
      fail($sformatf("snapshot of idle source %0d after the pause done %0d cycles after its reg_ack, %0d expected",
                     BUSY_IDLE_SOURCE, done - snap_ack, SNAPSHOT_SLOT_DONE));
    if (issue_slots_held != 1)
      fail($sformatf("%0d issue slots held after a snapshot that followed the pause, 1 expected", issue_slots_held));
    busy_watch = 0;
    if (issue_idle_last > sustained)
      fail($sformatf("the top issued nothing in cycle %0d without a snapshot taking the slot, under full rate", issue_idle_last));

    growth = snapshots > 0 ? (latency_end - latency_start) / snapshots : 0.0;
    $display("snapshot completion %0d to %0d cycles after the reg_ack, %0d back to back snapshots took %0d issue slots",
             busy_done_min, busy_done_max, snapshots, issue_slots_taken - slots);
    $display("mean verdict latency %.1f cycles before the back to back snapshots, %.1f after, %.1f while the next waited",
             latency_start, latency_end, latency_wait);
    $display("snapshot with the slots taken done %0d cycles after its reg_ack, %0d after the port was free",
             done_waited, SNAPSHOT_FREE_TO_DONE);
    $display("FIGURE snapshot_done_min_cycles %0d", busy_done_min);
    $display("FIGURE snapshot_done_max_cycles %0d", busy_done_max);
    $display("FIGURE snapshot_latency_growth_cycles %.2f", growth);
    $display("FIGURE snapshot_verdict_latency_max_cycles %0d", busy_latency_max);
    $display("FIGURE snapshot_verdict_latency_beyond_slots_max_cycles %0d", busy_beyond_max);
    $display("FIGURE snapshot_issue_slots_held_max %0d", issue_slots_held_max);
    if (growth < 0.9 || growth > 1.1)
      fail($sformatf("verdict latency grew by %.2f cycles a snapshot at full rate, 1 expected", growth));
    if (latency_wait > latency_end + 0.1)
      fail($sformatf("verdict latency grew from %.1f to %.1f cycles while a snapshot waited with the slots taken",
                     latency_end, latency_wait));

    // no full cell was dropped
    stop_traffic();
    drain();
    for (int l = 0; l < LINKS; l++)
      reg_expect(link_address(l, OVERFLOW), 0, $sformatf("OVERFLOW of link %0d after the snapshots at full rate", l));
  endtask

  // Software that polls snapshots of a source without traffic while the links run just below full rate. Link i
  // waits i cycles and then sends good full cells of the busy sources, resting one cycle before each next cell
  // at the given chance. The snapshots take slots faster than idle merge cycles come, so the bound on the slots
  // is all that keeps the descriptor queues from filling.
  localparam int POLL_SOURCE = 50;
  localparam int POLL_START = 400;

  // An engine that takes slots without the bound drops its first cell after about 9,000 cycles of polling with
  // the words read, and fails the latency bound within about 2,500 in either run. +poll_cycles sets a longer run.
  localparam int POLL_CYCLES = 12000;
  localparam int POLL_REST_WORDS = 10;
  localparam int POLL_REST_STATUS = 33;
  localparam int POLL_PENDING_LIMIT = 3000;

  bit     poll_watch = 0;
  int     poll_latency_max = 0;
  int     poll_verdicts = 0;
  longint poll_beats = 0;
  longint poll_finish = 0;

  always @(cycle_done) begin
    if (poll_watch && vrd_valid)
      poll_note_verdict();
    if (poll_watch && cycle <= poll_finish)
      poll_beats += $countones(lnk_valid);
  end

  function automatic void poll_note_verdict();
    if (verdict_latency_last > poll_latency_max)
      poll_latency_max = verdict_latency_last;
    if (verdict_latency_last > VERDICT_CONTENDED + SNAPSHOT_SLOTS)
      fail($sformatf("verdict %0d cycles after the last beat while snapshots are polled, at most %0d expected",
                     verdict_latency_last, VERDICT_CONTENDED + SNAPSHOT_SLOTS));
    poll_verdicts++;
  endfunction

  task automatic test_snapshot_poll(bit words);
    logic [31:0] got;
    longint      start;
    longint      finish;
    longint      first;
    int          cycles;
    int          snapshots;
    int          slots;
    int          refused;
    int          done_min;
    int          done_max;
    int          free_max;
    int          wait_max;
    int          followed;
    string       name;
    name = words ? "snapshot_poll" : "snapshot_poll_status";
    cycles = POLL_CYCLES;
    void'($value$plusargs("poll_cycles=%d", cycles));
    cover_expect("snapshot_done_by_issue_slot");
    cover_expect("snapshot_finds_slots_taken");
    cover_expect("snapshot_read_after_slots_taken");
    cover_expect("issue_slots_all_taken");

    pool = {};
    foreach (BUSY_SOURCES[i])
      pool.push_back(BUSY_SOURCES[i]);
    filler_mode = FILL_POOL;
    crc_rate = 0;
    stagger_strict = 0;
    stagger_rest = words ? POLL_REST_WORDS : POLL_REST_STATUS;
    start = cycle;
    for (int l = 0; l < LINKS; l++) begin
      push_idle(l, l);
      stagger_cell(l);
      link_mode[l] = MODE_STAGGER;
    end
    wait_until(start + POLL_START);

    poll_watch = 1;
    poll_latency_max = 0;
    poll_verdicts = 0;
    poll_beats = 0;
    slots = issue_slots_taken;
    first = cycle;
    finish = cycle + cycles;
    poll_finish = finish;
    snapshots = 0;
    while (cycle < finish) begin
      snapshot_request(POLL_SOURCE);
      snapshots++;
      if (words) begin
        snapshot_finish(POLL_PENDING_LIMIT);
      end else begin
        do begin
          reg_read(ADDR_STATUS, got);
          if (cycle - snap_ack > POLL_PENDING_LIMIT) begin
            fail($sformatf("snapshot of source %0d not done %0d cycles after it was asked for", POLL_SOURCE, POLL_PENDING_LIMIT));
            break;
          end
        end while (!got[3]);
      end
    end
    slots = issue_slots_taken - slots;
    stop_traffic();
    drain();
    poll_watch = 0;
    stagger_rest = 0;

    // the engine model followed every snapshot, and each was done within its bound
    refused = 0;
    followed = 0;
    done_min = 1000000;
    done_max = 0;
    free_max = 0;
    wait_max = 0;
    foreach (snap_model_log[i]) begin
      if (snap_model_log[i].request < first)
        continue;
      followed++;
      if (snap_model_log[i].refused) begin
        refused++;
        if (snap_model_log[i].done - snap_model_log[i].free > free_max)
          free_max = int'(snap_model_log[i].done - snap_model_log[i].free);
        if (snap_model_log[i].done - snap_model_log[i].request > wait_max)
          wait_max = int'(snap_model_log[i].done - snap_model_log[i].request);
      end else begin
        if (snap_model_log[i].done - snap_model_log[i].request > done_max)
          done_max = int'(snap_model_log[i].done - snap_model_log[i].request);
      end
      if (snap_model_log[i].done - snap_model_log[i].request < done_min)
        done_min = int'(snap_model_log[i].done - snap_model_log[i].request);
    end
    if (followed != snapshots)
      fail($sformatf("the engine model followed %0d of %0d snapshots", followed, snapshots));
    if (done_max > SNAPSHOT_SLOT_DONE)
      fail($sformatf("a snapshot that could take a slot was done %0d cycles after its reg_ack, at most %0d expected", done_max,
                     SNAPSHOT_SLOT_DONE));
    if (free_max > SNAPSHOT_FREE_TO_DONE)
      fail($sformatf("a snapshot that found the slots taken was done %0d cycles after the port was free, at most %0d expected",
                     free_max, SNAPSHOT_FREE_TO_DONE));

    // no full cell was dropped
    for (int l = 0; l < LINKS; l++)
      reg_expect(link_address(l, OVERFLOW), 0, $sformatf("OVERFLOW of link %0d after the snapshots", l));

    $display("%s: %0d snapshots in %0d cycles, %0d verdicts, %0d issue slots taken, %0d snapshots found the slots taken",
             name, snapshots, cycles, poll_verdicts, slots, refused);
    $display("%s: done %0d to %0d cycles after the reg_ack with a slot free, otherwise at most %0d after the port was free and %0d after the reg_ack, verdict latency at most %0d cycles",
             name, done_min, done_max, free_max, wait_max, poll_latency_max);
    $display("FIGURE %s_load_percent %.1f", name, 100.0 * poll_beats / (LINKS * cycles));
    $display("FIGURE %s_issue_slots %0d", name, slots);
    $display("FIGURE %s_slots_taken_refusals %0d", name, refused);
    $display("FIGURE %s_done_max_cycles %0d", name, done_max);
    $display("FIGURE %s_slots_taken_wait_max_cycles %0d", name, wait_max);
    $display("FIGURE %s_verdict_latency_max_cycles %0d", name, poll_latency_max);
  endtask
