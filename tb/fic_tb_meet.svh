  // port history for the cover points
  localparam int MEET_PREFILL = 7;
  localparam int MEET_STOP_EARLY = 3;
  localparam int MEET_FILLER_SOURCE = 250;

  int     meet_head_tag [LINKS];
  int     meet_head_source [LINKS];
  longint meet_writer [SOURCES];
  int     meet_beat [LINKS];
  longint meet_update_cycle [LINKS][$];
  int     meet_update_source [LINKS][$];
  int     meet_log_link = -1;
  longint meet_log_cycle [$];
  int     meet_log_source [$];
  string  meet_distance_name [5];
  string  meet_spacing_name [5];
  string  meet_beat_name [16];
  bit     meet_short_backlog [4];
  longint meet_backlog_end [4];

  initial begin
    foreach (meet_writer[s])
      meet_writer[s] = -100;
    foreach (meet_backlog_end[k])
      meet_backlog_end[k] = -1000;
    foreach (meet_beat[l])
      meet_beat[l] = -1;
    for (int i = 1; i <= 4; i++) begin
      meet_distance_name[i] = $sformatf("source_update_distance_%0d", i);
      meet_spacing_name[i] = $sformatf("counter_update_spacing_%0d", i);
    end
    foreach (meet_beat_name[i])
      meet_beat_name[i] = $sformatf("tag_clear_beat_%0d", i);
  end

  always @(cycle_done)
    meet_watch();

  // Results of one link are modelled as served one every two cycles, as the counter unit does, to tell
  // an access that finds updates waiting from one that meets a single update.
  function automatic int meet_backlog(int link, longint now);
    int waiting;
    int arrived;
    waiting = 0;
    arrived = 0;
    for (int i = meet_update_cycle[link].size() - 1; i >= 0; i--) begin
      arrived++;
      if (arrived - int'(now - meet_update_cycle[link][i] + 2) / 2 > waiting)
        waiting = arrived - int'(now - meet_update_cycle[link][i] + 2) / 2;
    end
    return waiting;
  endfunction

  function automatic void meet_note_update(int link, int source);
    int last;
    meet_update_cycle[link].push_back(cycle);
    meet_update_source[link].push_back(source);
    while (meet_update_cycle[link][0] < cycle - 32) begin
      void'(meet_update_cycle[link].pop_front());
      void'(meet_update_source[link].pop_front());
    end

    // spacing to the last update of the same word, within a run of results in consecutive cycles
    last = meet_update_cycle[link].size() - 1;
    for (int i = last - 1; i >= 0 && i >= last - 4; i--) begin
      if (meet_update_cycle[link][i + 1] - meet_update_cycle[link][i] > 1)
        break;
      if (meet_update_source[link][i] == source) begin
        cover_hit(meet_spacing_name[last - i]);
        break;
      end
    end
  endfunction

  function automatic void meet_note_request();
    int    link;
    int    source;
    int    offset;
    string kind;
    if (!(reg_busy && reg_issue == cycle && request_addr[15:14] == 2'd1 && request_addr[11]))
      return;
    link = 4 * request_addr[13:12] + request_addr[10:9];
    source = request_addr[8:1];
    offset = -1;
    for (int i = meet_update_cycle[link].size() - 1; i >= 0 && offset < 0; i--)
      if (meet_update_source[link][i] == source)
        offset = int'(cycle - meet_update_cycle[link][i]);
    if (offset < 0 || offset > 6)
      return;
    kind = request_we ? "write" : "read";
    if (meet_backlog(link, cycle) > 0)
      cover_hit($sformatf("counter_%s_behind_backlog_%0d", kind, offset));
    else
      cover_hit($sformatf("counter_%s_after_update_%0d", kind, offset));
  endfunction

  // A short cell waiting for its verdict marks its slice as backlogged until every link of the slice is
  // down to one waiting cell. The merges may then still hold results of the backlog, so the counter
  // access bound stays at its backlog value for another 64 cycles.
  function automatic void meet_note_backlog();
    bit deep;
    for (int k = 0; k < 4; k++) begin
      deep = 0;
      for (int l = 4 * k; l < 4 * k + 4; l++) begin
        if (pending[l].size() > 0 && pending[l][pending[l].size() - 1].short_cell)
          meet_short_backlog[k] = 1;
        if (pending[l].size() > 1)
          deep = 1;
      end
      if (meet_short_backlog[k] && !deep) begin
        meet_short_backlog[k] = 0;
        meet_backlog_end[k] = cycle;
      end
    end
  endfunction

  function automatic bit meet_after_backlog(int link);
    return meet_short_backlog[link / 4] || cycle - meet_backlog_end[link / 4] <= 64;
  endfunction

  function automatic void meet_watch();
    int link;
    int source;
    int code;
    int index;
    int running;

    // the source of a verdict is that of the cell at the head of its link one cycle earlier
    if (vrd_valid) begin
      link = int'(vrd_link);
      code = int'(vrd_code);
      source = meet_head_tag[link] == int'(vrd_tag) ? meet_head_source[link] : -1;
      if (source >= 0 && code <= CODE_STALE) begin
        if (cycle - meet_writer[source] <= 4)
          cover_hit(meet_distance_name[cycle - meet_writer[source]]);
        meet_writer[source] = cycle;
      end
      if (source >= 0 && code <= CODE_CRC) begin
        meet_note_update(link, source);
        if (link == meet_log_link) begin
          meet_log_cycle.push_back(cycle);
          meet_log_source.push_back(source);
        end
      end
    end
    for (int l = 0; l < LINKS; l++) begin
      meet_head_tag[l] = pending[l].size() > 0 ? pending[l][0].tag : -1;
      meet_head_source[l] = pending[l].size() > 0 ? pending[l][0].source : -1;
    end

    meet_note_request();
    meet_note_backlog();

    // beat of its cell that each link carries when lnk_tag_clear is high
    running = $countones(lnk_valid);
    for (int l = 0; l < LINKS; l++) begin
      if (!links_live(cycle)) begin
        meet_beat[l] = -1;
        continue;
      end
      if (!lnk_valid[l])
        continue;
      index = lnk_sop[l] ? 0 : meet_beat[l] >= 0 ? meet_beat[l] + 1 : -1;
      if (lnk_tag_clear && index >= 0 && running > 1)
        cover_hit(meet_beat_name[index]);
      meet_beat[l] = index == 15 ? -1 : index;
    end
  endfunction

  // pushes a cell on an idle link so that its last beat is on the link in cycle last
  function automatic void meet_push_at(int link, longint last, int source, int number, bit crc_bad, int expected);
    push_idle(link, int'(last - 16 - cycle) - link_beats[link].size());
    push_cell(link, source, number, crc_bad, expected, 1);
  endfunction

  function automatic int meet_tag(int link, int source, int number);
    foreach (pending[link][i])
      if (pending[link][i].source == source && pending[link][i].number == number)
        return pending[link][i].tag;
    return -1;
  endfunction

  // waits for the verdict of a cell pushed earlier and returns its cycle
  task automatic meet_wait_verdict(int link, int source, int number, output longint seen);
    int     tag;
    longint start;
    tag = -1;
    seen = -1;
    start = cycle;
    while (seen < 0 && cycle - start < 1000) begin
      tick();
      if (tag >= 0 && vrd_valid && int'(vrd_link) == link && int'(vrd_tag) == tag)
        seen = cycle;
      else if (tag < 0)
        tag = meet_tag(link, source, number);
    end
    if (seen < 0)
      abort($sformatf("no verdict for source %0d number %0d on link %0d", source, number, link));
  endtask

  // Every link gets a few one-beat cells ahead of its full-rate traffic, this link more than the others.
  // With all sixteen queues holding descriptors the merges serve each link one descriptor in sixteen, its
  // own arrival rate, so every backlog keeps its depth. When the traffic stops, the other queues empty
  // first, and the last full cells of this link leave its queue in consecutive cycles.
  task automatic meet_burst(int link, int sources [$], output int numbers [$]);
    for (int l = 0; l < LINKS; l++) begin
      push_idle(l, l);
      for (int i = 0; i < (l == link ? MEET_PREFILL : 2); i++)
        push_cell(l, MEET_FILLER_SOURCE, 0, 0, CODE_FRAME, 0, 1);
      if (l != link)
        link_mode[l] = MODE_STAGGER;
    end
    numbers = {};
    foreach (sources[i]) begin
      numbers.push_back(take_sequence(sources[i]));
      push_cell(link, sources[i], numbers[i], 0, NOT_CHECKED, 0);
    end
    while (link_beats[link].size() > 16 * MEET_STOP_EARLY)
      tick();
    stop_traffic();
  endtask

  // Two updates of one counter word with 0 to 3 updates of other words between them, from a backlog that
  // drains one result a cycle. At spacing 1 the second read comes before the first write.
  task automatic meet_counter_updates();
    int          sources [$];
    int          numbers [$];
    int          link;
    int          target;
    logic [31:0] got;

    for (int spacing = 1; spacing <= 4; spacing++)
      cover_expect(meet_spacing_name[spacing]);

    for (int spacing = 1; spacing <= 4; spacing++) begin
      link = 4 * (spacing - 1) + spacing % 4;
      target = 60 + spacing;
      sources = {70, 71, 72};
      sources.push_back(target);
      for (int i = 1; i < spacing; i++)
        sources.push_back(80 + i);
      sources.push_back(target);
      while (sources.size() < 9)
        sources.insert(0, 90 + sources.size());
      sources.push_back(99);
      meet_burst(link, sources, numbers);
      drain();
      for (int half = 0; half < 2; half++) begin
        reg_read(counter_address(link, target, half), got, 0);
        expect_value($sformatf("counter word of link %0d source %0d, half %0d, after two updates %0d apart", link, target,
                               half, spacing), got, counter_word[link][target][32 * half +: 32]);
      end
    end
  endtask

  // One access to a counter word at the given offset from the first update of that word in a burst, with
  // three updates of other words ahead of it. A second update of the word follows in the cycle after the
  // request, where the offset leaves room for it in the burst, and after the burst otherwise. A third
  // comes after the acknowledge.
  task automatic meet_access_trial(int link, int source, bit write, int offset);
    int          sources [$];
    int          numbers [$];
    int          lead;
    int          updates;
    int          before_low;
    int          before_high;
    int          cells;
    bit          early;
    longint      seen;
    longint      request;
    longint      answer;
    logic [31:0] original;
    logic [31:0] written;
    logic [31:0] got;
    logic [31:0] high_half;
    string       what;

    original = counter_word[link][source][31:0];
    written = {16'd7, 16'd1000 + 16'(64 * offset)};
    sources = {110, 111, 112, 113, source, 114, 115, 116, 118, 117};
    sources[offset < 3 ? 5 + offset : 9] = source;
    lead = offset == 0 ? 3 : 4;
    meet_log_link = link;
    meet_log_cycle.delete();
    meet_log_source.delete();
    meet_burst(link, sources, numbers);

    meet_wait_verdict(link, sources[lead], numbers[lead], seen);
    if (offset > 1)
      wait_until(seen + offset - 1);
    request = cycle + 1;
    if (write)
      reg_issue_request(1, counter_address(link, source, 0), written);
    else
      reg_issue_request(0, counter_address(link, source, 0), 0, 0);
    reg_wait(got);
    answer = reg_ack_cycle;
    drain();
    push_cell(link, source, take_sequence(source), 0, NOT_CHECKED, 0);
    drain();
    meet_log_link = -1;

    // An update whose verdict came before the request lands before the access, and so does each update
    // that follows such an update in the next cycle, because the unit completes one update every two
    // cycles and the access waits until its result buffer is empty. Updates from the acknowledge on land
    // after the access.
    updates = 0;
    before_low = 0;
    before_high = 0;
    early = 0;
    foreach (meet_log_cycle[i]) begin
      early = meet_log_cycle[i] < request || (early && meet_log_cycle[i] - meet_log_cycle[i - 1] <= 1);
      if (meet_log_source[i] == source) begin
        updates++;
        before_low += early;
        before_high += meet_log_cycle[i] < answer;
      end
    end
    what = $sformatf("link %0d source %0d: %s at offset %0d (request in cycle %0d, acknowledge in cycle %0d)",
                     link, source, write ? "write" : "read", offset, request, answer);
    if (updates != 3)
      fail($sformatf("%s: %0d updates of the word seen, 3 expected", what, updates));

    if (write) begin
      reg_read(counter_address(link, source, 0), got, 0);
      reg_read(counter_address(link, source, 1), high_half, 0);
      cells = int'(got[15:0]) - int'(written[15:0]);
      if (got[31:16] != written[31:16] || cells < updates - before_high || cells > updates - before_low)
        fail($sformatf("%s: {crc_errors, cells} reads %08h, expected %08h plus %0d to %0d cells",
                       what, got, written, updates - before_high, updates - before_low));
      expect_value($sformatf("%s: {duplicates, gaps}", what), high_half, counter_word[link][source][63:32]);
      counter_word[link][source][31:0] = got;
    end else begin
      cells = int'(got[15:0]) - int'(original[15:0]);
      if (got[31:16] != original[31:16] || cells < before_low || cells > before_high)
        fail($sformatf("%s: read %08h, expected %08h plus %0d to %0d cells", what, got, original, before_low, before_high));
      reg_check(counter_address(link, source, 0));
      reg_check(counter_address(link, source, 1));
    end
  endtask

  // A counter access against a backlog of updates, at each offset from an update of the same word. The
  // offsets against a single update come from the counter sweeps of this run.
  task automatic meet_counter_access();
    for (int offset = 0; offset <= 6; offset++) begin
      cover_expect($sformatf("counter_write_after_update_%0d", offset));
      cover_expect($sformatf("counter_read_after_update_%0d", offset));
      cover_expect($sformatf("counter_write_behind_backlog_%0d", offset));
      cover_expect($sformatf("counter_read_behind_backlog_%0d", offset));
    end
    for (int offset = 0; offset <= 6; offset++) begin
      meet_access_trial(10, 120 + offset, 1, offset);
      meet_access_trial(5, 130 + offset, 0, offset);
    end
  endtask

  // One group of cells of one source, issued at the given times on links of different slices so that
  // nothing contends. Numbers count from the next expected one. A kind of 1 is a CRC cell, and 2 a cell of
  // the same word in the other half, in order.
  task automatic meet_source_group(int source, int times [$], int numbers [$], int kinds [$], int expected [$]);
    longint base;
    int     next;
    int     highest;
    next = next_sequence[source];
    highest = -1;
    base = cycle + 24;
    foreach (times[i]) begin
      if (kinds[i] == 2)
        meet_push_at(4 * (i % 4) + i / 4, base + times[i], source ^ 128, take_sequence(source ^ 128), 0, expected[i]);
      else
        meet_push_at(4 * (i % 4) + i / 4, base + times[i], source, (next + numbers[i]) % 65536, kinds[i] == 1, expected[i]);
      if (kinds[i] == 0 && numbers[i] > highest)
        highest = numbers[i];
    end
    next_sequence[source] = (next + highest + 1) % 65536;
    drain();
    check_source(source);
  endtask

  // The update of a source against each cell of the same source ahead of it in the per-source pipeline,
  // at every distance that the forwarding registers cover and one beyond
  task automatic meet_source_forwarding();
    int source;
    for (int distance = 1; distance <= 4; distance++)
      cover_expect(meet_distance_name[distance]);

    for (int distance = 1; distance <= 4; distance++) begin
      source = 20 + distance;
      meet_source_group(source, {0}, {0}, {0}, {NOT_CHECKED});
      meet_source_group(source, {0, distance}, {0, 1}, {0, 0}, {CODE_OK, CODE_OK});
      meet_source_group(source, {0, distance}, {2, 0}, {0, 0}, {CODE_GAP, CODE_LATE});
      meet_source_group(source, {0, distance}, {0, 0}, {0, 0}, {CODE_OK, CODE_DUP});
      if (distance > 1) begin
        meet_source_group(source, {0, 1, distance}, {0, 1, 1}, {0, 1, 0}, {CODE_OK, CODE_CRC, CODE_OK});
        meet_source_group(source, {0, 1, distance}, {0, 0, 1}, {0, 2, 0}, {CODE_OK, NOT_CHECKED, CODE_OK});
        check_source(source ^ 128);
      end
    end
    meet_source_group(25, {0, 1, 2, 3, 4}, {0, 1, 2, 3, 4}, {0, 0, 0, 0, 0}, {NOT_CHECKED, CODE_OK, CODE_OK, CODE_OK, CODE_OK});
    meet_source_group(25, {0, 1, 2, 3}, {2, 0, 0, 3}, {0, 0, 0, 0}, {CODE_GAP, CODE_LATE, CODE_DUP, CODE_OK});
  endtask

  // lnk_tag_clear in each cycle of a cell on link 6 while the other links run. A clear in the start
  // cycle gives that cell tag 0, and a later one gives tag 0 to the next cell.
  task automatic meet_tag_clear();
    int     link;
    int     source;
    longint start;
    link = 6;
    foreach (meet_beat_name[beat])
      cover_expect(meet_beat_name[beat]);

    drain();
    start_stagger(~(16'(1) << link));
    wait_cycles(40);
    for (int offset = -1; offset <= 16; offset++) begin
      push_idle(link, 2);
      start = cycle + 1 + link_beats[link].size();
      for (int i = 0; i < 2; i++) begin
        source = $urandom_range(255);
        push_cell(link, source, take_sequence(source), 0, NOT_CHECKED, 0);
      end
      wait_until(start + offset - 1);
      tag_clear_cycles = 1;
      while (link_beats[link].size() > 0)
        tick();
      wait_cycles(3);
    end
    drain();
  endtask

  function automatic string meet_offset_name(int offset);
    return offset < 0 ? $sformatf("_m%0d", -offset) : offset > 0 ? $sformatf("_p%0d", offset) : "_0";
  endfunction

  // A restore acts ahead of a verdict counted at the same edge, and after a clear that a bad verdict of
  // the previous cycle ordered (interface manual, section Streaks and the spray mask). Link 3 gets one
  // verdict against a SPRAY_MASK restore of its bit, for a bad verdict at threshold 0, a bad verdict that
  // takes a streak of 2 past threshold 2, and a good verdict against a streak of 3 that has cleared the
  // bit. Offsets count from the verdict's edge to the edge that raises reg_ack.
  task automatic meet_mask_restore();
    int          link;
    int          source;
    int          offset;
    int          mask_bit;
    int          expected;
    int          ahead;
    longint      last_beat;
    logic [31:0] got;
    logic [31:0] level;
    string       names [3];
    link = 3;
    source = 61;
    names = '{"mask_restore_bad_verdict", "mask_restore_bad_over_threshold", "mask_restore_good_verdict"};
    for (int kind = 0; kind < 3; kind++)
      for (int i = -2; i <= 2; i++)
        cover_expect({names[kind], meet_offset_name(i)});

    for (int kind = 0; kind < 3; kind++) begin
      for (int target = -4; target <= 4; target++) begin
        reg_write(ADDR_SPRAY_MASK, 32'(1) << link);
        reg_write(ADDR_THRESHOLD, kind == 0 ? 0 : 2);
        ahead = kind == 0 ? 0 : kind + 1;
        for (int i = 0; i < ahead; i++)
          push_cell(link, source, next_sequence[source], 1, CODE_CRC, 1);
        drain();

        push_timed(link, source, kind == 2 ? take_sequence(source) : next_sequence[source], kind < 2,
                   kind < 2 ? CODE_CRC : NOT_CHECKED, last_beat);
        wait_until(last_beat + VERDICT_LATENCY + target - 3);
        reg_issue_request(1, ADDR_SPRAY_MASK, 32'(1) << link);
        reg_wait(got);
        mask_unsure_until = CYCLE_LIMIT;
        wait_cycles(24);
        offset = int'(reg_ack_cycle - last_verdict[link]);
        reg_read(ADDR_SPRAY_MASK, got, 0);
        reg_read(ADDR_STREAK + 16'(link), level, 0);

        // expected {mask bit, streak}
        case (kind)
          0: expected = offset <= 0 ? 1 : offset == 1 ? 0 : 2;
          1: expected = offset <= 0 ? 3 : offset == 1 ? 0 : 2;
          default: expected = 2;
        endcase
        mask_bit = int'(got[link]);
        if (2 * mask_bit + int'(level) != expected || level > 1)
          fail($sformatf("%s: restore %0d cycles after the verdict leaves mask bit %0d and streak %0d, expected %0d and %0d",
                         names[kind], offset, mask_bit, level, expected / 2, expected % 2));
        if (offset >= -2 && offset <= 2)
          cover_hit({names[kind], meet_offset_name(offset)});
        mask[link] = got[link];
        streak[link] = int'(level);
        mask_unsure_until = cycle;
        wait_cycles(2);
      end
    end
    reg_write(ADDR_SPRAY_MASK, 32'(1) << link);
    reg_write(ADDR_THRESHOLD, THRESHOLD_RESET);
  endtask

  // bist_start against traffic. Without bist_en it is ignored. With bist_en rising in the same cycle, the
  // sixteen links are each at another beat of a cell, and no finished cell waits for its verdict. Beats
  // from that cycle on are ignored (interface manual, section Memory BIST), so none of these cells gets a
  // verdict, LINK_STATUS shows each link as it stood, and the run ends clean. bist_en then falls with the
  // links again at sixteen different beats, ahead of the reset that the run requires.
  task automatic meet_bist_start();
    int     source;
    longint start;
    longint rise;
    cover_expect("bist_start_without_bist_en");
    for (int beat = 0; beat < 16; beat++) begin
      cover_expect($sformatf("bist_start_at_beat_%0d", beat));
      cover_expect($sformatf("bist_end_at_beat_%0d", beat));
    end

    drain();
    start_stagger(16'hFFFF);
    wait_cycles(40);
    for (int i = 0; i < 6; i++) begin
      hold_bist_start = 1;
      wait_cycles(i == 5 ? 30 : 1);
      hold_bist_start = 0;
      if (verdicts_left())
        cover_hit("bist_start_without_bist_en");
      wait_cycles($urandom_range(20, 5));
    end
    drain();
    reg_check(ADDR_STATUS);
    reg_check(ADDR_BIST_FAIL);

    start = cycle + 8;
    rise = start + 15;
    for (int l = 0; l < LINKS; l++) begin
      source = $urandom_range(255);
      push_idle(l, int'(start - cycle) + l - 1);
      push_cell(l, source, take_sequence(source), 0, NOT_CHECKED, 0);
    end
    wait_until(rise - 1);
    hold_bist_en = 1;
    hold_bist_start = 1;
    tick();
    for (int l = 0; l < LINKS; l++)
      if (lnk_valid[l])
        cover_hit($sformatf("bist_start_at_beat_%0d", int'(rise - start) - l));

    // bist_en acts a cycle late, so a cell whose last beat comes as it rises is taken and is still in
    // flight when the run starts, and it may get no verdict (interface manual, Memory BIST)
    for (int l = 0; l < LINKS; l++)
      while (pending[l].size() > 0 && pending[l][pending[l].size() - 1].end_cycle >= rise - 1)
        void'(pending[l].pop_back());
    wait_cycles(40);
    for (int l = 0; l < LINKS; l++)
      reg_check(link_address(l, LINK_STATUS));
    bist_run('0);
    reg_check(ADDR_BIST_FAIL);
    reg_check(ADDR_STATUS);
    meet_bist_end();
    bist_leave();

    start_stagger(16'hFFFF);
    wait_cycles(100);
    drain();
  endtask

  // bist_en falls with link l at beat (16 - l) % 16 of a cell, link 0 at its lnk_sop. The beats before the
  // fall and the one in the falling cycle are ignored. Each link but link 0 still holds the 16 - l beats
  // that it took up to the rise, so the beats from the next cycle on leave it one beat short of a cell,
  // where a beat taken in the falling cycle would complete it. On link 0 a taken lnk_sop would open a cell.
  // The macros hold test patterns until the reset, so the cells that follow carry a bad CRC or are
  // short, and their codes do not depend on the per-source words. Counter words are not read.
  task automatic meet_bist_end();
    int     source;
    int     beat;
    longint fall;
    hold_bist_start = 0;
    fall = cycle + 24;
    for (int l = 0; l < LINKS; l++) begin
      beat = (16 - l) % 16;
      source = $urandom_range(255);
      push_idle(l, int'(fall - cycle) - beat - 1 - link_beats[l].size());
      push_cell(l, source, next_sequence[source], 0, NOT_CHECKED, 0);
    end
    wait_until(fall - 1);
    hold_bist_en = 0;
    tick();
    for (int l = 0; l < LINKS; l++)
      if (lnk_valid[l] && bist_en_before && !bist_en)
        cover_hit($sformatf("bist_end_at_beat_%0d", (16 - l) % 16));

    // framing state once the cut cells have passed
    wait_cycles(24);
    for (int l = 0; l < LINKS; l++) begin
      reg_check(link_address(l, LINK_STATUS));
      reg_check(link_address(l, DROPPED_BEATS));
      reg_check(link_address(l, FRAME_ERRORS));
    end

    // the next lnk_sop closes each open cell as short, and the cell that it starts gets the next tag
    for (int l = 0; l < LINKS; l++) begin
      source = $urandom_range(255);
      push_idle(l, l % 4);
      push_cell(l, source, next_sequence[source], 1, CODE_CRC, 0);
    end
    drain();
    for (int l = 0; l < LINKS; l++)
      reg_check(link_address(l, LINK_STATUS));
  endtask
