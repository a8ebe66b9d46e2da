  function automatic int take_sequence(int source);
    int number;
    number = next_sequence[source];
    next_sequence[source] = (number + 1) % 65536;
    return number;
  endfunction

  function automatic logic [15:0] random_address();
    int link;
    int source;
    link = $urandom_range(15);
    source = pool.size() > 0 && $urandom_range(1) ? pool[$urandom_range(pool.size() - 1)] : $urandom_range(255);
    case ($urandom_range(6))
      0: return 16'($urandom_range(9));
      1: return ADDR_STREAK + 16'($urandom_range(15));
      2: return link_address(link, $urandom_range(3));
      3, 4: return counter_address(link, source, $urandom_range(1));
      5: return {2'b01, 14'($urandom)};
      default: return 16'($urandom);
    endcase
  endfunction

  task automatic random_read();
    reg_check(random_address());
  endtask

  // pushes one cell and returns the cycle of its last beat
  task automatic push_timed(int link, int source, int number, bit crc_bad, int expected, output longint last_beat);
    last_beat = cycle + link_beats[link].size() + 16;
    push_cell(link, source, number, crc_bad, expected, 1);
  endtask

  task automatic wait_until(longint target);
    while (cycle < target)
      tick();
  endtask

  task automatic test_workload();
    int  measured;
    real throughput;
    measured = 4800;
    cover_expect("tag_wrap_255_to_0");
    cover_expect("snapshot_waits_read_port");
    filler_mode = FILL_HALF0;
    crc_rate = 64;
    stagger_strict = 1;
    start_stagger(16'hFFFF);
    wait_cycles(48);
    window_start = cycle + 1;
    window_end = window_start + measured;
    window_verdicts = 0;

    // a source of the idle half is read at once
    snapshot_request(200);
    snapshot_finish(24);

    // Half 0 carries a good cell in every cycle, so these snapshots take the words of a cell of their source or
    // an issue slot, and are done within 22 cycles of the reg_ack.
    snapshot_request(17);
    snapshot_finish(SNAPSHOT_SLOT_DONE + 8);
    wait_cycles(300);
    reg_check(ADDR_STATUS);
    snapshot_request($urandom_range(127));
    snapshot_finish(SNAPSHOT_SLOT_DONE + 8);
    while (cycle < window_end) begin
      wait_cycles($urandom_range(90, 30));
      random_read();
      reg_check(ADDR_STATUS);
    end

    drain();
    snapshot_finish(64);
    throughput = window_verdicts * 1024.0 / (measured * period_ns);
    $display("verdicts in %0d measured cycles: %0d", measured, window_verdicts);
    $display("FIGURE throughput_gbps %.1f", throughput);
  endtask

  task automatic test_latency();
    int     source;
    longint last_beat;

    // one cell alone on each link
    for (int l = 0; l < LINKS; l++) begin
      source = $urandom_range(255);
      push_cell(l, source, take_sequence(source), 0, NOT_CHECKED, 1);
      wait_cycles(40);
    end

    // the four links of one slice end cells in consecutive cycles
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 4; j++) begin
        source = $urandom_range(255);
        push_idle(4 * k + j, j);
        push_cell(4 * k + j, source, take_sequence(source), 0, NOT_CHECKED, 1);
      end
      wait_cycles(48);
    end

    // one link of each slice, consecutive
    for (int k = 0; k < 4; k++) begin
      source = $urandom_range(255);
      push_idle(4 * k + k, k);
      push_cell(4 * k + k, source, take_sequence(source), 0, NOT_CHECKED, 1);
    end
    wait_cycles(48);
    meet_merge_order();

    // with threshold 0 one bad verdict takes a link out of the mask
    reg_write(ADDR_THRESHOLD, 0);
    for (int l = 0; l < LINKS; l++) begin
      source = $urandom_range(255);
      push_timed(l, source, next_sequence[source], 1, CODE_CRC, last_beat);
      wait_cycles(40);
      if (spray_mask[l])
        fail($sformatf("link %0d still in spray_mask after a bad verdict over threshold 0", l));
      reg_write(ADDR_SPRAY_MASK, 32'(1) << l);
      wait_cycles(4);
    end
    reg_write(ADDR_THRESHOLD, THRESHOLD_RESET);
    drain();
    meet_tag_clear();

    $display("FIGURE verdict_latency_cycles %0d", worst_strict_latency);
    $display("FIGURE mask_latency_cycles %0d", worst_mask_latency);
    if (worst_strict_latency == 0 || worst_mask_latency == 0)
      fail("no latency was measured");
  endtask

  // March C- makes 10 operations a word, one a cycle, on both backgrounds of the 256-word macros
  task automatic bist_run(logic [19:0] expected);
    longint start;
    int     length;
    bist_expected = expected;
    hold_bist_start = 1;
    start = cycle;
    while (bist_phase != 2 && cycle - start < 9000) begin
      tick();

      // counter reads answer 0 while the engines own the macros
      if ((cycle - start) % 1000 == 500)
        reg_check(counter_address($urandom_range(15), $urandom_range(255), $urandom_range(1)));
    end
    if (bist_phase != 2)
      abort("bist_done never rose");
    length = int'(bist_done_cycle - bist_start_cycle);
    if (length < 2 * 10 * 256 || length > 5200)
      fail($sformatf("BIST took %0d cycles, expected 5120 to 5200", length));
    wait_cycles(8);
  endtask

  task automatic bist_leave();
    hold_bist_start = 0;
    wait_cycles(6);
    hold_bist_en = 0;
    wait_cycles(20);
    reg_check(ADDR_STATUS);
    apply_reset();
  endtask

  task automatic test_bist();
    int source;

    filler_mode = FILL_ANY;
    start_stagger(16'hFFFF);
    wait_cycles(200);
    drain();
    snapshot_request(3);
    snapshot_finish(24);

    hold_bist_en = 1;
    wait_cycles(8);

    // registers while bist_en is high
    reg_check(counter_address(2, 10, 0));
    reg_write(counter_address(2, 10, 0), 32'hFFFF_FFFF);
    reg_check(counter_address(2, 10, 0));
    reg_write(link_address(5, FRAME_ERRORS), 123);
    reg_check(link_address(5, FRAME_ERRORS));
    reg_write(ADDR_THRESHOLD, 12);
    reg_check(ADDR_THRESHOLD);
    reg_write(ADDR_SNAPSHOT_SOURCE, 9);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_ID);

    // beats are ignored and no run starts without bist_start
    for (int l = 0; l < LINKS; l += 5) begin
      source = $urandom_range(255);
      push_cell(l, source, take_sequence(source), 0, NOT_CHECKED, 0);
    end
    wait_cycles(40);

    bist_run('0);
    $display("FIGURE bist_cycles %0d", bist_done_cycle - bist_start_cycle);
    reg_check(ADDR_BIST_FAIL);
    reg_check(ADDR_STATUS);
    wait_cycles(40);
    bist_leave();

    // normal operation after the reset
    reg_check(ADDR_BIST_FAIL);
    start_stagger(16'hFFFF);
    wait_cycles(200);
  endtask

  // a planted bit shows which link a counter macro serves through a counter read, and which register file
  // a per-source macro is through a snapshot, so that the BIST_FAIL bit can be predicted exactly
  task automatic identify_macro(int index, output int number);
    logic [31:0] got;
    logic [31:0] word [4];
    fic_plant_pkg::plant_stuck(index, 0, 1'b1);
    number = -1;
    if (fic_plant_pkg::macro_words[index] == 256) begin
      for (int l = 0; l < LINKS; l++) begin
        reg_read(counter_address(l, 0, 0), got, 0);
        if (got[0] && number >= 0)
          fail($sformatf("%s answers for links %0d and %0d", fic_plant_pkg::macro_names[index], number, l));
        if (got[0])
          number = l;
      end
    end else begin
      for (int half = 0; half < 2; half++) begin
        reg_write(ADDR_SNAPSHOT_SOURCE, 128 * half);
        do
          reg_read(ADDR_STATUS, got, 0);
        while (got[3:2] != 2'b10);
        for (int i = 0; i < 4; i++)
          reg_read(ADDR_SNAPSHOT_WINDOW_LO + 16'(i), word[i], 0);
        if (word[0][0])
          number = 16 + half;
        if (word[2][0])
          number = 18 + half;
      end
    end
    fic_plant_pkg::clear_faults();
    if (number < 0)
      abort($sformatf("a stuck bit in %s shows in no register", fic_plant_pkg::macro_names[index]));

    // a counter read writes its word back, stuck bit included
    if (number < 16)
      reg_write(counter_address(number, 0, 0), 0);
  endtask

  // plants one fault of the given kind in a macro; a coupling fault takes its aggressor below the victim when
  // order is 0 and above it when order is 1
  function automatic void plant_fault(int index, int kind, bit rising, bit value, bit order);
    int words;
    int victim;
    int aggressor;
    int position;
    words = fic_plant_pkg::macro_words[index];
    position = $urandom_range(63);
    case (kind)
      fic_plant_pkg::FAULT_STUCK:
        fic_plant_pkg::plant_stuck(index, position, value);
      fic_plant_pkg::FAULT_WORD:
        fic_plant_pkg::plant_word(index, $urandom_range(words - 2, 1), position, value);
      default: begin
        victim = $urandom_range(words - 3, 2);
        aggressor = order ? $urandom_range(words - 1, victim + 1) : $urandom_range(victim - 1, 0);
        fic_plant_pkg::plant_coupling(index, aggressor, rising, victim, position, value);
      end
    endcase
  endfunction

  // Every round plants one kind of fault in about four of five macros at once and expects exactly their
  // BIST_FAIL bits. The coupling rounds take all eight idempotent coupling faults, which only a March C- that
  // keeps its address orders finds.
  task automatic test_bist_stuck();
    int          order [$];
    int          number [$];
    int          rams;
    logic [19:0] seen;
    logic [19:0] expected;
    logic [31:0] got;

    rams = 0;
    foreach (fic_plant_pkg::macro_names[i]) begin
      order.push_back(i);
      number.push_back(-1);
      if (fic_plant_pkg::macro_words[i] == 256)
        rams++;
    end
    if (rams != 16 || order.size() != 20)
      abort($sformatf("found %0d counter macros and %0d per-source macros, expected 16 and 4", rams, order.size() - rams));
    order.shuffle();

    seen = '0;
    foreach (order[c]) begin
      int found;
      identify_macro(order[c], found);
      if (seen[found])
        fail($sformatf("%s answers as macro %0d, which another macro already did", fic_plant_pkg::macro_names[order[c]],
                       found));
      seen[found] = 1'b1;
      number[order[c]] = found;
    end

    for (int round = 0; round < 10; round++) begin
      int kind;
      kind = round == 0 ? fic_plant_pkg::FAULT_STUCK : round == 1 ? fic_plant_pkg::FAULT_WORD : fic_plant_pkg::FAULT_COUPLING;
      expected = '0;
      foreach (number[index]) begin
        if ($urandom_range(4) == 0)
          continue;
        if (kind == fic_plant_pkg::FAULT_COUPLING)
          plant_fault(index, kind, round[0], round[1], round[2]);
        else
          plant_fault(index, kind, 0, $urandom_range(1), 0);
        expected[number[index]] = 1'b1;
      end
      hold_bist_en = 1;
      wait_cycles(8);
      bist_run(expected);
      reg_read(ADDR_BIST_FAIL, got, 0);
      if (got != {12'h0, expected})
        fail($sformatf("BIST_FAIL reads %05h in round %0d, expected %05h", got, round, expected));
      reg_check(ADDR_STATUS);
      fic_plant_pkg::clear_faults();
      bist_leave();
    end
  endtask

  task automatic test_malformed();
    int source;

    drops_allowed = 1;
    filler_mode = FILL_ANY;
    crc_rate = 16;
    cover_expect_links("queue_overflow");
    cover_expect("overflow_write_meets_count");

    // links 5 and 10 misbehave while the others run at full rate
    start_stagger(~16'h0420);
    link_mode[5] = MODE_SOP_STUCK;
    link_mode[10] = MODE_SOP_ALTERNATE;
    wait_cycles(100);
    reg_check(counter_address(5, $urandom_range(255), 0));
    reg_check(counter_address(10, $urandom_range(255), 1));
    wait_cycles(150);
    reg_check(counter_address(5, $urandom_range(255), 1));
    reg_check(link_address(5, FRAME_ERRORS));
    reg_check(link_address(10, FRAME_ERRORS));
    reg_check(link_address(5, OVERFLOW));
    reg_check(counter_address(10, $urandom_range(255), 0));
    wait_cycles(150);
    drain();
    if (drops[5] == 0)
      fail("link 5 dropped no descriptor with lnk_sop held high");
    $display("descriptors dropped on link 5: %0d, on link 10: %0d", drops[5], drops[10]);
    for (int r = 0; r < 3; r++) begin
      reg_check(link_address(5, r));
      reg_check(link_address(10, r));
    end

    // short cells of every length
    for (int length = 1; length < 16; length++) begin
      source = $urandom_range(255);
      push_cell(2, source, next_sequence[source], 0, CODE_FRAME, 0, length);
    end
    source = $urandom_range(255);
    push_cell(2, source, take_sequence(source), 0, NOT_CHECKED, 0);

    // beats outside a cell, holes in a cell, bad CRC
    noisy = 1;
    push_stray(3, 5);
    for (int i = 0; i < 6; i++) begin
      source = $urandom_range(255);
      push_cell(3, source, take_sequence(source), 0, NOT_CHECKED, 0, 16, 3);
      push_stray(3, 2);
      push_idle(3, 3);
    end
    for (int i = 0; i < 12; i++) begin
      source = $urandom_range(255);
      push_cell(14, source, next_sequence[source], 1, CODE_CRC, 0);
      push_idle(14, $urandom_range(4));
    end
    push_stray(15, 1);
    push_idle(15, 20);
    push_stray(15, 40);
    drain();
    noisy = 0;

    // overflow again with every other link quiet
    link_mode[9] = MODE_SOP_STUCK;
    start_stagger(16'h00FF);
    wait_cycles(300);
    drain();
    reg_check(link_address(9, OVERFLOW));
    meet_full_queue_head();

    crc_syndromes();
    flood_saturation();
    backlog_bursts();
    worst_bursts();
    slice_backlog_bursts();
  endtask

  // One link at a time floods short cells while the other fifteen run at full rate, so that it gets one
  // descriptor in sixteen and its queue fills. It then sends full cells, which take the places of the short
  // ones at the same rate. When the others stop, the queue drains back to back and the link's counter unit
  // gets a result every cycle, which fills its result buffer to 5 entries. Every cell count is then read.
  task automatic backlog_bursts();
    for (int x = 0; x < LINKS; x++) begin
      for (int s = 0; s < SOURCES; s++)
        touched[x][s] = 0;
      start_stagger(~(16'(1) << x));
      link_mode[x] = MODE_SOP_STUCK;
      wait_cycles(80);
      link_mode[x] = MODE_STAGGER;
      wait_cycles(150);
      drain();
      for (int s = 0; s < SOURCES; s++)
        if (touched[x][s])
          reg_check(counter_address(x, s, 0));
    end
  endtask

  // FCS error that leaves the receiver's CRC register one bit off its residue, found by running the
  // reflected CRC-32 register back 32 steps from that bit
  function automatic logic [31:0] syndrome_error(int position);
    logic [31:0] value;
    bit          feedback;
    value = 32'h1 << position;
    for (int i = 0; i < 32; i++) begin
      feedback = value[31];
      value = ((value ^ (feedback ? 32'hEDB8_8320 : 32'h0)) << 1) | 32'(feedback);
    end
    return value;
  endfunction

  // every single-bit CRC syndrome on every link
  task automatic crc_syndromes();
    int source;
    for (int i = 0; i < 32 * LINKS; i++) begin
      source = $urandom_range(255);
      push_cell(i % LINKS, source, next_sequence[source], 0, CODE_CRC, 0, 16, 0, syndrome_error((i / LINKS + i) % 32));
    end
    drain();
  endtask

  // Counters preset and flooded with short cells on all links, first from 0xFFF0, where a wrong carry never
  // reaches the saturation value, then from scattered values.
  task automatic flood_saturation();
    logic [15:0] preset [4];
    logic [15:0] start [LINKS];
    for (int round = 0; round < 2; round++) begin
      preset = round == 0 ? '{16'hFFF0, 16'hFFF0, 16'hFFF0, 16'hFFF0} : '{16'h0000, 16'h7FFE, 16'h1234, 16'hFFFF};
      for (int l = 0; l < LINKS; l++) begin
        start[l] = preset[(l + l / 4) % 4];
        reg_write(link_address(l, OVERFLOW), {15'h0, 1'(l / 4 == round), start[l]});
        reg_write(link_address(l, FRAME_ERRORS), 32'(preset[(l + 1) % 4] - 16'h0070));
        reg_write(link_address(l, DROPPED_BEATS), 32'(preset[(l + 2) % 4] - 16'h0030));
      end
      for (int l = 0; l < LINKS; l++)
        link_mode[l] = MODE_SOP_STUCK;
      wait_cycles(200);
      drain();

      // the first beats close the cell left open, now a full cell with a bad CRC, the rest fall outside a cell
      for (int l = 0; l < LINKS; l++) begin
        open_cell[l].expected = NOT_CHECKED;
        push_stray(l, 80);
      end
      drain();
      for (int l = 0; l < LINKS; l++) begin
        reg_check(link_address(l, OVERFLOW));
        reg_check(link_address(l, FRAME_ERRORS));
        reg_check(link_address(l, DROPPED_BEATS));
        if (overflow_count[l] != 16'hFFFF && overflow_count[l] - int'(start[l]) < 16)
          fail($sformatf("link %0d dropped only %0d descriptors in the flood", l, overflow_count[l] - int'(start[l])));
      end
    end
  endtask

  task automatic test_sequence();
    int next;
    filler_mode = FILL_LOW;
    stagger_strict = 1;
    random_sequence_noise = 40;

    // distance 1
    add_step(100, 40000, CODE_OK);
    for (int i = 1; i <= 4; i++)
      add_step(100, 40000 + i, CODE_OK);
    add_step(100, 40005, CODE_OK);
    add_step(100, 40005, CODE_DUP);
    add_step(100, 40007, CODE_GAP);
    add_step(100, 40006, CODE_LATE);
    add_step(100, 40006, CODE_DUP);
    add_step(100, 40008, CODE_CRC, 1);
    add_step(100, 40008, CODE_OK);
    next = 40009;

    // distances 2 to 5, the last two beyond the forwarding registers
    for (int distance = 2; distance <= 5; distance++) begin
      add_step(100, next, CODE_OK);
      add_filler(distance - 1);
      add_step(100, next + 1, CODE_OK);
      add_filler(distance - 1);
      add_step(100, next + 1, CODE_DUP);
      add_filler(distance - 1);
      add_step(100, next + 3, CODE_GAP);
      add_filler(distance - 1);
      add_step(100, next + 2, CODE_LATE);
      add_filler(distance - 1);
      add_step(100, next + 2, CODE_DUP);
      add_filler(distance - 1);
      add_step(100, next + 4, CODE_OK);
      add_filler(distance - 1);
      add_step(100, next + 5, CODE_CRC, 1);
      add_filler(distance - 1);
      add_step(100, next + 5, CODE_OK);
      add_filler(distance - 1);
      next += 6;
    end

    // sources that share a word address in the two halves, and neighbours in one half
    add_step(107, 500, CODE_OK);
    add_step(235, 900, CODE_OK);
    for (int i = 1; i <= 6; i++) begin
      add_step(107, 500 + i, CODE_OK);
      add_step(235, 900 + i, CODE_OK);
    end
    add_step(108, 7, CODE_OK);
    add_step(109, 7, CODE_OK);
    add_step(236, 7, CODE_OK);
    for (int i = 1; i <= 6; i++) begin
      add_step(108, 7 + i, CODE_OK);
      add_step(109, 7 + i, CODE_OK);
      add_step(236, 7 + i, CODE_OK);
    end

    // wrap of the number number
    add_step(101, 65533, CODE_OK);
    add_step(101, 65534, CODE_OK);
    add_step(101, 65535, CODE_OK);
    add_step(101, 0, CODE_OK);
    add_step(101, 1, CODE_OK);
    add_step(101, 65535, CODE_DUP);
    add_step(101, 3, CODE_GAP);
    add_step(101, 2, CODE_LATE);

    // exactly 64 and 65 behind
    add_step(102, 1000, CODE_OK);
    add_filler(2);
    add_step(102, 1064, CODE_GAP);
    add_filler(1);
    add_step(102, 1001, CODE_LATE);
    add_step(102, 1001, CODE_DUP);
    add_step(102, 1000, CODE_STALE);
    add_step(102, 1002, CODE_LATE);
    add_step(102, 1065, CODE_OK);
    add_step(102, 1001, CODE_STALE);

    // gaps of 62 to 65
    add_step(104, 3000, CODE_OK);
    add_step(104, 3063, CODE_GAP);
    add_step(104, 3000, CODE_DUP);
    add_step(104, 2999, CODE_STALE);
    add_step(103, 2000, CODE_OK);
    add_step(103, 2064, CODE_GAP);
    add_step(103, 2000, CODE_STALE);
    add_step(103, 2001, CODE_LATE);
    add_step(105, 4000, CODE_OK);
    add_step(105, 4065, CODE_GAP);
    add_step(105, 4001, CODE_STALE);
    add_step(105, 4002, CODE_LATE);
    add_step(105, 4002, CODE_DUP);
    add_step(106, 5000, CODE_OK);
    add_step(106, 5066, CODE_GAP);
    add_step(106, 5002, CODE_STALE);
    add_step(106, 5003, CODE_LATE);
    add_step(106, 5066, CODE_DUP);

    // the ends of the signed range
    add_step(112, 10, CODE_OK);
    add_step(112, 10 + 32768, CODE_GAP);
    add_step(112, 11, CODE_STALE);
    add_step(112, 32779, CODE_OK);

    // mixed, at random distances
    pool = {113, 114, 115, 116, 241, 242, 243, 244};
    for (int i = 0; i < 600; i++) begin
      int source;
      if ($urandom_range(2) == 0) begin
        add_filler(1);
        continue;
      end
      source = pool[$urandom_range(pool.size() - 1)];
      add_step(source, pick_sequence(source), NOT_CHECKED, $urandom_range(19) == 0);
    end

    start_stagger(16'hFFFF);
    while (script.size() > 0)
      tick();
    drain();
    foreach (pool[i])
      check_source(pool[i]);
    check_source(102);
    check_source(101);

    // late_count past 32,767, in rounds of 64 numbers with the highest first and the other 63 late
    for (int round = 0; round < 521; round++) begin
      add_step(117, 1000 + 64 * round + 63, round == 0 ? CODE_OK : CODE_GAP);
      for (int i = 0; i < 63; i++)
        add_step(117, 1000 + 64 * round + i, CODE_LATE);
    end
    start_stagger(16'hFFFF);
    while (script.size() > 0)
      tick();
    drain();
    if (late_count[117] != 521 * 63)
      fail($sformatf("source 117 counted %0d LATE verdicts, the stimulus states %0d", late_count[117], 521 * 63));
    check_source(117);
    meet_source_forwarding();
    meet_bad_ahead();
  endtask

  // Every top and link register at its reset value, and every counter and per-source word clear. One half
  // of each counter word is read, which shows an uncleared word as well as both halves would.
  task automatic check_cleared();
    reg_check(ADDR_ID);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_SPRAY_MASK);
    reg_check(ADDR_THRESHOLD);
    reg_check(ADDR_BIST_FAIL);
    reg_check(ADDR_SNAPSHOT_SOURCE);
    for (int l = 0; l < LINKS; l++)
      reg_check(ADDR_STREAK + 16'(l));
    for (int l = 0; l < LINKS; l++)
      for (int r = 0; r < 4; r++)
        reg_check(link_address(l, r));
    for (int l = 0; l < LINKS; l++)
      for (int s = 0; s < SOURCES; s++)
        reg_check(counter_address(l, s, (l + s) % 2));
    for (int s = 0; s < SOURCES; s++)
      check_source(s);
  endtask

  // The run starts every flop and macro word at random, and the power-up reset of 320 cycles must clear them
  // all. The first good cell of each source is then OK, its number in the upper half included.
  task automatic reset_power_up();
    int order [SOURCES];
    if (!$test$plusargs("verilator+rand+reset+2"))
      fail("the reset run needs +verilator+rand+reset+2, which starts every flop and macro word at random");
    check_cleared();

    foreach (order[s])
      order[s] = s;
    order.shuffle();
    foreach (order[i])
      add_step(order[i], take_sequence(order[i]), CODE_OK);
    stagger_strict = 1;
    start_stagger(16'hFFFF);
    while (script.size() > 0)
      tick();
    drain();
  endtask

  // rst_n low for 320 cycles in mid-traffic, so that every link is cut at a different beat. Links 0 and 1 carry
  // no traffic: a cell starts on link 0 in the first cycle after the reset, and on link 1 one cycle earlier,
  // where it must be ignored. A register access of the given kind is issued in that first cycle.
  task automatic reset_mid_traffic(int access);
    int source;
    hold_reset = 1;
    wait_cycles(320);
    source = $urandom_range(255);
    push_idle(0, 4);
    push_cell(0, source, take_sequence(source), 0, NOT_CHECKED, 0);
    source = $urandom_range(255);
    push_idle(1, 3);
    push_cell(1, source, take_sequence(source), 0, NOT_CHECKED, 0);
    hold_reset = 0;
    wait_cycles(4);
    case (access)
      0: reg_check(ADDR_SPRAY_MASK);
      1: reg_check(link_address(5, FRAME_ERRORS));
      2: reg_check(counter_address(7, 200, 0));
      default: begin
        snapshot_request(5);
        snapshot_finish(600);
      end
    endcase
  endtask

  // lnk_tag_clear for its minimum of one cycle, links idle. Links 0 to 4 start cells from two cycles before to
  // two cycles after it, each after an earlier cell, and LINK_STATUS of link 7 is read in the first cycle
  // after the clear.
  task automatic tag_clear_alone();
    int          source;
    longint      pulse;
    logic [31:0] got;
    drain();
    for (int l = 0; l < 8; l++) begin
      source = $urandom_range(255);
      push_cell(l, source, take_sequence(source), 0, NOT_CHECKED, 0);
    end
    drain();
    if (next_tag[7] == 0)
      fail("link 7 has no cell before the clear");

    pulse = cycle + 24;
    for (int l = 0; l < 5; l++) begin
      push_idle(l, int'(pulse + l - 3 - cycle));
      for (int i = 0; i < 2; i++) begin
        source = $urandom_range(255);
        push_cell(l, source, take_sequence(source), 0, NOT_CHECKED, 1);
      end
    end
    wait_until(pulse - 1);
    tag_clear_cycles = 1;
    wait_until(pulse);
    reg_read(link_address(7, LINK_STATUS), got, 0);
    expect_value("LINK_STATUS of link 7 in the first cycle after lnk_tag_clear", got, 0);
    drain();
  endtask

  // rst_n for 320 cycles and lnk_tag_clear for one cycle, the clear at the given cycle counted from the first
  // cycle of the reset. Link 2 starts a cell in the first cycle after the reset and another 16 cycles later,
  // and link 3 one cycle after link 2, so that the second cell of link 2 shows whether a clear after the
  // first one acted.
  task automatic reset_with_tag_clear(int placement);
    int     source;
    longint low;
    low = cycle + 1;
    hold_reset = 1;
    if (placement < 320) begin
      wait_until(low + placement - 1);
      tag_clear_cycles = 1;
    end
    wait_until(low + 319);
    push_idle(2, 4);
    push_idle(3, 5);
    for (int i = 0; i < 3; i++) begin
      source = $urandom_range(255);
      push_cell(i == 2 ? 3 : 2, source, take_sequence(source), 0, NOT_CHECKED, 1);
    end
    hold_reset = 0;
    if (placement >= 320) begin
      wait_until(low + placement - 1);
      tag_clear_cycles = 1;
    end
    drain();
    reg_check(link_address(2, LINK_STATUS));
    reg_check(link_address(3, LINK_STATUS));
  endtask

  // A register request whose first cycle comes offset cycles after rst_n falls (before it, for a negative
  // offset), with the reset held for 320 cycles. The request is acknowledged once, before the reset acts or
  // after it ends, and the register is read back.
  task automatic request_across_reset(bit we, logic [15:0] address, logic [31:0] data, int offset);
    logic [31:0] got;
    longint      low;
    wait_cycles(4);
    if (offset < 0) begin
      low = cycle + 1;
      hold_reset = 1;
      wait_cycles(-offset);
      reg_issue_request(we, address, data);
    end else begin
      reg_issue_request(we, address, data);
      wait_cycles(offset);
      low = cycle + 1;
      hold_reset = 1;
    end
    wait_until(low + 319);
    hold_reset = 0;
    reg_wait(got);
    wait_cycles(4);
    reg_check(address);
  endtask

  // rst_n in each cycle of a top, a slice and a counter request, and of a SNAPSHOT_SOURCE write
  task automatic reset_across_requests();
    for (int offset = -5; offset <= 1; offset++)
      request_across_reset(1, ADDR_THRESHOLD, 32'h0000_00C3, offset);
    for (int offset = -5; offset <= 4; offset++)
      request_across_reset(1, link_address(6, FRAME_ERRORS), 32'h0000_0BAD, offset);
    for (int offset = -5; offset <= 8; offset++) begin
      reg_write(counter_address(11, 99, 1), 32'h0007_0009);
      request_across_reset(1, counter_address(11, 99, 0), 32'h0003_0050, offset);
    end
    for (int offset = -5; offset <= 8; offset++) begin
      reg_write(counter_address(14, 3, 0), 32'h0001_0002);
      request_across_reset(0, counter_address(14, 3, 0), 0, offset);
    end

    // the snapshot of a synchronized source, cleared by the reset wherever it stands
    for (int offset = -5; offset <= 4; offset++) begin
      push_cell(4, 40, take_sequence(40), 0, NOT_CHECKED, 0);
      drain();
      request_across_reset(1, ADDR_SNAPSHOT_SOURCE, 40, offset);
      reg_check(ADDR_STATUS);
      check_source(40);
    end

    // a snapshot that traffic in its half holds pending when the reset comes, ahead of its issue slot
    filler_mode = FILL_HALF0;
    start_stagger(16'hFFFF);
    wait_cycles(40);
    snapshot_request(17);
    wait_cycles(4);
    reg_check(ADDR_STATUS);
    apply_reset();
    reg_check(ADDR_STATUS);
    reg_check(ADDR_SNAPSHOT_SOURCE);
    drain();
    filler_mode = FILL_ANY;
  endtask

  // rst_n at a cycle of a BIST run, counted from the rise of bist_start, which falls in the first cycle of the
  // reset so that no run follows. bist_done and bist_fail stay low after the reset and BIST_FAIL reads 0.
  task automatic bist_reset_trial(int offset);
    hold_bist_start = 1;
    wait_cycles(offset);
    hold_reset = 1;
    tick();
    hold_bist_start = 0;
    wait_cycles(319);
    hold_reset = 0;
    wait_cycles(4);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_BIST_FAIL);
    wait_cycles(30);
  endtask

  // rst_n around bist_start, inside the run and around bist_done, with bist_en held high. The reset of the run
  // cut in the middle must still clear the test patterns, so links and registers are used after it with no
  // other reset. A last run keeps bist_start high through the reset and starts again after it.
  task automatic reset_across_bist();
    int          length;
    int          source;
    int          cut_length;
    logic [31:0] got;
    drain();
    hold_bist_en = 1;
    wait_cycles(8);
    bist_run('0);
    length = int'(bist_done_cycle - bist_start_cycle);
    hold_bist_start = 0;
    apply_reset();

    for (int offset = 0; offset <= 4; offset++)
      bist_reset_trial(offset);
    for (int offset = length - 6; offset <= length + 1; offset++)
      bist_reset_trial(offset);

    // +bist_cut_reset=N gives the run cut at cycle 2600 a reset of N cycles instead, with bist_en lowered in
    // its ninth cycle, once the reset has cleared the registered bist_en. The walk alone then has to clear
    // the test patterns.
    if ($value$plusargs("bist_cut_reset=%d", cut_length)) begin
      hold_bist_start = 1;
      wait_cycles(2600);
      hold_reset = 1;
      tick();
      hold_bist_start = 0;
      wait_cycles(7);
      hold_bist_en = 0;
      wait_cycles(cut_length - 8);
      hold_reset = 0;
      wait_cycles(34);
    end else begin
      bist_reset_trial(2600);
    end

    hold_bist_en = 0;
    wait_cycles(20);
    for (int i = 0; i < 16; i++) begin
      source = $urandom_range(255);
      push_cell(i, source, take_sequence(source), $urandom_range(1), NOT_CHECKED, 0);
    end
    drain();
    for (int i = 0; i < 16; i++)
      reg_check(counter_address($urandom_range(15), $urandom_range(255), $urandom_range(1)));
    for (int i = 0; i < 4; i++)
      check_source($urandom_range(255));

    hold_bist_en = 1;
    wait_cycles(8);
    hold_bist_start = 1;
    wait_cycles(1000);
    hold_reset = 1;
    wait_cycles(320);
    hold_reset = 0;
    while (bist_phase != 2 && cycle - reset_high < 6000)
      tick();
    if (bist_phase != 2)
      fail("no BIST run followed a reset with bist_start held high");
    reg_read(ADDR_BIST_FAIL, got, 0);
    expect_value("BIST_FAIL after the run that followed the reset", got, 0);
    bist_leave();
  endtask

  task automatic test_reset();
    logic [31:0] got;

    random_start_check();
    cover_expect("tag_clear_with_reset_low");
    cover_expect("tag_clear_after_reset_release");
    cover_expect("reset_falls_on_open_request");
    cover_expect("request_acked_as_reset_falls");
    cover_expect("request_acked_after_reset");
    reset_power_up();

    for (int s = 0; s < SOURCES; s++)
      next_sequence[s] = 32768 + $urandom_range(32000);
    reg_write(ADDR_THRESHOLD, 2);
    reg_write(counter_address(7, 200, 0), 32'h0123_4567);
    filler_mode = FILL_ANY;
    crc_rate = 6;
    stagger_strict = 0;
    start_stagger(16'hFFFC);
    wait_cycles(500);
    snapshot_request(5);

    // the reset alone in mid-traffic, with an access of each kind in the first cycle after it
    for (int access = 0; access < 4; access++) begin
      reset_mid_traffic(access);
      reg_check(ADDR_THRESHOLD);
      reg_check(ADDR_STATUS);
      reg_check(counter_address(7, 200, 0));
      wait_cycles(200 + 37 * access);
    end

    // tags realigned in mid-traffic
    tag_clear_cycles = 2;
    wait_cycles(100);
    tag_clear_cycles = 1;
    wait_cycles(300);

    // a request that waits out a second reset
    hold_reset = 1;
    wait_cycles(20);
    reg_issue_request(0, ADDR_THRESHOLD, 0);
    wait_cycles(300);
    hold_reset = 0;
    reg_wait(got);
    tag_clear_cycles = 1;
    wait_cycles(400);

    // a slice register request across a third reset, links idle
    drain();
    hold_reset = 1;
    wait_cycles(10);
    reg_issue_request(0, link_address(6, LINK_STATUS), 0);
    wait_cycles(310);
    hold_reset = 0;
    reg_wait(got);

    tag_clear_alone();
    reset_with_tag_clear(0);
    reset_with_tag_clear(319);
    reset_with_tag_clear(320);
    reset_with_tag_clear(323);
    reset_with_tag_clear(324);
    reset_with_tag_clear(325);
    reset_across_requests();
    reset_across_bist();
    reset_sweep_bist();
    reset_sweep_transfer();

    start_stagger(16'hFFFF);
    wait_cycles(200);
  endtask

  // a counter write at each offset from the verdict of a cell that updates the same word
  task automatic sweep_counter_write(int link, int source, int first, int last);
    int          outcome [$];
    longint      last_beat;
    logic [31:0] low_half;
    logic [31:0] high_half;
    push_cell(link, source, take_sequence(source), 0, NOT_CHECKED, 0);
    drain();
    for (int offset = first; offset <= last; offset++) begin
      reg_write(counter_address(link, source, 0), {16'd0, 16'd100});
      reg_write(counter_address(link, source, 1), {16'd0, 16'd50});
      wait_cycles(4);
      next_sequence[source] = (next_sequence[source] + 3) % 65536;
      push_timed(link, source, take_sequence(source), 0, CODE_GAP, last_beat);
      wait_until(last_beat + VERDICT_LATENCY + offset - 1);
      reg_issue_request(1, counter_address(link, source, 0), {16'd0, 16'd500});
      reg_wait(low_half);
      drain();
      reg_read(counter_address(link, source, 0), low_half, 0);
      reg_read(counter_address(link, source, 1), high_half, 0);
      if (high_half != {16'd0, 16'd51})
        fail($sformatf("link %0d offset %0d: {duplicates, gaps} reads %08h after a GAP, expected 00000033",
                       link, offset, high_half));
      if (low_half != 32'd500 && low_half != 32'd501)
        fail($sformatf("link %0d offset %0d: {crc_errors, cells} reads %08h, expected 500 (write after the update) or 501 (before)",
                       link, offset, low_half));
      outcome.push_back(int'(low_half));
      counter_word[link][source] = {high_half, low_half};
    end
    for (int i = 1; i < outcome.size(); i++)
      if (outcome[i - 1] == 500 && outcome[i] == 501)
        fail($sformatf("link %0d: counter write at offset %0d landed before the update, at offset %0d after it",
                       link, first + i, first + i - 1));
    if (outcome[0] != 501 || outcome[outcome.size() - 1] != 500)
      fail($sformatf("link %0d: counter write sweep did not see both orders", link));
  endtask

  task automatic sweep_counter_read();
    int          link;
    int          source;
    int          outcome [$];
    longint      last_beat;
    logic [31:0] got;
    link = 13;
    source = 140;
    push_cell(link, source, take_sequence(source), 0, NOT_CHECKED, 0);
    drain();
    for (int offset = -12; offset <= 12; offset++) begin
      reg_write(counter_address(link, source, 0), {16'd0, 16'd200});
      wait_cycles(4);
      push_timed(link, source, take_sequence(source), 0, CODE_OK, last_beat);
      wait_until(last_beat + VERDICT_LATENCY + offset - 1);
      reg_read(counter_address(link, source, 0), got, 0);
      if (got != 32'd200 && got != 32'd201)
        fail($sformatf("offset %0d: counter read %08h, expected 200 or 201", offset, got));
      outcome.push_back(int'(got));
      drain();
      counter_word[link][source][31:0] = 32'd201;
      reg_check(counter_address(link, source, 0));
    end
    for (int i = 1; i < outcome.size(); i++)
      if (outcome[i - 1] == 201 && outcome[i] == 200)
        fail($sformatf("counter read at offset %0d saw the update, at offset %0d not", i - 13, i - 12));
    if (outcome[0] != 200 || outcome[outcome.size() - 1] != 201)
      fail("counter read sweep did not see both values");
  endtask

  // a FRAME_ERRORS write at each offset from a short cell
  task automatic sweep_frame_write();
    int          link;
    int          outcome [$];
    longint      event_cycle;
    logic [31:0] got;
    link = 6;
    for (int offset = -6; offset <= 8; offset++) begin
      reg_write(link_address(link, FRAME_ERRORS), 1000);
      wait_cycles(4);
      event_cycle = cycle + link_beats[link].size() + 3;
      push_cell(link, 1, 1, 0, CODE_FRAME, 0, 2);
      push_cell(link, 1, 1, 0, NOT_CHECKED, 0);
      wait_until(event_cycle + offset - 1);
      reg_issue_request(1, link_address(link, FRAME_ERRORS), 2000);
      reg_wait(got);
      drain();
      reg_read(link_address(link, FRAME_ERRORS), got, 0);
      if (got != 32'd2000 && got != 32'd2001)
        fail($sformatf("offset %0d: FRAME_ERRORS reads %0d, expected 2000 or 2001", offset, got));
      outcome.push_back(int'(got));
      frame_errors[link] = int'(got);
    end
    for (int i = 1; i < outcome.size(); i++)
      if (outcome[i - 1] == 2000 && outcome[i] == 2001)
        fail("FRAME_ERRORS write sweep changed order twice");
  endtask

  // Cycles from the SNAPSHOT_SOURCE acknowledge to the first STATUS read that shows the snapshot done, with one
  // cell in the top's issue register lead cycles after that acknowledge. One read takes four cycles, so the
  // trial is repeated with the STATUS read one cycle later each time.
  task automatic snapshot_delay(int source, int link, int cell_source, bit crc_bad, int lead, output int delay);
    longint      last_beat;
    logic [31:0] got;
    delay = -1;
    for (int pause = 1; pause <= 12 && delay < 0; pause++) begin
      if (crc_bad)
        push_timed(link, cell_source, next_sequence[cell_source], 1, CODE_CRC, last_beat);
      else
        push_timed(link, cell_source, take_sequence(cell_source), 0, NOT_CHECKED, last_beat);
      wait_until(last_beat + 3 - lead);
      snapshot_request(source);
      wait_cycles(pause);
      reg_read(ADDR_STATUS, got, 0);
      if (got[3:2] == 2'b10)
        delay = pause;
      drain();
      snapshot_finish(64);
    end
    if (delay < 0)
      fail($sformatf("snapshot of source %0d never done", source));
  endtask

  // A CRC cell of the source needs no words, so it holds the snapshot back no more than a cell of the other half,
  // which does not use the half's read port. A good cell of another source of the half holds it while it uses
  // the port, and a good cell of the source until its write has landed or its words are taken.
  task automatic sweep_snapshot();
    int     source;
    int     other;
    int     delay [4];
    bit     held_back;
    longint last_beat;

    source = 37;
    other = 45;
    for (int i = 0; i < 3; i++) begin
      push_cell(2, source, take_sequence(source), 0, NOT_CHECKED, 0);
      push_cell(6, other, take_sequence(other), 0, NOT_CHECKED, 0);
    end
    drain();
    held_back = 0;
    for (int lead = -4; lead <= 3; lead++) begin
      for (int kind = 0; kind < 4; kind++)
        snapshot_delay(source, 2, kind == 0 ? other : kind == 3 ? source ^ 128 : source, kind == 1, lead, delay[kind]);
      if (delay[1] != delay[3])
        fail($sformatf("snapshot done after %0d cycles with a CRC cell of the source issued %0d cycles after the request, after %0d with a cell of the other half",
                       delay[1], lead, delay[3]));
      if (delay[0] < delay[3])
        fail($sformatf("snapshot done after %0d cycles with a cell of another source issued %0d cycles after the request, after %0d with a cell of the other half",
                       delay[0], lead, delay[3]));
      if (delay[2] < delay[0])
        fail($sformatf("snapshot done after %0d cycles with a good cell of the source issued %0d cycles after the request, after %0d with a cell of another source",
                       delay[2], lead, delay[0]));
      held_back = held_back || delay[0] > delay[3];
    end
    if (!held_back)
      fail("no lead let a good cell of another source of the half hold the snapshot back");

    // a second request drops a read of the first that traffic held back
    for (int lead = -2; lead <= 3; lead++) begin
      last_beat = cycle + link_beats[1].size() + 16;
      push_cell(1, 10, take_sequence(10), 0, NOT_CHECKED, 0);
      push_cell(5, 11, take_sequence(11), 0, NOT_CHECKED, 0);
      push_cell(9, 12, take_sequence(12), 0, NOT_CHECKED, 0);
      wait_until(last_beat + 3 - lead);
      for (int i = 0; i < 2; i++)
        snapshot_request(i == 0 ? other : source);
      drain();
      snapshot_finish(64);
    end
  endtask

  // 48 cells are issued one a cycle from cycle base + 6, the first six of half 1 and the rest of half 0
  task automatic snapshot_burst(longint base);
    int source;
    for (int n = 0; n < 48; n++) begin
      source = n < 6 ? 150 + n : 16 + n % 8;
      if (n < LINKS)
        push_idle(n, int'(base + n - 16 - cycle));
      push_cell(n % LINKS, source, take_sequence(source), 0, NOT_CHECKED, 1);
    end
  endtask

  // One trial of the restart sweep. A snapshot of first is asked for just ahead of the burst, so its half-1
  // cells hold it back to the first half-0 cell. At base + offset either STATUS is read, which gives done, or
  // a write of second restarts the snapshot, and the snapshot words are read while the half-0 cells keep
  // second pending, which gives 1 when they already hold the words of first. The half-0 cells hold second
  // until it takes its issue slot, which sets done 22 cycles after the reg_ack of its write.
  task automatic restart_trial(int held, int first, int second, int offset, bit probe, output int result);
    longint      base;
    logic [31:0] got;
    logic [31:0] word [4];
    logic [63:0] window_read;
    logic [63:0] state_read;

    snapshot_request(held);
    snapshot_finish(64);
    base = cycle + 20;
    snapshot_burst(base);
    wait_until(base + 3);
    reg_issue_request(1, ADDR_SNAPSHOT_SOURCE, first);
    wait_until(base + offset - 1);
    if (probe) begin
      reg_read(ADDR_STATUS, got, 0);
      result = int'(got[3]);
    end else begin
      reg_issue_request(1, ADDR_SNAPSHOT_SOURCE, second);
      reg_read(ADDR_STATUS, got, 0);
      if (got[3:2] != 2'b01)
        fail($sformatf("offset %0d: STATUS snapshot bits %b after the second write, expected pending", offset, got[3:2]));
      for (int i = 0; i < 4; i++)
        reg_read(ADDR_SNAPSHOT_WINDOW_LO + 16'(i), word[i], 0);
      if (reg_ack_cycle - 1 >= snap_ack + SNAPSHOT_SLOT_DONE)
        fail($sformatf("offset %0d: the snapshot words were read in cycle %0d, after the second snapshot was due", offset,
                       reg_ack_cycle - 1));
      reg_read(ADDR_STATUS, got, 0);
      if (got[3:2] != (reg_ack_cycle - 1 < snap_ack + SNAPSHOT_SLOT_DONE ? 2'b01 : 2'b10))
        fail($sformatf("offset %0d: STATUS snapshot bits %b in cycle %0d, %0d cycles after the second write, which holds it pending until its issue slot",
                       offset, got[3:2], reg_ack_cycle - 1, reg_ack_cycle - 1 - snap_ack));
      window_read = {word[1], word[0]};
      state_read = {word[3], word[2]};
      if (window_read == window[first] && state_read == state_word(first))
        result = 1;
      else if (window_read == window[held] && state_read == state_word(held))
        result = 0;
      else begin
        result = -1;
        fail($sformatf("offset %0d: snapshot words %016h %016h while pending are neither source %0d's nor source %0d's",
                       offset, window_read, state_read, held, first));
      end
    end
    drain();
    snapshot_finish(64);
  endtask

  // A write to SNAPSHOT_SOURCE restarts a pending snapshot, and the snapshot words move only when one completes.
  // The second write is swept across the cycle in which the first snapshot completes. A read returns the state
  // in the cycle before its acknowledge and a write acts in the cycle of its own, so the write at an offset
  // lets the first snapshot complete exactly when a STATUS read one cycle later finds it done.
  task automatic sweep_snapshot_restart();
    int held;
    int first;
    int second;
    int done [int];
    int completed [int];

    held = 255;
    while (synced[held] || held inside {[150:160]})
      held--;
    first = 160;
    second = 5;
    push_cell(9, first, take_sequence(first), 0, NOT_CHECKED, 0);
    drain();

    for (int offset = 10; offset <= 18; offset++) begin
      restart_trial(held, first, second, offset + 1, 1, done[offset + 1]);
      restart_trial(held, first, second, offset, 0, completed[offset]);
      if (completed[offset] >= 0 && completed[offset] != done[offset + 1])
        fail($sformatf("a second write at offset %0d %s the first snapshot, while STATUS at offset %0d reads it %s",
                       offset, completed[offset] ? "let complete" : "restarted", offset + 1,
                       done[offset + 1] ? "done" : "pending"));
    end
    if (done[11] != 0 || done[19] != 1)
      fail("snapshot restart sweep did not see the first snapshot both pending and done");
  endtask

  task automatic test_registers();
    logic [31:0] got;
    logic [31:0] earlier [4];
    logic [15:0] unmapped [$];

    cover_expect("snapshot_waits_read_port");
    cover_expect("snapshot_waits_update");
    cover_expect("snapshot_restart_while_pending");
    cover_expect("request_at_first_free_cycle");
    cover_expect("frame_errors_write_meets_count");
    reg_check(ADDR_ID);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_SPRAY_MASK);
    reg_check(ADDR_THRESHOLD);
    reg_check(ADDR_BIST_FAIL);
    reg_check(ADDR_SNAPSHOT_SOURCE);
    for (int l = 0; l < LINKS; l++)
      reg_check(ADDR_STREAK + 16'(l));

    // read-only registers keep their value
    reg_write(ADDR_ID, 0);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write(ADDR_BIST_FAIL, 32'hFFFF_FFFF);
    reg_write(ADDR_STREAK + 3, 5);
    reg_write(ADDR_SPRAY_MASK, 0);
    reg_check(ADDR_ID);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_BIST_FAIL);
    reg_check(ADDR_STREAK + 3);
    reg_check(ADDR_SPRAY_MASK);

    reg_write(ADDR_THRESHOLD, 32'h1234_56A5);
    reg_check(ADDR_THRESHOLD);
    reg_write(ADDR_THRESHOLD, THRESHOLD_RESET);
    reg_check(ADDR_THRESHOLD);

    reg_write(ADDR_SNAPSHOT_SOURCE, 32'hFFFF_FF81);
    reg_check(ADDR_SNAPSHOT_SOURCE);
    snapshot_finish(24);
    for (int i = 0; i < 4; i++)
      reg_read(ADDR_SNAPSHOT_WINDOW_LO + 16'(i), earlier[i], 0);
    for (int i = 0; i < 4; i++)
      reg_write(ADDR_SNAPSHOT_WINDOW_LO + 16'(i), 32'hFFFF_FFFF);
    for (int i = 0; i < 4; i++)
      reg_expect(ADDR_SNAPSHOT_WINDOW_LO + 16'(i), earlier[i], "snapshot word after a write");

    // per-link registers of every link
    for (int l = 0; l < LINKS; l++) begin
      reg_write(link_address(l, FRAME_ERRORS), $urandom);
      reg_write(link_address(l, DROPPED_BEATS), $urandom);
      reg_write(link_address(l, OVERFLOW), $urandom);
      reg_write(link_address(l, LINK_STATUS), $urandom);
      for (int r = 0; r < 4; r++)
        reg_check(link_address(l, r));
    end

    // unmapped addresses read 0 and change nothing
    unmapped = {16'h000A, 16'h000F, 16'h0020, 16'h0100, 16'h3FFF, 16'h8000, 16'hC123, 16'hFFFF,
                16'h4010, 16'h57FF, 16'h6400, 16'h7010};
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_check(unmapped[i]);
    end
    reg_check(ADDR_SPRAY_MASK);
    reg_check(ADDR_THRESHOLD);
    reg_check(ADDR_SNAPSHOT_SOURCE);
    for (int l = 0; l < LINKS; l++)
      for (int r = 0; r < 4; r++) begin
        reg_check(link_address(l, r));
        reg_write(link_address(l, r), 0);
      end

    // counter words: each half alone
    for (int i = 0; i < 8; i++) begin
      int link;
      int source;
      link = $urandom_range(15);
      source = $urandom_range(255);
      reg_write(counter_address(link, source, 0), $urandom);
      reg_write(counter_address(link, source, 1), $urandom);
      reg_check(counter_address(link, source, 0));
      reg_check(counter_address(link, source, 1));
      reg_write(counter_address(link, source, i % 2), $urandom);
      reg_check(counter_address(link, source, 0));
      reg_check(counter_address(link, source, 1));
      reg_write(counter_address(link, source, 0), 0);
      reg_write(counter_address(link, source, 1), 0);
    end

    // counters after traffic, read while it runs and after
    filler_mode = FILL_ANY;
    crc_rate = 6;
    pool = {};
    for (int i = 0; i < 12; i++)
      pool.push_back($urandom_range(255));
    start_stagger(16'hFFFF);
    for (int i = 0; i < 30; i++) begin
      wait_cycles($urandom_range(20));
      random_read();
    end
    drain();
    crc_rate = 0;

    // saturation
    reg_write(counter_address(3, 40, 0), {16'hFFFF, 16'hFFFE});
    reg_write(counter_address(3, 40, 1), {16'hFFFF, 16'hFFFF});
    push_cell(3, 40, take_sequence(40), 0, NOT_CHECKED, 0);
    push_cell(3, 40, take_sequence(40), 1, CODE_CRC, 0);
    next_sequence[40] = (next_sequence[40] + 4) % 65536;
    push_cell(3, 40, take_sequence(40), 0, CODE_GAP, 0);
    push_cell(3, 40, next_sequence[40] - 1, 0, CODE_DUP, 0);
    reg_write(link_address(6, FRAME_ERRORS), 16'hFFFE);
    reg_write(link_address(6, DROPPED_BEATS), 16'hFFFF);
    for (int i = 0; i < 3; i++)
      push_cell(6, 1, 1, 0, CODE_FRAME, 0, 3);
    push_cell(6, 1, 1, 0, NOT_CHECKED, 0);
    push_stray(6, 2);
    drain();
    reg_check(counter_address(3, 40, 0));
    reg_check(counter_address(3, 40, 1));
    reg_check(link_address(6, FRAME_ERRORS));
    reg_check(link_address(6, DROPPED_BEATS));

    for (int l = -1; l < LINKS; l++)
      sweep_counter_write(l < 0 ? 9 : l, l < 0 ? 77 : $urandom_range(255), l < 0 ? -14 : -6, l < 0 ? 12 : 6);
    sweep_counter_read();
    sweep_frame_write();
    meet_dropped_write();
    sweep_snapshot();
    sweep_snapshot_restart();
    meet_counter_updates();
    meet_counter_access();

    // requests during reset
    hold_reset = 1;
    wait_cycles(20);
    reg_issue_request(0, ADDR_THRESHOLD, 0);
    wait_cycles(300);
    hold_reset = 0;
    reg_wait(got);
    hold_reset = 1;
    wait_cycles(20);
    reg_issue_request(0, counter_address(9, 77, 0), 0);
    wait_cycles(300);
    hold_reset = 0;
    reg_wait(got);

    // requests during BIST
    hold_bist_en = 1;
    wait_cycles(8);
    reg_check(ADDR_ID);
    reg_check(counter_address(9, 77, 0));
    reg_write(counter_address(9, 77, 0), 32'h5555_AAAA);
    reg_check(counter_address(9, 77, 0));
    reg_write(link_address(1, DROPPED_BEATS), 77);
    reg_check(link_address(1, DROPPED_BEATS));
    reg_write(ADDR_THRESHOLD, 3);
    reg_check(ADDR_THRESHOLD);
    reg_write(ADDR_SNAPSHOT_SOURCE, 44);
    reg_check(ADDR_STATUS);
    hold_bist_en = 0;
    wait_cycles(20);
    apply_reset();
  endtask

  // a SPRAY_MASK restore at each offset from a bad verdict that clears the same bit
  task automatic sweep_restore();
    int          link;
    int          source;
    int          both;
    int          outcome [$];
    longint      last_beat;
    logic [31:0] got;
    logic [31:0] level;
    link = 12;
    source = 66;
    both = 0;
    reg_write(ADDR_THRESHOLD, 0);
    for (int offset = -6; offset <= 8; offset++) begin
      push_timed(link, source, next_sequence[source], 1, CODE_CRC, last_beat);
      wait_until(last_beat + VERDICT_LATENCY + offset - 1);
      reg_issue_request(1, ADDR_SPRAY_MASK, 32'(1) << link);
      mask_unsure_until = CYCLE_LIMIT;
      reg_wait(got);
      mask_unsure_until = CYCLE_LIMIT;
      wait_cycles(30);
      reg_read(ADDR_SPRAY_MASK, got, 0);
      reg_read(ADDR_STREAK + 16'(link), level, 0);
      if ({got[link], level} != {1'b0, 32'd1} && {got[link], level} != {1'b0, 32'd0} && {got[link], level} != {1'b1, 32'd0})
        fail($sformatf("offset %0d: mask bit %0d and streak %0d after a restore near a clear", offset, got[link], level));
      if (!got[link] && level == 0)
        both++;
      outcome.push_back(2 * got[link] + level);
      mask[link] = got[link];
      streak[link] = int'(level);
      mask_unsure_until = cycle;
      wait_cycles(3);
      reg_write(ADDR_SPRAY_MASK, 32'(1) << link);
      wait_cycles(8);
    end
    if (outcome[0] != 1 || outcome[outcome.size() - 1] != 2)
      fail("restore sweep did not see the restore both before and after the clear");
    if (both == 0)
      fail("no restore met the clear in the same cycle, or the restore won");
    reg_write(ADDR_THRESHOLD, THRESHOLD_RESET);
  endtask

  task automatic test_mask();
    int source;
    int source_late;

    // restore while idle, streak above threshold
    source = 20;
    for (int i = 0; i < 9; i++)
      push_cell(4, source, next_sequence[source], 1, CODE_CRC, 1);
    drain();
    reg_check(ADDR_STREAK + 4);
    reg_check(ADDR_SPRAY_MASK);
    reg_write(ADDR_SPRAY_MASK, 32'h0010);
    wait_cycles(40);
    reg_check(ADDR_SPRAY_MASK);
    reg_check(ADDR_STREAK + 4);
    for (int i = 0; i < 8; i++)
      push_cell(4, source, next_sequence[source], 1, CODE_CRC, 1);
    drain();
    reg_check(ADDR_SPRAY_MASK);
    push_cell(4, source, next_sequence[source], 1, CODE_CRC, 1);
    drain();
    reg_check(ADDR_SPRAY_MASK);
    reg_write(ADDR_SPRAY_MASK, 32'h0010);

    // GAP and LATE from the merge order keep healthy links in the mask
    source_late = 150;
    for (int i = 0; i < 8; i++)
      push_cell(0, source_late, next_sequence[source_late], 1, CODE_CRC, 1);
    drain();
    push_cell(0, source_late, take_sequence(source_late), 0, NOT_CHECKED, 1);
    drain();
    for (int i = 0; i < 12; i++) begin
      int first;
      first = take_sequence(source_late);
      push_cell(0, source_late, take_sequence(source_late), 0, CODE_GAP, 1);
      push_idle(4, 1);
      push_cell(4, source_late, first, 0, CODE_LATE, 1);
      wait_cycles(17);
    end
    for (int i = 0; i < 12; i++) begin
      push_cell(0, source_late, take_sequence(source_late), 0, NOT_CHECKED, 0);
      push_cell(4, source_late, take_sequence(source_late), 0, NOT_CHECKED, 0);
      push_cell(8, source_late, take_sequence(source_late), $urandom_range(1), NOT_CHECKED, 0);
      wait_cycles(16);
    end
    drain();
    reg_check(ADDR_STREAK + 0);
    reg_check(ADDR_STREAK + 4);
    reg_check(ADDR_SPRAY_MASK);
    reg_write(ADDR_SPRAY_MASK, 32'hFFFF);

    // a lower threshold acts at the next bad verdict
    source = 33;
    for (int i = 0; i < 5; i++)
      push_cell(8, source, next_sequence[source], 1, CODE_CRC, 1);
    drain();
    reg_write(ADDR_THRESHOLD, 3);
    wait_cycles(40);
    reg_check(ADDR_SPRAY_MASK);
    push_cell(8, source, next_sequence[source], 1, CODE_CRC, 1);
    drain();
    reg_check(ADDR_SPRAY_MASK);
    reg_check(ADDR_STREAK + 8);
    reg_write(ADDR_SPRAY_MASK, 32'h0100);
    reg_write(ADDR_THRESHOLD, THRESHOLD_RESET);

    sweep_restore();
    meet_mask_restore();
    meet_threshold_edge();
    cover_expect("threshold_below_running_streak");
    cover_expect("streak_saturated");

    // the streak saturates, and threshold 255 never removes a link
    reg_write(ADDR_THRESHOLD, 255);
    link_mode[13] = MODE_SOP_STUCK;
    wait_cycles(300);
    drain();
    reg_check(ADDR_STREAK + 13);
    reg_check(ADDR_SPRAY_MASK);
    reg_write(ADDR_THRESHOLD, 254);
    push_cell(13, 1, 1, 0, CODE_FRAME, 0, 1);
    push_cell(13, 1, 1, 0, NOT_CHECKED, 0);
    drain();
    reg_check(ADDR_SPRAY_MASK);
    reg_write(ADDR_SPRAY_MASK, 32'hFFFF);
    reg_write(ADDR_THRESHOLD, THRESHOLD_RESET);
    reg_check(ADDR_STREAK + 13);
    meet_bist_start();
  endtask

  task automatic test_cases();
    logic [63:0] cases [1024];
    int          index;
    int          count;

    foreach (cases[i])
      cases[i] = '1;
    $readmemh("tests/cases/model_cases.memh", cases);
    index = 0;
    count = 0;
    while (index < 1024 && cases[index] != '1) begin
      logic [63:0] entry;
      int          start [LINKS][$];
      logic [63:0] entries [LINKS][$];

      do begin
        entry = cases[index];
        start[entry[47:44]].push_back(int'(entry[63:48]));
        entries[entry[47:44]].push_back(entry);
        index++;
      end while (!entry[15] && index < 1024 && cases[index] != '1);

      // a cell cut short by the next start on its link becomes a short cell
      for (int l = 0; l < LINKS; l++) begin
        int position;
        position = 0;
        foreach (entries[l][i]) begin
          int length;
          length = 16;
          if (i + 1 < entries[l].size() && start[l][i + 1] - start[l][i] < 16)
            length = start[l][i + 1] - start[l][i];
          if (length <= 0)
            continue;
          push_idle(l, start[l][i] - position);
          push_cell(l, int'(entries[l][i][43:36]), int'(entries[l][i][35:20]), entries[l][i][19],
                    int'(entries[l][i][18:16]), 0, length);
          position = start[l][i] + length;
        end
      end
      drain();
      count++;
      if (index < 1024 && cases[index] != '1)
        apply_reset();
    end
    $display("cases played: %0d", count);
    if (count == 0)
      fail("tests/cases/model_cases.memh holds no case");
  endtask

  task automatic test_random();
    drops_allowed = 1;
    noisy = 1;
    pool = {};
    for (int i = 0; i < 6; i++) begin
      int source;
      source = $urandom_range(255);
      pool.push_back(source);
      pool.push_back(source ^ 128);
    end

    for (int phase = 0; phase < 6; phase++) begin
      random_idle = $urandom_range(24);
      random_short = $urandom_range(40, 4);
      random_stray = $urandom_range(40, 4);
      random_hole = $urandom_range(1) ? 0 : $urandom_range(12, 2);
      random_crc = $urandom_range(20, 3);
      random_sequence_noise = $urandom_range(50, 5);
      for (int l = 0; l < LINKS; l++)
        link_mode[l] = $urandom_range(7) == 0 ? MODE_IDLE : MODE_RANDOM;

      for (int step = 0; step < 60; step++) begin
        wait_cycles($urandom_range(60, 10));
        case ($urandom_range(9))
          0: begin
            int source;
            int link;
            do
              source = $urandom_range(255);
            while (source inside {pool});
            link = $urandom_range(15);
            reg_write(counter_address(link, source, $urandom_range(1)), $urandom);
            reg_check(counter_address(link, source, 0));
            reg_check(counter_address(link, source, 1));
          end
          1: tag_clear_cycles = $urandom_range(2, 1);
          2: begin
            snapshot_request(pool[$urandom_range(pool.size() - 1)]);
            snapshot_finish(600);
          end
          default: random_read();
        endcase
        if (phase == 3 && step == 30)
          apply_reset();
      end

      drain();
      for (int i = 0; i < 12; i++)
        random_read();
      reg_write(ADDR_SPRAY_MASK, 32'hFFFF);
      reg_write(ADDR_THRESHOLD, $urandom_range(12));
      for (int l = 0; l < LINKS; l++)
        if ($urandom_range(3) == 0)
          reg_write(link_address(l, $urandom_range(2)), $urandom);
    end
  endtask
