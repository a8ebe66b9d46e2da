const
  SOURCES: 2;
  SEQ_SPAN: 4;
  WINDOW: 1;

  -- pending cycles before the cell-word path, as designed
  FORWARD_WAIT: 3;

  -- cut from 16 and 8
  SNAP_WAIT: 4;
  SNAP_SLOTS: 2;

  -- completion bounds in cycles
  DONE_LIMIT: SNAP_WAIT + 4;
  FREE_LIMIT: 2;

  -- 0 as designed; 1 two-deep forwarding; 2 oldest match forwarded;
  -- 3 forward not qualified by write enable; 4 new data on a same-edge read;
  -- 5 snapshot ignores the write on its own read edge;
  -- 6 snapshot restart keeps the read in flight;
  -- 7 slot taken without the slot bound; 8 hold cycle counted as idle;
  -- 9 cell-word path from the third pending cycle;
  -- 10 slot taken with a cell of the source in the issue register;
  -- 11 an idle cycle with snap_hold high clears the slot count
  VARIANT: 0;

  OK: 0;
  GAP: 1;
  LATE: 2;
  DUP: 3;
  STALE: 4;
  CRC: 5;

type
  Source: scalarset(SOURCES);
  Seq: 0..SEQ_SPAN-1;
  Delta: -(SEQ_SPAN/2)..SEQ_SPAN/2-1;
  Bit: 0..WINDOW-1;
  Code: 0..6;
  Wait: 0..SNAP_WAIT;
  Slots: 0..SNAP_SLOTS;
  Age: 0..DONE_LIMIT+1;
  FreeAge: 0..FREE_LIMIT+1;

  Words: record
    win: array [Bit] of boolean;
    next: Seq;
    sync: boolean;
    -- only stale_count is kept, as a parity bit, because OK and LATE
    -- verdicts change next or the window as well
    stale_parity: boolean;
  end;

  -- cell whose read address was captured (stage 7) or in the read data stage (stage 8)
  Cell: record
    valid: boolean;
    src: Source;
    seq: Seq;
    bad: boolean;
    match_result: boolean;
    match_history1: boolean;
    match_history2: boolean;
    expect_code: Code;
    expect_words: Words;
  end;

  Result: record
    valid: boolean;
    src: Source;
    write: boolean;
    words: Words;
  end;

  History: record
    valid: boolean;
    src: Source;
    words: Words;
  end;

  SnapStep: enum { STEP_IDLE, STEP_WAIT, STEP_READ, STEP_DATA };

  -- what the top merge has placed in the issue register this cycle
  Issue: enum { ISSUE_IDLE, ISSUE_HELD, ISSUE_OTHER, ISSUE_BAD, ISSUE_GOOD };

var
  -- RF0 and RF2 of half 0 are read and written together
  memory: array [Source] of Words;
  read_word: Words;
  read_word_src: Source;
  read_data: Words;
  read_data_src: Source;

  stage7: Cell;
  stage8: Cell;
  result: Result;
  history1: History;
  history2: History;

  snap_step: SnapStep;
  snap_src: Source;
  snap_read_src: Source;
  snap_wait: Wait;
  snap_stolen: boolean;
  snap_hold: boolean;
  snap_hold_last: boolean;
  -- one above the figure, which variant 7 reaches
  snap_slots: 0..SNAP_SLOTS+1;

  -- the merge saw snap_hold at the last edge, so it issued nothing
  merge_held: boolean;

  -- reference and ghost state
  atomic: array [Source] of Words;
  holds_since_idle: Slots;
  slot_open: boolean;
  snap_age: Age;
  snap_starved: boolean;
  free_seen: boolean;
  free_age: FreeAge;

function delta(seq: Seq; next: Seq): Delta;
var
  distance: Seq;
begin
  distance := (seq + SEQ_SPAN - next) % SEQ_SPAN;
  if distance >= SEQ_SPAN/2 then
    return distance - SEQ_SPAN;
  endif;
  return distance;
end;

procedure shift_window(var words: Words; amount: 1..SEQ_SPAN);
begin
  for i: Bit do
    if WINDOW - 1 - i >= amount then
      words.win[WINDOW - 1 - i] := words.win[WINDOW - 1 - i - amount];
    else
      words.win[WINDOW - 1 - i] := false;
    endif;
  endfor;
  words.win[0] := true;
end;

-- verdict rules of the interface manual, section Verdicts
procedure update(seq: Seq; var words: Words; var code: Code);
var
  d: Delta;
begin
  if !words.sync then
    code := OK;
    for i: Bit do
      words.win[i] := false;
    endfor;
    words.win[0] := true;
    words.next := (seq + 1) % SEQ_SPAN;
    words.sync := true;
    return;
  endif;

  d := delta(seq, words.next);
  if d = 0 then
    code := OK;
    shift_window(words, 1);
    words.next := (seq + 1) % SEQ_SPAN;
  elsif d > 0 then
    code := GAP;
    shift_window(words, d + 1);
    words.next := (seq + 1) % SEQ_SPAN;
  elsif d >= -WINDOW then
    if words.win[-d - 1] then
      code := DUP;
    else
      code := LATE;
      words.win[-d - 1] := true;
    endif;
  else
    code := STALE;
    words.stale_parity := !words.stale_parity;
  endif;
end;

function good_cell(cell: Cell; s: Source): boolean;
begin
  return cell.valid & !cell.bad & cell.src = s;
end;

function in_flight(s: Source): boolean;
begin
  return good_cell(stage7, s)
       | good_cell(stage8, s)
       | (result.valid & result.write & result.src = s);
end;

-- the result register writes on the same edge as the snapshot read
function snap_blocked(s: Source): boolean;
begin
  if VARIANT = 5 then
    return good_cell(stage7, s) | good_cell(stage8, s);
  endif;
  return in_flight(s);
end;

function forward_wait(): Wait;
begin
  if VARIANT = 9 then
    return FORWARD_WAIT - 1;
  endif;
  return FORWARD_WAIT;
end;

-- source compares of a cell in stage 7 against the three cells ahead
procedure compare(var cell: Cell);
begin
  cell.match_result := stage8.valid & !stage8.bad & stage8.src = cell.src;
  cell.match_history1 := result.valid & result.write & result.src = cell.src;
  cell.match_history2 := history1.valid & history1.src = cell.src;
  if VARIANT = 3 then
    cell.match_result := stage8.valid & stage8.src = cell.src;
    cell.match_history1 := result.valid & result.src = cell.src;
  endif;
end;

-- a cell in stage 8 takes the read data only without a forward
function uses_read(cell: Cell): boolean;
begin
  if !cell.valid then
    return false;
  endif;
  if cell.bad then
    return VARIANT = 3;
  endif;
  return !(cell.match_result | cell.match_history1 | (cell.match_history2 & VARIANT != 1));
end;

procedure clear_cell(var cell: Cell);
begin
  undefine cell;
  cell.valid := false;
end;

procedure clear_result(var entry: Result);
begin
  undefine entry;
  entry.valid := false;
end;

procedure clear_history(var entry: History);
begin
  undefine entry;
  entry.valid := false;
end;

procedure finish_snapshot();
begin
  snap_step := STEP_IDLE;
  undefine snap_src;
  undefine snap_read_src;
  undefine snap_wait;
  undefine snap_stolen;
  undefine snap_age;
  undefine snap_starved;
  undefine free_seen;
  undefine free_age;
end;

procedure rotate_seq(var seq: Seq; amount: Seq);
begin
  seq := (seq + SEQ_SPAN - amount) % SEQ_SPAN;
end;

-- an unsynchronized word is read only for its sync bit and counters
procedure rotate_words(var words: Words; amount: Seq);
begin
  if words.sync then
    rotate_seq(words.next, amount);
  else
    words.next := 0;
  endif;
end;

-- Renumber each source so that its atomic next expected number is 0. Every
-- rule compares sequence numbers of one source only modulo SEQ_SPAN, so this
-- is a symmetry and cuts the state count by SEQ_SPAN for each source.
procedure normalize();
var
  amount: Seq;
begin
  for s: Source do
    amount := atomic[s].next;
    rotate_words(atomic[s], amount);
    if !isundefined(memory[s].sync) then
      rotate_words(memory[s], amount);
    endif;
    if good_cell(stage7, s) then
      rotate_seq(stage7.seq, amount);
      rotate_words(stage7.expect_words, amount);
    endif;
    if good_cell(stage8, s) then
      rotate_seq(stage8.seq, amount);
      rotate_words(stage8.expect_words, amount);
    endif;
    if !isundefined(read_word_src) then
      if read_word_src = s then
        rotate_words(read_word, amount);
      endif;
    endif;
    if !isundefined(read_data_src) then
      if read_data_src = s then
        rotate_words(read_data, amount);
      endif;
    endif;
    if result.valid & result.src = s & (result.write | VARIANT = 3) then
      rotate_words(result.words, amount);
    endif;
    if history1.valid & history1.src = s then
      rotate_words(history1.words, amount);
    endif;
    if history2.valid & history2.src = s then
      rotate_words(history2.words, amount);
    endif;
  endfor;
end;

-- one rising edge
procedure clock(issue: Issue; issue_src: Source; issue_seq: Seq;
                snap_request: boolean; request_src: Source);
var
  next_memory: array [Source] of Words;
  next_read_word: Words;
  next_read_word_src: Source;
  next_stage7: Cell;
  next_stage8: Cell;
  probe: Cell;
  next_result: Result;
  next_history1: History;
  next_history2: History;
  base: Words;
  code: Code;
  issue_cell: boolean;
  issue_bad: boolean;
  issue_valid: boolean;
  source_issue: boolean;
  source_in_flight: boolean;
  snap_read: boolean;
  snap_forward: boolean;
  snap_steal: boolean;
  slot_refused: boolean;
  starve_now: boolean;
  free_now: boolean;
  merge_idle: boolean;
  count: 0..SNAP_SLOTS+1;
begin
  issue_cell := issue = ISSUE_BAD | issue = ISSUE_GOOD;
  issue_bad := issue = ISSUE_BAD;
  issue_valid := issue_cell | issue = ISSUE_OTHER;

  assert !(snap_hold_last & issue_valid) "issue register holds a cell in the hold cycle";

  -- snapshot decisions
  snap_read := false;
  snap_forward := false;
  snap_steal := false;
  slot_refused := false;
  starve_now := false;
  free_now := false;
  if snap_step = STEP_WAIT & !snap_request then
    source_issue := issue = ISSUE_GOOD & issue_src = snap_src;
    source_in_flight := in_flight(snap_src);
    if VARIANT != 10 then
      source_in_flight := source_in_flight | source_issue;
    endif;
    snap_read := issue != ISSUE_GOOD & !snap_blocked(snap_src);
    snap_forward := snap_wait >= forward_wait()
                  & result.valid & result.write & result.src = snap_src;
    snap_steal := !snap_read & !snap_stolen & snap_wait = SNAP_WAIT & !source_in_flight
                & (snap_slots != SNAP_SLOTS | VARIANT = 7);
    slot_refused := !snap_read & !snap_stolen & snap_wait = SNAP_WAIT & !source_in_flight
                  & snap_slots = SNAP_SLOTS;
    starve_now := snap_age >= FORWARD_WAIT & !snap_stolen & snap_slots = SNAP_SLOTS;
  endif;
  if snap_step != STEP_IDLE & !snap_request then
    free_now := snap_age >= FORWARD_WAIT & issue != ISSUE_GOOD;
  endif;

  -- events that the cut sizes must reach
  cover "snapshot completes by the cell-word path" snap_forward;
  cover "cell-word path after a taken slot" snap_forward & snap_stolen;
  cover "read in the hold cycle" snap_read & snap_hold_last;
  cover "slot taken with another slot already counted" snap_steal & snap_slots != 0;
  cover "idle merge cycle before the hold cycle of a slot" issue = ISSUE_IDLE & snap_hold;
  cover "slot refused by the bound" slot_refused;

  -- the cell-word path holds every cell issued up to the cycle after the request
  if snap_forward then
    assert !(good_cell(stage8, snap_src) & snap_age < 3)
         & !(good_cell(stage7, snap_src) & snap_age < 2)
         & !(issue = ISSUE_GOOD & issue_src = snap_src & snap_age < 1)
      "cell-word path misses a cell issued by the cycle after the request";
    if !good_cell(stage7, snap_src) & !good_cell(stage8, snap_src) then
      assert result.words = atomic[snap_src] "cell-word path takes words other than the atomic model's";
    endif;
  endif;

  -- the port freed by a slot serves the read unless a cell of the source took it
  if slot_open & snap_hold_last & !snap_request then
    assert snap_read | snap_step = STEP_READ
         | (snap_step != STEP_IDLE & good_cell(stage7, snap_src))
      "taken slot is not used by the snapshot";
  endif;

  -- write port, from the result register
  next_memory := memory;
  if result.valid & result.write then
    next_memory[result.src] := result.words;
  endif;

  -- read port: the snapshot on the aux leg, else a cell of this half
  undefine next_read_word;
  undefine next_read_word_src;
  if snap_read then
    next_read_word := memory[snap_src];
    next_read_word_src := snap_src;
    assert memory[snap_src] = atomic[snap_src] "snapshot reads a word with an update in flight";
  elsif issue = ISSUE_GOOD | (issue = ISSUE_BAD & VARIANT = 3) then
    if VARIANT = 4 then
      next_read_word := next_memory[issue_src];
    else
      next_read_word := memory[issue_src];
    endif;
    next_read_word_src := issue_src;
  endif;

  -- atomic reference, applied when the read address is captured
  clear_cell(next_stage7);
  if issue_cell then
    next_stage7.valid := true;
    next_stage7.src := issue_src;
    next_stage7.bad := issue_bad;
    if issue_bad then
      next_stage7.expect_code := CRC;
    else
      next_stage7.seq := issue_seq;
      update(issue_seq, atomic[issue_src], code);
      next_stage7.expect_code := code;
      next_stage7.expect_words := atomic[issue_src];
    endif;
  endif;

  -- read data stage, with the source compares one stage early
  next_stage8 := stage7;
  if stage7.valid & !stage7.bad then
    compare(next_stage8);
  endif;

  -- update with forwarding, newest match wins
  clear_result(next_result);
  if stage8.valid then
    next_result.valid := true;
    next_result.src := stage8.src;
    next_result.write := !stage8.bad;
    if stage8.bad then
      if VARIANT = 3 then
        next_result.words := read_data;
      endif;
    else
      base := read_data;
      if VARIANT = 2 then
        if stage8.match_result then
          base := result.words;
        endif;
        if stage8.match_history1 then
          base := history1.words;
        endif;
        if stage8.match_history2 then
          base := history2.words;
        endif;
      else
        if stage8.match_history2 & VARIANT != 1 then
          base := history2.words;
        endif;
        if stage8.match_history1 then
          base := history1.words;
        endif;
        if stage8.match_result then
          base := result.words;
        endif;
      endif;
      update(stage8.seq, base, code);
      next_result.words := base;
      assert code = stage8.expect_code "verdict differs from the atomic model";
      assert base = stage8.expect_words "written words differ from the atomic model";
    endif;
  endif;

  -- history registers
  clear_history(next_history1);
  if result.valid & (result.write | VARIANT = 3) then
    next_history1.valid := true;
    next_history1.src := result.src;
    next_history1.words := result.words;
  endif;
  next_history2 := history1;

  -- held cycles against the merge's own idle cycles
  if issue = ISSUE_IDLE then
    holds_since_idle := 0;
  elsif issue = ISSUE_HELD then
    assert holds_since_idle < SNAP_SLOTS "more than SNAP_SLOTS held cycles between two idle merge cycles";
    holds_since_idle := holds_since_idle + 1;
  endif;

  -- the hold cycle of a slot decided before an idle cycle falls after it
  merge_idle := !issue_valid & (!snap_hold_last | VARIANT = 8);
  if merge_idle & snap_hold & VARIANT != 11 then
    count := 1;
  elsif merge_idle then
    count := 0;
  else
    count := snap_slots;
  endif;
  if snap_steal then
    count := count + 1;
  endif;
  snap_slots := count;

  if snap_hold_last then
    slot_open := false;
  endif;
  if snap_steal then
    slot_open := true;
  endif;
  merge_held := snap_hold;
  snap_hold_last := snap_hold;
  snap_hold := snap_steal;

  -- snapshot engine
  if snap_step = STEP_DATA then
    assert snap_read_src = snap_src "snapshot captures the read of an earlier request";
    finish_snapshot();
  elsif snap_step = STEP_READ then
    snap_step := STEP_DATA;
  elsif snap_step = STEP_WAIT then
    if snap_forward then
      finish_snapshot();
    elsif snap_read then
      snap_step := STEP_READ;
      snap_read_src := snap_src;
      undefine snap_wait;
      undefine snap_stolen;
    else
      if snap_wait != SNAP_WAIT then
        snap_wait := snap_wait + 1;
      endif;
      if snap_steal then
        snap_stolen := true;
      endif;
    endif;
  endif;

  -- completion ghosts
  if snap_step != STEP_IDLE then
    if snap_age != DONE_LIMIT + 1 then
      snap_age := snap_age + 1;
    endif;
    snap_starved := snap_starved | starve_now;
    if snap_starved then
      snap_age := DONE_LIMIT + 1;
    endif;
    if free_seen then
      if free_age != FREE_LIMIT + 1 then
        free_age := free_age + 1;
      endif;
    elsif free_now then
      free_seen := true;
      free_age := 1;
    endif;
  endif;

  -- a new request drops a read in flight
  if snap_request then
    snap_src := request_src;
    if VARIANT != 6 | snap_step = STEP_IDLE | snap_step = STEP_WAIT then
      snap_step := STEP_WAIT;
      undefine snap_read_src;
    endif;
    snap_wait := 0;
    snap_stolen := false;
    snap_age := 0;
    snap_starved := false;
    free_seen := false;
    undefine free_age;
    slot_open := false;
  endif;

  memory := next_memory;
  read_data := read_word;
  undefine read_data_src;
  if !isundefined(read_word_src) then
    read_data_src := read_word_src;
  endif;
  read_word := next_read_word;
  undefine read_word_src;
  if !isundefined(next_read_word_src) then
    read_word_src := next_read_word_src;
  endif;
  stage7 := next_stage7;
  stage8 := next_stage8;
  result := next_result;
  history1 := next_history1;
  history2 := next_history2;

  -- drop words that no stage or snapshot will use
  probe := stage7;
  if stage7.valid & !stage7.bad then
    compare(probe);
  endif;
  if !(snap_step = STEP_READ | uses_read(probe)) then
    undefine read_word;
    undefine read_word_src;
  endif;
  if !(snap_step = STEP_DATA | uses_read(stage8)) then
    undefine read_data;
    undefine read_data_src;
  endif;
  if !(stage8.valid & !stage8.bad & stage8.match_history2 & VARIANT != 1) then
    clear_history(history2);
  endif;
  if !(stage8.valid & !stage8.bad & stage8.match_history1)
   & !(probe.valid & !probe.bad & probe.match_history2 & VARIANT != 1) then
    clear_history(history1);
  endif;

  -- A source's word is dead while a newer write of it is in flight. Variants
  -- 1, 3 and 5 still read it.
  if VARIANT != 1 & VARIANT != 3 & VARIANT != 5 then
    for s: Source do
      if in_flight(s) then
        undefine memory[s];
      endif;
    endfor;
  endif;

  normalize();
end;

startstate "reset walk done"
begin
  for s: Source do
    for i: Bit do
      memory[s].win[i] := false;
    endfor;
    memory[s].next := 0;
    memory[s].sync := false;
    memory[s].stale_parity := false;
  endfor;
  atomic := memory;
  undefine read_word;
  undefine read_word_src;
  undefine read_data;
  undefine read_data_src;
  clear_cell(stage7);
  clear_cell(stage8);
  clear_result(result);
  clear_history(history1);
  clear_history(history2);
  finish_snapshot();
  snap_hold := false;
  snap_hold_last := false;
  snap_slots := 0;
  merge_held := false;
  holds_since_idle := 0;
  slot_open := false;
end;

-- the issue source of an empty issue register is a dummy, equal to the request source
ruleset s: Source; r: Source; snap_request: boolean do
  rule "nothing to issue"
    !merge_held & s = r
  ==>
  begin
    clock(ISSUE_IDLE, s, 0, snap_request, r);
  end;

  rule "held by the snapshot"
    merge_held & s = r
  ==>
  begin
    clock(ISSUE_HELD, s, 0, snap_request, r);
  end;

  -- a cell of half 1 leaves the half-0 read port free
  rule "other half"
    !merge_held & s = r
  ==>
  begin
    clock(ISSUE_OTHER, s, 0, snap_request, r);
  end;

  rule "bad cell"
    !merge_held & (snap_request | r = s)
  ==>
  begin
    clock(ISSUE_BAD, s, 0, snap_request, r);
  end;

  ruleset q: Seq do
    rule "cell"
      !merge_held & (snap_request | r = s)
    ==>
    begin
      clock(ISSUE_GOOD, s, q, snap_request, r);
    end;
  end;
end;

invariant "memory matches the atomic model when no update is in flight"
  forall s: Source do
    !in_flight(s) -> memory[s] = atomic[s]
  endforall;

invariant "snapshot done within DONE_LIMIT cycles of its request unless the slots ran out"
  snap_step != STEP_IDLE & !snap_starved -> snap_age <= DONE_LIMIT;

invariant "snapshot done within FREE_LIMIT cycles of a free port cycle"
  snap_step != STEP_IDLE & free_seen -> free_age <= FREE_LIMIT;

liveness "snapshot can complete"
  snap_step = STEP_IDLE;
