-- Ages count back from the sprayer: age 0 is the newest cell sent. lag is
-- the distance from the sprayer's next number to the checker's.

const
  LINKS: 2;
  DEPTH: 2;
  SEQ_SPAN: 8;
  HALF_SPAN: 4;
  WINDOW: 2;

  -- a cell is delivered or lost before HALF_SPAN later cells are sent
  AGE_LIMIT: 4;

  -- first lag at which a new cell would wrap past the half span
  LAG_FAR: 5;

  -- 0 as specified; 1 a LATE cell leaves its window bit clear;
  -- 2 a GAP shifts the window by d instead of d + 1
  VARIANT: 0;

  OK: 0;
  GAP: 1;
  LATE: 2;
  DUP: 3;
  STALE: 4;
  CRC: 5;

type
  Link: 0..LINKS-1;
  Slot: 0..DEPTH-1;
  Seq: 0..SEQ_SPAN-1;
  Delta: -HALF_SPAN..HALF_SPAN-1;
  Bit: 0..WINDOW-1;
  Age: 0..AGE_LIMIT-1;
  Code: 0..6;

  Cell: record
    seq: Seq;
    bad: boolean;
  end;

  Fifo: record
    count: 0..DEPTH;
    entry: array [Slot] of Cell;
  end;

var
  sent: Seq;
  links: array [Link] of Fifo;

  next: Seq;
  sync: boolean;
  win: array [Bit] of boolean;

  lag: 0..LAG_FAR;
  accepted: array [Age] of boolean;

function age_of(seq: Seq): 0..SEQ_SPAN-1;
begin
  return (sent + 2 * SEQ_SPAN - 1 - seq) % SEQ_SPAN;
end;

function delta(seq: Seq): Delta;
var
  distance: Seq;
begin
  distance := (seq + SEQ_SPAN - next) % SEQ_SPAN;
  if distance >= HALF_SPAN then
    return distance - SEQ_SPAN;
  endif;
  return distance;
end;

function in_flight(age: Age): boolean;
begin
  return exists l: Link do
           exists i: Slot do
             i < links[l].count & age_of(links[l].entry[i].seq) = age
           endexists
         endexists;
end;

function oldest_in_flight(): 0..SEQ_SPAN-1;
var
  oldest: 0..SEQ_SPAN-1;
begin
  oldest := 0;
  for l: Link do
    for i: Slot do
      if i < links[l].count & age_of(links[l].entry[i].seq) > oldest then
        oldest := age_of(links[l].entry[i].seq);
      endif;
    endfor;
  endfor;
  return oldest;
end;

-- a cell that can never arrive again needs no history
procedure forget();
begin
  for a: Age do
    if !in_flight(a) then
      accepted[a] := false;
    endif;
  endfor;
end;

procedure push(l: Link; cell: Cell);
begin
  links[l].entry[links[l].count] := cell;
  links[l].count := links[l].count + 1;
end;

procedure pop(l: Link);
begin
  for i: Slot do
    if i + 1 < links[l].count then
      links[l].entry[i] := links[l].entry[i + 1];
    endif;
  endfor;
  links[l].count := links[l].count - 1;
  undefine links[l].entry[links[l].count];
  forget();
end;

procedure shift_window(amount: 1..SEQ_SPAN);
begin
  for i: Bit do
    if WINDOW - 1 - i >= amount then
      win[WINDOW - 1 - i] := win[WINDOW - 1 - i - amount];
    else
      win[WINDOW - 1 - i] := false;
    endif;
  endfor;
  win[0] := true;
end;

-- verdict rules of the interface manual, section Verdicts
procedure check(cell: Cell);
var
  d: Delta;
  age: Age;
  rows: 0..6;
  code: Code;
  true_delta: -SEQ_SPAN..SEQ_SPAN;
begin
  if cell.bad then
    return;
  endif;

  age := age_of(cell.seq);
  d := delta(cell.seq);

  -- exactly one row of the table must take the cell
  rows := 0;
  if !sync then
    rows := rows + 1;
    code := OK;
  endif;
  if sync & d = 0 then
    rows := rows + 1;
    code := OK;
  endif;
  if sync & d > 0 then
    rows := rows + 1;
    code := GAP;
  endif;
  if sync & d < 0 & d >= -WINDOW then
    if win[-d - 1] then
      rows := rows + 1;
      code := DUP;
    else
      rows := rows + 1;
      code := LATE;
    endif;
  endif;
  if sync & d < -WINDOW then
    rows := rows + 1;
    code := STALE;
  endif;
  assert rows = 1 "cell that no row of the verdict table expects";

  -- verdict against the sprayer's own numbering
  if sync & lag != LAG_FAR then
    true_delta := lag - 1 - age;
    if true_delta >= -HALF_SPAN & true_delta < HALF_SPAN then
      assert d = true_delta "sequence distance wrapped inside the half span";
      assert (code != OK & code != GAP & code != LATE) | !accepted[age] "cell accepted twice";
      assert code != DUP | accepted[age] "DUP for a cell never accepted";
      assert !(true_delta < 0 & true_delta >= -WINDOW & !accepted[age]) | code = LATE "cell inside the window not accepted";
      assert code != STALE | true_delta < -WINDOW "STALE inside the window";
    endif;
  endif;

  -- update
  if code = OK & !sync then
    for i: Bit do
      win[i] := false;
    endfor;
    win[0] := true;
    sync := true;
  elsif code = OK then
    shift_window(1);
  elsif code = GAP & VARIANT = 2 then
    shift_window(d);
  elsif code = GAP then
    shift_window(d + 1);
  elsif code = LATE & VARIANT != 1 then
    win[-d - 1] := true;
  endif;
  if code = OK | code = GAP then
    next := (cell.seq + 1) % SEQ_SPAN;
    lag := age;
  endif;
  if code = OK | code = GAP | code = LATE then
    accepted[age] := true;
  endif;
end;

startstate "reset"
begin
  sent := 0;
  for l: Link do
    links[l].count := 0;
    undefine links[l].entry;
  endfor;
  next := 0;
  sync := false;
  for i: Bit do
    win[i] := false;
  endfor;
  undefine lag;
  for a: Age do
    accepted[a] := false;
  endfor;
end;

-- sprayer
ruleset l: Link; bad: boolean do
  rule "send"
    links[l].count < DEPTH & oldest_in_flight() < AGE_LIMIT - 1
  ==>
  var
    cell: Cell;
  begin
    for a: Age do
      if a < AGE_LIMIT - 1 then
        accepted[AGE_LIMIT - 1 - a] := accepted[AGE_LIMIT - 2 - a];
      endif;
    endfor;
    accepted[0] := false;
    if sync & lag < LAG_FAR then
      lag := lag + 1;
    endif;
    cell.seq := sent;
    cell.bad := bad;
    sent := (sent + 1) % SEQ_SPAN;
    push(l, cell);
    forget();
  end;
end;

-- faults of a link
ruleset l: Link do
  rule "lose"
    links[l].count > 0
  ==>
  begin
    pop(l);
  end;

  rule "corrupt"
    links[l].count > 0 & !links[l].entry[0].bad
  ==>
  begin
    links[l].entry[0].bad := true;
  end;

  ruleset target: Link do
    rule "duplicate"
      links[l].count > 0 & links[target].count < DEPTH
    ==>
    begin
      push(target, links[l].entry[0]);
    end;
  end;
end;

-- merge into the checker
ruleset l: Link do
  rule "deliver"
    links[l].count > 0
  ==>
  var
    cell: Cell;
  begin
    cell := links[l].entry[0];
    check(cell);
    pop(l);
  end;
end;

rule "checker reset"
  sync
==>
begin
  next := 0;
  sync := false;
  for i: Bit do
    win[i] := false;
  endfor;
  undefine lag;
  for a: Age do
    accepted[a] := false;
  endfor;
end;

-- A source that sends HALF_SPAN cells after its last accepted one wraps past
-- the half span and is judged on wrong distances, so such states are dropped.
assume "source stays within half the sequence span of the checker"
  !sync | lag < LAG_FAR;

liveness "checker catches up with the sprayer"
  sync & lag = 0;
