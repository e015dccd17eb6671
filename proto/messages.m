-- Fujairah-ITS residency messages

const
  CREDITS: 2;
  RES_DEPTH: 3;

  -- Select one removed rule by number to reproduce its counterexample (0 runs
  -- the specification as amended).
  FAULT: 0;
  F_DRAIN_LITERAL: 1;
  F_ABORT_CLEARS: 2;
  F_SYNC_BLOCKS_DOORBELL: 3;
  F_WRITE_WITH_READS: 4;
  F_STALE_AWAITED_SET: 5;
  F_NO_AWAITED_BYTE: 6;
  F_LATE_DOORBELL: 7;
  F_RES_CLOSED_IN_DRAIN: 8;
  F_KEEP_CLEAN_LINES: 9;
  F_EARLY_RESIDENT_ACK: 10;

type
  Intid: 0..1;
  Redist: 0..1;
  Credit: 0..CREDITS;

  MsgKind: enum { M_INTERRUPT, M_DOORBELL, M_DESCHED_ACK, M_RESIDENT_ACK };
  Msg: record
    kind: MsgKind;
    intid: Intid;
  end;
  Channel: record
    count: 0..CREDITS;
    entry: array [0..CREDITS-1] of Msg;
  end;

  UpdateKind: enum { U_RESIDENT, U_DESCHEDULED, U_TABLE_WRITTEN };
  Update: record
    kind: UpdateKind;
    redist: Redist;
  end;

  VpeEntry: record
    resident: boolean;
    rung: boolean;
    awaited: boolean;
    redist: Redist;
  end;

  TransPhase: enum { T_IDLE, T_LOOKUP, T_WALK, T_WALKED, T_DISCARD };
  Trans: record
    phase: TransPhase;
    entry: VpeEntry;
  end;

  Job: enum { J_RESIDENT, J_DESCHEDULED, J_TABLE_WRITTEN, J_DOORBELL };
  CmdPhase: enum { C_IDLE, C_WRITE, C_WRITE_WAIT, C_FLUSH, C_MESSAGE };
  HeldCmd: enum { H_NONE, H_INVALIDATE, H_SYNC };

  Owner: enum { O_FREE, O_VPE, O_OTHER };
  LineState: enum {
    L_AWAITED, L_TO_FETCH, L_FETCHING, L_CLEAN, L_DIRTY, L_WRITING
  };
  WritePurpose: enum { W_EVICT, W_FLUSH, W_DRAIN };
  Bits: array [Intid] of boolean;

  RedistState: enum {
    R_IDLE, R_WAIT_RESIDENT_ACK, R_RESIDENT, R_WAIT_BOTH_ACKS,
    R_WAIT_DESCHED_ACK, R_WRITING, R_WRITTEN
  };

  Bist: enum { B_OFF, B_DRAIN, B_ACTIVE };

var
  -- memory
  mem_vpe: VpeEntry;
  mem_table: Bits;

  -- slice: residency cache and translations
  rc_valid: boolean;
  rc_entry: VpeEntry;
  trans: array [Intid] of Trans;

  -- slice: command unit
  phase: CmdPhase;
  job: Job;
  job_redist: Redist;
  res_full: boolean;
  res_held: Update;
  db_held: boolean;
  cmd_held: HeldCmd;
  sync_wait: boolean;
  message: Msg;
  message_to: Redist;

  -- slice: pending buffer
  pend_full: boolean;
  pend_intid: Intid;
  pend_awaited: boolean;
  owner: Owner;
  line: LineState;
  mask: Bits;
  data: Bits;
  performed: boolean;
  fetched: Bits;
  purpose: WritePurpose;
  flush_active: boolean;

  -- slice: forward credits and BIST
  credits: Credit;
  bist: Bist;
  bist_stoppable: boolean;

  -- links
  fwd: array [Redist] of Channel;
  res_link: record
    count: 0..RES_DEPTH;
    entry: array [0..RES_DEPTH-1] of Update;
  end;

  -- redistributors
  rd: array [Redist] of RedistState;
  rd_pending: array [Redist] of Bits;

  -- ghosts
  raised: Bits;
  pended_in_period: boolean;
  doorbell_in_period: boolean;

-- Link helpers

procedure SendForward(target: Redist; kind: MsgKind; intid: Intid);
begin
  assert "forward message without a credit" credits > 0;
  credits := credits - 1;
  fwd[target].entry[fwd[target].count].kind := kind;
  if kind = M_INTERRUPT then
    fwd[target].entry[fwd[target].count].intid := intid;
  end;
  fwd[target].count := fwd[target].count + 1;
end;

procedure PopForward(r: Redist);
begin
  for k: 0..CREDITS-2 do
    fwd[r].entry[k] := fwd[r].entry[k+1];
  end;
  undefine fwd[r].entry[CREDITS-1];
  fwd[r].count := fwd[r].count - 1;
  credits := credits + 1;
end;

procedure SendUpdate(kind: UpdateKind; r: Redist);
begin
  res_link.entry[res_link.count].kind := kind;
  res_link.entry[res_link.count].redist := r;
  res_link.count := res_link.count + 1;
end;

procedure PopUpdate();
begin
  for k: 0..RES_DEPTH-2 do
    res_link.entry[k] := res_link.entry[k+1];
  end;
  undefine res_link.entry[RES_DEPTH-1];
  res_link.count := res_link.count - 1;
end;

-- Slice predicates

function CreditAvail(): boolean;
begin
  return credits >= 2 | (credits = 1 & phase != C_MESSAGE);
end;

function WalkOutstanding(): boolean;
begin
  return exists i: Intid do
    trans[i].phase = T_WALK | trans[i].phase = T_DISCARD
  end;
end;

function LineRequest(): boolean;
begin
  return owner = O_VPE & (line = L_FETCHING | line = L_WRITING);
end;

function AwaitingAny(): boolean;
begin
  return owner = O_VPE & line = L_AWAITED;
end;

function PipeIdle(): boolean;
begin
  return !pend_full & forall i: Intid do trans[i].phase = T_IDLE end;
end;

function Drained(): boolean;
begin
  if FAULT = F_DRAIN_LITERAL then
    return !(owner = O_VPE & line = L_DIRTY) & !LineRequest();
  end;
  return owner != O_VPE | line = L_CLEAN;
end;

function CommandIdle(): boolean;
begin
  return phase = C_IDLE & !res_full & !db_held & cmd_held = H_NONE & !sync_wait;
end;

function MsiOpen(): boolean;
begin
  return bist = B_OFF & !sync_wait;
end;

function DoorbellReady(): boolean;
begin
  if FAULT = F_SYNC_BLOCKS_DOORBELL then
    return phase = C_IDLE & !db_held & !sync_wait;
  end;
  return phase = C_IDLE & !db_held;
end;

function ResidencyReady(): boolean;
begin
  if phase != C_IDLE | res_full | sync_wait then
    return false;
  end;
  switch bist
  case B_OFF:
    return true;
  case B_DRAIN:
    return AwaitingAny() & FAULT != F_RES_CLOSED_IN_DRAIN;
  else
    return false;
  end;
end;

function TableLive(): boolean;
begin
  return forall r: Redist do
    rd[r] != R_RESIDENT & rd[r] != R_WAIT_DESCHED_ACK & rd[r] != R_WRITING
  end;
end;

function RedistHolds(r: Redist): boolean;
begin
  return rd[r] = R_WAIT_RESIDENT_ACK | rd[r] = R_RESIDENT |
         rd[r] = R_WAIT_BOTH_ACKS | rd[r] = R_WAIT_DESCHED_ACK |
         rd[r] = R_WRITING;
end;

function Live(i: Intid): boolean;
begin
  if trans[i].phase != T_IDLE then
    return true;
  end;
  if pend_full then
    if pend_intid = i then
      return true;
    end;
  end;
  for r: Redist do
    for k: 0..CREDITS-1 do
      if k < fwd[r].count then
        if fwd[r].entry[k].kind = M_INTERRUPT then
          if fwd[r].entry[k].intid = i then
            return true;
          end;
        end;
      end;
    end;
    if RedistHolds(r) & rd_pending[r][i] then
      return true;
    end;
  end;
  if TableLive() & mem_table[i] then
    return true;
  end;
  if owner = O_VPE then
    switch line
    case L_AWAITED, L_TO_FETCH, L_FETCHING:
      return mask[i];
    else
      return data[i];
    end;
  end;
  return false;
end;

-- Slice actions

procedure Key();
begin
  for i: Intid do
    switch trans[i].phase
    case T_WALK:
      trans[i].phase := T_DISCARD;
    case T_WALKED:
      trans[i].phase := T_LOOKUP;
      undefine trans[i].entry;
    else
    end;
  end;
  rc_valid := false;
  undefine rc_entry;
end;

procedure FreeLine();
begin
  owner := O_FREE;
  undefine line;
  undefine mask;
  undefine data;
  undefine performed;
  undefine fetched;
  undefine purpose;
end;

procedure StartWrite(p: WritePurpose);
begin
  line := L_WRITING;
  purpose := p;
  performed := false;
end;

procedure Decide(i: Intid; e: VpeEntry);
begin
  if e.resident then
    SendForward(e.redist, M_INTERRUPT, i);
  else
    pend_full := true;
    pend_intid := i;
    pend_awaited := e.awaited;
    if !e.rung then
      db_held := true;
    end;
    pended_in_period := true;
  end;
  trans[i].phase := T_IDLE;
  undefine trans[i].entry;
end;

function CanDecide(e: VpeEntry): boolean;
begin
  if e.resident then
    return CreditAvail();
  end;
  return !pend_full & (e.rung | DoorbellReady());
end;

startstate "reset"
begin
  mem_vpe.resident := false;
  mem_vpe.rung := false;
  mem_vpe.awaited := false;
  mem_vpe.redist := 0;
  for i: Intid do
    mem_table[i] := false;
    trans[i].phase := T_IDLE;
    undefine trans[i].entry;
    raised[i] := false;
  end;

  rc_valid := false;
  undefine rc_entry;

  phase := C_IDLE;
  undefine job;
  undefine job_redist;
  res_full := false;
  undefine res_held;
  db_held := false;
  cmd_held := H_NONE;
  sync_wait := false;
  undefine message;
  undefine message_to;

  pend_full := false;
  undefine pend_intid;
  undefine pend_awaited;
  FreeLine();
  flush_active := false;

  credits := CREDITS;
  bist := B_OFF;
  undefine bist_stoppable;

  for r: Redist do
    fwd[r].count := 0;
    undefine fwd[r].entry;
    rd[r] := R_IDLE;
    for i: Intid do
      rd_pending[r][i] := false;
    end;
  end;
  res_link.count := 0;
  undefine res_link.entry;

  pended_in_period := false;
  doorbell_in_period := false;
end;

-- Device and translation

ruleset i: Intid do

  rule "device raises interrupt"
    !raised[i] & trans[i].phase = T_IDLE & MsiOpen()
  ==>
  begin
    raised[i] := true;
    trans[i].phase := T_LOOKUP;
  end;

  rule "walk reads vPE entry"
    trans[i].phase = T_LOOKUP & !rc_valid & phase != C_WRITE_WAIT &
    (phase != C_WRITE | FAULT = F_WRITE_WITH_READS)
  ==>
  begin
    trans[i].phase := T_WALK;
  end;

  rule "walk response"
    trans[i].phase = T_WALK
  ==>
  begin
    trans[i].phase := T_WALKED;
    trans[i].entry := mem_vpe;
    if FAULT = F_NO_AWAITED_BYTE then
      trans[i].entry.awaited := false;
    end;
  end;

  rule "discarded walk response"
    trans[i].phase = T_DISCARD
  ==>
  begin
    cover "walk response discarded after a key" true;
    trans[i].phase := T_LOOKUP;
  end;

  rule "walk fills residency cache"
    trans[i].phase = T_WALKED & !rc_valid
  ==>
  begin
    rc_valid := true;
    rc_entry := trans[i].entry;
  end;

  rule "decide from residency cache"
    trans[i].phase = T_LOOKUP & rc_valid & CanDecide(rc_entry)
  ==>
  begin
    Decide(i, rc_entry);
  end;

  rule "decide from walk"
    trans[i].phase = T_WALKED & CanDecide(trans[i].entry)
  ==>
  begin
    Decide(i, trans[i].entry);
  end;

end;

rule "residency cache entry evicted"
  rc_valid
==>
begin
  rc_valid := false;
  undefine rc_entry;
end;

-- Command link

ruleset c: HeldCmd do
  rule "command taken"
    c != H_NONE & phase = C_IDLE & cmd_held = H_NONE & !sync_wait &
    bist = B_OFF
  ==>
  begin
    cmd_held := c;
  end;
end;

rule "invalidate vPE"
  phase = C_IDLE & cmd_held = H_INVALIDATE
==>
begin
  Key();
  cmd_held := H_NONE;
end;

rule "sync starts"
  phase = C_IDLE & cmd_held = H_SYNC
==>
begin
  sync_wait := true;
  cmd_held := H_NONE;
end;

rule "sync completes"
  sync_wait & PipeIdle()
==>
begin
  sync_wait := false;
end;

-- Residency updates

rule "residency update taken"
  res_link.count > 0 & ResidencyReady()
==>
begin
  res_full := true;
  res_held := res_link.entry[0];
  PopUpdate();
  cover "table written taken during a BIST drain" bist = B_DRAIN;
end;

rule "residency update starts"
  phase = C_IDLE & res_full
==>
var
  expected: boolean;
begin
  switch res_held.kind
  case U_RESIDENT:
    expected := !mem_vpe.resident & !mem_vpe.awaited;
    job := J_RESIDENT;
  case U_DESCHEDULED:
    expected := mem_vpe.resident;
    job := J_DESCHEDULED;
  case U_TABLE_WRITTEN:
    expected := !mem_vpe.resident & mem_vpe.awaited;
    job := J_TABLE_WRITTEN;
  end;
  assert "residency update in an unexpected state" expected;
  job_redist := res_held.redist;
  phase := C_WRITE;
  res_full := false;
  undefine res_held;
end;

rule "doorbell request starts"
  phase = C_IDLE & db_held
==>
begin
  db_held := false;

  -- Drop a request that finds the vPE resident. It was decided before a
  -- resident update that the unit took at the same edge.
  if !mem_vpe.rung & (!mem_vpe.resident | FAULT = F_LATE_DOORBELL) then
    job := J_DOORBELL;
    phase := C_WRITE;
  else
    cover "doorbell request dropped for a resident vPE" mem_vpe.resident;
  end;
end;

rule "command unit writes vPE entry"
  phase = C_WRITE & (FAULT = F_WRITE_WITH_READS | !WalkOutstanding())
==>
begin
  assert "write outstanding together with a read of the word"
    !WalkOutstanding();
  switch job
  case J_RESIDENT:
    mem_vpe.resident := true;
    mem_vpe.rung := false;
    mem_vpe.redist := job_redist;
  case J_DESCHEDULED:
    mem_vpe.resident := false;
    mem_vpe.awaited := true;
    pended_in_period := false;
    doorbell_in_period := false;
  case J_TABLE_WRITTEN:
    mem_vpe.awaited := false;
  case J_DOORBELL:
    mem_vpe.rung := true;
  end;
  Key();
  phase := C_WRITE_WAIT;
end;

rule "vPE entry write response"
  phase = C_WRITE_WAIT
==>
begin
  switch job
  case J_RESIDENT:
    flush_active := true;
    phase := C_FLUSH;
  case J_DESCHEDULED:
    message.kind := M_DESCHED_ACK;
    message_to := job_redist;
    phase := C_MESSAGE;
  case J_TABLE_WRITTEN:
    if owner = O_VPE then
      if line = L_AWAITED then
        line := L_TO_FETCH;
      end;
    end;
    if pend_full & FAULT != F_STALE_AWAITED_SET then
      pend_awaited := false;
    end;
    phase := C_IDLE;
    undefine job;
    undefine job_redist;
  case J_DOORBELL:
    message.kind := M_DOORBELL;
    message_to := mem_vpe.redist;
    phase := C_MESSAGE;
  end;
end;

rule "command message sent"
  phase = C_MESSAGE & credits >= 1
==>
begin
  if message.kind = M_DOORBELL then
    assert "doorbell while the vPE is resident" !mem_vpe.resident;
    assert "second doorbell in one non-resident period" !doorbell_in_period;
    doorbell_in_period := true;
  end;
  SendForward(message_to, message.kind, 0);
  phase := C_IDLE;
  undefine job;
  undefine job_redist;
  undefine message;
  undefine message_to;
end;

-- Pending buffer

rule "set merged into line"
  pend_full & owner = O_VPE & line != L_WRITING
==>
begin
  switch line
  case L_AWAITED, L_TO_FETCH, L_FETCHING:
    mask[pend_intid] := true;
  else
    data[pend_intid] := true;
    line := L_DIRTY;
  end;
  pend_full := false;
  undefine pend_intid;
  undefine pend_awaited;
end;

rule "set allocates line"
  pend_full & owner = O_FREE
==>
begin
  owner := O_VPE;
  for i: Intid do
    mask[i] := (i = pend_intid);
  end;
  if pend_awaited then
    line := L_AWAITED;
  else
    line := L_TO_FETCH;
  end;
  pend_full := false;
  undefine pend_intid;
  undefine pend_awaited;
end;

rule "line fetch issued"
  owner = O_VPE & line = L_TO_FETCH
==>
begin
  line := L_FETCHING;
  performed := false;
end;

rule "line fetch performed"
  owner = O_VPE & line = L_FETCHING & !performed
==>
begin
  fetched := mem_table;
  performed := true;
end;

rule "line fetch response"
  owner = O_VPE & line = L_FETCHING & performed
==>
begin
  for i: Intid do
    data[i] := fetched[i] | mask[i];
  end;
  undefine mask;
  undefine fetched;
  undefine performed;
  line := L_DIRTY;
end;

rule "line evicted for another vPE"
  owner = O_VPE & (line = L_CLEAN | line = L_DIRTY)
==>
begin
  if line = L_CLEAN then
    FreeLine();
  else
    StartWrite(W_EVICT);
  end;
end;

rule "line written back for flush"
  owner = O_VPE & line = L_DIRTY & flush_active
==>
begin
  StartWrite(W_FLUSH);
end;

rule "line written back for drain"
  owner = O_VPE & line = L_DIRTY & bist = B_DRAIN
==>
begin
  StartWrite(W_DRAIN);
end;

rule "line write performed"
  owner = O_VPE & line = L_WRITING & !performed
==>
begin
  cover "eviction write-back in flight during a resident flush"
    purpose = W_EVICT & flush_active;
  mem_table := data;
  performed := true;
end;

rule "line write response"
  owner = O_VPE & line = L_WRITING & performed &
  (FAULT != F_EARLY_RESIDENT_ACK | !flush_active)
==>
begin
  if purpose = W_EVICT | (flush_active & FAULT != F_KEEP_CLEAN_LINES) then
    FreeLine();
  else
    line := L_CLEAN;
    undefine purpose;
    undefine performed;
  end;
end;

rule "clean line dropped for flush"
  owner = O_VPE & line = L_CLEAN & flush_active & FAULT != F_KEEP_CLEAN_LINES
==>
begin
  FreeLine();
end;

rule "flush done"
  phase = C_FLUSH & !pend_full &
  (owner != O_VPE | line = L_CLEAN & FAULT = F_KEEP_CLEAN_LINES |
   line = L_WRITING & FAULT = F_EARLY_RESIDENT_ACK)
==>
begin
  flush_active := false;
  message.kind := M_RESIDENT_ACK;
  message_to := job_redist;
  phase := C_MESSAGE;
end;

rule "another vPE takes the free line"
  owner = O_FREE
==>
begin
  owner := O_OTHER;
end;

rule "another vPE frees its line"
  owner = O_OTHER
==>
begin
  cover "set waits for a line to be freed" pend_full;
  owner := O_FREE;
end;

-- BIST drain and run

-- A run that the TAP never stops must end by draining, so the liveness
-- check below is not met by a stop.
ruleset stoppable: boolean do
  rule "BIST start"
    bist = B_OFF
  ==>
  begin
    bist := B_DRAIN;
    bist_stoppable := stoppable;
  end;
end;

rule "BIST drained, macros to sequencer"
  bist = B_DRAIN & PipeIdle() & Drained() & CommandIdle()
==>
begin
  bist := B_ACTIVE;
end;

rule "BIST ends"
  bist = B_ACTIVE
==>
begin
  if owner != O_FREE then
    FreeLine();
  end;
  rc_valid := false;
  undefine rc_entry;
  bist := B_OFF;
  undefine bist_stoppable;
end;

rule "BIST stopped while draining"
  bist = B_DRAIN & bist_stoppable
==>
begin
  if FAULT = F_ABORT_CLEARS then
    if owner != O_FREE then
      FreeLine();
    end;
    rc_valid := false;
    undefine rc_entry;
  end;
  bist := B_OFF;
  undefine bist_stoppable;
end;

-- Redistributors and hypervisor

ruleset r: Redist do

  rule "hypervisor makes vPE resident"
    forall s: Redist do rd[s] = R_IDLE end & res_link.count < RES_DEPTH
  ==>
  begin
    SendUpdate(U_RESIDENT, r);
    rd[r] := R_WAIT_RESIDENT_ACK;
  end;

  rule "hypervisor deschedules vPE"
    (rd[r] = R_WAIT_RESIDENT_ACK | rd[r] = R_RESIDENT) &
    res_link.count < RES_DEPTH
  ==>
  begin
    SendUpdate(U_DESCHEDULED, r);
    if rd[r] = R_RESIDENT then
      rd[r] := R_WAIT_DESCHED_ACK;
    else
      rd[r] := R_WAIT_BOTH_ACKS;
    end;
  end;

  rule "redistributor writes pending table"
    rd[r] = R_WRITING
  ==>
  begin
    mem_table := rd_pending[r];
    for i: Intid do
      rd_pending[r][i] := false;
    end;
    rd[r] := R_WRITTEN;
  end;

  rule "redistributor sends table written"
    rd[r] = R_WRITTEN & res_link.count < RES_DEPTH
  ==>
  begin
    SendUpdate(U_TABLE_WRITTEN, r);
    rd[r] := R_IDLE;
  end;

  ruleset i: Intid do
    rule "vPE takes interrupt"
      (rd[r] = R_WAIT_RESIDENT_ACK | rd[r] = R_RESIDENT) & rd_pending[r][i]
    ==>
    begin
      rd_pending[r][i] := false;
      raised[i] := false;
    end;
  end;

  rule "redistributor receives message"
    fwd[r].count > 0
  ==>
  var
    m: Msg;
  begin
    m := fwd[r].entry[0];
    PopForward(r);
    switch m.kind
    case M_INTERRUPT:
      assert "interrupt at a redistributor that does not hold the vPE"
        rd[r] = R_WAIT_RESIDENT_ACK | rd[r] = R_RESIDENT |
        rd[r] = R_WAIT_BOTH_ACKS | rd[r] = R_WAIT_DESCHED_ACK;
      cover "interrupt ahead of the resident acknowledgement"
        rd[r] = R_WAIT_RESIDENT_ACK;
      cover "interrupt ahead of the descheduled acknowledgement"
        rd[r] = R_WAIT_DESCHED_ACK;
      rd_pending[r][m.intid] := true;
    case M_DOORBELL:
    case M_DESCHED_ACK:
      assert "unexpected descheduled acknowledgement"
        rd[r] = R_WAIT_DESCHED_ACK;
      rd[r] := R_WRITING;
    case M_RESIDENT_ACK:
      assert "unexpected resident acknowledgement"
        rd[r] = R_WAIT_RESIDENT_ACK | rd[r] = R_WAIT_BOTH_ACKS;
      for i: Intid do
        rd_pending[r][i] := rd_pending[r][i] | mem_table[i];
      end;
      if rd[r] = R_WAIT_RESIDENT_ACK then
        rd[r] := R_RESIDENT;
      else
        rd[r] := R_WAIT_DESCHED_ACK;
      end;
    end;
  end;

end;

-- Properties

invariant "no pending bit lost"
  forall i: Intid do raised[i] -> Live(i) end;

invariant "no interrupt delivered twice"
  forall r: Redist do forall i: Intid do
    rd_pending[r][i] -> raised[i]
  end end;

invariant "credits conserved"
  credits + fwd[0].count + fwd[1].count = CREDITS;

invariant "a line waits for its table only while the table is awaited"
  AwaitingAny() ->
    (mem_vpe.awaited | phase = C_WRITE_WAIT & job = J_TABLE_WRITTEN);

invariant "no doorbell missing"
  (!mem_vpe.resident & pended_in_period & phase = C_IDLE & !db_held)
  -> doorbell_in_period;

invariant "BIST starts with every pending bit in memory"
  bist = B_ACTIVE -> (owner != O_VPE | line = L_CLEAN) & !pend_full;

liveness "command unit returns to idle"
  phase = C_IDLE & !sync_wait;

liveness "every translation finishes"
  forall i: Intid do trans[i].phase = T_IDLE end;

liveness "redistributors get their acknowledgements"
  forall r: Redist do
    rd[r] != R_WAIT_RESIDENT_ACK & rd[r] != R_WAIT_BOTH_ACKS &
    rd[r] != R_WAIT_DESCHED_ACK
  end;

liveness "BIST drain ends"
  !(bist = B_DRAIN & !bist_stoppable);
