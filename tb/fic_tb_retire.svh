  // Reassembly buffer as the interface manual describes it (Cell tags). It numbers the cells of each link from
  // the pins by the documented rule and holds each until its verdict. A verdict must name exactly one held cell
  // of its link, and the held cells ahead of it are taken as lost. From cycle t + 2 after a clear in cycle t the
  // buffer takes every cell whose lnk_sop beat came before t as lost, so no later verdict may name one.
  localparam int RETIRE_DEPTH_MIN = 4;
  localparam int RETIRE_HELD_MAX = 19;
  localparam int RETIRE_CLEAN_SOURCE = 160;
  localparam int RETIRE_CLEAN_START = 29;
  localparam int RETIRE_WRAP = 256;

  typedef struct {
    int     tag;
    longint sop_cycle;
    longint end_cycle;
    int     code;
    bit     wrapped;
  } held_t;

  bit     reassembly_on = 0;
  bit     reassembly_skips_allowed = 0;
  int     reassembly_next_tag [LINKS];
  bit     reassembly_numbered [LINKS];
  int     reassembly_beats [LINKS];
  held_t  reassembly_held [LINKS][$];
  held_t  reassembly_retired [LINKS][$];
  int     reassembly_met_queue [LINKS];
  longint reassembly_clear = -1000;
  int     reassembly_verdicts = 0;

  always @(cycle_done)
    if (reassembly_on)
      reassembly_watch();

  function automatic void reassembly_reset();
    for (int l = 0; l < LINKS; l++) begin
      reassembly_next_tag[l] = 0;
      reassembly_numbered[l] = 0;
      reassembly_beats[l] = 0;
      reassembly_held[l].delete();
      reassembly_retired[l].delete();
      reassembly_met_queue[l] = 0;
    end
    reassembly_clear = -1000;
    reassembly_verdicts = 0;
  endfunction

  function automatic string reassembly_cell(int link, held_t held);
    return $sformatf("link %0d tag %0d (lnk_sop in cycle %0d, ended in cycle %0d)", link, held.tag, held.sop_cycle, held.end_cycle);
  endfunction

  function automatic void reassembly_watch();
    longint o;
    held_t  held;
    o = cycle;
    if (!links_live(o))
      return;

    // the cells of a clear in cycle t are lost from t + 2 on
    if (o == reassembly_clear + 2) begin
      for (int l = 0; l < LINKS; l++) begin
        for (int i = reassembly_held[l].size() - 1; i >= 0; i--) begin
          if (reassembly_held[l][i].sop_cycle < reassembly_clear) begin
            held = reassembly_held[l][i];
            if (held.end_cycle >= 0 && held.end_cycle < reassembly_clear)
              cover_hit("retired_cell_ended_before_clear");
            if (held.end_cycle == reassembly_clear)
              cover_hit("retired_cell_cut_by_clear");
            if (held.wrapped && held.tag == 0)
              cover_hit("retired_cell_tag_0_from_wrap");
            if (held.end_cycle >= 0 && held.end_cycle <= reassembly_clear - 1)
              reassembly_met_queue[l]++;
            reassembly_retired[l].push_front(held);
            reassembly_held[l].delete(i);
          end
        end
      end
    end

    if (vrd_valid)
      reassembly_verdict(o);

    for (int l = 0; l < LINKS; l++) begin
      if (!lnk_valid[l])
        continue;
      if (lnk_sop[l]) begin
        if (reassembly_held[l].size() > 0 && reassembly_held[l][reassembly_held[l].size() - 1].end_cycle < 0) begin
          reassembly_held[l][reassembly_held[l].size() - 1].end_cycle = o;
          reassembly_held[l][reassembly_held[l].size() - 1].code = CODE_FRAME;
        end
        held.tag = lnk_tag_clear || !reassembly_numbered[l] ? 0 : reassembly_next_tag[l];
        held.wrapped = !lnk_tag_clear && reassembly_numbered[l] && reassembly_next_tag[l] == 0;
        held.sop_cycle = o;
        held.end_cycle = -1;
        held.code = driven_expected[l];
        reassembly_held[l].push_back(held);
        reassembly_numbered[l] = 1;
        reassembly_next_tag[l] = (held.tag + 1) % 256;
        reassembly_beats[l] = 1;
      end else if (reassembly_held[l].size() > 0 && reassembly_held[l][reassembly_held[l].size() - 1].end_cycle < 0) begin
        reassembly_beats[l]++;
        if (reassembly_beats[l] == 16)
          reassembly_held[l][reassembly_held[l].size() - 1].end_cycle = o;
      end
    end
    if (lnk_tag_clear) begin
      reassembly_clear = o;
      for (int l = 0; l < LINKS; l++)
        if (!(lnk_valid[l] && lnk_sop[l]))
          reassembly_numbered[l] = 0;
    end
  endfunction

  function automatic void reassembly_verdict(longint o);
    int    link;
    int    tag;
    int    code;
    int    found [$];
    int    retired;
    bit    open;
    bit    fits;
    held_t held;
    string names;
    link = int'(vrd_link);
    tag = int'(vrd_tag);
    code = int'(vrd_code);
    reassembly_verdicts++;

    open = 0;
    foreach (reassembly_held[link][i])
      if (reassembly_held[link][i].tag == tag) begin
        if (reassembly_held[link][i].end_cycle >= 0)
          found.push_back(i);
        else
          open = 1;
      end
    retired = -1;
    foreach (reassembly_retired[link][i])
      if (retired < 0 && reassembly_retired[link][i].tag == tag)
        retired = i;
    if (retired >= 0 && o >= reassembly_clear + 2)
      cover_hit("tag_reused_after_clear");

    if (found.size() == 0) begin
      if (retired >= 0 && o >= reassembly_clear + 2)
        fail($sformatf("reassembly buffer: verdict %0d in cycle %0d for link %0d tag %0d names only %s, retired by the clear in cycle %0d",
                       code, o, link, tag, reassembly_cell(link, reassembly_retired[link][retired]), reassembly_clear));
      else if (open)
        fail($sformatf("reassembly buffer: verdict %0d in cycle %0d for link %0d tag %0d, whose cell has not ended", code, o, link, tag));
      else
        fail($sformatf("reassembly buffer: verdict %0d in cycle %0d for link %0d tag %0d names no cell that it holds", code, o, link, tag));
      return;
    end
    if (found.size() > 1) begin
      names = "";
      foreach (found[i])
        names = {names, " ", reassembly_cell(link, reassembly_held[link][found[i]])};
      fail($sformatf("reassembly buffer: verdict in cycle %0d names %0d cells it holds:%s", o, found.size(), names));
    end

    // the verdict can come no earlier than the pipeline allows, and carries the code that the stimulus states
    held = reassembly_held[link][found[0]];
    if (o - held.end_cycle < VERDICT_LATENCY || (held.code != NOT_CHECKED && code != held.code)) begin
      fits = retired >= 0 && o >= reassembly_clear + 2 && o - reassembly_retired[link][retired].end_cycle >= VERDICT_LATENCY
             && (reassembly_retired[link][retired].code == NOT_CHECKED || code == reassembly_retired[link][retired].code);
      if (fits)
        fail($sformatf("reassembly buffer: verdict %0d in cycle %0d names %s, but fits %s, retired by the clear in cycle %0d",
                       code, o, reassembly_cell(link, held), reassembly_cell(link, reassembly_retired[link][retired]), reassembly_clear));
      else
        fail($sformatf("reassembly buffer: verdict %0d in cycle %0d for %s, code %0d expected no earlier than cycle %0d",
                       code, o, reassembly_cell(link, held), held.code, held.end_cycle + VERDICT_LATENCY));
    end

    for (int i = 0; i < found[0]; i++) begin
      if ((reassembly_clear >= 0 && reassembly_held[link][i].sop_cycle >= reassembly_clear) || !reassembly_skips_allowed)
        fail($sformatf("reassembly buffer: %s got no verdict before the verdict of tag %0d in cycle %0d",
                       reassembly_cell(link, reassembly_held[link][i]), tag, o));
      else
        reassembly_met_queue[link]++;
    end
    for (int i = 0; i <= found[0]; i++)
      void'(reassembly_held[link].pop_front());
  endfunction

  // every cell that ended after the clear has had its verdict
  function automatic void reassembly_all_judged(string what);
    foreach (reassembly_held[l])
      foreach (reassembly_held[l][i])
        if (reassembly_held[l][i].end_cycle >= 0)
          fail($sformatf("%s: %s has no verdict", what, reassembly_cell(l, reassembly_held[l][i])));
  endfunction

  // The reassembly buffer was reset alone while cells are on the links, and raises the clear with the first
  // lnk_sop beat after its reset. Sixteen cells end together in cycle t - 1 after an earlier clear, and link 15
  // starts the one-beat cell B with the clear in cycle t and the full cell C in cycle t + 1, which ends B.
  task automatic retire_without_drops();
    longint t;
    int     source;
    t = reset_high + RETIRE_CLEAN_START;
    reassembly_reset();
    reassembly_skips_allowed = 0;
    for (int l = 0; l < LINKS; l++) begin
      push_idle(l, int'(t - 16 - cycle - 1));
      push_cell(l, RETIRE_CLEAN_SOURCE + l, take_sequence(RETIRE_CLEAN_SOURCE + l), 0, CODE_OK, 0);
    end
    push_cell(15, 99, 0, 0, CODE_FRAME, 0, 1);
    source = RETIRE_CLEAN_SOURCE + LINKS;
    push_cell(15, source, take_sequence(source), 0, CODE_OK, 0);
    wait_until(t - 21);
    tag_clear_cycles = 1;
    wait_until(t - 1);
    tag_clear_cycles = 1;
    $display("clear without drops in cycle %0d, sixteen cells ended in cycle %0d", t, t - 1);
    drain();

    if (reassembly_verdicts != 2)
      fail($sformatf("clear without drops: %0d verdicts, 2 expected (B and C on link 15)", reassembly_verdicts));
    reassembly_all_judged("clear without drops");
    for (int l = 0; l < LINKS; l++) begin
      reg_check(counter_address(l, RETIRE_CLEAN_SOURCE + l, 0));
      reg_check(counter_address(l, RETIRE_CLEAN_SOURCE + l, 1));
      reg_check(link_address(l, OVERFLOW));
      reg_check(link_address(l, LINK_STATUS));
      reg_check(ADDR_STREAK + 16'(l));
    end
    reg_check(link_address(15, FRAME_ERRORS));
    for (int l = 0; l < LINKS; l += 5)
      check_source(RETIRE_CLEAN_SOURCE + l);
    check_source(source);
  endtask

  // All links carry one-beat cells in every cycle from the reset, so most descriptors are dropped at full queues.
  // The clear comes offset cycles after the cell that takes tag 0 at the wrap. From an offset of 2 that cell meets
  // its full queue no later than the cycle of the flush, so it is dropped and counted, and the cell of the clear
  // takes tag 0 again.
  task automatic retire_with_drops(int offset);
    longint      first;
    longint      t;
    int          source;
    int          met;
    logic [31:0] got;
    apply_reset();
    reassembly_reset();
    reassembly_skips_allowed = 1;
    drops_allowed = 1;
    first = cycle + 1;
    for (int l = 0; l < LINKS; l++)
      link_mode[l] = MODE_SOP_STUCK;
    t = first + RETIRE_WRAP + offset;
    wait_until(t - 1);
    tag_clear_cycles = 1;
    wait_until(t + 3);
    for (int l = 0; l < LINKS; l++) begin
      link_mode[l] = MODE_IDLE;
      source = $urandom_range(255);
      push_cell(l, source, take_sequence(source), 0, NOT_CHECKED, 0);
    end
    $display("clear with drops in cycle %0d, %0d cycles after the wrap of the tags", t, offset);
    drain();
    reassembly_all_judged($sformatf("clear with drops at offset %0d", offset));

    // OVERFLOW counts the cells that found their queue full, and not those that the clear flushed from it
    for (int l = 0; l < LINKS; l++) begin
      reg_read(link_address(l, OVERFLOW), got, 0);
      met = reassembly_met_queue[l];
      if (int'(got[15:0]) > met - RETIRE_DEPTH_MIN || int'(got[15:0]) < met - RETIRE_HELD_MAX)
        fail($sformatf("clear with drops at offset %0d: OVERFLOW of link %0d reads %0d, with %0d cells that met the queue and got no verdict",
                       offset, l, got[15:0], met));
      if (l == 0)
        $display("link 0: %0d cells met the queue without a verdict, %0d counted in OVERFLOW, %0d flushed", met, got[15:0],
                 met - int'(got[15:0]));
      reg_check(link_address(l, OVERFLOW));
      reg_check(link_address(l, FRAME_ERRORS));
    end
    drops_allowed = 0;
  endtask

  task automatic test_tag_clear_retire();
    cover_expect("retired_cell_ended_before_clear");
    cover_expect("retired_cell_cut_by_clear");
    cover_expect("retired_cell_tag_0_from_wrap");
    cover_expect("tag_reused_after_clear");
    filler_mode = FILL_ANY;
    crc_rate = 0;
    reassembly_on = 1;
    retire_without_drops();
    for (int offset = 1; offset <= 4; offset++)
      retire_with_drops(offset);
    reassembly_on = 0;
  endtask
