-- Fujairah-ITS hit pipeline, slots and key

const
  SLOTS: 2;
  WAYS: 2;
  CREDITS: 2;
  FRESH: SLOTS;  -- owner of an entry that holds only a reservation

  -- Select one removed rule by number to reproduce its counterexample (0 runs
  -- the specification as amended).
  FAULT: 0;
  F_PARK_NOT_RELEASED: 1;
  F_TAG_REUSE: 2;
  F_SYNC_BLOCKS_DOORBELL: 3;
  F_WRITE_WITH_READS: 4;
  F_NO_FILL_RACE: 5;
  F_NO_RESERVATION: 6;
  F_CREDIT_AT_S4: 7;
  F_NO_KILL_AT_S5_LOAD: 8;

type
  Slot: 0..SLOTS-1;
  Owner: 0..SLOTS;
  Stage: 0..4;
  Way: 0..WAYS-1;
  Table: enum { TC, RC };

  Entry: record
    valid: boolean;
    owner: Owner;
    tc_carried: boolean;
    tc_ok: boolean;
    tc_stale: boolean;
    rc_carried: boolean;
    rc_ok: boolean;
    resident: boolean;
    rung: boolean;
    rc_stale: boolean;
  end;

  Output: enum { O_NONE, O_FORWARD, O_PEND, O_COMMAND };

  SlotPhase: enum { FREE, WALK, DISCARD, FILL, PARK, REPLAY, PIPE };
  SlotState: record
    phase: SlotPhase;
    table: Table;
    issued: boolean;
    read_stale: boolean;
    parked_on: Slot;
    tc_carried: boolean;
    tc_stale: boolean;
    rc_carried: boolean;
    resident: boolean;
    rung: boolean;
    rc_stale: boolean;
    stale_tag: boolean;
  end;

  TcWay: record
    valid: boolean;
    stale: boolean;
  end;
  RcWay: record
    valid: boolean;
    resident: boolean;
    rung: boolean;
    stale: boolean;
  end;

  Job: enum { J_RESIDENT, J_DESCHEDULED, J_DOORBELL, J_INVALIDATE };
  CmdPhase: enum { C_IDLE, C_READ, C_WRITE, C_WRITE_WAIT, C_MESSAGE, C_KEY };
  Software: enum { SW_IDLE, SW_CHANGED, SW_INVALIDATING };

  SlotFlags: array [Slot] of boolean;
  SlotCount: 0..SLOTS;
  EntryCount: 0..5;

  -- inputs sampled at one edge: a response (slot s, slot s with an error, the
  -- command unit, none) and one event from outside
  Response: 0..2*SLOTS+1;
  EnvEvent: enum {
    E_NONE, E_RESIDENCY, E_TABLE_CHANGE, E_INVALIDATE, E_SYNC, E_CREDIT,
    E_PEND_READY, E_PEND_NOT_READY
  };

var
  -- pipeline registers
  stage: array [Stage] of Entry;
  s5: Output;
  s5_tc_stale: boolean;
  s5_rc_stale: boolean;

  -- flops driven towards the next cycle
  msi_ready: boolean;
  credit_avail: boolean;
  pend_ready: boolean;
  db_req_ready: boolean;
  unit_ready: boolean;

  -- slots and caches
  slot: array [Slot] of SlotState;
  tc: array [Way] of TcWay;
  rc: array [Way] of RcWay;

  -- forward credits
  credits: 0..CREDITS;
  in_flight: 0..CREDITS;

  -- command unit
  phase: CmdPhase;
  job: Job;
  res_held: boolean;
  inv_held: boolean;
  sync_held: boolean;
  db_held: boolean;
  sync_wait: boolean;
  message_doorbell: boolean;

  -- memory and environment
  mem_resident: boolean;
  mem_rung: boolean;
  software: Software;

  -- ghosts
  pended_in_period: boolean;
  doorbell_in_period: boolean;

-- Entry helpers

procedure ClearEntry(var e: Entry);
begin
  undefine e;
  e.valid := false;
end;

procedure ClearSlot(s: Slot);
var
  tag: boolean;
begin
  tag := slot[s].stale_tag;
  undefine slot[s];
  slot[s].phase := FREE;
  slot[s].stale_tag := tag;
end;

procedure DropCarried(s: Slot);
begin
  slot[s].tc_carried := false;
  undefine slot[s].tc_stale;
  slot[s].rc_carried := false;
  undefine slot[s].resident;
  undefine slot[s].rung;
  undefine slot[s].rc_stale;
end;

procedure SetReplay(s: Slot);
begin
  slot[s].phase := REPLAY;
  undefine slot[s].table;
  undefine slot[s].issued;
  undefine slot[s].read_stale;
  undefine slot[s].parked_on;
end;

-- Copy what a pipeline entry carries back into its slot.
procedure CarryBack(s: Slot; e: Entry);
begin
  slot[s].tc_carried := e.tc_carried;
  if e.tc_carried then
    slot[s].tc_stale := e.tc_stale;
  else
    undefine slot[s].tc_stale;
  end;
  slot[s].rc_carried := e.rc_carried;
  if e.rc_carried then
    slot[s].resident := e.resident;
    slot[s].rung := e.rung;
    slot[s].rc_stale := e.rc_stale;
  else
    undefine slot[s].resident;
    undefine slot[s].rung;
    undefine slot[s].rc_stale;
  end;
end;

function Walker(t: Table): Owner;
begin
  for s: Slot do
    if (slot[s].phase = WALK | slot[s].phase = FILL) then
      if slot[s].table = t then
        return s;
      end;
    end;
  end;
  return FRESH;
end;

function FreeSlots(): SlotCount;
var
  n: SlotCount;
begin
  n := 0;
  for s: Slot do
    if slot[s].phase = FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function FreshEntries(): EntryCount;
var
  n: EntryCount;
begin
  n := 0;
  for k: Stage do
    if stage[k].valid then
      if stage[k].owner = FRESH then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function FillWaiting(): boolean;
begin
  return exists s: Slot do slot[s].phase = FILL end;
end;

function BubbleWanted(): boolean;
begin
  return exists s: Slot do
    slot[s].phase = FILL | slot[s].phase = REPLAY
  end;
end;

function RcReadOutstanding(): boolean;
begin
  return exists s: Slot do
    (slot[s].phase = WALK | slot[s].phase = DISCARD) &
    slot[s].table = RC & slot[s].issued
  end;
end;

function SlotKnowsVpe(s: Slot): boolean;
begin
  if slot[s].tc_carried | slot[s].rc_carried then
    return true;
  end;
  switch slot[s].phase
  case WALK, FILL, PARK:
    return slot[s].table = RC;
  else
    return false;
  end;
end;

function EntryKnowsVpe(k: Stage; e: Entry): boolean;
begin
  return k >= 3 | e.tc_carried | e.rc_carried;
end;

function CommandIdle(): boolean;
begin
  return phase = C_IDLE & !res_held & !inv_held & !sync_held & !db_held;
end;

function PipeIdle(): boolean;
begin
  return s5 = O_NONE &
    (forall k: Stage do !stage[k].valid end) &
    (forall s: Slot do slot[s].phase = FREE end);
end;

-- Slot allocation and release

-- Give a fresh entry the lowest slot that was free at the start of the cycle.
function Allocate(var taken: SlotFlags): Slot;
begin
  for s: Slot do
    if !taken[s] then
      taken[s] := true;
      return s;
    end;
  end;
  assert "a miss or kill finds no free slot" false;
  return 0;
end;

procedure ReleaseParked(w: Slot);
begin
  if FAULT != F_PARK_NOT_RELEASED then
    for s: Slot do
      if slot[s].phase = PARK then
        if slot[s].parked_on = w then
          SetReplay(s);
        end;
      end;
    end;
  end;
end;

-- Kill a slot. A slot with a read outstanding keeps its tag until the
-- discarded response arrives, so that the tag is never reused early.
procedure KillSlot(s: Slot);
begin
  cover "a walking slot with a parked slot is killed"
    slot[s].phase = WALK &
    exists p: Slot do slot[p].phase = PARK & slot[p].parked_on = s end;
  if slot[s].phase = WALK & slot[s].issued then
    if FAULT = F_TAG_REUSE then
      slot[s].stale_tag := true;
      SetReplay(s);
    else
      slot[s].phase := DISCARD;
      undefine slot[s].read_stale;
      undefine slot[s].parked_on;
    end;
  else
    SetReplay(s);
  end;
  DropCarried(s);
end;

-- Route an entry that cannot finish to its slot: replay, park or walk.
procedure ToSlot(e: Entry; var taken: SlotFlags;
                 miss: boolean; t: Table; filling: boolean; killed: boolean);
var
  s: Slot;
  w: Owner;
begin
  if e.owner = FRESH then
    s := Allocate(taken);
  else
    s := e.owner;
  end;
  CarryBack(s, e);
  if killed then
    DropCarried(s);
  end;

  w := Walker(t);
  if !miss | killed then
    SetReplay(s);
  elsif filling & FAULT != F_NO_FILL_RACE then
    cover "a miss during a fill of its key replays" true;
    SetReplay(s);
  elsif w != FRESH then
    cover "a miss parks on a walking slot" true;
    slot[s].phase := PARK;
    slot[s].table := t;
    slot[s].parked_on := w;
    undefine slot[s].issued;
    undefine slot[s].read_stale;
  else
    slot[s].phase := WALK;
    slot[s].table := t;
    slot[s].issued := false;
    undefine slot[s].read_stale;
    undefine slot[s].parked_on;
  end;
end;

-- Ghost marks for stale copies

procedure MarkTcStale();
begin
  for w: Way do
    if tc[w].valid then
      tc[w].stale := true;
    end;
  end;
  for k: Stage do
    if stage[k].valid then
      if stage[k].tc_ok then
        stage[k].tc_stale := true;
      end;
    end;
  end;
  for s: Slot do
    if slot[s].phase != FREE then
      if slot[s].tc_carried then
        slot[s].tc_stale := true;
      end;
      if slot[s].phase = WALK & slot[s].table = TC & slot[s].issued then
        slot[s].read_stale := true;
      end;
    end;
  end;
end;

procedure MarkRcStale();
begin
  for w: Way do
    if rc[w].valid then
      rc[w].stale := true;
    end;
  end;
  for k: Stage do
    if stage[k].valid then
      if stage[k].rc_ok then
        stage[k].rc_stale := true;
      end;
    end;
  end;
  for s: Slot do
    if slot[s].phase != FREE then
      if slot[s].rc_carried then
        slot[s].rc_stale := true;
      end;
      if slot[s].phase = WALK & slot[s].table = RC & slot[s].issued then
        slot[s].read_stale := true;
      end;
    end;
  end;
end;

function AnyTcStale(): boolean;
begin
  if s5 != O_NONE then
    if s5 = O_FORWARD | s5 = O_PEND then
      if s5_tc_stale then return true; end;
    end;
  end;
  for w: Way do
    if tc[w].valid then
      if tc[w].stale then return true; end;
    end;
  end;
  for k: Stage do
    if stage[k].valid then
      if stage[k].tc_ok then
        if stage[k].tc_stale then return true; end;
      end;
    end;
  end;
  for s: Slot do
    if slot[s].phase != FREE then
      if slot[s].tc_carried then
        if slot[s].tc_stale then return true; end;
      end;
      if slot[s].phase = WALK then
        if slot[s].table = TC & slot[s].issued then
          if slot[s].read_stale then return true; end;
        end;
      end;
    end;
  end;
  return false;
end;

function AnyRcStale(): boolean;
begin
  if s5 = O_FORWARD | s5 = O_PEND then
    if s5_rc_stale then return true; end;
  end;
  for w: Way do
    if rc[w].valid then
      if rc[w].stale then return true; end;
    end;
  end;
  for k: Stage do
    if stage[k].valid then
      if stage[k].rc_ok then
        if stage[k].rc_stale then return true; end;
      end;
    end;
  end;
  for s: Slot do
    if slot[s].phase != FREE then
      if slot[s].rc_carried then
        if slot[s].rc_stale then return true; end;
      end;
    end;
  end;
  return false;
end;

-- One clock edge

procedure Edge(msi: boolean; response: Response; env: EnvEvent);
var
  rsp: 0..SLOTS+1;
  rsp_error: boolean;
  old: array [Stage] of Entry;
  old_s5: Output;
  old_slot: array [Slot] of SlotState;
  taken: SlotFlags;
  killed_stage: array [Stage] of boolean;
  killed_slot: SlotFlags;
  ended: SlotFlags;
  key_tc: boolean;
  key_vpe: boolean;
  tc_fill: Owner;
  rc_fill: Owner;
  replay: Owner;
  e: Entry;
  w: Way;
  free_way: boolean;
  msg_valid: boolean;
  old_phase: CmdPhase;
  command_request: boolean;
  issued_one: boolean;
begin
  -- Decode the response
  if response < SLOTS then
    rsp := response;
    rsp_error := false;
  elsif response < 2 * SLOTS then
    rsp := response - SLOTS;
    rsp_error := true;
  else
    rsp := response - SLOTS;
    rsp_error := false;
  end;

  -- Snapshot the registers of this cycle
  old_s5 := s5;
  old_slot := slot;
  old_phase := phase;
  for s: Slot do
    taken[s] := old_slot[s].phase != FREE;
    killed_slot[s] := false;
    ended[s] := false;
  end;

  -- Drive the key
  command_request := false;
  key_tc := phase = C_KEY;
  key_vpe := false;
  if phase = C_WRITE & (FAULT = F_WRITE_WITH_READS | !RcReadOutstanding()) then
    assert "write outstanding together with a read of the word"
      !RcReadOutstanding();
    key_vpe := true;
    command_request := true;
    MarkRcStale();
    switch job
    case J_RESIDENT:
      mem_resident := true;
      mem_rung := false;
    case J_DESCHEDULED:
      mem_resident := false;
      pended_in_period := false;
      doorbell_in_period := false;
    case J_DOORBELL:
      mem_rung := true;
    end;
    phase := C_WRITE_WAIT;
  end;

  -- Snapshot the stages after the key's ghost marks
  old := stage;

  -- Find the kills of this cycle
  for k: Stage do
    killed_stage[k] := false;
    if k >= 1 & old[k].valid then
      if key_tc | key_vpe & EntryKnowsVpe(k, old[k]) then
        killed_stage[k] := !(k = 4 & FAULT = F_NO_KILL_AT_S5_LOAD);
      end;
    end;
  end;
  for s: Slot do
    switch slot[s].phase
    case FREE, DISCARD, PIPE:
    else
      if key_tc | key_vpe & SlotKnowsVpe(s) then
        killed_slot[s] := true;
      end;
    end;
  end;

  -- Pick the fills of this cycle from slots that are not killed
  tc_fill := FRESH;
  rc_fill := FRESH;
  for s: Slot do
    if slot[s].phase = FILL & !killed_slot[s] then
      if slot[s].table = TC & !old[1].valid & tc_fill = FRESH then
        tc_fill := s;
      end;
      if slot[s].table = RC & !old[3].valid & rc_fill = FRESH then
        rc_fill := s;
      end;
    end;
  end;

  -- Apply kills to slots
  for s: Slot do
    if killed_slot[s] then
      KillSlot(s);
      ended[s] := true;
    end;
  end;

  -- Clear valid bits, which win over a fill in the same cycle
  if key_tc then
    for v: Way do
      tc[v].valid := false;
      undefine tc[v].stale;
    end;
  end;
  if key_vpe then
    for v: Way do
      rc[v].valid := false;
      undefine rc[v].resident;
      undefine rc[v].rung;
      undefine rc[v].stale;
    end;
  end;

  -- Write the fills
  if tc_fill != FRESH then
    if !key_tc then
      free_way := false;
      w := 0;
      for v: Way do
        if !tc[v].valid & !free_way then
          w := v;
          free_way := true;
        end;
      end;
      tc[w].valid := true;
      tc[w].stale := slot[tc_fill].tc_stale;
    end;
    SetReplay(tc_fill);
    ended[tc_fill] := true;
  end;
  if rc_fill != FRESH then
    if !key_vpe then
      free_way := false;
      w := 0;
      for v: Way do
        if !rc[v].valid & !free_way then
          w := v;
          free_way := true;
        end;
      end;
      rc[w].valid := true;
      rc[w].resident := slot[rc_fill].resident;
      rc[w].rung := slot[rc_fill].rung;
      rc[w].stale := slot[rc_fill].rc_stale;
    end;
    SetReplay(rc_fill);
    ended[rc_fill] := true;
  end;

  -- Take the memory response of this edge
  if rsp < SLOTS then
    if slot[rsp].stale_tag then
      slot[rsp].stale_tag := false;
    elsif slot[rsp].phase = DISCARD then
      SetReplay(rsp);
    elsif slot[rsp].phase = WALK & !killed_slot[rsp] then
      if rsp_error then
        cover "a walk ends without a fill while a slot is parked on it"
          exists p: Slot do slot[p].phase = PARK & slot[p].parked_on = rsp end;
        ClearSlot(rsp);
        ended[rsp] := true;
      elsif slot[rsp].table = TC then
        slot[rsp].tc_carried := true;
        slot[rsp].tc_stale := slot[rsp].read_stale;
        slot[rsp].phase := FILL;
        undefine slot[rsp].issued;
        undefine slot[rsp].read_stale;
      else
        slot[rsp].rc_carried := true;
        slot[rsp].resident := mem_resident;
        slot[rsp].rung := mem_rung;
        slot[rsp].rc_stale := slot[rsp].read_stale;
        slot[rsp].phase := FILL;
        undefine slot[rsp].issued;
        undefine slot[rsp].read_stale;
      end;
    end;
  elsif rsp = SLOTS then
    if old_phase = C_READ then
      switch job
      case J_RESIDENT:
        assert "resident update in an unexpected state" !mem_resident;
        phase := C_WRITE;
      case J_DESCHEDULED:
        assert "descheduled update in an unexpected state" mem_resident;
        phase := C_WRITE;
      case J_DOORBELL:
        -- Drop a request that finds the bit rung or the vPE resident.
        if !mem_rung & !mem_resident then
          phase := C_WRITE;
        else
          cover "doorbell request dropped for a resident vPE" mem_resident;
          phase := C_IDLE;
          undefine job;
        end;
      end;
    elsif old_phase = C_WRITE_WAIT then
      message_doorbell := job = J_DOORBELL;
      phase := C_MESSAGE;
      undefine job;
    end;
  end;

  -- Start a command unit job on what was taken while it was idle
  if old_phase = C_IDLE & phase = C_IDLE then
    if res_held then
      if mem_resident then
        job := J_DESCHEDULED;
      else
        job := J_RESIDENT;
      end;
      res_held := false;
      phase := C_READ;
      command_request := true;
    elsif db_held then
      job := J_DOORBELL;
      db_held := false;
      phase := C_READ;
      command_request := true;
    elsif inv_held then
      job := J_INVALIDATE;
      inv_held := false;
      phase := C_KEY;
    elsif sync_held then
      sync_held := false;
      sync_wait := true;
    end;
  elsif old_phase = C_KEY then
    phase := C_IDLE;
    undefine job;
    software := SW_IDLE;
  end;

  -- Replay slots parked on a walk that ended
  for s: Slot do
    if ended[s] then
      ReleaseParked(s);
    end;
  end;

  -- Load S5 from S4 or from the command unit
  s5 := O_NONE;
  undefine s5_tc_stale;
  undefine s5_rc_stale;
  msg_valid := false;
  e := old[4];
  cover "an S4 entry is killed by the vPE key" e.valid & key_vpe;
  if e.valid & killed_stage[4] then
    if FAULT = F_CREDIT_AT_S4 & e.rc_ok & credit_avail then
      if e.resident then
        credits := credits - 1;
      end;
    end;
    ToSlot(e, taken, false, RC, false, true);
  elsif e.valid then
    if !e.rc_ok then
      ToSlot(e, taken, true, RC, rc_fill != FRESH, false);
    elsif e.resident then
      if credit_avail then
        msg_valid := true;
        s5 := O_FORWARD;
      else
        ToSlot(e, taken, false, RC, false, false);
      end;
    elsif pend_ready & (e.rung | db_req_ready) then
      s5 := O_PEND;
      pended_in_period := true;
      if !e.rung then
        db_held := true;
      end;
    else
      ToSlot(e, taken, false, RC, false, false);
    end;
    if s5 != O_NONE then
      s5_tc_stale := e.tc_stale;
      s5_rc_stale := e.rc_stale;
      if e.owner != FRESH then
        ClearSlot(e.owner);
      end;
    end;
  end;
  if msg_valid then
    assert "forward without a credit" credits > 0;
    credits := credits - 1;
  elsif old_phase = C_MESSAGE & credits > 0 then
    s5 := O_COMMAND;
    credits := credits - 1;
    if message_doorbell then
      assert "doorbell while the vPE is resident" !mem_resident;
      assert "second doorbell in one non-resident period" !doorbell_in_period;
      doorbell_in_period := true;
    end;
    phase := C_IDLE;
    undefine message_doorbell;
  end;

  -- Move S3 to S4, reading the residency cache
  e := old[3];
  if e.valid & killed_stage[3] then
    ToSlot(e, taken, false, RC, false, true);
    ClearEntry(stage[4]);
  elsif e.valid then
    if !e.rc_ok then
      for v: Way do
        if rc[v].valid & !e.rc_ok then
          e.rc_ok := true;
          e.resident := rc[v].resident;
          e.rung := rc[v].rung;
          e.rc_stale := rc[v].stale;
        end;
      end;
    end;
    stage[4] := e;
  else
    ClearEntry(stage[4]);
  end;

  -- Move S2 to S3, or send a translation miss to its slot
  e := old[2];
  ClearEntry(stage[3]);
  if e.valid & killed_stage[2] then
    ToSlot(e, taken, false, TC, false, true);
  elsif e.valid then
    if e.tc_ok then
      stage[3] := e;
    else
      ToSlot(e, taken, true, TC, tc_fill != FRESH, false);
    end;
  end;

  -- Move S1 to S2, reading the translation cache
  e := old[1];
  if e.valid & killed_stage[1] then
    ToSlot(e, taken, false, TC, false, true);
    ClearEntry(stage[2]);
  elsif e.valid then
    if !e.tc_ok then
      for v: Way do
        if tc[v].valid & !e.tc_ok then
          e.tc_ok := true;
          e.tc_stale := tc[v].stale;
        end;
      end;
    end;
    stage[2] := e;
  else
    ClearEntry(stage[2]);
  end;

  -- Load S1 from S0, or a replay into the bubble
  ClearEntry(stage[1]);
  if old[0].valid then
    stage[1] := old[0];
  elsif !FillWaiting() then
    replay := FRESH;
    for s: Slot do
      if old_slot[s].phase = REPLAY & slot[s].phase = REPLAY &
         !killed_slot[s] & replay = FRESH then
        replay := s;
      end;
    end;
    if replay != FRESH then
      e.valid := true;
      e.owner := replay;
      e.tc_carried := slot[replay].tc_carried;
      e.tc_ok := slot[replay].tc_carried;
      if e.tc_ok then
        e.tc_stale := slot[replay].tc_stale;
      else
        undefine e.tc_stale;
      end;
      e.rc_carried := slot[replay].rc_carried;
      e.rc_ok := slot[replay].rc_carried;
      if e.rc_ok then
        e.resident := slot[replay].resident;
        e.rung := slot[replay].rung;
        e.rc_stale := slot[replay].rc_stale;
      else
        undefine e.resident;
        undefine e.rung;
        undefine e.rc_stale;
      end;
      stage[1] := e;
      slot[replay].phase := PIPE;
      DropCarried(replay);
    end;
  end;

  -- Take an MSI into S0
  ClearEntry(stage[0]);
  if msi & msi_ready then
    stage[0].valid := true;
    stage[0].owner := FRESH;
    stage[0].tc_carried := false;
    stage[0].tc_ok := false;
    stage[0].rc_carried := false;
    stage[0].rc_ok := false;
  end;

  -- Issue one walk read when the command unit has no request
  issued_one := command_request;
  for s: Slot do
    if !issued_one & slot[s].phase = WALK & old_slot[s].phase = WALK then
      if !slot[s].issued then
        if !(slot[s].table = RC & (phase = C_WRITE | phase = C_WRITE_WAIT)) then
          assert "two requests outstanding with one tag" !slot[s].stale_tag;
          slot[s].issued := true;
          slot[s].read_stale := false;
          issued_one := true;
        end;
      end;
    end;
  end;

  -- Take updates and commands offered at this edge
  switch env
  case E_RESIDENCY:
    res_held := true;
  case E_INVALIDATE:
    inv_held := true;
    software := SW_INVALIDATING;
  case E_SYNC:
    sync_held := true;
  case E_TABLE_CHANGE:
    software := SW_CHANGED;
    MarkTcStale();
  else
  end;

  -- End a SYNC once the pipeline and slots are empty
  if sync_wait & PipeIdle() then
    sync_wait := false;
  end;

  -- Count forward credits
  if env = E_CREDIT then
    in_flight := in_flight - 1;
    credits := credits + 1;
  end;
  if old_s5 = O_FORWARD | old_s5 = O_COMMAND then
    in_flight := in_flight + 1;
  end;

  -- Load the flops for the next cycle
  if env = E_PEND_READY then
    pend_ready := true;
  elsif env = E_PEND_NOT_READY then
    pend_ready := false;
  end;
  credit_avail := credits >= 2 | credits >= 1 & phase != C_MESSAGE;
  unit_ready := CommandIdle() & !sync_wait;
  db_req_ready := phase = C_IDLE & !db_held & !res_held & !inv_held &
    !sync_held & (!sync_wait | FAULT != F_SYNC_BLOCKS_DOORBELL);
  if FAULT = F_NO_RESERVATION then
    msi_ready := !sync_wait & FreeSlots() > 0 & !BubbleWanted();
  else
    msi_ready := !sync_wait & FreeSlots() > FreshEntries() & !BubbleWanted();
  end;
end;

function ResponseValid(response: Response): boolean;
var
  s: Slot;
begin
  if response < 2 * SLOTS then
    s := response % SLOTS;
    if slot[s].stale_tag | slot[s].phase = DISCARD then
      return response < SLOTS;
    end;
    return slot[s].phase = WALK & slot[s].issued;
  end;
  if response = 2 * SLOTS then
    return phase = C_READ | phase = C_WRITE_WAIT;
  end;
  return true;
end;

function EnvValid(env: EnvEvent): boolean;
begin
  switch env
  case E_NONE:
    return true;
  case E_RESIDENCY, E_SYNC:
    return unit_ready;
  case E_TABLE_CHANGE:
    return software = SW_IDLE;
  case E_INVALIDATE:
    return unit_ready & software = SW_CHANGED;
  case E_CREDIT:
    return in_flight > 0;
  case E_PEND_READY:
    return !pend_ready;
  case E_PEND_NOT_READY:
    return pend_ready;
  end;
end;

startstate "reset"
begin
  for k: Stage do
    ClearEntry(stage[k]);
  end;
  s5 := O_NONE;
  undefine s5_tc_stale;
  undefine s5_rc_stale;

  msi_ready := false;
  credit_avail := false;
  pend_ready := false;
  db_req_ready := false;
  unit_ready := false;

  for s: Slot do
    undefine slot[s];
    slot[s].phase := FREE;
    slot[s].stale_tag := false;
  end;
  for w: Way do
    undefine tc[w];
    tc[w].valid := false;
    undefine rc[w];
    rc[w].valid := false;
  end;

  credits := CREDITS;
  in_flight := 0;

  phase := C_IDLE;
  undefine job;
  res_held := false;
  inv_held := false;
  sync_held := false;
  db_held := false;
  sync_wait := false;
  undefine message_doorbell;

  mem_resident := false;
  mem_rung := false;
  software := SW_IDLE;

  pended_in_period := false;
  doorbell_in_period := false;
end;

ruleset msi: boolean; response: Response; env: EnvEvent do
  rule "clock edge"
    (msi -> msi_ready) & ResponseValid(response) & EnvValid(env)
  ==>
  begin
    Edge(msi, response, env);
  end;
end;

-- Properties

cover "every slot busy" FreeSlots() = 0;

invariant "no stale translation after an invalidation completes"
  software != SW_INVALIDATING & software != SW_CHANGED -> !AnyTcStale();

invariant "no stale residency state after its key"
  !AnyRcStale();

invariant "no duplicate tag in a set"
  !(tc[0].valid & tc[1].valid) & !(rc[0].valid & rc[1].valid);

invariant "credits conserved"
  credits + in_flight +
  (s5 = O_FORWARD | s5 = O_COMMAND ? 1 : 0) = CREDITS;

invariant "no doorbell missing"
  (!mem_resident & pended_in_period & phase = C_IDLE & !db_held)
  -> doorbell_in_period;

liveness "every slot returns to free"
  forall s: Slot do slot[s].phase = FREE end;

liveness "command unit returns to idle"
  phase = C_IDLE & !sync_wait;

liveness "an invalidation completes"
  software != SW_INVALIDATING;
