  // Snapshots under sustained full rate. Every link sends good full cells back to back, link i starting i
  // cycles after link 0, so one cell ends in every cycle and the top issues one in every cycle, all of sources
  // in half 0. The read port of that half is then never free.
  localparam int BUSY_SOURCES [4] = '{3, 17, 64, 100};
  localparam int BUSY_TRAFFIC = 300;
  localparam int BUSY_WATCHED = 17;
  localparam int BUSY_IDLE_SOURCE = 50;
  localparam int BUSY_OTHER_HALF = 200;
  localparam int BUSY_STATUS_PERIOD = 100;
  localparam int BUSY_SNAPSHOT_LIMIT = 400;
  localparam int BUSY_WORD_CHECK = 25;
  localparam int BUSY_SNAPSHOT_REPORT = 50;

  int     busy_done_min = 1000;
  int     busy_done_max = 0;
  longint busy_slot_cycles [$];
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
    longint      first_drop_end;
    int          slots;
    int          snapshots;
    int          before_drop;
    int          overflows;
    real         latency_start;
    real         latency_end;
    real         latency_mark;
    real         growth;

    cover_expect("snapshot_done_by_read");
    cover_expect("snapshot_done_by_cell_words");
    cover_expect("snapshot_done_by_issue_slot");
    cover_expect("strict_cell_behind_issue_slot");

    pool = {};
    foreach (BUSY_SOURCES[i])
      pool.push_back(BUSY_SOURCES[i]);
    filler_mode = FILL_POOL;
    crc_rate = 0;
    stagger_strict = 1;
    start_stagger(16'hFFFF);
    wait_cycles(BUSY_TRAFFIC);
    sustained = cycle;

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

    // Back to back snapshots of the idle source. Each takes one issue slot, and the links leave no idle cycle
    // in which the top could make it up, so every verdict comes one cycle later per snapshot until a queue
    // drops a full cell.
    drops_allowed = 1;
    busy_watch = 1;
    busy_latency(32, latency_start);
    slots = issue_slots_taken;
    snapshots = 0;
    first_drop_end = -1;
    while (snapshots < BUSY_SNAPSHOT_LIMIT && first_drop_end < 0) begin
      busy_snapshot(BUSY_IDLE_SOURCE, SNAPSHOT_SLOT_DONE, "snapshot_done_by_issue_slot", snapshots % BUSY_WORD_CHECK == 0, done);
      if (done >= 0)
        busy_slot_cycles.push_back(done - 3);
      snapshots++;
      if (snapshots == BUSY_SNAPSHOT_REPORT) begin
        busy_latency(16, latency_mark);
        $display("after %0d back to back snapshots: mean verdict latency %.1f cycles, at most %0d beyond the slots taken while a cell waited",
                 snapshots, latency_mark, busy_beyond_max);
      end
      first_drop_end = first_drop_cell;
    end
    busy_latency(32, latency_end);
    busy_watch = 0;
    if (issue_slots_taken - slots != snapshots)
      fail($sformatf("%0d back to back snapshots took %0d issue slots, one each expected", snapshots, issue_slots_taken - slots));
    if (issue_idle_last > sustained)
      fail($sformatf("the top issued nothing in cycle %0d without a snapshot taking the slot, under full rate", issue_idle_last));

    // the first cell dropped met its queue two cycles after its end
    before_drop = 0;
    foreach (busy_slot_cycles[i])
      if (first_drop_end >= 0 && busy_slot_cycles[i] < first_drop_end + 2)
        before_drop++;
    growth = snapshots > 0 ? (latency_end - latency_start) / snapshots : 0.0;
    $display("snapshot completion %0d to %0d cycles after the reg_ack, %0d back to back snapshots took %0d issue slots",
             busy_done_min, busy_done_max, snapshots, issue_slots_taken - slots);
    $display("mean verdict latency %.1f cycles before the back to back snapshots, %.1f after", latency_start, latency_end);
    $display("FIGURE snapshot_done_min_cycles %0d", busy_done_min);
    $display("FIGURE snapshot_done_max_cycles %0d", busy_done_max);
    $display("FIGURE snapshot_latency_growth_cycles %.2f", growth);
    $display("FIGURE snapshot_verdict_latency_max_cycles %0d", busy_latency_max);
    $display("FIGURE snapshot_verdict_latency_beyond_slots_max_cycles %0d", busy_beyond_max);
    if (first_drop_end >= 0)
      $display("FIGURE snapshots_until_overflow %0d", before_drop);
    else
      $display("no full cell was dropped in %0d back to back snapshots", snapshots);
    if (growth < 0.9 || growth > 1.1)
      fail($sformatf("verdict latency grew by %.2f cycles a snapshot at full rate, 1 expected", growth));
    if (first_drop_end < 0)
      fail($sformatf("%0d back to back snapshots at full rate left every full cell in its queue", snapshots));

    // the drops show in OVERFLOW once the backlog has drained
    stop_traffic();
    drain();
    overflows = 0;
    for (int l = 0; l < LINKS; l++) begin
      reg_read(link_address(l, OVERFLOW), got, 0);
      overflows += int'(got[15:0]);
    end
    for (int l = 0; l < LINKS; l++)
      reg_check(link_address(l, OVERFLOW));
    if (overflows == 0)
      fail("no OVERFLOW count after the back to back snapshots dropped a full cell");
    $display("full cells dropped after the back to back snapshots: %0d", overflows);
  endtask
