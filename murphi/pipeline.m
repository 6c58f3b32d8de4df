-- SIZES AND VARIANTS
const
  THREADS: 2;
  ITEMS: 2;                      -- program length of thread 0
  SHORT_ITEMS: 1;                -- program length of thread 1
  TAGS: 1;                       -- tags per thread, so the second item reuses the first tag
  UB_DEPTH: 2;
  RESTORE_CYCLES: 3;             -- E+3 to E+16 are folded into one step
  FREE_AT_C1: false;             -- free the entry when it moves into the commit register
  HOLD_THROUGH_RECOVERY: false;  -- the core keeps a valid that was not accepted by E
  FAULT_ON_DISCARDED: true;      -- one fault may hit several packets before the hold
  FLAGS_IN_HOLD: false;          -- let the CK stage register its flag in E
  FULL_KINDS: false;             -- also binary32 operations, VR16 results and later FPRRDs
  READERS_UNCOUNTED: false;      -- west writes wait for older targets only, not readers
  OLD_ORDER_CHECK: false;        -- a conflict while the write-order mask is in doubt checkstops
  OLD_ENTRY_MATCH: false;        -- one thread bit under the entry parity, bad entries take
                                 -- retires, a rollback drops every bad entry
  OLD_RESTORE: false;            -- a restore that meets a bad entry checkstops
  SINGLE_FAULT: false;           -- no second fault or upset
  RELEASE_1_1: false;            -- write-back and write-stage checks, readers to NR, C2 check bits
  NO_WRITE_BACK_CHECK: false;    -- 1.1: an upset WB register is written with fresh parity
  READERS_AT_AD: false;          -- 1.1: west writes wait for older readers to leave AD only
  WRITE_STAGE_NO_ROLLBACK: false; -- 1.1: a write-stage failure rolls no thread back
  WRITE_STAGE_GOOD_PARITY: false; -- 1.1: a failing west write keeps good control parity
  OLD_COMMIT_REGISTER: false;    -- 1.1: C2 takes no check bits, so an upset word is written as it is
  RELEASE_1_4: false;            -- checker 10 masked, a dropped retire frees the bad entries in C2
  DROP_LEAKS: false;             -- 1.4: a dropped retire frees nothing, as in 1.1 to 1.3
  MASKED_10: RELEASE_1_4;        -- checker 10 masked from reset
  CORRUPT: ITEMS + 1;            -- data changed by an upset

type
  thread_t: 0..THREADS-1;
  index_t: 0..ITEMS-1;
  count_t: 0..ITEMS;
  value_t: 0..ITEMS+1;           -- 0 after reset, i+1 once item i wrote, or CORRUPT
  tag_t: 0..TAGS-1;
  reg_t: 0..1;                   -- 0 is FPR 0 (VR0), 1 is VR16
  slice_t: 0..1;                 -- 0 is the high word, 1 stands for the others
  stage_t: 1..7;                 -- RF M1 M2 AD NR CK WB, IS is the handshake cycle
  slot_t: 0..UB_DEPTH-1;
  slot_count_t: 0..UB_DEPTH;
  resend_t: 0..2*ITEMS-1;
  resend_count_t: 0..2*ITEMS;
  restore_t: 0..RESTORE_CYCLES;
  offset_t: 0..7;

  kind_t: enum { OP64, OP32, FPRRD, LOAD, VEC };
  progress_t: enum { UNSENT, SENT, WRITTEN, RETIRING, DONE };
  class_t: enum { NO_CLASS, PACKET, RETIRE_PORT, RETIRE_ENTRY, LOAD_PORT, VEC_PORT, WRITE_BACK, WRITE_STAGE };
  fault_t: enum { FAULT_UNUSED, FAULT_ACTIVE, FAULT_REPLAY, FAULT_SPENT };
  alone_t: enum { FREE, NEXT_ALONE, ALONE };
  step_t: enum { STEP_ISSUE, STEP_LOAD, STEP_VEC, STEP_RETIRE, STEP_CLOCK };
  issue_pick_t: enum { PICK_NONE, PICK_OP64, PICK_OP32, PICK_FPRRD, PICK_CKRD };
  upset_t: enum { NO_UPSET, TAG_UPSET, REG_UPSET, THREAD_UPSET, WRITE_FAILED };
  write_fail_t: enum { NO_FAIL, FAIL_DATA, FAIL_THREAD, FAIL_MASKED };
  stop_t: enum { NO_STOP, SECOND_FAILURE, OTHER_THREAD_STOP, RESTORE_STOP, PROTOCOL_STOP, MASKED_ENTRY_STOP };
  event_t: 0..2;

  item_t: record
    kind: kind_t;
    reg: reg_t;                  -- target, or the operand of an FPRRD
    progress: progress_t;
  end;

  ref_t: record
    thread: thread_t;
    index: index_t;
  end;

  packet_t: record
    thread: thread_t;
    index: index_t;              -- undefined for a checkpoint read
    ckrd: boolean;
    fault: boolean;
  end;

  west_t: record
    thread: thread_t;
    index: index_t;
    fault: boolean;
    conflict: boolean;           -- write-order violation found in W1
  end;

  retire_t: record
    thread: thread_t;
    index: index_t;
    slot: slot_t;                -- set in C1
    fault: class_t;
    drop: boolean;               -- dropped in C1 under a masked checker 10
  end;

  entry_t: record
    thread: thread_t;            -- fields as written
    tag: tag_t;
    reg: reg_t;
    mask: array [slice_t] of boolean;
    data: value_t;
    age: slot_t;                 -- 0 is the oldest valid entry
    upset: upset_t;              -- field flipped since, which makes the control parity bad
  end;

  flag_t: record
    class: class_t;
    item: ref_t;
  end;

  resend_entry_t: record
    item: ref_t;
    retire: boolean;
  end;

-- CORE
var
  program: array [thread_t] of array [index_t] of item_t;
  next_item: array [thread_t] of count_t;
  resend: array [resend_t] of resend_entry_t;   -- discarded work in original order
  resend_count: resend_count_t;
  load_hold: ref_t;
  vec_hold: ref_t;
  compl_hold: ref_t;
  ckrd_left: boolean;
  step: step_t;
  issue_pick: issue_pick_t;
  issue_thread: thread_t;
  fault_pick: array [class_t] of boolean;       -- faults on this cycle's transfers
  upset_pick: upset_t;                          -- upset of the entry written in this cycle
  upset_west: boolean;                          -- of the west write, not the WB write
  order_pick: boolean;                          -- upset of the write-order mask
  write_fail: write_fail_t;                     -- west write that fails its write-stage check
  commit_pick: boolean;                         -- upset of the commit register C2

-- UNIT
  pipe: array [stage_t] of packet_t;
  west1: west_t;
  west2: west_t;
  west_ready_vec: boolean;
  commit1: retire_t;
  commit2: retire_t;
  commit2_data: entry_t;                        -- commit register when freed in C1
  ub: array [slot_t] of entry_t;
  fpr: array [thread_t] of array [slice_t] of value_t;
  checkpoint: array [thread_t] of array [reg_t] of array [slice_t] of value_t;
  flag: flag_t;
  restore: restore_t;                           -- cycle of the recovery, undefined outside
  rollback_thread: thread_t;
  checkstop: boolean;
  alone: alone_t;
  alone_ref: packet_t;
  armed: class_t;
  failed: ref_t;
  failed_seen: boolean;
  fault: fault_t;
  fault_class: class_t;
  extra_armed: boolean;                         -- rollback of the thread of a bad entry
  extra_failed: ref_t;
  extra_seen: boolean;
  any_of_class: boolean;                        -- the cause's thread was rolled back as well
  events: event_t;                              -- faults and upsets so far
  stale: array [thread_t] of boolean;           -- a restore left a bad entry of the thread unused
  stop: stop_t;
  wb_failed: ref_t;                             -- packet that failed its write-back check, until E
  lost: array [thread_t] of boolean;            -- a masked write-stage failure spoilt the thread's FPR
  dropped: boolean;                             -- the retire of that entry was dropped

-- HELPERS
function tag_of(index: index_t): tag_t;
begin
  return index % TAGS;
end;

function writes(kind: kind_t; slice: slice_t): boolean;
begin
  return kind != FPRRD & (kind != OP32 | slice = 0);
end;

function is_west(kind: kind_t): boolean;
begin
  return kind = LOAD | kind = VEC;
end;

function is_op(p: packet_t): boolean;
begin
  return !isundefined(p.thread) & !p.ckrd;
end;

-- FPRRD reads FPR 0 and answers on the result port only
function is_reader(p: packet_t): boolean;
begin
  if !is_op(p) then return false; end;
  return program[p.thread][p.index].kind = FPRRD;
end;

function is_writer(p: packet_t): boolean;
begin
  return is_op(p) & !is_reader(p);
end;

function valid_entries(): slot_count_t;
var count: slot_count_t;
begin
  count := 0;
  for e: slot_t do
    if !isundefined(ub[e].thread) then count := count + 1; end;
  end;
  return count;
end;

-- Entry left valid after its retire was dropped, which the core no longer counts
function leaked(e: slot_t): boolean;
begin
  if isundefined(ub[e].thread) then return false; end;
  return program[ub[e].thread][ub[e].data - 1].progress = DONE;
end;

function matches(t: thread_t; tag: tag_t): slot_count_t;
var count: slot_count_t;
begin
  count := 0;
  for e: slot_t do
    if !isundefined(ub[e].thread) & !leaked(e) then
      if ub[e].thread = t & ub[e].tag = tag then count := count + 1; end;
    end;
  end;
  return count;
end;

-- Entries as the core counts them, one for each item written and not committed
function counted_entries(): slot_count_t;
var count: 0..THREADS*ITEMS;
begin
  count := 0;
  for t: thread_t do
    for i: index_t do
      if program[t][i].progress = WRITTEN | program[t][i].progress = RETIRING then
        count := count + 1;
      end;
    end;
  end;
  if count > UB_DEPTH then return UB_DEPTH; end;
  return count;
end;

-- ENTRY AS THE UNIT SEES IT
function bad(e: slot_t): boolean;
begin
  if ub[e].upset = WRITE_FAILED then return !WRITE_STAGE_GOOD_PARITY; end;
  return ub[e].upset != NO_UPSET;
end;

function stored_thread(e: slot_t): thread_t;
begin
  if ub[e].upset = THREAD_UPSET then return 1 - ub[e].thread; end;
  return ub[e].thread;
end;

function stored_reg(e: slot_t): reg_t;
begin
  if ub[e].upset = REG_UPSET then return 1 - ub[e].reg; end;
  return ub[e].reg;
end;

-- A retire takes only entries with good control parity. With one tag per thread an
-- upset tag never equals a live one.
function takes_retire(e: slot_t; t: thread_t; tag: tag_t): boolean;
begin
  if isundefined(ub[e].thread) then return false; end;
  if bad(e) & !OLD_ENTRY_MATCH then return false; end;
  return stored_thread(e) = t & ub[e].upset != TAG_UPSET & ub[e].tag = tag;
end;

function retire_matches(t: thread_t; tag: tag_t): slot_count_t;
var count: slot_count_t;
begin
  count := 0;
  for e: slot_t do
    if takes_retire(e, t, tag) then count := count + 1; end;
  end;
  return count;
end;

function bad_entry_of(t: thread_t): boolean;
begin
  return exists e: slot_t do
    !isundefined(ub[e].thread) & bad(e) & (OLD_ENTRY_MATCH | stored_thread(e) = t)
  end;
end;

function any_bad_entry(): boolean;
begin
  return exists e: slot_t do !isundefined(ub[e].thread) & bad(e) end;
end;

-- Entries as written
function overlay(t: thread_t; r: reg_t; s: slice_t): value_t;
var value: value_t;
begin
  value := checkpoint[t][r][s];
  for a: slot_t do
    for e: slot_t do
      if !isundefined(ub[e].thread) then
        if ub[e].age = a & ub[e].thread = t & ub[e].reg = r & ub[e].mask[s] then
          value := ub[e].data;
        end;
      end;
    end;
  end;
  return value;
end;

-- Youngest item that wrote the slice and was not undone
function golden(t: thread_t; r: reg_t; s: slice_t; done_only: boolean): value_t;
var value: value_t;
begin
  value := 0;
  for i: index_t do
    if !isundefined(program[t][i].kind) then
      if program[t][i].reg = r & writes(program[t][i].kind, s) then
        if program[t][i].progress = DONE
           | (!done_only & (program[t][i].progress = WRITTEN | program[t][i].progress = RETIRING)) then
          value := i + 1;
        end;
      end;
    end;
  end;
  return value;
end;

-- FPR 0 as item i of thread t must read it
function program_value(t: thread_t; i: index_t; s: slice_t): value_t;
var value: value_t;
begin
  value := 0;
  for j: index_t do
    if j < i then
      if program[t][j].reg = 0 & writes(program[t][j].kind, s) then
        value := j + 1;
      end;
    end;
  end;
  return value;
end;

function items_of(t: thread_t): count_t;
begin
  return (t = 0 ? ITEMS : SHORT_ITEMS);
end;

function oldest_open(t: thread_t): index_t;
var from: index_t;
begin
  from := 0;
  for j := ITEMS - 1 to 0 by -1 do
    if j < items_of(t) & program[t][j].progress != DONE then from := j; end;
  end;
  return from;
end;

function all_done(): boolean;
begin
  return forall t: thread_t do
    next_item[t] = items_of(t) & forall i: index_t do i >= items_of(t) | program[t][i].progress = DONE end
  end;
end;

function compl_ready(): boolean;
begin
  if isundefined(pipe[2].thread) then return true; end;
  return !pipe[2].ckrd;
end;

-- The core cannot see a registered flag, so it goes on driving the ports in E.
function running(): boolean;
begin
  return !checkstop & !dropped & isundefined(restore);
end;

-- CORE COUNTING OF ENTRIES
-- Entries in use at the edge that ends cycle now+y, from the writes and frees
-- the core has already scheduled. The valid bits equal the core's own count unless a
-- dropped retire leaves its entry behind, which needs checker 10 masked, so only the 1.4
-- run counts apart.
function occupancy(y: offset_t; extra_op: boolean): slot_count_t;
var count: 0..16;
begin
  count := (MASKED_10 ? counted_entries() : valid_entries());
  for s: stage_t do
    if is_writer(pipe[s]) & 7 - s <= y then count := count + 1; end;
  end;
  if !isundefined(west2.thread) then count := count + 1; end;
  if !isundefined(west1.thread) & y >= 1 then count := count + 1; end;
  if !isundefined(load_hold.thread) & y >= 2 then count := count + 1; end;
  if !isundefined(vec_hold.thread) & y >= 2 then count := count + 1; end;
  if extra_op & y >= 7 then count := count + 1; end;
  if !isundefined(commit2.thread) then count := count - 1; end;
  if !isundefined(commit1.thread) & y >= 1 then count := count - 1; end;
  if !isundefined(compl_hold.thread) & compl_ready() & y >= 2 then
    count := count - 1;
  end;
  if count > UB_DEPTH then return UB_DEPTH; end;
  return count;
end;

function fits(first: offset_t; extra_op: boolean): boolean;
begin
  for y: offset_t do
    if y >= first then
      if occupancy(y, extra_op) >= UB_DEPTH then return false; end;
    end;
  end;
  return true;
end;

-- The tag of item i is free at its write edge once the retire of the last
-- older item with that tag and an entry has been accepted, or is accepted in
-- this cycle. An FPRRD takes no entry.
function tag_free(t: thread_t; i: index_t): boolean;
var holder: index_t;
begin
  undefine holder;
  for j: index_t do
    if j < i & tag_of(j) = tag_of(i) & program[t][j].kind != FPRRD then holder := j; end;
  end;
  if isundefined(holder) then return true; end;
  if program[t][holder].progress = RETIRING | program[t][holder].progress = DONE then
    return true;
  end;
  if !isundefined(compl_hold.thread) & compl_ready() then
    return compl_hold.thread = t & compl_hold.index = holder;
  end;
  return false;
end;

function in_stage(t: thread_t; i: index_t; s: stage_t): boolean;
begin
  if !is_op(pipe[s]) then return false; end;
  return pipe[s].thread = t & pipe[s].index = i;
end;

-- An FPRRD is issued seven cycles after an older operation to its operand and
-- two cycles after an older west transfer to it.
function operand_written(t: thread_t; j: index_t): boolean;
begin
  if program[t][j].progress = UNSENT then return false; end;
  if program[t][j].progress != SENT then return true; end;
  if is_west(program[t][j].kind) then
    if isundefined(west2.thread) then return false; end;
    return west2.thread = t & west2.index = j;
  end;
  return in_stage(t, j, 7);
end;

-- Last stage in which an older reader holds off a west write to its operand. A packet
-- that fails its write-back check is replayed from t+8, so in 1.1 a write in t+7 would
-- survive the recovery.
function reader_end(): stage_t;
begin
  if RELEASE_1_1 & !READERS_AT_AD then return 5; end;
  return 4;
end;

-- Duties for a packet or west transfer, apart from space and tag
function order_ok(t: thread_t; i: index_t; kind: kind_t; r: reg_t): boolean;
begin
  for j: index_t do
    if j < i & program[t][j].reg = r then
      if program[t][j].progress = UNSENT then return false; end;

      -- older operations to the target until their WB cycle
      if is_west(kind) & r = 0 & program[t][j].progress = SENT
         & !is_west(program[t][j].kind) & program[t][j].kind != FPRRD then
        return false;
      end;

      -- older readers until their AD cycle (NR in 1.1)
      if is_west(kind) & program[t][j].kind = FPRRD & !READERS_UNCOUNTED then
        for s: stage_t do
          if s <= reader_end() & in_stage(t, j, s) then return false; end;
        end;
      end;

      if kind = FPRRD & program[t][j].kind != FPRRD then
        if !operand_written(t, j) then return false; end;
      end;
    end;
  end;
  return true;
end;

-- Next writer of thread t, from the head of the discarded work or the program
function next_writer(t: thread_t; var i: index_t): boolean;
begin
  if resend_count > 0 then
    if resend[0].retire | resend[0].item.thread != t then return false; end;
    i := resend[0].item.index;
    return true;
  end;
  if next_item[t] >= items_of(t) then return false; end;
  if program[t][next_item[t]].progress != UNSENT then return false; end;
  i := next_item[t];
  return true;
end;

function kind_fits(t: thread_t; i: index_t; kind: kind_t; r: reg_t): boolean;
begin
  if isundefined(program[t][i].kind) then return true; end;
  return program[t][i].kind = kind & program[t][i].reg = r;
end;

function may_write(t: thread_t; kind: kind_t; r: reg_t): boolean;
var i: index_t;
begin
  if !next_writer(t, i) then return false; end;
  if kind = FPRRD & !FULL_KINDS & (t != 0 | i != 0) then return false; end;
  if !isundefined(load_hold.thread) then
    if load_hold.thread = t & load_hold.index = i then return false; end;
  end;
  if !isundefined(vec_hold.thread) then
    if vec_hold.thread = t & vec_hold.index = i then return false; end;
  end;
  if !kind_fits(t, i, kind, r) then return false; end;
  if !order_ok(t, i, kind, r) then return false; end;
  if kind = FPRRD then return true; end;
  if !tag_free(t, i) then return false; end;
  if is_west(kind) then
    return fits(2, issue_pick = PICK_OP64 | issue_pick = PICK_OP32);
  end;
  return fits(7, false);
end;

function bind(t: thread_t; kind: kind_t; r: reg_t): ref_t;
var i: index_t; ref: ref_t;
begin
  if next_writer(t, i) then
    program[t][i].kind := kind;
    program[t][i].reg := r;
    ref.thread := t;
    ref.index := i;
  end;
  return ref;
end;

-- Oldest item of thread t that the core may retire in this cycle. A west
-- transfer may be retired in its W2 cycle, before its entry is written.
function retire_ready(t: thread_t; i: index_t): boolean;
begin
  if program[t][i].progress = WRITTEN then return true; end;
  if program[t][i].progress = SENT & !isundefined(west2.thread) then
    return west2.thread = t & west2.index = i;
  end;
  return false;
end;

function retirable(t: thread_t; var i: index_t): boolean;
begin
  for j: index_t do
    if program[t][j].progress != RETIRING & program[t][j].progress != DONE then
      i := j;
      return retire_ready(t, j);
    end;
  end;
  return false;
end;

function can_retire(t: thread_t): boolean;
var i: index_t;
begin
  return retirable(t, i);
end;

-- After a rollback of the failed item's own thread the first item of the class is
-- any item, and it disarms the class when it completes.
procedure check_first(t: thread_t; i: index_t; class: class_t);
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

procedure disarm(t: thread_t; i: index_t; class: class_t);
begin
  if armed = class & failed_seen & failed.thread = t & failed.index = i then
    armed := NO_CLASS;
    undefine failed;
    failed_seen := false;
    any_of_class := false;
    if fault = FAULT_REPLAY then fault := FAULT_SPENT; end;
  end;
  if class = RETIRE_ENTRY & extra_armed & extra_seen & extra_failed.thread = t & extra_failed.index = i then
    extra_armed := false;
    undefine extra_failed;
    extra_seen := false;
  end;
end;

-- UPDATE BUFFER
procedure free_slot(e: slot_t);
begin
  for f: slot_t do
    if !isundefined(ub[f].thread) then
      if ub[f].age > ub[e].age then ub[f].age := ub[f].age - 1; end;
    end;
  end;
  undefine ub[e];
end;

procedure write_entry(t: thread_t; i: index_t; upset: upset_t);
var placed: boolean; age: slot_count_t;
begin
  assert matches(t, tag_of(i)) = 0 "tag owned by two entries";
  age := valid_entries();
  assert age < UB_DEPTH "update-buffer overflow";
  placed := false;
  for e: slot_t do
    if !placed & isundefined(ub[e].thread) then
      placed := true;
      ub[e].thread := t;
      ub[e].tag := tag_of(i);
      ub[e].reg := program[t][i].reg;
      for s: slice_t do
        ub[e].mask[s] := writes(program[t][i].kind, s);
      end;
      ub[e].data := i + 1;
      ub[e].age := age;
      ub[e].upset := upset;
    end;
  end;
  program[t][i].progress := WRITTEN;
end;

procedure write_fpr(t: thread_t; i: index_t);
begin
  if program[t][i].reg = 0 then
    for s: slice_t do
      if writes(program[t][i].kind, s) then
        assert fpr[t][s] <= i | fpr[t][s] = CORRUPT "FPR written out of program order";
        fpr[t][s] := i + 1;
      end;
    end;
  end;
end;

-- FPR copy of thread u written with a wrong value by a write that failed its check
procedure spoil_fpr(u: thread_t; t: thread_t; i: index_t);
begin
  if program[t][i].reg = 0 then
    for s: slice_t do
      if writes(program[t][i].kind, s) then
        fpr[u][s] := CORRUPT;
      end;
    end;
  end;
end;

-- RECOVERY
procedure push_resend(t: thread_t; i: index_t; retire: boolean);
begin
  assert resend_count < 2 * ITEMS "resend list too short";
  resend[resend_count].item.thread := t;
  resend[resend_count].item.index := i;
  resend[resend_count].retire := retire;
  resend_count := resend_count + 1;
  if retire then
    if program[t][i].progress = RETIRING then program[t][i].progress := WRITTEN; end;
  else
    program[t][i].progress := UNSENT;
  end;
end;

procedure pop_resend();
begin
  for g: resend_t do
    if g + 1 < resend_count then resend[g] := resend[g + 1]; end;
  end;
  resend_count := resend_count - 1;
  undefine resend[resend_count];
end;

procedure drop_resend_thread(t: thread_t);
var kept: array [resend_t] of resend_entry_t; count: resend_count_t;
begin
  undefine kept;
  count := 0;
  for g: resend_t do
    if g < resend_count then
      if resend[g].item.thread != t then
        kept[count] := resend[g];
        count := count + 1;
      end;
    end;
  end;
  resend := kept;
  resend_count := count;
end;

-- A transfer accepted in E leaves the replay list or the program before it
-- joins the discarded work.
procedure consume(t: thread_t; i: index_t; retire: boolean;
                  var earlier: array [resend_t] of resend_entry_t; var earlier_count: resend_count_t);
begin
  if earlier_count > 0 then
    if earlier[0].item.thread = t & earlier[0].item.index = i & earlier[0].retire = retire then
      for g: resend_t do
        if g + 1 < earlier_count then earlier[g] := earlier[g + 1]; end;
      end;
      earlier_count := earlier_count - 1;
      undefine earlier[earlier_count];
      return;
    end;
  end;
  if !retire then
    next_item[t] := next_item[t] + 1;
  end;
end;

procedure roll_back(t: thread_t; from: index_t);
begin
  rollback_thread := t;
  for e: slot_t do
    if !isundefined(ub[e].thread) then
      if stored_thread(e) = t | (OLD_ENTRY_MATCH & bad(e)) then free_slot(e); end;
    end;
  end;
  drop_resend_thread(t);
  for j: index_t do
    if j >= from then
      assert program[t][j].progress != DONE | program[t][j].kind = FPRRD "rollback undoes a written retire";
      program[t][j].progress := UNSENT;
    else
      assert program[t][j].progress = DONE "rollback leaves an older retire unwritten";
    end;
  end;
  next_item[t] := from;
  stale[t] := false;
end;

procedure start_recovery(issued: boolean; west_accepted: boolean; west_ref: ref_t; retired: boolean);
var t: thread_t; i: index_t; issued_index: index_t; earlier: array [resend_t] of resend_entry_t; earlier_count: resend_count_t;
    bad_thread: thread_t; from: index_t;
begin
  -- second failure
  if armed != NO_CLASS | extra_armed then
    checkstop := true;
    stop := SECOND_FAILURE;
    undefine flag;
    undefine wb_failed;
    return;
  end;

  if issued & issue_pick != PICK_CKRD then
    assert next_writer(issue_thread, issued_index) "issued packet lost";
  end;

  -- Discarded work, oldest first. In one cycle a retire goes ahead of a west
  -- transfer, and a west transfer ahead of a packet. Work still waiting from
  -- an earlier replay is younger than all of it.
  earlier := resend;
  earlier_count := resend_count;
  undefine resend;
  resend_count := 0;
  if !isundefined(wb_failed.thread) then
    push_resend(wb_failed.thread, wb_failed.index, false);
    undefine wb_failed;
  end;
  for back := 7 to 0 by -1 do
    if back = 2 & !isundefined(commit2.thread) then
      push_resend(commit2.thread, commit2.index, true);
    end;
    if back = 1 & !isundefined(commit1.thread) then
      push_resend(commit1.thread, commit1.index, true);
    end;
    if back = 0 & retired then
      consume(compl_hold.thread, compl_hold.index, true, earlier, earlier_count);
      push_resend(compl_hold.thread, compl_hold.index, true);
    end;
    if back = 2 & !isundefined(west2.thread) then
      push_resend(west2.thread, west2.index, false);
    end;
    if back = 1 & !isundefined(west1.thread) then
      push_resend(west1.thread, west1.index, false);
    end;
    if back = 0 & west_accepted then
      consume(west_ref.thread, west_ref.index, false, earlier, earlier_count);
      push_resend(west_ref.thread, west_ref.index, false);
    end;
    if back >= 1 then
      if is_op(pipe[back]) then
        push_resend(pipe[back].thread, pipe[back].index, false);
      end;
    end;
    if back = 0 & issued & issue_pick != PICK_CKRD then
      i := issued_index;
      consume(issue_thread, i, false, earlier, earlier_count);
      push_resend(issue_thread, i, false);
    end;
  end;
  for g: resend_t do
    if g < earlier_count then
      assert resend_count < 2 * ITEMS "resend list too short";
      resend[resend_count] := earlier[g];
      resend_count := resend_count + 1;
    end;
  end;
  undefine pipe;
  undefine west1;
  undefine west2;
  undefine commit1;
  undefine commit2;
  undefine commit2_data;

  -- rollback for an entry error
  if flag.class = RETIRE_ENTRY then
    roll_back(flag.item.thread, flag.item.index);
  end;

  -- A write-stage failure rolls back the transfer's thread from its oldest item not
  -- committed, which drops the failing entry
  if flag.class = WRITE_STAGE then
    from := oldest_open(flag.item.thread);
    if !WRITE_STAGE_NO_ROLLBACK then
      roll_back(flag.item.thread, from);
    end;
  end;

  -- A recovery for another cause also rolls back the one thread with bad entries,
  -- from its oldest item not yet committed
  undefine bad_thread;
  for e: slot_t do
    if !isundefined(ub[e].thread) then
      if bad(e) then bad_thread := ub[e].thread; end;
    end;
  end;
  if flag.class != RETIRE_ENTRY & flag.class != WRITE_STAGE & !OLD_RESTORE & !MASKED_10
     & !isundefined(bad_thread) then
    extra_armed := true;
    extra_failed.thread := bad_thread;
    extra_failed.index := oldest_open(bad_thread);
    extra_seen := false;
    any_of_class := flag.item.thread = bad_thread;
    roll_back(bad_thread, extra_failed.index);
  end;

  armed := flag.class;
  failed := flag.item;
  if flag.class = WRITE_STAGE then
    armed := RETIRE_ENTRY;
    failed.index := from;
  end;
  failed_seen := false;
  if fault = FAULT_ACTIVE then
    fault := FAULT_REPLAY;
    fault_class := NO_CLASS;
  end;
  undefine flag;
  restore := 1;
  alone := NEXT_ALONE;
  undefine alone_ref;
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
  undefine resend;
  resend_count := 0;
  undefine load_hold;
  undefine vec_hold;
  undefine compl_hold;
  ckrd_left := true;
  step := STEP_ISSUE;
  issue_pick := PICK_NONE;
  undefine issue_thread;
  for c: class_t do fault_pick[c] := false; end;
  undefine pipe;
  undefine west1;
  undefine west2;
  west_ready_vec := false;
  undefine commit1;
  undefine commit2;
  undefine commit2_data;
  undefine ub;
  undefine flag;
  undefine restore;
  undefine rollback_thread;
  checkstop := false;
  extra_armed := false;
  undefine extra_failed;
  extra_seen := false;
  any_of_class := false;
  events := 0;
  for t: thread_t do stale[t] := false; end;
  stop := NO_STOP;
  upset_pick := NO_UPSET;
  upset_west := false;
  order_pick := false;
  alone := FREE;
  undefine alone_ref;
  armed := NO_CLASS;
  undefine failed;
  failed_seen := false;
  fault := FAULT_UNUSED;
  fault_class := NO_CLASS;
  write_fail := NO_FAIL;
  commit_pick := false;
  undefine wb_failed;
  for t: thread_t do lost[t] := false; end;
  dropped := false;
end;

startstate "reset"
  startup();
end;

-- FAULTS
-- The first fault may hit any one transfer. A fault on packets may go on to
-- hit later packets until the hold, as a bad FPR does for every reader. While
-- recovery is armed one more fault may hit any transfer. An upset counts as a
-- first fault of no class, and one fault may follow it while an entry is bad.
-- In 1.1 an upset that the write-back or write-stage check finds is a fault too.
-- With checker 10 masked the first event is a masked write-stage failure or an entry
-- upset, and one fault of another checker may follow at any time.
function may_fault(class: class_t): boolean;
begin
  if MASKED_10 & (class = RETIRE_ENTRY | class = WRITE_STAGE) then return false; end;
  if fault = FAULT_UNUSED then return !MASKED_10; end;
  if fault = FAULT_ACTIVE then
    return (FAULT_ON_DISCARDED & class = PACKET & fault_class = PACKET)
           | (fault_class = NO_CLASS & !SINGLE_FAULT & (MASKED_10 | any_bad_entry()));
  end;
  return fault = FAULT_REPLAY & events = 1 & !SINGLE_FAULT;
end;

procedure take_fault(class: class_t);
begin
  fault_pick[class] := true;
  if fault = FAULT_REPLAY | (fault = FAULT_ACTIVE & fault_class = NO_CLASS) then
    events := events + 1;
  end;
  if fault = FAULT_UNUSED then
    events := 1;
    fault := FAULT_ACTIVE;
  end;
  if fault = FAULT_ACTIVE & fault_class = NO_CLASS then
    fault_class := class;
  end;
end;

function may_upset(): boolean;
begin
  return fault = FAULT_UNUSED & isundefined(restore) & isundefined(flag.class);
end;

procedure start_upset();
begin
  events := 1;
  fault := FAULT_ACTIVE;
  fault_class := NO_CLASS;
end;

-- CORE: ISSUE PORT
ruleset t: thread_t; pick: issue_pick_t; bad: boolean do
  rule "core drives issue port"
    step = STEP_ISSUE & running() & alone != ALONE & pick != PICK_NONE
    & (!bad | (pick != PICK_CKRD & may_fault(PACKET)))
    & (pick = PICK_CKRD -> (ckrd_left & resend_count = 0))
    & (pick = PICK_OP64 -> may_write(t, OP64, 0))
    & (pick = PICK_OP32 -> (FULL_KINDS & may_write(t, OP32, 0)))
    & (pick = PICK_FPRRD -> may_write(t, FPRRD, 0))
  ==>
  var ref: ref_t;
  begin
    issue_pick := pick;
    issue_thread := t;
    if pick = PICK_OP64 then ref := bind(t, OP64, 0); end;
    if pick = PICK_OP32 then ref := bind(t, OP32, 0); end;
    if pick = PICK_FPRRD then ref := bind(t, FPRRD, 0); end;
    if bad then take_fault(PACKET); end;
    step := STEP_LOAD;
  end;
endruleset;

rule "core leaves issue port idle"
  step = STEP_ISSUE
==>
begin
  step := STEP_LOAD;
end;

-- CORE: WEST PORTS
ruleset t: thread_t do
  rule "core raises load valid"
    step = STEP_LOAD & running() & isundefined(load_hold.thread) & may_write(t, LOAD, 0)
    & (isundefined(vec_hold.thread) | vec_hold.thread != t)
  ==>
  begin
    load_hold := bind(t, LOAD, 0);
    step := STEP_VEC;
  end;
endruleset;

rule "core keeps load port"
  step = STEP_LOAD
==>
begin
  step := STEP_VEC;
end;

ruleset t: thread_t; r: reg_t do
  rule "core raises vector valid"
    step = STEP_VEC & running() & isundefined(vec_hold.thread) & may_write(t, VEC, r)
    & (r = 0 | FULL_KINDS)
    & (isundefined(load_hold.thread) | load_hold.thread != t)
  ==>
  begin
    vec_hold := bind(t, VEC, r);
    step := STEP_RETIRE;
  end;
endruleset;

rule "core keeps vector port"
  step = STEP_VEC
==>
begin
  step := STEP_RETIRE;
end;

-- CORE: COMPLETION PORT
ruleset t: thread_t do
  rule "core raises completion valid"
    step = STEP_RETIRE & running() & isundefined(compl_hold.thread)
    & (resend_count = 0 -> can_retire(t))
    & (resend_count > 0 -> (resend[0].retire & resend[0].item.thread = t
                            & retire_ready(t, resend[0].item.index)))
  ==>
  var i: index_t;
  begin
    if resend_count > 0 then
      compl_hold := resend[0].item;
    else
      assert retirable(t, i) "nothing to retire";
      compl_hold.thread := t;
      compl_hold.index := i;
    end;
    step := STEP_CLOCK;
  end;
endruleset;

rule "core keeps completion port"
  step = STEP_RETIRE
==>
begin
  step := STEP_CLOCK;
end;

function fault_this_cycle(): boolean;
begin
  return exists c: class_t do fault_pick[c] end;
end;

-- Faults on the west and completion transfers of this cycle
ruleset class: class_t do
  rule "fault on a transfer"
    step = STEP_CLOCK & running() & !fault_pick[class] & may_fault(class)
    & ((class = LOAD_PORT & !isundefined(load_hold.thread) & !west_ready_vec)
       | (class = VEC_PORT & !isundefined(vec_hold.thread) & west_ready_vec)
       | ((class = RETIRE_PORT | class = RETIRE_ENTRY)
          & !isundefined(compl_hold.thread) & compl_ready()))
    & !fault_this_cycle()
  ==>
  begin
    take_fault(class);
  end;
endruleset;

-- Upsets of the CK result or WB register, found by the write-back check of the packet in WB
rule "write-back check fails"
  RELEASE_1_1 & step = STEP_CLOCK & running() & isundefined(flag.class)
  & is_op(pipe[7]) & !fault_this_cycle() & may_fault(WRITE_BACK)
==>
begin
  take_fault(WRITE_BACK);
end;

-- Upsets of the west write stage, found by its check. A flipped data bit spoils the FPR
-- copy of the transfer's thread, and a flipped first thread copy that of the other thread.
-- With checker 10 masked there is no flag, and the run takes that case only as the first
-- event and with a data bit.
ruleset fail: write_fail_t do
  rule "write-stage check fails"
    RELEASE_1_1 & step = STEP_CLOCK & running() & isundefined(flag.class) & fail != NO_FAIL
    & !isundefined(west2.thread) & !fault_this_cycle()
    & (MASKED_10 ? (fail = FAIL_MASKED & fault = FAULT_UNUSED)
                 : (may_fault(WRITE_STAGE) & (fail = FAIL_MASKED -> fault = FAULT_UNUSED)))
  ==>
  begin
    if MASKED_10 then
      fault_pick[WRITE_STAGE] := true;
      start_upset();
    else
      take_fault(WRITE_STAGE);
    end;
    write_fail := fail;
  end;
endruleset;

-- UPSETS
-- One flipped bit in the tag or register field of the entry written in this cycle, the
-- earliest that it can matter. The thread is held three times and voted, so a flipped
-- copy changes nothing and only the old rule has that upset.
ruleset kind: upset_t; west: boolean do
  rule "upset of the entry written in this cycle"
    step = STEP_CLOCK & !checkstop & may_upset() & upset_pick = NO_UPSET
    & kind != NO_UPSET & kind != WRITE_FAILED
    & (kind != THREAD_UPSET | OLD_ENTRY_MATCH)
    & (west -> !isundefined(west2.thread)) & (!west -> is_writer(pipe[7]))
  ==>
  begin
    upset_pick := kind;
    upset_west := west;
    start_upset();
  end;
endruleset;

-- A flipped bit of the write-order mask, or of a field it is built from, shows a
-- conflict to the load or vector result to FPR 0 accepted in this cycle
rule "upset of the write-order mask"
  step = STEP_CLOCK & !checkstop & may_upset() & !order_pick & !MASKED_10
  & !fault_pick[LOAD_PORT] & !fault_pick[VEC_PORT]
  & ((!isundefined(load_hold.thread) & !west_ready_vec)
     | (!isundefined(vec_hold.thread) & west_ready_vec & program[vec_hold.thread][vec_hold.index].reg = 0))
==>
begin
  order_pick := true;
  start_upset();
end;

-- A flipped bit of the commit register. Its check bits make it a correctable word, and
-- thread, register and mask are voted, so only the old register writes it wrongly.
rule "upset of the commit register"
  RELEASE_1_1 & step = STEP_CLOCK & !checkstop & may_upset() & !commit_pick & !MASKED_10
  & !isundefined(commit2.thread)
==>
begin
  commit_pick := true;
  start_upset();
end;

-- CLOCK
rule "clock"
  step = STEP_CLOCK & !checkstop & !dropped
==>
var
  issued: boolean;
  load_go: boolean;
  vec_go: boolean;
  retired: boolean;
  west_ref: ref_t;
  new_flag: flag_t;
  freed: slot_t;
  t: thread_t;
  i: index_t;
  e: slot_t;
  wb_fpr: boolean;
  faulty_check: boolean;
  count: slot_count_t;
  hit_bad: boolean;
  wb_slot: boolean;
begin
  -- handshakes of this cycle
  issued := issue_pick != PICK_NONE;
  load_go := !isundefined(load_hold.thread) & !west_ready_vec & isundefined(restore);
  vec_go := !isundefined(vec_hold.thread) & west_ready_vec & isundefined(restore);
  retired := !isundefined(compl_hold.thread) & compl_ready() & isundefined(restore);
  undefine west_ref;
  if load_go then west_ref := load_hold; end;
  if vec_go then west_ref := vec_hold; end;

  if !isundefined(restore) then
    -- RESTORE
    -- Address 0 is read in E and FPR 0 of both threads is written at the end of E+2 from
    -- the youngest entry of each slice, whose parity is checked.
    if restore = 2 then
      for u: thread_t do
        for s: slice_t do
          fpr[u][s] := checkpoint[u][0][s];
          undefine e;
          for a: slot_t do
            for f: slot_t do
              if !isundefined(ub[f].thread) then
                if ub[f].age = a & stored_thread(f) = u & stored_reg(f) = 0 & ub[f].mask[s] then
                  fpr[u][s] := ub[f].data;
                  e := f;
                end;
              end;
            end;
          end;
          if !isundefined(e) & !checkstop then
            if bad(e) then
              checkstop := true;
              if MASKED_10 & !leaked(e) then
                stop := MASKED_ENTRY_STOP;
              elsif !isundefined(rollback_thread) & ub[e].thread != rollback_thread then
                stop := OTHER_THREAD_STOP;
              else
                stop := RESTORE_STOP;
              end;
            end;
          end;
        end;
      end;
      for f: slot_t do
        if !isundefined(ub[f].thread) then
          if bad(f) then stale[ub[f].thread] := true; end;
        end;
      end;
    end;
    if restore = RESTORE_CYCLES then
      undefine restore;
      undefine rollback_thread;
    else
      restore := restore + 1;
    end;

  elsif !isundefined(flag.class) then
    -- CYCLE E
    -- Transfers accepted in E are discarded with the rest. A valid that was
    -- not accepted is dropped and presented again after the discarded work.
    faulty_check := false;
    if FLAGS_IN_HOLD & !isundefined(pipe[6].thread) then
      if pipe[6].fault then
        faulty_check := true;
        new_flag.class := PACKET;
        new_flag.item.thread := pipe[6].thread;
        new_flag.item.index := pipe[6].index;
      end;
    end;
    start_recovery(issued, load_go | vec_go, west_ref, retired);
    if faulty_check & !checkstop then
      flag := new_flag;
    end;
    if load_go | !HOLD_THROUGH_RECOVERY then undefine load_hold; end;
    if vec_go | !HOLD_THROUGH_RECOVERY then undefine vec_hold; end;
    if retired | !HOLD_THROUGH_RECOVERY then undefine compl_hold; end;

  else
    -- WRITE ORDER CHECK AT THE WEST PORTS
    if load_go | vec_go then
      t := west_ref.thread;
      i := west_ref.index;
      if program[t][i].reg = 0 then
        for s: stage_t do
          if is_writer(pipe[s]) then
            assert !(pipe[s].thread = t & program[t][pipe[s].index].reg = 0) "write-order violation";
          end;
          if is_reader(pipe[s]) & s <= reader_end() & !READERS_UNCOUNTED then
            assert pipe[s].thread != t "write-order violation";
          end;
        end;
      end;
    end;

    -- RF: operand read
    if is_reader(pipe[1]) then
      t := pipe[1].thread;
      i := pipe[1].index;
      for s: slice_t do
        assert fpr[t][s] = program_value(t, i, s) "operand read out of program order";
      end;
    end;

    -- C2: checkpoint write, free at the end of the cycle
    undefine new_flag;
    undefine freed;
    if !isundefined(commit2.thread) then
      t := commit2.thread;
      i := commit2.index;
      assert forall j: index_t do j >= i | program[t][j].progress = DONE end "retire out of program order";
      if !isundefined(pipe[4].thread) then
        assert !(pipe[4].ckrd & pipe[4].thread = t) "checkpoint read meets commit write";
      end;
      if commit2.drop then
        -- retire_drop: every entry with bad control parity reads as free from here on
        -- and is cleared at the end of C2
        lost[t] := true;
        if !DROP_LEAKS then
          for f: slot_t do
            if !isundefined(ub[f].thread) then
              if bad(f) then free_slot(f); end;
            end;
          end;
        end;
      elsif FREE_AT_C1 then
        for s: slice_t do
          if commit2_data.mask[s] then
            checkpoint[t][commit2_data.reg][s] := commit2_data.data;
          end;
        end;
      else
        e := commit2.slot;
        assert !isundefined(ub[e].thread) "commit of a free entry";
        assert ub[e].thread = t & ub[e].data = i + 1 "commit of another item";
        assert ub[e].upset != WRITE_FAILED "commit of an entry that failed its write-stage check";
        for s: slice_t do
          if ub[e].mask[s] then
            checkpoint[t][ub[e].reg][s] := (commit_pick & OLD_COMMIT_REGISTER ? CORRUPT : ub[e].data);
          end;
        end;
        freed := e;
      end;
      program[t][i].progress := DONE;
      disarm(t, i, RETIRE_PORT);
      disarm(t, i, RETIRE_ENTRY);
    end;

    -- C1: match and parity
    -- A retire that matches two entries, or none while an entry of its thread is bad,
    -- is an update-buffer parity error. One that matches none otherwise is a protocol
    -- error.
    if !isundefined(commit1.thread) then
      t := commit1.thread;
      i := commit1.index;
      for f: slot_t do
        if takes_retire(f, t, tag_of(i)) then
          commit1.slot := f;
        end;
      end;
      count := retire_matches(t, tag_of(i));
      hit_bad := exists f: slot_t do takes_retire(f, t, tag_of(i)) & bad(f) end;
      if commit1.fault = NO_CLASS then
        if MASKED_10 & count = 0 & bad_entry_of(t) then
          commit1.drop := true;
        elsif lost[t] & count = 0 & bad_entry_of(t) then
          -- With checker 10 masked the retire is dropped, and the run ends there
          dropped := true;
        elsif count > 1 | hit_bad | (count = 0 & bad_entry_of(t)) then
          commit1.fault := RETIRE_ENTRY;
        elsif count = 0 then
          checkstop := true;
          stop := PROTOCOL_STOP;
        end;
      end;
      if commit1.fault != NO_CLASS then
        new_flag.class := commit1.fault;
        new_flag.item.thread := t;
        new_flag.item.index := i;
      end;
    end;

    -- frees come ahead of the writes at one edge
    if !isundefined(freed) then
      free_slot(freed);
    end;
    if FREE_AT_C1 & !isundefined(commit1.thread) then
      commit2_data := ub[commit1.slot];
      free_slot(commit1.slot);
    end;

    -- WB
    -- A packet that fails the write-back check still writes its FPR copy and takes a
    -- slot at this edge, but its entry stays invalid.
    wb_fpr := false;
    wb_slot := false;
    if is_writer(pipe[7]) then
      t := pipe[7].thread;
      i := pipe[7].index;
      if fault_pick[WRITE_BACK] & !NO_WRITE_BACK_CHECK then
        assert valid_entries() < UB_DEPTH "update-buffer overflow";
        write_fpr(t, i);
        spoil_fpr(t, t, i);
        wb_slot := true;
      else
        write_entry(t, i, (upset_west ? NO_UPSET : upset_pick));
        write_fpr(t, i);
        if fault_pick[WRITE_BACK] then spoil_fpr(t, t, i); end;
        disarm(t, i, PACKET);
      end;
      wb_fpr := true;
    end;
    if is_reader(pipe[7]) & !fault_pick[WRITE_BACK] then
      t := pipe[7].thread;
      i := pipe[7].index;
      program[t][i].progress := DONE;
      disarm(t, i, PACKET);
    end;
    if fault_pick[WRITE_BACK] & !NO_WRITE_BACK_CHECK then
      wb_failed.thread := pipe[7].thread;
      wb_failed.index := pipe[7].index;
    end;
    if !isundefined(pipe[7].thread) & alone = ALONE then
      if pipe[7].thread = alone_ref.thread & pipe[7].ckrd = alone_ref.ckrd
         & (pipe[7].ckrd | pipe[7].index = alone_ref.index) then
        alone := FREE;
        undefine alone_ref;
      end;
    end;

    -- W2
    if !isundefined(west2.thread) then
      t := west2.thread;
      i := west2.index;
      if wb_fpr & program[t][i].reg = 0 then
        assert pipe[7].thread != t "WB and west write meet on one FPR";
      end;
      if wb_slot then
        assert valid_entries() + 1 < UB_DEPTH "update-buffer overflow";
      end;
      if write_fail = NO_FAIL then
        write_entry(t, i, (upset_west ? upset_pick : NO_UPSET));
        write_fpr(t, i);
      else
        -- the failing write is made, with inverted control parity in the entry
        write_entry(t, i, WRITE_FAILED);
        if write_fail = FAIL_THREAD then
          spoil_fpr(1 - t, t, i);
        else
          write_fpr(t, i);
          spoil_fpr(t, t, i);
        end;
        if write_fail = FAIL_MASKED then lost[t] := true; end;
      end;
      if west2.conflict then
        checkstop := true;
        stop := PROTOCOL_STOP;
      end;
      if program[t][i].kind = LOAD then
        disarm(t, i, LOAD_PORT);
      else
        disarm(t, i, VEC_PORT);
      end;
    end;

    -- flags registered at the end of the cycle
    if !isundefined(pipe[6].thread) then
      if pipe[6].fault then
        new_flag.class := PACKET;
        new_flag.item.thread := pipe[6].thread;
        new_flag.item.index := pipe[6].index;
      end;
    end;
    if !isundefined(west1.thread) then
      if west1.fault then
        if program[west1.thread][west1.index].kind = LOAD then
          new_flag.class := LOAD_PORT;
        else
          new_flag.class := VEC_PORT;
        end;
        new_flag.item.thread := west1.thread;
        new_flag.item.index := west1.index;
      end;
    end;

    -- The write-back check is named ahead of packets and west ports, but not of a
    -- retire. A write-stage failure takes the rollback.
    if !isundefined(wb_failed.thread) then
      if isundefined(new_flag.class) | (new_flag.class != RETIRE_PORT & new_flag.class != RETIRE_ENTRY) then
        new_flag.class := PACKET;
        new_flag.item := wb_failed;
      end;
    end;
    if write_fail = FAIL_DATA | write_fail = FAIL_THREAD then
      new_flag.class := WRITE_STAGE;
      new_flag.item.thread := west2.thread;
      new_flag.item.index := west2.index;
    end;
    flag := new_flag;

    -- advance
    for s := 7 to 2 by -1 do
      pipe[s] := pipe[s - 1];
    end;
    undefine pipe[1];
    west2 := west1;
    undefine west1;
    commit2 := commit1;
    undefine commit1;

    -- accept
    if issued then
      pipe[1].thread := issue_thread;
      pipe[1].ckrd := issue_pick = PICK_CKRD;
      pipe[1].fault := fault_pick[PACKET];
      if issue_pick = PICK_CKRD then
        ckrd_left := false;
      else
        assert next_writer(issue_thread, i) "issue without a writer";
        pipe[1].index := i;
        check_first(issue_thread, i, PACKET);
      end;
      if alone = NEXT_ALONE then
        alone := ALONE;
        alone_ref := pipe[1];
        alone_ref.fault := false;
      end;
      if issue_pick != PICK_CKRD then
        if resend_count > 0 then
          assert !resend[0].retire & resend[0].item.thread = issue_thread & resend[0].item.index = i "issue out of order";
          pop_resend();
        else
          next_item[issue_thread] := next_item[issue_thread] + 1;
        end;
        program[issue_thread][i].progress := SENT;
      end;
    end;
    if load_go | vec_go then
      west1.thread := west_ref.thread;
      west1.index := west_ref.index;
      west1.fault := (load_go & fault_pick[LOAD_PORT]) | (vec_go & fault_pick[VEC_PORT])
                     | (order_pick & !OLD_ORDER_CHECK);
      west1.conflict := order_pick & OLD_ORDER_CHECK;
      if load_go then
        check_first(west_ref.thread, west_ref.index, LOAD_PORT);
      else
        check_first(west_ref.thread, west_ref.index, VEC_PORT);
      end;
      if resend_count > 0 then
        assert !resend[0].retire & resend[0].item = west_ref "west transfer out of order";
        pop_resend();
      else
        next_item[west_ref.thread] := next_item[west_ref.thread] + 1;
      end;
      program[west_ref.thread][west_ref.index].progress := SENT;
    end;
    if retired then
      commit1.thread := compl_hold.thread;
      commit1.index := compl_hold.index;
      commit1.fault := NO_CLASS;
      commit1.drop := false;
      if fault_pick[RETIRE_PORT] then commit1.fault := RETIRE_PORT; end;
      if fault_pick[RETIRE_ENTRY] then commit1.fault := RETIRE_ENTRY; end;
      check_first(compl_hold.thread, compl_hold.index, RETIRE_PORT);
      if armed = RETIRE_ENTRY then
        if compl_hold.thread = failed.thread then
          check_first(compl_hold.thread, compl_hold.index, RETIRE_ENTRY);
        end;
      end;
      if extra_armed & !extra_seen & compl_hold.thread = extra_failed.thread then
        extra_seen := true;
        assert compl_hold.index = extra_failed.index "replay does not start with the oldest item of the rolled-back thread";
      end;
      if resend_count > 0 then
        assert resend[0].retire & resend[0].item = compl_hold "retire out of order";
        pop_resend();
      end;
      program[compl_hold.thread][compl_hold.index].progress := RETIRING;
    end;

    -- west ready moves to the port that waited
    if !isundefined(load_hold.thread) & !isundefined(vec_hold.thread) then
      west_ready_vec := !west_ready_vec;
    elsif !isundefined(load_hold.thread) then
      west_ready_vec := false;
    elsif !isundefined(vec_hold.thread) then
      west_ready_vec := true;
    end;
    if load_go then undefine load_hold; end;
    if vec_go then undefine vec_hold; end;
    if retired then undefine compl_hold; end;
  end;

  issue_pick := PICK_NONE;
  undefine issue_thread;
  for c: class_t do fault_pick[c] := false; end;
  upset_pick := NO_UPSET;
  upset_west := false;
  order_pick := false;
  write_fail := NO_FAIL;
  commit_pick := false;
  step := STEP_ISSUE;
end;

rule "checkstopped"
  (checkstop | dropped) & step = STEP_CLOCK
==>
begin
end;

-- PROPERTIES
invariant "each entry owned by one item"
  forall t: thread_t do forall i: index_t do
    (program[t][i].progress = WRITTEN | program[t][i].progress = RETIRING) & !checkstop
      -> exists e: slot_t do !isundefined(ub[e].thread) & ub[e].thread = t & ub[e].tag = tag_of(i) & ub[e].data = i + 1 end
  end end;

-- A bad entry whose upset register keeps it out of the overlay leaves its thread's FPR
-- stale until the retire of that entry rolls the thread back. A write that fails its
-- write-back or write-stage check spoils an FPR copy until the restore, and one under a
-- masked checker 10 for good.
function spoiled(): boolean;
begin
  if isundefined(flag.class) then return false; end;
  return flag.class = WRITE_STAGE | !isundefined(wb_failed.thread);
end;

invariant "FPR copy equals the architected state"
  (!checkstop & (isundefined(restore) | restore > 2) & !spoiled()) ->
  forall t: thread_t do (!stale[t] & !lost[t]) -> forall s: slice_t do fpr[t][s] = golden(t, 0, s, false) end end;

invariant "a stale FPR copy only after two faults"
  forall t: thread_t do stale[t] -> events = 2 end;

-- The item of a dropped retire never reaches the checkpoint, so with checker 10 masked
-- a thread that lost a write is left out.
invariant "checkpoint with entries equals the architected state"
  !checkstop ->
  forall t: thread_t do (!MASKED_10 | !lost[t]) -> forall r: reg_t do forall s: slice_t do
    overlay(t, r, s) = golden(t, r, s, false)
  end end end;

invariant "checkpoint equals the retired program"
  forall t: thread_t do (!MASKED_10 | !lost[t]) -> forall r: reg_t do forall s: slice_t do
    checkpoint[t][r][s] = golden(t, r, s, true)
  end end end;

invariant "no checkstop on a single fault or upset"
  checkstop -> events = 2;

-- With checker 10 masked a restore between a bad entry's write and its retire meets it
invariant "checkstop only on a second failure or a bad entry of the other thread"
  checkstop -> (stop = SECOND_FAILURE | stop = OTHER_THREAD_STOP | stop = MASKED_ENTRY_STOP);

invariant "armed until the failed item completes"
  (armed != NO_CLASS & isundefined(restore)) -> !isundefined(failed.thread);

liveness "every item retires or the unit checkstops"
  checkstop | dropped | all_done();
