const
  SOURCES: 2;
  SEQ_SPAN: 4;
  WINDOW: 1;

  -- 0 as designed; 1 two-deep forwarding; 2 oldest match forwarded;
  -- 3 forward not qualified by write enable; 4 new data on a same-edge read;
  -- 5 snapshot ignores the write on its own read edge;
  -- 6 snapshot restart keeps the read in flight
  VARIANT: 0;

  OK: 0;
  GAP: 1;
  LATE: 2;
  DUP: 3;
  STALE: 4;
  CRC: 5;

type
  Source: 0..SOURCES-1;
  Seq: 0..SEQ_SPAN-1;
  Delta: -(SEQ_SPAN/2)..SEQ_SPAN/2-1;
  Bit: 0..WINDOW-1;
  Code: 0..6;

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
    code: Code;
  end;

  History: record
    valid: boolean;
    src: Source;
    words: Words;
  end;

  SnapStep: enum { SNAP_IDLE, SNAP_WAIT, SNAP_READ, SNAP_DATA };

var
  -- RF0 and RF2 of half 0 are read and written together
  memory: array [Source] of Words;
  read_word: Words;
  read_data: Words;

  stage7: Cell;
  stage8: Cell;
  result: Result;
  history1: History;
  history2: History;

  snap_step: SnapStep;
  snap_src: Source;

  atomic: array [Source] of Words;
  snap_read_src: Source;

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

function in_flight(s: Source): boolean;
begin
  return (stage7.valid & !stage7.bad & stage7.src = s)
       | (stage8.valid & !stage8.bad & stage8.src = s)
       | (result.valid & result.write & result.src = s);
end;

-- the result register writes on the same edge as the snapshot read
function snap_blocked(s: Source): boolean;
begin
  if VARIANT = 5 then
    return (stage7.valid & !stage7.bad & stage7.src = s)
         | (stage8.valid & !stage8.bad & stage8.src = s);
  endif;
  return in_flight(s);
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
    rotate_words(memory[s], amount);
    if stage7.valid & stage7.src = s & !stage7.bad then
      rotate_seq(stage7.seq, amount);
      rotate_words(stage7.expect_words, amount);
    endif;
    if stage8.valid & stage8.src = s & !stage8.bad then
      rotate_seq(stage8.seq, amount);
      rotate_words(stage8.expect_words, amount);
    endif;
    if (stage7.valid & stage7.src = s) | (snap_step = SNAP_READ & snap_read_src = s) then
      rotate_words(read_word, amount);
    endif;
    if (stage8.valid & stage8.src = s) | (snap_step = SNAP_DATA & snap_read_src = s) then
      rotate_words(read_data, amount);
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
procedure clock(issue_cell: boolean; issue_src: Source; issue_seq: Seq; issue_bad: boolean;
                snap_request: boolean; request_src: Source);
var
  next_memory: array [Source] of Words;
  next_read_word: Words;
  next_stage7: Cell;
  next_stage8: Cell;
  next_result: Result;
  next_history1: History;
  next_history2: History;
  base: Words;
  code: Code;
  snap_read: boolean;
begin
  -- write port, from the result register
  next_memory := memory;
  if result.valid & result.write then
    next_memory[result.src] := result.words;
  endif;

  -- read port: a cell of this half, else the snapshot
  undefine next_read_word;
  snap_read := false;
  if issue_cell then
    if VARIANT = 4 then
      next_read_word := next_memory[issue_src];
    else
      next_read_word := memory[issue_src];
    endif;
  elsif snap_step = SNAP_WAIT & !snap_blocked(snap_src) then
    snap_read := true;
    next_read_word := memory[snap_src];
    assert memory[snap_src] = atomic[snap_src] "snapshot reads a word with an update in flight";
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
    next_stage8.match_result := stage8.valid & !stage8.bad & stage8.src = stage7.src;
    next_stage8.match_history1 := result.valid & result.write & result.src = stage7.src;
    next_stage8.match_history2 := history1.valid & history1.src = stage7.src;
    if VARIANT = 3 then
      next_stage8.match_result := stage8.valid & stage8.src = stage7.src;
      next_stage8.match_history1 := result.valid & result.src = stage7.src;
    endif;
  endif;

  -- update with forwarding, newest match wins
  clear_result(next_result);
  if stage8.valid then
    next_result.valid := true;
    next_result.src := stage8.src;
    next_result.write := !stage8.bad;
    if stage8.bad then
      next_result.code := CRC;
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
      next_result.code := code;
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

  -- snapshot engine
  if snap_step = SNAP_DATA then
    assert snap_read_src = snap_src "snapshot captures the read of an earlier request";
    snap_step := SNAP_IDLE;
    undefine snap_src;
    undefine snap_read_src;
  elsif snap_step = SNAP_READ then
    snap_step := SNAP_DATA;
  elsif snap_read then
    snap_step := SNAP_READ;
    snap_read_src := snap_src;
  endif;

  -- a new request drops a read in flight
  if snap_request then
    snap_src := request_src;
    if VARIANT != 6 | snap_step = SNAP_IDLE then
      snap_step := SNAP_WAIT;
      undefine snap_read_src;
    endif;
  endif;

  memory := next_memory;
  read_data := read_word;
  read_word := next_read_word;
  stage7 := next_stage7;
  stage8 := next_stage8;
  result := next_result;
  history1 := next_history1;
  history2 := next_history2;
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
  undefine read_data;
  clear_cell(stage7);
  clear_cell(stage8);
  clear_result(result);
  clear_history(history1);
  clear_history(history2);
  snap_step := SNAP_IDLE;
  undefine snap_src;
  undefine snap_read_src;
end;

-- a cell of half 1 leaves the half-0 read port free
ruleset snap_request: boolean; request_src: Source do
  rule "other half"
    snap_request | request_src = 0
  ==>
  begin
    clock(false, 0, 0, false, snap_request, request_src);
  end;

  ruleset s: Source do
    rule "bad cell"
      snap_request | request_src = 0
    ==>
    begin
      clock(true, s, 0, true, snap_request, request_src);
    end;

    ruleset q: Seq do
      rule "cell"
        snap_request | request_src = 0
      ==>
      begin
        clock(true, s, q, false, snap_request, request_src);
      end;
    end;
  end;
end;

invariant "memory matches the atomic model when no update is in flight"
  forall s: Source do
    !in_flight(s) -> memory[s] = atomic[s]
  endforall;

liveness "snapshot completes"
  snap_step = SNAP_IDLE;
