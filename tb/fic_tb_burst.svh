  // Longest run of one link's results that the ports can bring to its counter unit. The link's queue is
  // filled with short cells first and then holds full cells, one taken and one arriving per cell time,
  // while the other fifteen links keep the top busy. The others run dry in a fixed order, so that the last
  // three loads of the slice merge take the target link, and the top then issues its ten stored
  // descriptors and one cell that ends on the link during the drain back to back.
  //
  // No run is longer: the top merge serves a slice with a waiting descriptor at least every fourth cycle,
  // so a descriptor leaves the slice register and the top's buffer within one cell time, and at most one
  // cell of the link can have refilled its queue meanwhile (DESC_DEPTH + 1 stored, DESC_DEPTH + 2 in
  // a run). Eleven results fill the result buffer to 6 of its 7 entries.
  //
  // Starts and cell counts are given for the target as link 0 of slice 0. Other targets rotate the slices
  // and the links within a slice by the target's slice and link, which both round robins follow.
  localparam int BURST_FLOOD = 40;
  localparam int BURST_GAP = 13;
  localparam int BURST_CELLS = 13;
  localparam int BURST_RUN = 11;
  localparam int BURST_FIRST_RESULT = 230;
  localparam int BURST_WINDOW = 300;
  localparam int BURST_OVERFLOW_WRITE = 29;
  localparam int BURST_START [16] = '{0, 2, 6, 15, 10, 6, 5, 5, 7, 4, 7, 5, 8, 7, 6, 3};
  localparam int BURST_COUNT [16] = '{0, 12, 12, 12, 12, 13, 12, 13, 12, 13, 14, 12, 12, 13, 13, 13};

  // a counter access that finds the unit idle answers in this many cycles
  localparam int COUNTER_ACCESS_IDLE = 10;

  task automatic worst_burst(int target);
    int          slice;
    int          link;
    int          source [2];
    int          cell_source [BURST_CELLS];
    int          cell_code [BURST_CELLS];
    longint      cell_verdict [BURST_CELLS];
    int          first_tag;
    longint      start;
    int          lead;
    int          run;
    int          longest;
    longint      run_first;
    longint      longest_first;
    bit          write_sent;
    bit          write_done;
    bit          read_sent;
    bit          overflow_sent;
    logic [16:0] overflow_written;
    int          read_latency;
    longint      write_issue;
    longint      write_ack;
    int          run_index;
    logic [31:0] written;
    logic [31:0] after [BURST_CELLS + 1];
    logic [31:0] got;
    bit          legal;
    string       choices;
    string       placement;
    entry_t      entry;
    beat_t       beat;

    slice = target / 4;
    link = target % 4;
    source[0] = $urandom_range(255);
    source[1] = (source[0] + 1 + $urandom_range(254)) % 256;
    for (int s = 0; s < SOURCES; s++)
      touched[target][s] = 0;

    // a count far from the value written during the flood, so that a lost write shows
    reg_write(link_address(target, OVERFLOW), 32'h0000_8000);

    // target, with every fourth cell bad and, on odd links, two sources in turn
    for (int i = 0; i < BURST_FLOOD; i++) begin
      beat = '{valid: 1, sop: 1, data: random_word(), expected: CODE_FRAME, strict: 0};
      link_beats[target].push_back(beat);
    end
    push_idle(target, BURST_GAP);
    first_tag = (next_tag[target] + BURST_FLOOD) % 256;
    for (int i = 0; i < BURST_CELLS; i++) begin
      bit crc_bad;
      cell_source[i] = source[target % 2 == 1 ? i % 2 : 0];
      cell_code[i] = -1;
      cell_verdict[i] = -1;
      crc_bad = i % 4 == 3;
      push_cell(target, cell_source[i], next_sequence[cell_source[i]], crc_bad, NOT_CHECKED, 0);
      if (!crc_bad)
        next_sequence[cell_source[i]] = (next_sequence[cell_source[i]] + 1) % 65536;
    end

    for (int l = 1; l < LINKS; l++) begin
      int other;
      other = 4 * ((l / 4 + slice) % 4) + (l % 4 + link) % 4;
      push_idle(other, BURST_START[l]);
      for (int i = 0; i < BURST_COUNT[l]; i++) begin
        entry = filler();
        push_cell(other, entry.source, entry.number, entry.crc_bad, NOT_CHECKED, 0);
      end
    end

    // A request issued in cycle t reaches the counter unit in cycle t + 4, where the write takes the port
    // 0 or 2 cycles ahead of the first result. A read sent after its acknowledge finds the burst buffered
    // and must wait for it.
    start = cycle;
    lead = 2 * (target % 2);
    written = {16'd0, 16'(1000 + 100 * target)};
    overflow_written = 17'(16'h0100 + 16'(target));
    overflow_sent = 0;
    write_sent = 0;
    write_done = 0;
    read_sent = 0;
    read_latency = 0;
    run = 0;
    longest = 0;
    run_first = -1;
    longest_first = -1;
    while (cycle < start + BURST_WINDOW) begin
      if (!overflow_sent && cycle == start + BURST_OVERFLOW_WRITE + target % 4) begin
        reg_issue_request(1, link_address(target, OVERFLOW), {15'h0, overflow_written}, 1);
        overflow_sent = 1;
      end
      if (!write_sent && cycle == start + BURST_FIRST_RESULT - 4 - lead) begin
        reg_issue_request(1, counter_address(target, source[0], 0), written);
        write_sent = 1;
        write_issue = cycle;
      end
      if (write_sent && !write_done && !reg_launch && !reg_busy) begin
        write_done = 1;
        write_ack = reg_ack_cycle;
        reg_issue_request(0, counter_address(target, source[1], 1), 0);
        read_sent = 1;
      end
      if (read_sent && read_latency == 0 && !reg_launch && !reg_busy)
        read_latency = int'(reg_ack_cycle - reg_issue);
      tick();

      if (vrd_valid && int'(vrd_link) == target && int'(vrd_code) <= CODE_CRC) begin
        int index;
        if (run == 0)
          run_first = cycle;
        run++;
        if (run > longest) begin
          longest = run;
          longest_first = run_first;
        end
        index = (int'(vrd_tag) - first_tag + 256) % 256;
        if (index < BURST_CELLS) begin
          cell_code[index] = int'(vrd_code);
          cell_verdict[index] = cycle;
        end
      end else begin
        run = 0;
      end
    end
    drain();

    // The write lands after every update whose read has started and before the later ones, so the word
    // holds the written value plus the cells from some cell k on. Cells judged before the request left
    // must lie ahead of the write and cells judged after its acknowledge behind it. The write was aimed
    // at the first cell of the longest run.
    after[BURST_CELLS] = written;
    for (int i = BURST_CELLS - 1; i >= 0; i--) begin
      after[i] = after[i + 1];
      if (cell_code[i] < 0)
        fail($sformatf("burst on link %0d: cell %0d of the link got no counted verdict", target, i));
      else if (cell_source[i] == source[0])
        after[i] = 32'(add_fields({32'h0, after[i + 1]}, counter_delta(cell_code[i])));
    end
    run_index = BURST_CELLS;
    for (int i = BURST_CELLS - 1; i >= 0; i--)
      if (cell_verdict[i] >= longest_first)
        run_index = i;
    reg_read(counter_address(target, source[0], 0), got, 0);
    legal = 0;
    choices = "";
    for (int k = 0; k <= BURST_CELLS; k++) begin
      if ((k == 0 || cell_verdict[k - 1] < write_ack) && (k == BURST_CELLS || cell_verdict[k] > write_issue)) begin
        choices = {choices, $sformatf(" %08h", after[k])};
        if (got == after[k])
          legal = 1;
      end
    end
    if (!legal)
      fail($sformatf("burst on link %0d: {crc_errors, cells} of source %0d reads %08h after the write of %08h, expected one of%s",
                     target, source[0], got, written, choices));
    if (got == after[run_index])
      cover_hit($sformatf("burst_write_ahead_link%0d", target));
    counter_word[target][source[0]][31:0] = got;

    if (longest >= BURST_RUN)
      cover_hit($sformatf("burst_run_%0d_link%0d", BURST_RUN, target));
    if (read_latency > COUNTER_ACCESS_IDLE)
      cover_hit($sformatf("burst_access_waits_link%0d", target));
    placement = got == after[run_index] ? "ahead of it" : "elsewhere";
    $display("burst on link %0d: %0d results back to back from cycle %0d, counter write %s, read answered in %0d cycles",
             target, longest, longest_first - start, placement, read_latency);

    for (int s = 0; s < SOURCES; s++) begin
      if (touched[target][s]) begin
        reg_check(counter_address(target, s, 0));
        reg_check(counter_address(target, s, 1));
      end
    end
    // The OVERFLOW write meets short cells dropped at the full queue, and the write wins in its own cycle,
    // so the count restarts from the written value whatever was counted before.
    reg_read(link_address(target, OVERFLOW), got, 0);
    if (got[31:17] != 0 || !got[16] || got[15:0] <= overflow_written[15:0] || got[15:0] > overflow_written[15:0] + BURST_FLOOD)
      fail($sformatf("burst on link %0d: OVERFLOW reads %08h after %05h was written during the flood, expected bit 16 set and a count of %0d to %0d",
                     target, got, overflow_written, overflow_written[15:0] + 1, overflow_written[15:0] + BURST_FLOOD));
    overflow_count[target] = int'(got[15:0]);
    overflow_flag[target] = got[16];
  endtask

  task automatic worst_bursts();
    for (int target = 0; target < LINKS; target++) begin
      cover_expect($sformatf("burst_run_%0d_link%0d", BURST_RUN, target));
      cover_expect($sformatf("burst_write_ahead_link%0d", target));
      cover_expect($sformatf("burst_access_waits_link%0d", target));
      worst_burst(target);
    end
  endtask

  // The four links of one slice flood short cells while the other slices run at full rate, and then carry
  // full cells, which keep their queues full. When the other slices stop, the slice merge serves the four
  // links in turn, so each link brings a result every fourth cycle while its own cells keep ending. A
  // counter read of one link is issued at an offset from the link's first result after the stop. The
  // wait jumps by the whole train once the read reaches the unit after the train has started, so the
  // offsets sweep across that start. The wait counts from the first cycle of reg_req to reg_ack.
  localparam int BACKLOG_OFFSETS = 24;
  localparam int BACKLOG_TRAIN = 8;

  task automatic slice_backlog_burst(int slice, int offset, output int wait_seen);
    int          link;
    int          source;
    int          train;
    longint      start;
    longint      previous;
    logic [15:0] members;

    link = 4 * slice + slice;
    source = $urandom_range(255);
    members = 16'hF << (4 * slice);
    wait_seen = -1;

    start_stagger(~members);
    for (int l = 4 * slice; l < 4 * slice + 4; l++)
      link_mode[l] = MODE_SOP_STUCK;
    wait_cycles(80);
    for (int l = 4 * slice; l < 4 * slice + 4; l++)
      link_mode[l] = MODE_STAGGER;
    wait_cycles(150);
    for (int l = 0; l < LINKS; l++)
      if (!members[l])
        link_mode[l] = MODE_IDLE;

    start = cycle;
    do
      tick();
    while (!(vrd_valid && int'(vrd_link) == link && int'(vrd_code) <= CODE_CRC) && cycle - start < 300);
    if (cycle - start >= 300) begin
      fail($sformatf("slice %0d: no counted result of link %0d after the other slices stopped", slice, link));
      drain();
      return;
    end
    wait_cycles(offset);
    reg_issue_request(0, counter_address(link, source, 0), 0);

    // results of the link that come four cycles apart while the read waits
    start = cycle;
    train = 0;
    previous = -100;
    while (reg_launch || reg_busy) begin
      tick();
      if (cycle - start > 3000)
        abort($sformatf("register port hung on address %04h", request_addr));
      if (vrd_valid && int'(vrd_link) == link && int'(vrd_code) <= CODE_CRC) begin
        if (cycle - previous <= 4)
          train++;
        previous = cycle;
      end
    end
    wait_seen = int'(reg_ack_cycle - reg_issue);
    if (reg_bound == 70 && train >= BACKLOG_TRAIN)
      cover_hit("counter_access_after_backlog");
    drain();
  endtask

  task automatic slice_backlog_bursts();
    int wait_seen;
    int slice_longest;
    int longest;
    cover_expect("counter_access_after_backlog");
    longest = 0;
    for (int slice = 0; slice < 4; slice++) begin
      slice_longest = 0;
      for (int offset = 0; offset < BACKLOG_OFFSETS; offset++) begin
        slice_backlog_burst(slice, offset, wait_seen);
        if (wait_seen > slice_longest)
          slice_longest = wait_seen;
      end
      $display("backlog on slice %0d: longest counter read wait on link %0d %0d cycles", slice, 5 * slice, slice_longest);
      if (slice_longest > longest)
        longest = slice_longest;
    end
    $display("FIGURE counter_wait_after_backlog_cycles %0d", longest);
  endtask
