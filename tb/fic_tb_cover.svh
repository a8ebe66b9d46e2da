  // port history for the cover points
  localparam int COVER_HISTORY = 1024;
  localparam int COVER_WRITE_TO_COUNT = 3;
  localparam int COVER_DROP_TO_WRITE = 4;
  localparam int COVER_POP_TO_VERDICT = 7;
  localparam int COVER_END_TO_QUEUE = 2;
  localparam int COVER_END_TO_MERGE = 8;

  typedef struct {
    longint cycle;
    bit     verdict;
    int     link;
    int     source;
    int     code;
    longint end_cycle;
    int     snapshot_write;
    int     status_bits;
    bit     clear;
  } cover_cycle_t;

  cover_cycle_t cover_history [COVER_HISTORY];
  cell_t        cover_mirror [LINKS][$];
  bit           cover_open [LINKS];
  logic [15:0]  cover_frame_events [LINKS];
  logic [15:0]  cover_drop_events [LINKS];
  int           cover_drop_total [LINKS];
  int           cover_drops_before_write [LINKS];
  longint       cover_overflow_writes [LINKS][$];
  int           cover_last_tag [LINKS];
  longint       cover_last_tag_cycle [LINKS];
  int           cover_streak [LINKS];
  int           cover_threshold = THRESHOLD_RESET;
  longint       cover_last_clear = -1000;
  longint       cover_last_bist = -1000;
  int           cover_last_link [4];
  int           cover_last_slice = 3;

  // snapshot as the top runs it, rebuilt four cycles late from the verdicts
  bit           cover_snap_known = 0;
  bit           cover_snap_pending = 0;
  bit           cover_snap_done = 0;
  bit           cover_snap_stage1 = 0;
  bit           cover_snap_stage2 = 0;
  bit           cover_snap_stolen = 0;
  bit           cover_snap_late = 0;
  int           cover_snap_wait = 0;
  int           cover_snap_source = 0;
  string        cover_snap_way = "";
  longint       cover_snap_request = -1;
  longint       cover_snap_slot = -1;
  int           cover_snap_slots = 0;
  bit           cover_snap_slots_known = 1;
  bit           cover_snap_refused = 0;
  longint       cover_snap_free = -1;
  longint       cover_snap_unsure = -1;

  initial begin
    foreach (cover_history[i])
      cover_history[i] = '{cycle: -1, verdict: 0, link: -1, source: -1, code: -1, end_cycle: -1, snapshot_write: -1,
                           status_bits: -1, clear: 0};
    foreach (cover_last_tag[l]) begin
      cover_last_tag[l] = -1;
      cover_last_tag_cycle[l] = -1;
      cover_frame_events[l] = '0;
      cover_drop_events[l] = '0;
    end
    foreach (cover_last_link[k])
      cover_last_link[k] = 3;
  end

  always @(cycle_done)
    cover_watch();

  function automatic void cover_expect_links(string name);
    for (int l = 0; l < LINKS; l++)
      cover_expect($sformatf("%s_link%0d", name, l));
  endfunction

  function automatic bit cover_known(longint c);
    return c >= 0 && cover_history[c % COVER_HISTORY].cycle == c;
  endfunction

  function automatic cover_cycle_t cover_at(longint c);
    cover_cycle_t empty;
    if (cover_known(c))
      return cover_history[c % COVER_HISTORY];
    empty = '{cycle: c, verdict: 0, link: -1, source: -1, code: -1, end_cycle: -1, snapshot_write: -1, status_bits: -1,
              clear: 0};
    return empty;
  endfunction

  function automatic void cover_watch();
    longint       o;
    cover_cycle_t now;
    int           index;
    o = cycle;
    now = '{cycle: o, verdict: 0, link: -1, source: -1, code: -1, end_cycle: -1, snapshot_write: -1, status_bits: -1,
            clear: lnk_tag_clear};

    if (!rst_n || lnk_tag_clear)
      cover_last_clear = o;
    if (bist_en)
      cover_last_bist = o;
    if (reset_acting(o)) begin
      foreach (cover_last_link[k])
        cover_last_link[k] = 3;
      cover_last_slice = 3;
    end

    // the verdict's cell, found by its tag among the cells that waited in the last cycle
    if (vrd_valid) begin
      now.verdict = 1;
      now.link = int'(vrd_link);
      now.code = int'(vrd_code);
      index = -1;
      for (int i = 0; i < cover_mirror[now.link].size() && index < 0; i++)
        if (cover_mirror[now.link][i].tag == int'(vrd_tag))
          index = i;
      if (index >= 0) begin
        now.source = cover_mirror[now.link][index].source;
        now.end_cycle = cover_mirror[now.link][index].end_cycle;
      end
      cover_verdict(o, now);
    end

    cover_beats(o);
    cover_register_port(o, now);
    cover_history[o % COVER_HISTORY] = now;
    cover_links(o);
    cover_reset(o);
    if (o >= 4)
      cover_snapshot(o - 4);

    foreach (cover_streak[l])
      cover_streak[l] = streak[l];
    cover_threshold = threshold;
  endfunction

  function automatic void cover_verdict(longint o, cover_cycle_t now);
    cover_cycle_t ahead;
    int           slice;
    slice = now.link / 4;
    cover_last_link[slice] = now.link % 4;
    cover_last_slice = slice;

    if (now.code == CODE_CRC || now.code == CODE_FRAME)
      if (cover_streak[now.link] == 255)
        cover_hit("streak_saturated");

    if (int'(vrd_tag) == 0 && cover_last_tag[now.link] == 255 && cover_last_clear < cover_last_tag_cycle[now.link] - 600)
      cover_hit("tag_wrap_255_to_0");
    cover_last_tag[now.link] = int'(vrd_tag);
    cover_last_tag_cycle[now.link] = o;

    // a good cell right behind a CRC or FRAME cell of its source in the top
    ahead = cover_at(o - 1);
    if (now.source >= 0 && now.code <= CODE_STALE && ahead.verdict && ahead.source == now.source) begin
      if (ahead.code == CODE_CRC)
        cover_hit("source_behind_crc_cell");
      if (ahead.code == CODE_FRAME)
        cover_hit("source_behind_frame_cell");
    end
  endfunction

  function automatic void cover_register_port(longint o, ref cover_cycle_t now);
    int link;
    int field;

    if (reg_busy && reg_issue == o && reg_issue == reg_ack_cycle + 2)
      cover_hit("request_at_first_free_cycle");
    // the port still holds the request in the cycle of its acknowledge
    if (!(reg_ack && reg_ack_cycle == o))
      return;
    if (!reg_we && reg_addr == ADDR_STATUS && !hold_bist_en)
      now.status_bits = int'(reg_rdata[3:2]);
    if (!reg_we)
      return;

    if (reg_addr == ADDR_SNAPSHOT_SOURCE && !hold_bist_en)
      now.snapshot_write = int'(reg_wdata[7:0]);
    if (reg_addr == ADDR_THRESHOLD) begin
      for (int l = 0; l < LINKS; l++)
        if (mask[l] && cover_streak[l] > threshold && cover_streak[l] <= cover_threshold)
          cover_hit("threshold_below_running_streak");
      if (vrd_valid && (now.code == CODE_CRC || now.code == CODE_FRAME)
          && (streak[now.link] > cover_threshold) != (streak[now.link] > threshold))
        cover_hit("threshold_write_at_bad_verdict");
    end

    // the write wins against a count of the same edge
    if (reg_addr[15:14] != 2'd1 || reg_addr[11] || reg_addr[10:4] != 0)
      return;
    link = 4 * reg_addr[13:12] + reg_addr[3:2];
    field = int'(reg_addr[1:0]);
    if (field == FRAME_ERRORS && cover_frame_events[link][COVER_WRITE_TO_COUNT])
      cover_hit("frame_errors_write_meets_count");
    if (field == DROPPED_BEATS) begin
      if (cover_drop_events[link][COVER_WRITE_TO_COUNT])
        cover_hit("dropped_beats_write_meets_count");
      cover_drops_before_write[link] = cover_drop_total[link] - $countones(cover_drop_events[link][COVER_WRITE_TO_COUNT-1:0]);
    end
    if (field == OVERFLOW) begin
      cover_overflow_writes[link].push_back(o);
      while (cover_overflow_writes[link].size() > 16)
        void'(cover_overflow_writes[link].pop_front());
    end
  endfunction

  // short cells and beats outside a cell, by the cycle of their beat
  function automatic void cover_beats(longint o);
    bit live;
    live = links_live(o);
    for (int l = 0; l < LINKS; l++) begin
      cover_frame_events[l] = cover_frame_events[l] << 1;
      cover_drop_events[l] = cover_drop_events[l] << 1;
      if (live && lnk_valid[l] && lnk_sop[l] && cover_open[l])
        cover_frame_events[l][0] = 1'b1;
      if (live && lnk_valid[l] && !lnk_sop[l] && !cover_open[l]) begin
        cover_drop_events[l][0] = 1'b1;
        cover_drop_total[l]++;
      end
      cover_open[l] = cell_open[l];
    end
  endfunction

  // cells that end together, and cells dropped at a full queue
  function automatic void cover_links(longint o);
    int alone [4];
    int slices;
    int position;
    foreach (alone[k])
      alone[k] = 0;

    for (int l = 0; l < LINKS; l++) begin
      if (pending[l].size() == 1 && pending[l][0].end_cycle == o)
        alone[l / 4]++;

      if (pending[l].size() == cover_mirror[l].size() && (pending[l].size() == 0
          || (pending[l][0].end_cycle == cover_mirror[l][0].end_cycle
              && pending[l][pending[l].size() - 1].end_cycle == cover_mirror[l][cover_mirror[l].size() - 1].end_cycle)))
        continue;

      // cells that left without a verdict were dropped, unless the reset flushed them or a clear retired them
      position = cover_mirror[l].size();
      if (pending[l].size() > 0)
        for (int i = 0; i < cover_mirror[l].size() && position == cover_mirror[l].size(); i++)
          if (cover_mirror[l][i].end_cycle == pending[l][0].end_cycle && cover_mirror[l][i].tag == pending[l][0].tag)
            position = i;
      if (drops_allowed && o != reset_low + 5)
        for (int i = 0; i < position; i++)
          if (!(vrd_valid && int'(vrd_link) == l && int'(vrd_tag) == cover_mirror[l][i].tag)
              && !(purge_cycle[l] == o && cover_mirror[l][i].sop_cycle < purge_before[l]))
            cover_dropped(o, l, cover_mirror[l][i]);
      cover_mirror[l] = pending[l];
    end

    slices = 0;
    foreach (alone[k]) begin
      if (alone[k] >= 2)
        cover_hit("merge_two_links_same_cycle");
      if (alone[k] > 0)
        slices++;
    end
    if (slices >= 2)
      cover_hit("merge_two_slices_same_cycle");
  endfunction

  // The descriptor met the full queue in cycle end + 2. The head that left in that cycle has its verdict 7
  // cycles later when the top serves no other slice meanwhile, so nothing can hold it on the way.
  function automatic void cover_dropped(longint o, int link, cell_t dropped);
    longint       met;
    cover_cycle_t later;
    bit           alone;
    cover_hit($sformatf("queue_overflow_link%0d", link));
    met = dropped.end_cycle + COVER_END_TO_QUEUE;

    foreach (cover_overflow_writes[link][i])
      if (cover_overflow_writes[link][i] == dropped.end_cycle + COVER_DROP_TO_WRITE)
        cover_hit("overflow_write_meets_count");

    if (o < met + COVER_POP_TO_VERDICT + 8)
      return;
    later = cover_at(met + COVER_POP_TO_VERDICT);
    if (!later.verdict || later.link != link || later.end_cycle < 0 || later.end_cycle >= dropped.end_cycle)
      return;
    alone = 1;
    for (longint c = met - 2; c <= met + COVER_POP_TO_VERDICT + 8; c++) begin
      later = cover_at(c);
      if (!cover_known(c) || (later.verdict && later.link / 4 != link / 4))
        alone = 0;
    end
    if (alone)
      cover_hit("queue_drop_as_head_leaves");
  endfunction

  function automatic void cover_reset(longint o);
    if (lnk_tag_clear && !rst_n)
      cover_hit("tag_clear_with_reset_low");
    if (lnk_tag_clear && rst_n && o >= reset_high && o <= reset_high + 4)
      cover_hit("tag_clear_after_reset_release");
    if (reg_busy && o == reset_low)
      cover_hit("reset_falls_on_open_request");
    if (reg_ack && reg_ack_cycle == o) begin
      if (reset_on && o >= reset_low && o < reset_low + 5)
        cover_hit("request_acked_as_reset_falls");
      if (!reset_on && reg_issue < reset_high && o >= reset_high)
        cover_hit("request_acked_after_reset");
    end
  endfunction

  // One cycle of the snapshot control, judged once the verdicts of the cells that were in the issue, read, data
  // and result stages in that cycle are known. A STATUS read returns the bits of the cycle before its
  // acknowledge. The model also tracks the issue slots that the snapshot takes, which the strict latency check
  // and the snapshot measurements read.
  function automatic void cover_snapshot(longint c);
    cover_cycle_t now;
    cover_cycle_t later;
    cover_cycle_t result;
    bit           request;
    bit           busy;
    bit           port;
    bit           hazard;
    bit           in_flight;
    bit           flush;
    bit           read;
    bit           forward;
    bit           offer;
    bit           steal;
    bit           capture;
    bit           unsure;
    int           waiting;
    now = cover_at(c);

    if (reset_acting(c) || c < 5) begin
      cover_snap_known = !reset_settling(c);
      cover_snap_pending = 0;
      cover_snap_done = 0;
      cover_snap_stage1 = 0;
      cover_snap_stage2 = 0;
      cover_snap_stolen = 0;
      cover_snap_wait = 0;
      cover_snap_source = 0;
      cover_snap_slot = -1;
      cover_snap_slots = 0;
      cover_snap_slots_known = 1;
      cover_snap_refused = 0;
      cover_snap_free = -1;
      issue_slots_held = 0;
      return;
    end
    if (reset_settling(c)) begin
      cover_snap_known = 0;
      return;
    end

    request = now.snapshot_write >= 0;
    busy = cover_snap_stage1 || cover_snap_stage2;

    later = cover_at(c + 1);
    if (cover_snap_known && later.status_bits >= 0 && later.status_bits != 2 * int'(cover_snap_done) + int'(cover_snap_pending))
      fail($sformatf("STATUS snapshot bits %b in cycle %0d, while the cells on the read port give done %0d pending %0d",
                     2'(later.status_bits), c, cover_snap_done, cover_snap_pending));

    // Done is due by cycle a + 22, a being the cycle of the write's reg_ack, unless the snapshot found the slots
    // taken. It is then due 3 cycles after the first cycle in which the port could serve its read.
    if (cover_snap_known && cover_snap_pending && !request && !cover_snap_late && !cover_snap_refused
        && c >= cover_snap_request + SNAPSHOT_SLOT_DONE) begin
      cover_snap_late = 1;
      fail($sformatf("snapshot of source %0d still pending in cycle %0d, %0d cycles after the reg_ack of its write in cycle %0d",
                     cover_snap_source, c, c - cover_snap_request, cover_snap_request));
    end
    if (cover_snap_known && cover_snap_pending && !request && !cover_snap_late && cover_snap_refused
        && cover_snap_free >= 0 && c >= cover_snap_free + SNAPSHOT_FREE_TO_DONE) begin
      cover_snap_late = 1;
      fail($sformatf("snapshot of source %0d still pending in cycle %0d, %0d cycles after the port was free in cycle %0d with the slots taken",
                     cover_snap_source, c, c - cover_snap_free, cover_snap_free));
    end

    // A clear empties the pipeline in the cycle after its pin cycle, and the cells that it drops leave no verdict
    // to rebuild the read port from, so a snapshot under way across that cycle is no longer followed.
    flush = cover_at(c - 1).clear;
    for (longint p = c - 1; p <= c + 2; p++)
      if (cover_at(p).clear && (cover_snap_pending || busy) && !request)
        cover_snap_known = 0;

    // CRC and FRAME cells take no words, so only good cells hold the read port or count as in flight
    later = cover_at(c + 4);
    if (later.verdict && later.source < 0)
      cover_snap_known = 0;
    port = later.verdict && later.code <= CODE_STALE && later.source / 128 == cover_snap_source / 128;
    in_flight = later.verdict && later.code <= CODE_STALE && later.source == cover_snap_source;
    hazard = 0;
    for (int d = 1; d <= 3; d++) begin
      result = cover_at(c + d);
      if (result.verdict && result.code <= CODE_STALE && (result.source < 0 || result.source == cover_snap_source))
        hazard = 1;
    end
    in_flight = in_flight || hazard;
    result = cover_at(c + 1);

    // the issue cycle that a snapshot took stays empty
    if (!later.verdict) begin
      if (c == cover_snap_slot) begin
        issue_slot_last = c;
        issue_slots_taken++;
        issue_slots_busy++;
        issue_slot_history.push_back(c);
        while (issue_slot_history.size() > 512)
          void'(issue_slot_history.pop_front());
      end else if (!cover_snap_known && snap_phase == 1) begin
        issue_slot_last = c;
        issue_slots_busy++;
      end else begin
        issue_idle_last = c;
        issue_slots_busy = 0;
      end
    end else if (c == cover_snap_slot && cover_snap_known) begin
      fail($sformatf("the top merge issued a cell of link %0d in cycle %0d, the issue slot that the snapshot of source %0d took",
                     later.link, c, cover_snap_source));
    end

    // An empty issue register with a descriptor at the merge is a held cycle, and any other is one in which
    // the merge had nothing to issue. Near a clear, a BIST run or an engine that is not followed, a missing
    // verdict does not tell which, so the engine's count of slots is then no longer known.
    if (!later.verdict) begin
      unsure = c <= cover_snap_unsure + 2 || cover_last_clear >= c - 16 || cover_last_bist >= c - 16;
      waiting = drops_allowed ? -1 : cover_waiting(c);
      if (c == cover_snap_slot || (waiting >= 0 && !unsure)) begin
        issue_slots_held++;
        if (issue_slots_held > issue_slots_held_max)
          issue_slots_held_max = issue_slots_held;
        if (issue_slots_held == SNAPSHOT_SLOTS)
          cover_hit("issue_slots_all_taken");
        if (issue_slots_held > SNAPSHOT_SLOTS)
          fail($sformatf("issue cycle %0d held, %0d held cycles since the top merge last had nothing to issue, at most %0d expected",
                         c, issue_slots_held, SNAPSHOT_SLOTS));
        if (c != cover_snap_slot)
          fail($sformatf("the top merge issued nothing in cycle %0d with the cell of link %0d that ended in cycle %0d waiting, and no snapshot took the slot",
                         c, waiting, cover_waiting_end(waiting)));
      end else begin
        issue_slots_held = 0;
      end
      if (c != cover_snap_slot) begin
        if (unsure || waiting >= 0) begin
          cover_snap_slots_known = 0;
        end else begin
          cover_snap_slots = cover_snap_slot == c + 1 ? 1 : 0;
          cover_snap_slots_known = 1;
        end
      end
    end

    if (request && cover_snap_pending)
      cover_hit("snapshot_restart_while_pending");
    if (cover_snap_pending && !busy && !request && port)
      cover_hit("snapshot_waits_read_port");
    if (cover_snap_pending && !busy && !request && hazard)
      cover_hit("snapshot_waits_update");

    read = cover_snap_pending && !busy && !request && !hazard && !port;
    forward = cover_snap_pending && !busy && !request && !flush && cover_snap_wait >= 3
              && result.verdict && result.code <= CODE_STALE && result.source == cover_snap_source;
    offer = cover_snap_pending && !busy && !request && !read && !cover_snap_stolen && cover_snap_wait == 16 && !in_flight;
    steal = offer && cover_snap_slots != SNAPSHOT_SLOTS;
    capture = (cover_snap_stage2 && !request) || forward;

    // a snapshot that finds the slots taken waits for a cycle in which the port can serve its read
    if (offer && !cover_snap_slots_known)
      cover_snap_known = 0;
    if (offer && !steal && cover_snap_known && !cover_snap_refused) begin
      cover_snap_refused = 1;
      cover_hit("snapshot_finds_slots_taken");
    end
    if (read && cover_snap_refused && cover_snap_free < 0) begin
      cover_snap_free = c;
      if (cover_snap_known)
        cover_hit("snapshot_read_after_slots_taken");
    end

    if (read)
      cover_snap_way = cover_snap_stolen ? "snapshot_done_by_issue_slot" : "snapshot_done_by_read";
    if (forward)
      cover_snap_way = "snapshot_done_by_cell_words";
    if (capture && cover_snap_known) begin
      cover_hit(cover_snap_way);
      snap_model_request = cover_snap_request;
      snap_model_done = c + 1;
      snap_model_way = cover_snap_way;
      snap_model_log.push_back('{request: cover_snap_request, done: c + 1, way: cover_snap_way, refused: cover_snap_refused,
                                 free: cover_snap_free});
      while (snap_model_log.size() > 4096)
        void'(snap_model_log.pop_front());
    end
    if (steal && cover_snap_known) begin
      cover_snap_slot = c + 2;
      cover_snap_slots++;
    end

    cover_snap_stage2 = cover_snap_stage1 && !request;
    cover_snap_stage1 = read;
    if (request) begin
      // a write leaves the engine in one known state, whatever it was doing
      cover_snap_known = 1;
      cover_snap_pending = 1;
      cover_snap_done = 0;
      cover_snap_stolen = 0;
      cover_snap_late = 0;
      cover_snap_wait = 0;
      cover_snap_refused = 0;
      cover_snap_free = -1;
      cover_snap_source = now.snapshot_write;
      cover_snap_request = c;
    end else begin
      if (cover_snap_pending && !busy && cover_snap_wait != 16)
        cover_snap_wait++;
      if (steal)
        cover_snap_stolen = 1;
      if (capture) begin
        cover_snap_pending = 0;
        cover_snap_done = 1;
      end
    end

    // a slot that an engine not followed may take leaves its cycle and the count of slots in doubt
    if (!cover_snap_known && snap_phase == 1) begin
      cover_snap_unsure = c;
      cover_snap_slots_known = 0;
    end
    snap_model_seen = c;
  endfunction

  // The link of a cell that ended COVER_END_TO_MERGE cycles or more before the issue cycle c and had no verdict
  // by c + 4, or -1. Its descriptor has then reached the top merge, which must have had something to issue in c.
  function automatic int cover_waiting(longint c);
    for (int l = 0; l < LINKS; l++)
      foreach (pending[l][i])
        if (!pending[l][i].retired) begin
          if (pending[l][i].end_cycle <= c - COVER_END_TO_MERGE)
            return l;
          break;
        end
    return -1;
  endfunction

  function automatic longint cover_waiting_end(int link);
    foreach (pending[link][i])
      if (!pending[link][i].retired)
        return pending[link][i].end_cycle;
    return -1;
  endfunction

  // pushes a cell on a link so that its last beat is on the link in cycle last
  function automatic void cover_push_at(int link, longint last, int source, int number, bit crc_bad, int expected,
                                        int length = 16);
    push_idle(link, int'(last - length - cycle) - link_beats[link].size());
    push_cell(link, source, number, crc_bad, expected, 0, length);
  endfunction

  // Cells of one source end together on the given links, which are listed in the order that the round robins
  // predict. The first to win gets the highest number and a GAP, and the others LATE.
  task automatic meet_merge_group(int source, int links [$]);
    int     base;
    int     seen [$];
    string  expected;
    string  got;
    longint last;
    base = next_sequence[source];
    last = cycle + 24;
    foreach (links[i])
      cover_push_at(links[i], last, source, (base + links.size() - 1 - i) % 65536, 0, i == 0 ? CODE_GAP : CODE_LATE);
    next_sequence[source] = (base + links.size()) % 65536;
    while (seen.size() < links.size() && cycle < last + 40) begin
      tick();
      if (vrd_valid)
        seen.push_back(int'(vrd_link));
    end
    expected = "";
    got = "";
    foreach (links[i])
      expected = {expected, $sformatf(" %0d", links[i])};
    foreach (seen[i])
      got = {got, $sformatf(" %0d", seen[i])};
    if (got != expected)
      fail($sformatf("cells that ended together on links%s got verdicts on links%s", expected, got));
    drain();
  endtask

  // The merges serve round robin from the link and slice after the last one served, which the last verdicts show
  task automatic meet_merge_order();
    int source;
    int links [$];
    int slice;
    cover_expect("merge_two_links_same_cycle");
    cover_expect("merge_two_slices_same_cycle");
    source = 93;
    drain();
    push_cell(0, source, take_sequence(source), 0, NOT_CHECKED, 0);
    drain();

    for (int k = 0; k < 4; k++) begin
      links = {};
      for (int i = 1; i <= 4; i++)
        links.push_back(4 * k + (cover_last_link[k] + i) % 4);
      meet_merge_group(source, links);
    end

    links = {};
    for (int i = 1; i <= 4; i++) begin
      slice = (cover_last_slice + i) % 4;
      links.push_back(4 * slice + (cover_last_link[slice] + i) % 4);
    end
    meet_merge_group(source, links);
  endtask

  // A CRC or a FRAME cell of a source issued one to three cycles ahead of a good cell of the same source. The
  // FRAME cell carries a number well ahead, which would show if it took part in forwarding.
  task automatic meet_bad_ahead();
    int     source;
    int     other;
    longint last;
    cover_expect("source_behind_crc_cell");
    cover_expect("source_behind_frame_cell");
    source = 119;
    other = 120;
    drain();
    push_cell(0, source, take_sequence(source), 0, NOT_CHECKED, 0);
    drain();

    for (int distance = 1; distance <= 3; distance++) begin
      for (int kind = 0; kind < 2; kind++) begin
        last = cycle + 40;
        if (kind == 0) begin
          cover_push_at(4, last, source, next_sequence[source], 1, CODE_CRC);
        end else begin
          cover_push_at(4, last - 1, source, next_sequence[source] + 5, 0, CODE_FRAME, 3);
          push_cell(4, other, take_sequence(other), 0, NOT_CHECKED, 0);
        end
        cover_push_at(9, last + distance, source, take_sequence(source), 0, CODE_OK);
        drain();
      end
    end
    check_source(source);
  endtask

  // Beats outside a cell on one link while DROPPED_BEATS is written. The write wins at its edge, and the beats
  // from two cycles before the acknowledge on are counted after it.
  task automatic meet_dropped_write();
    int          link;
    int          expected;
    logic [31:0] got;
    cover_expect("dropped_beats_write_meets_count");
    link = 7;
    drain();
    push_stray(link, 60);
    wait_cycles(20);
    reg_issue_request(1, link_address(link, DROPPED_BEATS), 32'd3000);
    reg_wait(got);
    drain();
    expected = 3000 + cover_drop_total[link] - cover_drops_before_write[link];
    reg_read(link_address(link, DROPPED_BEATS), got, 0);
    expect_value($sformatf("DROPPED_BEATS of link %0d after a write among beats outside a cell", link), got, expected);
    dropped_beats[link] = int'(got);
  endtask

  // Every link of slice 1 holds lnk_sop high with the other slices quiet. Each queue is served once in four
  // cycles, so once full it drops three descriptors in four, among them the one that arrives as the head leaves.
  task automatic meet_full_queue_head();
    cover_expect("queue_drop_as_head_leaves");
    drain();
    for (int l = 4; l < 8; l++)
      link_mode[l] = MODE_SOP_STUCK;
    wait_cycles(160);
    drain();
    for (int l = 4; l < 8; l++)
      reg_check(link_address(l, OVERFLOW));
  endtask

  // A STREAK_THRESHOLD write from 8 down to 3 at each offset from a bad verdict that takes the streak of link 11
  // from 3 to 4. The verdict is compared with the new threshold only when the write acts at an earlier edge,
  // which the mask check of every cycle holds the block to.
  task automatic meet_threshold_edge();
    int          link;
    int          source;
    int          offset;
    longint      last_beat;
    logic [31:0] got;
    link = 11;
    source = 77;
    for (int i = -1; i <= 1; i++)
      cover_expect({"threshold_write_bad_verdict", meet_offset_name(i)});
    cover_expect("threshold_write_at_bad_verdict");

    for (int target = -3; target <= 3; target++) begin
      reg_write(ADDR_THRESHOLD, 8);
      reg_write(ADDR_SPRAY_MASK, 32'(1) << link);
      for (int i = 0; i < 3; i++)
        push_cell(link, source, next_sequence[source], 1, CODE_CRC, 0);
      drain();
      push_timed(link, source, next_sequence[source], 1, CODE_CRC, last_beat);
      wait_until(last_beat + VERDICT_LATENCY + target - 3);
      reg_issue_request(1, ADDR_THRESHOLD, 3);
      reg_wait(got);
      drain();
      offset = int'(reg_ack_cycle - last_verdict[link]);
      reg_check(ADDR_SPRAY_MASK);
      reg_check(ADDR_STREAK + 16'(link));
      if (offset >= -1 && offset <= 1)
        cover_hit({"threshold_write_bad_verdict", meet_offset_name(offset)});
    end
    reg_write(ADDR_SPRAY_MASK, 32'(1) << link);
    reg_write(ADDR_THRESHOLD, THRESHOLD_RESET);
  endtask
