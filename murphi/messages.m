-- SIZES
const
  THREADS: 2;
  ITEMS: 3;                      -- program length per thread
  TAGS: 2;
  UB_DEPTH: 2;
  RETIRE_DEPTH: 2;               -- retires accepted and not yet written
  ROLLBACK_KEEPS_ENTRIES: false; -- leave the rolled-back thread's entries valid
  OLD_ORDER_CHECK: false;        -- a conflict while the write-order mask is in doubt checkstops
  OLD_ENTRY_MATCH: false;        -- one thread bit under the entry parity, bad entries take
                                 -- retires, a rollback drops every bad entry
  OLD_RESTORE: false;            -- a restore that meets a bad entry checkstops
  SINGLE_FAULT: false;           -- no second fault or upset
  RELEASE_1_1: false;            -- write-stage check and rollback, C2 check bits
  WRITE_STAGE_NO_ROLLBACK: false; -- 1.1: a write-stage failure rolls no thread back
  WRITE_STAGE_FROM_TRANSFER: false; -- 1.1: that rollback restarts at the failing transfer
  WRITE_STAGE_GOOD_PARITY: false; -- 1.1: a failing west write keeps good control parity
  OLD_COMMIT_REGISTER: false;    -- 1.1: C2 takes no check bits, so an upset word is written as it is
  RELEASE_1_4: false;            -- checker 10 masked, a dropped retire frees the bad entries
  DROP_LEAKS: false;             -- 1.4: a dropped retire frees nothing, as in 1.1 to 1.3
  MASKED_10: RELEASE_1_4;        -- checker 10 masked from reset
  CORRUPT: ITEMS + 1;            -- data changed by an upset

type
  thread_t: scalarset(THREADS);
  index_t: 0..ITEMS-1;
  count_t: 0..ITEMS;
  value_t: 0..ITEMS+1;           -- 0 after reset, i+1 once item i wrote, or CORRUPT
  tag_t: 0..TAGS-1;
  reg_t: 0..1;                   -- 0 is FPR 0 (VR0), 1 is VR16
  slice_t: 0..1;                 -- 0 is the high word, 1 stands for the others
  ub_index_t: 0..UB_DEPTH-1;
  ub_count_t: 0..UB_DEPTH;
  retire_index_t: 0..RETIRE_DEPTH-1;
  retire_count_t: 0..RETIRE_DEPTH;

  kind_t: enum { OP64, OP32, LOAD, VEC };
  progress_t: enum { UNSENT, INFLIGHT, WRITTEN, RETIRING, DONE };
  phase_t: enum { RUN, RESTORE, CHECKSTOP, DROPPED };
  armed_t: enum { DISARMED, ARMED_PACKET, ARMED_RETIRE, ARMED_LOAD, ARMED_VEC, ARMED_ROLLBACK };
  alone_t: enum { FREE, NEXT_ALONE, ALONE };
  upset_t: enum { NO_UPSET, TAG_UPSET, REG_UPSET, THREAD_UPSET, WRITE_FAILED };
  write_fail_t: enum { NO_FAIL, FAIL_DATA, FAIL_THREAD, FAIL_MASKED };
  stop_t: enum { NO_STOP, SECOND_FAILURE, OTHER_THREAD_STOP, RESTORE_STOP, PROTOCOL_STOP, MASKED_ENTRY_STOP };
  event_t: 0..2;

  item_t: record
    kind: kind_t;
    reg: reg_t;
    progress: progress_t;
  end;

  ref_t: record
    thread: thread_t;
    index: index_t;
  end;

  entry_t: record
    thread: thread_t;            -- fields as written
    tag: tag_t;
    reg: reg_t;
    mask: array [slice_t] of boolean;
    data: value_t;
    upset: upset_t;              -- field flipped since, which makes the control parity bad
  end;

-- CORE
var
  program: array [thread_t] of array [index_t] of item_t;
  next_item: array [thread_t] of count_t;
  resend_items: array [ub_index_t] of ref_t;
  resend_item_count: ub_count_t;
  resend_retires: array [retire_index_t] of ref_t;
  resend_retire_count: retire_count_t;

-- UNIT
  phase: phase_t;
  flight: array [ub_index_t] of ref_t;        -- accepted writers in acceptance order
  flight_count: ub_count_t;
  retiring: array [retire_index_t] of ref_t;  -- accepted retires in order
  retiring_count: retire_count_t;
  ub: array [ub_index_t] of entry_t;          -- valid entries, oldest first
  ub_count: ub_count_t;
  fpr: array [thread_t] of array [slice_t] of value_t;
  checkpoint: array [thread_t] of array [reg_t] of array [slice_t] of value_t;
  alone: alone_t;
  alone_ref: ref_t;
  armed: armed_t;
  armed_thread: thread_t;
  failed: ref_t;
  failed_seen: boolean;
  any_of_class: boolean;                      -- the cause's thread was rolled back as well
  extra_armed: boolean;                       -- rollback of the thread of a bad entry
  extra_failed: ref_t;
  extra_seen: boolean;
  events: event_t;                            -- faults and upsets so far
  stale: array [thread_t] of boolean;         -- a restore left a bad entry of the thread unused
  stop: stop_t;
  lost: array [thread_t] of boolean;          -- a masked write-stage failure spoilt the thread's FPR

-- HELPERS
function tag_of(index: index_t): tag_t;
begin
  return index % TAGS;
end;

function writes(kind: kind_t; slice: slice_t): boolean;
begin
  return kind != OP32 | slice = 0;
end;

function is_west(kind: kind_t): boolean;
begin
  return kind = LOAD | kind = VEC;
end;

function holds_entry(progress: progress_t): boolean;
begin
  return progress = INFLIGHT | progress = WRITTEN | progress = RETIRING;
end;

function reserved(): ub_count_t;
var count: ub_count_t;
begin
  count := 0;
  for t: thread_t do
    for i: index_t do
      if holds_entry(program[t][i].progress) then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- Value of a register slice as the program stands: the youngest item
-- that wrote it and was not undone.
function golden(t: thread_t; r: reg_t; s: slice_t; done_only: boolean): value_t;
var value: value_t;
begin
  value := 0;
  for i: index_t do
    if !isundefined(program[t][i].kind) & program[t][i].reg = r & writes(program[t][i].kind, s) then
      if program[t][i].progress = DONE | (!done_only & (program[t][i].progress = WRITTEN | program[t][i].progress = RETIRING)) then
        value := i + 1;
      end;
    end;
  end;
  return value;
end;

-- ENTRY AS THE UNIT SEES IT
function bad(e: ub_index_t): boolean;
begin
  if ub[e].upset = WRITE_FAILED then return !WRITE_STAGE_GOOD_PARITY; end;
  return ub[e].upset != NO_UPSET;
end;

function stored_thread(e: ub_index_t): thread_t;
begin
  if ub[e].upset = THREAD_UPSET then
    for u: thread_t do
      if u != ub[e].thread then return u; end;
    end;
  end;
  return ub[e].thread;
end;

function stored_tag(e: ub_index_t): tag_t;
begin
  if ub[e].upset = TAG_UPSET then return (ub[e].tag + 1) % TAGS; end;
  return ub[e].tag;
end;

function stored_reg(e: ub_index_t): reg_t;
begin
  if ub[e].upset = REG_UPSET then return 1 - ub[e].reg; end;
  return ub[e].reg;
end;

-- A retire takes only entries with good control parity
function takes_retire(e: ub_index_t; t: thread_t; tag: tag_t): boolean;
begin
  if e >= ub_count then return false; end;
  if bad(e) & !OLD_ENTRY_MATCH then return false; end;
  return stored_thread(e) = t & stored_tag(e) = tag;
end;

function retire_matches(t: thread_t; tag: tag_t): ub_count_t;
var count: ub_count_t;
begin
  count := 0;
  for e: ub_index_t do
    if takes_retire(e, t, tag) then count := count + 1; end;
  end;
  return count;
end;

function bad_entry_of(t: thread_t): boolean;
begin
  return exists e: ub_index_t do e < ub_count & bad(e) & (OLD_ENTRY_MATCH | stored_thread(e) = t) end;
end;

-- Entries as written
function overlay(t: thread_t; r: reg_t; s: slice_t): value_t;
var value: value_t;
begin
  value := checkpoint[t][r][s];
  for e: ub_index_t do
    if e < ub_count then
      if ub[e].thread = t & ub[e].reg = r & ub[e].mask[s] then
        value := ub[e].data;
      end;
    end;
  end;
  return value;
end;

-- Entry left valid after its retire was dropped, which the core no longer counts
function leaked(e: ub_index_t): boolean;
begin
  if e >= ub_count then return false; end;
  return program[ub[e].thread][ub[e].data - 1].progress = DONE;
end;

function matches(t: thread_t; tag: tag_t): ub_count_t;
var count: ub_count_t;
begin
  count := 0;
  for e: ub_index_t do
    if e < ub_count & !leaked(e) then
      if ub[e].thread = t & ub[e].tag = tag then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function op_in_flight(t: thread_t; r: reg_t): boolean;
begin
  for f: ub_index_t do
    if f < flight_count then
      if flight[f].thread = t & !is_west(program[t][flight[f].index].kind) & program[t][flight[f].index].reg = r then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Core duties for sending item i of thread t
function may_send(t: thread_t; i: index_t; kind: kind_t; r: reg_t): boolean;
begin
  if phase != RUN then return false; end;
  if reserved() >= UB_DEPTH then return false; end;
  if i >= TAGS then
    if program[t][i - TAGS].progress != DONE then return false; end;
  end;
  if !is_west(kind) & alone = ALONE then return false; end;
  for j: index_t do
    if j < i then
      if program[t][j].reg = r then
        if program[t][j].progress = UNSENT then return false; end;
        if is_west(kind) & !is_west(program[t][j].kind) & r = 0 & program[t][j].progress = INFLIGHT then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

-- After a rollback of the failed item's own thread the first item of the class is
-- any item, and it disarms the class when it completes.
procedure check_first(t: thread_t; i: index_t; class: armed_t);
begin
  if armed = class & !failed_seen then
    failed_seen := true;
    if any_of_class then
      failed.thread := t;
      failed.index := i;
    else
      assert failed.thread = t & failed.index = i "replay does not start with the failed item";
    end;
  end;
end;

procedure disarm();
begin
  armed := DISARMED;
  undefine armed_thread;
  undefine failed;
  failed_seen := false;
  any_of_class := false;
end;

-- UNIT ACCEPTS A WRITER
procedure accept(t: thread_t; i: index_t);
begin
  assert phase = RUN "writer while not ready";
  if !is_west(program[t][i].kind) then
    assert alone != ALONE "packet while the replay runs alone";
    if alone = NEXT_ALONE then
      alone := ALONE;
      alone_ref.thread := t;
      alone_ref.index := i;
    end;
    check_first(t, i, ARMED_PACKET);
  else
    if program[t][i].reg = 0 then
      assert !op_in_flight(t, 0) "write-order violation";
    end;
    if program[t][i].kind = LOAD then
      check_first(t, i, ARMED_LOAD);
    else
      check_first(t, i, ARMED_VEC);
    end;
  end;
  flight[flight_count].thread := t;
  flight[flight_count].index := i;
  flight_count := flight_count + 1;
  program[t][i].progress := INFLIGHT;
end;

procedure send_retire(t: thread_t; i: index_t);
begin
  assert phase = RUN "retire while not ready";
  assert matches(t, tag_of(i)) = 1 "retire matches no entry or several";
  if armed = ARMED_RETIRE then
    check_first(t, i, ARMED_RETIRE);
  end;
  if armed = ARMED_ROLLBACK & armed_thread = t then
    check_first(t, i, ARMED_ROLLBACK);
  end;
  if extra_armed & extra_failed.thread = t & !extra_seen then
    extra_seen := true;
    assert extra_failed.index = i "replay does not start with the oldest item of the rolled-back thread";
  end;
  retiring[retiring_count].thread := t;
  retiring[retiring_count].index := i;
  retiring_count := retiring_count + 1;
  program[t][i].progress := RETIRING;
end;

procedure drop_flight(f: ub_index_t);
begin
  for g: ub_index_t do
    if g >= f & g + 1 < flight_count then
      flight[g] := flight[g + 1];
    end;
  end;
  flight_count := flight_count - 1;
  undefine flight[flight_count];
end;

procedure drop_retiring();
begin
  if retiring_count = 2 then
    retiring[0] := retiring[1];
  end;
  retiring_count := retiring_count - 1;
  undefine retiring[retiring_count];
end;

procedure free_entry(e: ub_index_t);
begin
  for g: ub_index_t do
    if g >= e & g + 1 < ub_count then
      ub[g] := ub[g + 1];
    end;
  end;
  ub_count := ub_count - 1;
  undefine ub[ub_count];
end;

procedure startup();
begin
  undefine program;
  for t: thread_t do
    next_item[t] := 0;
    for i: index_t do
      program[t][i].progress := UNSENT;
    end;
    for s: slice_t do
      fpr[t][s] := 0;
      for r: reg_t do
        checkpoint[t][r][s] := 0;
      end;
    end;
  end;
  undefine resend_items;
  resend_item_count := 0;
  undefine resend_retires;
  resend_retire_count := 0;
  phase := RUN;
  undefine flight;
  flight_count := 0;
  undefine retiring;
  retiring_count := 0;
  undefine ub;
  ub_count := 0;
  alone := FREE;
  undefine alone_ref;
  armed := DISARMED;
  undefine armed_thread;
  undefine failed;
  failed_seen := false;
  any_of_class := false;
  extra_armed := false;
  undefine extra_failed;
  extra_seen := false;
  events := 0;
  for t: thread_t do stale[t] := false; end;
  stop := NO_STOP;
  for t: thread_t do lost[t] := false; end;
end;

startstate "reset"
  startup();
end;

-- CORE SENDS NEW WORK
-- The kind of an item is chosen when it is first sent and stays with it
-- through a rollback.
ruleset t: thread_t; kind: kind_t; r: reg_t do
  rule "core sends next item"
    resend_item_count = 0 & next_item[t] < ITEMS
    & (r = 0) = (kind != VEC)
    & (isundefined(program[t][next_item[t]].kind)
       | (program[t][next_item[t]].kind = kind & program[t][next_item[t]].reg = r))
    & may_send(t, next_item[t], kind, r)
  ==>
  var i: index_t;
  begin
    i := next_item[t];
    program[t][i].kind := kind;
    program[t][i].reg := r;
    accept(t, i);
    next_item[t] := next_item[t] + 1;
  end;
endruleset;

-- CORE SENDS DISCARDED WORK AGAIN
rule "core sends a discarded writer again"
  resend_item_count > 0
  & may_send(resend_items[0].thread, resend_items[0].index,
             program[resend_items[0].thread][resend_items[0].index].kind,
             program[resend_items[0].thread][resend_items[0].index].reg)
==>
begin
  accept(resend_items[0].thread, resend_items[0].index);
  for g: ub_index_t do
    if g + 1 < resend_item_count then
      resend_items[g] := resend_items[g + 1];
    end;
  end;
  resend_item_count := resend_item_count - 1;
  undefine resend_items[resend_item_count];
end;

-- CORE RETIRES
ruleset t: thread_t; i: index_t do
  rule "core retires oldest written item"
    phase = RUN & resend_retire_count = 0 & retiring_count < RETIRE_DEPTH
    & program[t][i].progress = WRITTEN
    & forall j: index_t do j >= i | program[t][j].progress = RETIRING | program[t][j].progress = DONE end
  ==>
  begin
    send_retire(t, i);
  end;
endruleset;

rule "core sends a discarded retire again"
  phase = RUN & resend_retire_count > 0 & retiring_count < RETIRE_DEPTH
==>
begin
  send_retire(resend_retires[0].thread, resend_retires[0].index);
  if resend_retire_count = 2 then
    resend_retires[0] := resend_retires[1];
  end;
  resend_retire_count := resend_retire_count - 1;
  undefine resend_retires[resend_retire_count];
end;

-- FAULT BUDGET
-- One fault or upset, then one more fault while recovery is armed or an entry is bad.
-- A masked write-stage failure is the only event of its run. With checker 10 masked from
-- reset the first event is a masked write-stage failure or an entry upset, and one fault
-- of another checker may follow at any time.
function may_fault(): boolean;
begin
  if MASKED_10 then return events = 1 & !SINGLE_FAULT; end;
  if exists t: thread_t do lost[t] end then return false; end;
  if events = 0 then return true; end;
  return events = 1 & !SINGLE_FAULT & (armed != DISARMED | extra_armed
                       | exists e: ub_index_t do e < ub_count & bad(e) end);
end;

-- CHECKER ERROR AND RECOVERY
procedure roll_back(rolled: thread_t; from: index_t);
begin
  assert forall j: index_t do j >= from | program[rolled][j].progress = DONE end
    "rolled-back thread has an older unwritten retire";
  for e: ub_index_t do
    if ub_count > UB_DEPTH - 1 - e & !ROLLBACK_KEEPS_ENTRIES then
      if stored_thread(UB_DEPTH - 1 - e) = rolled | (OLD_ENTRY_MATCH & bad(UB_DEPTH - 1 - e)) then
        free_entry(UB_DEPTH - 1 - e);
      end;
    end;
  end;
  for i: index_t do
    if i >= from then
      program[rolled][i].progress := UNSENT;
    end;
  end;
  for g: ub_index_t do
    if resend_item_count > UB_DEPTH - 1 - g then
      if resend_items[UB_DEPTH - 1 - g].thread = rolled then
        for h: ub_index_t do
          if h >= UB_DEPTH - 1 - g & h + 1 < resend_item_count then
            resend_items[h] := resend_items[h + 1];
          end;
        end;
        resend_item_count := resend_item_count - 1;
        undefine resend_items[resend_item_count];
      end;
    end;
  end;
  for g: retire_index_t do
    if resend_retire_count > RETIRE_DEPTH - 1 - g then
      if resend_retires[RETIRE_DEPTH - 1 - g].thread = rolled then
        if RETIRE_DEPTH - 1 - g = 0 & resend_retire_count = 2 then
          resend_retires[0] := resend_retires[1];
        end;
        resend_retire_count := resend_retire_count - 1;
        undefine resend_retires[resend_retire_count];
      end;
    end;
  end;
  next_item[rolled] := from;
  stale[rolled] := false;
end;

procedure recover(class: armed_t; victim: ref_t; roll: boolean);
var bad_thread: thread_t; from: index_t; used: ub_count_t;
begin
  if armed != DISARMED | extra_armed then
    phase := CHECKSTOP;
    stop := SECOND_FAILURE;
    return;
  end;
  armed := class;
  failed := victim;
  failed_seen := false;
  armed_thread := victim.thread;

  -- Discard everything accepted and not yet written, ahead of what is left of the
  -- replay of an earlier recovery
  for f: ub_index_t do
    if f < flight_count then
      program[flight[f].thread][flight[f].index].progress := UNSENT;
    end;
  end;
  for g: ub_index_t do
    if g < resend_item_count then
      assert flight_count < UB_DEPTH "resend list too short";
      flight[flight_count] := resend_items[g];
      flight_count := flight_count + 1;
    end;
  end;
  resend_items := flight;
  resend_item_count := flight_count;
  undefine flight;
  flight_count := 0;
  for f: retire_index_t do
    if f < retiring_count then
      program[retiring[f].thread][retiring[f].index].progress := WRITTEN;
    end;
  end;
  for g: retire_index_t do
    if g < resend_retire_count then
      assert retiring_count < RETIRE_DEPTH "resend list too short";
      retiring[retiring_count] := resend_retires[g];
      retiring_count := retiring_count + 1;
    end;
  end;
  resend_retires := retiring;
  resend_retire_count := retiring_count;
  undefine retiring;
  retiring_count := 0;

  -- rollback of the failing retire thread
  if class = ARMED_ROLLBACK & roll then
    roll_back(victim.thread, victim.index);
  end;

  -- A recovery for another cause also rolls back the one thread with bad entries,
  -- from its oldest item not yet committed
  undefine bad_thread;
  for e: ub_index_t do
    if e < ub_count & bad(e) then bad_thread := ub[e].thread; end;
  end;
  if class != ARMED_ROLLBACK & !OLD_RESTORE & !MASKED_10 & !isundefined(bad_thread) then
    from := 0;
    for j := ITEMS - 1 to 0 by -1 do
      if program[bad_thread][j].progress != DONE then from := j; end;
    end;
    roll_back(bad_thread, from);
    extra_armed := true;
    extra_failed.thread := bad_thread;
    extra_failed.index := from;
    extra_seen := false;
    any_of_class := victim.thread = bad_thread;
  end;

  -- restore the FPR copy from the checkpoint and the entries it finds
  for t: thread_t do
    for s: slice_t do
      fpr[t][s] := checkpoint[t][0][s];
      undefine used;
      for e: ub_index_t do
        if e < ub_count then
          if stored_thread(e) = t & stored_reg(e) = 0 & ub[e].mask[s] then
            fpr[t][s] := ub[e].data;
            used := e;
          end;
        end;
      end;
      if !isundefined(used) then
        if bad(used) then
          phase := CHECKSTOP;
          if MASKED_10 & !leaked(used) then
            stop := MASKED_ENTRY_STOP;
          elsif class = ARMED_ROLLBACK & ub[used].thread != victim.thread then
            stop := OTHER_THREAD_STOP;
          else
            stop := RESTORE_STOP;
          end;
          return;
        end;
      end;
    end;
  end;
  for e: ub_index_t do
    if e < ub_count & bad(e) then stale[ub[e].thread] := true; end;
  end;
  alone := NEXT_ALONE;
  undefine alone_ref;
  phase := RESTORE;
end;

-- UNIT WRITES A RESULT OR WEST TRANSFER
-- Operations finish in issue order, west transfers in acceptance order, and
-- an operation never finishes before a west transfer accepted ahead of it.
-- A west write may fail its write-stage check. A flipped data bit spoils the FPR copy of
-- the transfer's thread, and a flipped first thread copy that of the other thread. With
-- checker 10 masked there is no flag, and the run takes that case only as the first event
-- and with a data bit.
ruleset f: ub_index_t; fail: write_fail_t do
  rule "unit writes entry"
    phase = RUN & f < flight_count
    & forall g: ub_index_t do
        g >= f | (!is_west(program[flight[g].thread][flight[g].index].kind)
                  & is_west(program[flight[f].thread][flight[f].index].kind))
      end
    & (fail != NO_FAIL -> (RELEASE_1_1 & is_west(program[flight[f].thread][flight[f].index].kind)
                           & (MASKED_10 ? (fail = FAIL_MASKED & events = 0)
                                        : (may_fault() & (fail = FAIL_MASKED -> events = 0)))))
  ==>
  var t: thread_t; i: index_t; kind: kind_t; r: reg_t; victim: ref_t;
  begin
    t := flight[f].thread;
    i := flight[f].index;
    kind := program[t][i].kind;
    r := program[t][i].reg;

    assert ub_count < UB_DEPTH "update-buffer overflow";
    assert matches(t, tag_of(i)) = 0 "tag owned by two entries";
    ub[ub_count].thread := t;
    ub[ub_count].tag := tag_of(i);
    ub[ub_count].reg := r;
    for s: slice_t do
      ub[ub_count].mask[s] := writes(kind, s);
    end;
    ub[ub_count].data := i + 1;
    ub[ub_count].upset := (fail = NO_FAIL ? NO_UPSET : WRITE_FAILED);
    ub_count := ub_count + 1;

    if r = 0 then
      for s: slice_t do
        if writes(kind, s) then
          if fail = FAIL_THREAD then
            for u: thread_t do
              if u != t then fpr[u][s] := CORRUPT; end;
            end;
          else
            assert fpr[t][s] <= i | fpr[t][s] = CORRUPT "FPR written out of program order";
            fpr[t][s] := (fail = NO_FAIL ? i + 1 : CORRUPT);
          end;
        end;
      end;
    end;

    drop_flight(f);
    program[t][i].progress := WRITTEN;

    if alone = ALONE & alone_ref.thread = t & alone_ref.index = i then
      alone := FREE;
      undefine alone_ref;
    end;
    if (armed = ARMED_PACKET | armed = ARMED_LOAD | armed = ARMED_VEC)
       & failed_seen & failed.thread = t & failed.index = i then
      disarm();
    end;

    -- Checker 10 in a+3 rolls the thread back from its oldest item not committed
    if fail != NO_FAIL then
      events := events + 1;
      if fail = FAIL_MASKED then
        lost[t] := true;
      else
        victim.thread := t;
        victim.index := i;
        for j := ITEMS - 1 to 0 by -1 do
          if program[t][j].progress != DONE & !WRITE_STAGE_FROM_TRANSFER then victim.index := j; end;
        end;
        recover(ARMED_ROLLBACK, victim, !WRITE_STAGE_NO_ROLLBACK);
      end;
    end;
  end;
endruleset;

-- UNIT COMMITS THE OLDEST RETIRE
-- A retire that matches two entries, or none while an entry of its thread is bad,
-- is an update-buffer parity error and rolls its thread back.
-- The commit register may take an upset. Its check bits make the word correctable at
-- the restore, and thread, register and mask are voted, so only the old register writes
-- it wrongly. With checker 10 masked a retire that meets the bad entry of a masked
-- write-stage failure is dropped, and the 1.1 run ends there. In the 1.4 run the core
-- counts the item committed, and the bad entries are freed.
ruleset upset: boolean do
  rule "unit commits retire"
    phase = RUN & retiring_count > 0
    & (upset -> (RELEASE_1_1 & events = 0 & !MASKED_10))
  ==>
  var t: thread_t; i: index_t; found: boolean; count: ub_count_t; hit_bad: boolean; done: boolean;
  begin
    t := retiring[0].thread;
    i := retiring[0].index;
    assert forall j: index_t do j >= i | program[t][j].progress = DONE end "retire out of program order";
    count := retire_matches(t, tag_of(i));
    hit_bad := exists e: ub_index_t do takes_retire(e, t, tag_of(i)) & bad(e) end;
    done := false;
    if MASKED_10 & count = 0 & bad_entry_of(t) then
      lost[t] := true;
      if !DROP_LEAKS then
        for e: ub_index_t do
          if ub_count > UB_DEPTH - 1 - e then
            if bad(UB_DEPTH - 1 - e) then free_entry(UB_DEPTH - 1 - e); end;
          end;
        end;
      end;
      done := true;
    elsif lost[t] & count = 0 & bad_entry_of(t) then
      phase := DROPPED;
    elsif count > 1 | hit_bad | (count = 0 & bad_entry_of(t)) then
      recover(ARMED_ROLLBACK, retiring[0], true);
    elsif count = 0 then
      phase := CHECKSTOP;
      stop := PROTOCOL_STOP;
    else
      found := false;
      for e: ub_index_t do
        if !found & takes_retire(e, t, tag_of(i)) then
          found := true;
          assert ub[e].thread = t & ub[e].data = i + 1 "entry holds another item";
          assert ub[e].upset != WRITE_FAILED "commit of an entry that failed its write-stage check";
          for s: slice_t do
            if ub[e].mask[s] then
              checkpoint[t][stored_reg(e)][s] := (upset & OLD_COMMIT_REGISTER ? CORRUPT : ub[e].data);
            end;
          end;
          free_entry(e);
        end;
      end;
      done := true;
    end;

    if done then
      drop_retiring();
      program[t][i].progress := DONE;
      if upset then events := 1; end;

      if (armed = ARMED_RETIRE | armed = ARMED_ROLLBACK)
         & failed_seen & failed.thread = t & failed.index = i then
        disarm();
      end;
      if extra_armed & extra_seen & extra_failed.thread = t & extra_failed.index = i then
        extra_armed := false;
        undefine extra_failed;
        extra_seen := false;
      end;
    end;
  end;
endruleset;

-- FAULTS
-- The flag of a class rises only on the oldest accepted item of that class,
-- because every older one has been written.
rule "error on the oldest operation"
  phase = RUN & may_fault()
  & exists f: ub_index_t do f < flight_count & !is_west(program[flight[f].thread][flight[f].index].kind) end
==>
var victim: ref_t; found: boolean;
begin
  found := false;
  for f: ub_index_t do
    if !found & f < flight_count then
      if !is_west(program[flight[f].thread][flight[f].index].kind) then
        victim := flight[f];
        found := true;
      end;
    end;
  end;
  events := events + 1;
  recover(ARMED_PACKET, victim, true);
end;

ruleset kind: kind_t do
  rule "error on the oldest west transfer"
    is_west(kind) & phase = RUN & may_fault()
    & exists f: ub_index_t do f < flight_count & program[flight[f].thread][flight[f].index].kind = kind end
  ==>
  var victim: ref_t; found: boolean;
  begin
    found := false;
    for f: ub_index_t do
      if !found & f < flight_count then
        if program[flight[f].thread][flight[f].index].kind = kind then
          victim := flight[f];
          found := true;
        end;
      end;
    end;
    events := events + 1;
    if kind = LOAD then
      recover(ARMED_LOAD, victim, true);
    else
      recover(ARMED_VEC, victim, true);
    end;
  end;
endruleset;

rule "completion parity error on the oldest retire"
  phase = RUN & may_fault() & retiring_count > 0
==>
begin
  events := events + 1;
  recover(ARMED_RETIRE, retiring[0], true);
end;

rule "update-buffer parity error on the oldest retire"
  phase = RUN & may_fault() & retiring_count > 0 & !MASKED_10
==>
begin
  events := events + 1;
  recover(ARMED_ROLLBACK, retiring[0], true);
end;

-- UPSETS
-- One flipped bit in an entry's tag or register field. The thread is held three times
-- and voted, so a flipped copy changes nothing and only the old rule has that upset.
ruleset e: ub_index_t; kind: upset_t do
  rule "upset of an entry"
    phase = RUN & events = 0 & e < ub_count & kind != NO_UPSET & kind != WRITE_FAILED
    & (kind != THREAD_UPSET | OLD_ENTRY_MATCH)
  ==>
  begin
    ub[e].upset := kind;
    events := 1;
  end;
endruleset;

-- A flipped bit of the write-order mask, or of a field it is built from, shows a
-- conflict to the oldest load or vector result to FPR 0 of its port
ruleset kind: kind_t do
  rule "upset of the write-order mask"
    is_west(kind) & phase = RUN & events = 0 & !MASKED_10
    & exists f: ub_index_t do f < flight_count & program[flight[f].thread][flight[f].index].kind = kind end
  ==>
  var victim: ref_t; found: boolean;
  begin
    found := false;
    for f: ub_index_t do
      if !found & f < flight_count then
        if program[flight[f].thread][flight[f].index].kind = kind then
          victim := flight[f];
          found := true;
        end;
      end;
    end;
    if program[victim.thread][victim.index].reg = 0 then
      events := 1;
      if OLD_ORDER_CHECK then
        phase := CHECKSTOP;
        stop := PROTOCOL_STOP;
      elsif kind = LOAD then
        recover(ARMED_LOAD, victim, true);
      else
        recover(ARMED_VEC, victim, true);
      end;
    end;
  end;
endruleset;

rule "restore ends"
  phase = RESTORE
==>
begin
  phase := RUN;
end;

-- END OF PROGRAM
rule "idle"
  phase = CHECKSTOP | phase = DROPPED
  | forall t: thread_t do next_item[t] = ITEMS & forall i: index_t do program[t][i].progress = DONE end end
==>
begin
end;

-- PROPERTIES
invariant "each entry owned by one item"
  forall t: thread_t do forall i: index_t do
    (program[t][i].progress = WRITTEN | program[t][i].progress = RETIRING)
      -> exists e: ub_index_t do e < ub_count & ub[e].thread = t & ub[e].tag = tag_of(i) & ub[e].data = i + 1 end
  end end
  & forall e: ub_index_t do
    (e < ub_count & !leaked(e)) -> (matches(ub[e].thread, ub[e].tag) = 1
                     & (program[ub[e].thread][ub[e].data - 1].progress = WRITTEN
                        | program[ub[e].thread][ub[e].data - 1].progress = RETIRING))
  end;

-- A bad entry whose upset register or slice keeps it out of the overlay leaves its
-- thread's FPR stale until the retire of that entry rolls the thread back. A masked
-- write-stage failure leaves it spoilt.
invariant "FPR copy equals the architected state"
  phase != CHECKSTOP ->
  forall t: thread_t do (!stale[t] & !lost[t]) -> forall s: slice_t do fpr[t][s] = golden(t, 0, s, false) end end;

invariant "a stale FPR copy only after two faults"
  forall t: thread_t do stale[t] -> events = 2 end;

-- The item of a dropped retire never reaches the checkpoint, so with checker 10 masked
-- a thread that lost a write is left out.
invariant "checkpoint with entries equals the architected state"
  phase != CHECKSTOP ->
  forall t: thread_t do (!MASKED_10 | !lost[t]) -> forall r: reg_t do forall s: slice_t do
    overlay(t, r, s) = golden(t, r, s, false)
  end end end;

invariant "checkpoint equals the retired program"
  forall t: thread_t do (!MASKED_10 | !lost[t]) -> forall r: reg_t do forall s: slice_t do
    checkpoint[t][r][s] = golden(t, r, s, true)
  end end end;

invariant "no checkstop on a single fault or upset"
  phase = CHECKSTOP -> events = 2;

-- With checker 10 masked a restore between a bad entry's write and its retire meets it
invariant "checkstop only on a second failure or a bad entry of the other thread"
  phase = CHECKSTOP -> (stop = SECOND_FAILURE | stop = OTHER_THREAD_STOP | stop = MASKED_ENTRY_STOP);
