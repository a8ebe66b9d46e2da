  localparam int RESET_LENGTH = 320;
  localparam int FIRST_ACCESS = 4;
  localparam int RESET_ACTS = 5;
  localparam int QUIET_CYCLES = 16;
  localparam int TRANSFER_SPAN = 31;

  int unsigned enables_seen [fic_plant_pkg::MACRO_LIMIT];

  // every word counts as uncleared from time zero to the power-up reset
  initial fic_plant_pkg::mark_uncleared();

  // random start
  // A run given two +verilator+seed+ prints the first here, because $value$plusargs finds the first and the
  // simulator takes the last. The command line of such a run tells the other.
  task automatic random_start_check();
    string verilator_seed;
    string fill_seed;
    if (!$value$plusargs("verilator+seed+%s", verilator_seed))
      verilator_seed = "none";
    if (!$value$plusargs("mem_fill_seed=%s", fill_seed)) begin
      fill_seed = "none";
      fail("the reset run needs +mem_fill_seed, which starts every macro word at its own random value");
    end
    $display("random start: +verilator+seed+%s, +mem_fill_seed=%s in %0d of %0d macros", verilator_seed, fill_seed,
             fic_plant_pkg::fill_count, fic_plant_pkg::macro_names.size());
    if (fic_plant_pkg::fill_count != fic_plant_pkg::macro_names.size())
      fail("not every macro model took the word fill");
    check_walked("the power-up reset");
  endtask

  // every macro word written with zero since the reset began
  function automatic void check_walked(string what);
    foreach (fic_plant_pkg::macro_names[i]) begin
      int count;
      count = fic_plant_pkg::uncleared_words(i);
      if (count != 0)
        fail($sformatf("%s left %0d words of %s uncleared, the first at address %0d", what, count,
                       fic_plant_pkg::macro_names[i], fic_plant_pkg::first_uncleared(i)));
    end
  endfunction

  // macro pins
  // a model counts an enable at the edge that takes it, so the count read in a cycle tells the pins of the one before
  function automatic void enables_mark();
    foreach (fic_plant_pkg::macro_names[i])
      enables_seen[i] = fic_plant_pkg::enable_count[i];
  endfunction

  function automatic void enables_quiet(string what);
    foreach (fic_plant_pkg::macro_names[i]) begin
      if (fic_plant_pkg::enable_count[i] != enables_seen[i])
        fail($sformatf("%s: an enable of %s is high with nothing to do", what, fic_plant_pkg::macro_names[i]));
      enables_seen[i] = fic_plant_pkg::enable_count[i];
    end
  endfunction

  // The offsets of a sweep are all of 0 to last with +reset_offsets=all, a sample of N drawn with +seed with
  // +reset_offsets=N, and none without the plusarg. +reset_share=K with +reset_shares=N then keeps every N-th
  // offset from the K-th, so that one sweep can be split over several runs.
  function automatic void pick_offsets(string sweep, int last, ref int offsets [$]);
    string choice;
    int    drawn [$];
    int    share;
    int    shares;
    int    seed;
    offsets.delete();
    if (!$value$plusargs("reset_offsets=%s", choice))
      choice = "0";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    for (int o = 0; o <= last; o++)
      drawn.push_back(o);
    if (choice != "all") begin
      drawn.shuffle();
      while (drawn.size() > choice.atoi())
        void'(drawn.pop_back());
      drawn.sort();
    end
    share = 0;
    shares = 1;
    void'($value$plusargs("reset_share=%d", share));
    void'($value$plusargs("reset_shares=%d", shares));
    foreach (drawn[i])
      if (i % shares == share)
        offsets.push_back(drawn[i]);
    $display("%s: %0d trials of 0 to %0d, +reset_offsets=%s +reset_share=%0d +reset_shares=%0d +seed=%0d", sweep,
             offsets.size(), last, choice, share, shares, seed);
  endfunction

  task automatic reset_begin();
    fic_plant_pkg::mark_uncleared();
    hold_reset = 1;
  endtask

  // Releases rst_n after the given length, makes the access in the first cycle after the reset and watches every
  // macro's enables, which must stay low until traffic or a BIST run uses them. The pins are judged once every
  // reset register has acted, because the slices register the reset once more and their walk makes its last
  // write in the first cycle after the reset.
  task automatic reset_end(int length, bit we, logic [15:0] address, logic [31:0] data, string what);
    logic [31:0] got;
    wait_until(reset_low + length - 1);
    hold_reset = 0;
    tick();

    wait_until(reset_high + FIRST_ACCESS - 1);
    reg_issue_request(we, address, data);

    wait_until(reset_high + RESET_ACTS);
    enables_mark();
    for (int i = 0; i < QUIET_CYCLES; i++) begin
      tick();
      enables_quiet($sformatf("%s, cycle %0d after the reset", what, cycle - 1 - reset_high));
    end
    check_walked(what);

    reg_wait(got);
    if (reg_issue != reset_high + FIRST_ACCESS)
      fail($sformatf("%s: the first access was issued %0d cycles after the reset", what, reg_issue - reset_high));
    if (reset_high - reset_low != length)
      fail($sformatf("%s: rst_n was low for %0d cycles", what, reset_high - reset_low));
    if (bist_done || bist_fail)
      fail($sformatf("%s: bist_done %0d, bist_fail %0d after the reset", what, bist_done, bist_fail));
    reg_expect(ADDR_BIST_FAIL, 0, $sformatf("BIST_FAIL after %s", what));
  endtask

  // rst_n at each cycle of a BIST run, from bist_start to bist_done, then a full run that passes
  task automatic reset_sweep_bist();
    int          offsets [$];
    int          length;
    logic [15:0] address;
    logic [31:0] got;
    string       what;

    drain();
    hold_bist_en = 1;
    wait_cycles(8);
    bist_run('0);
    length = int'(bist_done_cycle - bist_start_cycle);
    hold_bist_start = 0;
    apply_reset();
    pick_offsets($sformatf("reset sweep of a BIST run of %0d cycles", length), length, offsets);

    foreach (offsets[i]) begin
      what = $sformatf("reset at BIST offset %0d", offsets[i]);
      $display("%s, cycle %0d", what, cycle + offsets[i] + 1);
      case (offsets[i] % 4)
        0: address = ADDR_BIST_FAIL;
        1: address = ADDR_STATUS;
        2: address = link_address(offsets[i] % LINKS, FRAME_ERRORS);
        default: address = counter_address(offsets[i] % LINKS, offsets[i] % SOURCES, offsets[i] % 2);
      endcase

      hold_bist_start = 1;
      wait_cycles(offsets[i]);
      reset_begin();
      tick();
      hold_bist_start = 0;
      if (reset_low != bist_start_cycle + offsets[i])
        fail($sformatf("%s fell in cycle %0d of the run", what, reset_low - bist_start_cycle));
      reset_end(RESET_LENGTH, 0, address, 0, what);

      bist_run('0);
      reg_read(ADDR_BIST_FAIL, got, 0);
      expect_value($sformatf("BIST_FAIL of the run after the %s", what), got, 0);
      hold_bist_start = 0;
      apply_reset();
    end
    bist_leave();
  endtask

  // rst_n at each cycle of one cell's transfer, from its first beat past its verdict, its mask update and its
  // counter write, with every other link at full rate. The cell takes its link's place in the stagger of the
  // others, so that it meets no contention and its verdict comes exactly 10 cycles after its last beat. Even
  // trials send a good cell and odd ones a CRC error that takes the link out of the mask, and the link moves on
  // by seven each trial.
  task automatic reset_sweep_transfer();
    int          trials [$];
    int          offset;
    int          link;
    int          source;
    bit          crc_bad;
    longint      stagger_start;
    longint      first_beat;
    logic [15:0] address;
    string       what;
    string       kind;

    pick_offsets($sformatf("reset sweep of a cell transfer of %0d cycles, two cells an offset", TRANSFER_SPAN + 1),
                 2 * TRANSFER_SPAN + 1, trials);
    drain();
    filler_mode = FILL_ANY;
    stagger_strict = 0;

    foreach (trials[i]) begin
      offset = trials[i] / 2;
      crc_bad = trials[i] % 2;
      link = 7 * trials[i] % LINKS;
      kind = crc_bad ? "CRC error" : "good";
      what = $sformatf("reset at transfer offset %0d (link %0d, %s cell)", offset, link, kind);
      case (trials[i] % 4)
        0: address = ADDR_SPRAY_MASK;
        1: address = ADDR_STREAK + 16'(link);
        2: address = link_address(link, LINK_STATUS);
        default: address = ADDR_STATUS;
      endcase

      reg_write(ADDR_THRESHOLD, 0);
      stagger_start = cycle;
      start_stagger(~(16'(1) << link));
      wait_cycles(40);
      first_beat = stagger_start + 1 + link + 16 * ((cycle - stagger_start - link + 15) / 16);
      push_idle(link, int'(first_beat - cycle - 1));
      source = $urandom_range(255);
      push_cell(link, source, crc_bad ? next_sequence[source] : take_sequence(source), crc_bad,
                crc_bad ? CODE_CRC : NOT_CHECKED, 1);
      $display("%s, cycle %0d", what, first_beat + offset);
      wait_until(first_beat + offset - 1);
      reset_begin();
      tick();
      if (reset_low != first_beat + offset)
        fail($sformatf("%s fell %0d cycles after the first beat", what, reset_low - first_beat));
      reset_end(RESET_LENGTH, 0, address, 0, what);

      reg_check(counter_address(link, source, 0));
      reg_check(counter_address(link, source, 1));
      reg_check(ADDR_STREAK + 16'(link));
      reg_check(ADDR_SPRAY_MASK);
      snapshot_request(source);
      snapshot_finish(600);
      drain();
    end
  endtask
