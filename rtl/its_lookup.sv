// Hit pipeline control

module its_lookup
  import its_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // ingress
  input  logic                  accept_enable,
  output logic                  ready_next,
  input  logic                  s0_valid,
  input  logic                  s0_drop,
  input  logic [DEVICE_W-1:0]   s0_device,
  input  logic [EVENT_W-1:0]    s0_event,

  // device cache
  output logic                  dc_look_valid,
  output logic [DEVICE_W-1:0]   dc_look_device,
  input  logic                  dc_hit,
  input  logic [BASE_W-1:0]     dc_itt_base,
  input  logic [ITT_SIZE_W-1:0] dc_itt_size,
  output logic                  dc_fill_valid,
  output logic [DEVICE_W-1:0]   dc_fill_device,
  output logic [BASE_W-1:0]     dc_fill_itt_base,
  output logic [ITT_SIZE_W-1:0] dc_fill_itt_size,

  // translation cache
  output logic                  tc_look_valid,
  output logic [DEVICE_W-1:0]   tc_look_device,
  output logic [EVENT_W-1:0]    tc_look_event,
  input  logic                  tc_hit,
  input  logic [VINTID_W-1:0]   tc_vintid,
  input  logic [VPE_W-1:0]      tc_vpe,
  output logic                  tc_fill_valid,
  output logic [DEVICE_W-1:0]   tc_fill_device,
  output logic [EVENT_W-1:0]    tc_fill_event,
  output logic [VINTID_W-1:0]   tc_fill_vintid,
  output logic [VPE_W-1:0]      tc_fill_vpe,

  // residency cache
  output logic                  rc_look_valid,
  output logic [VPE_W-1:0]      rc_look_vpe,
  input  logic                  rc_hit,
  input  logic [REDIST_W-1:0]   rc_redist,
  input  logic                  rc_resident,
  input  logic                  rc_rung,
  input  logic                  rc_awaited,
  input  logic [BASE_W-1:0]     rc_pt_base,
  output logic                  rc_fill_valid,
  output logic [VPE_W-1:0]      rc_fill_vpe,
  output logic [REDIST_W-1:0]   rc_fill_redist,
  output logic                  rc_fill_resident,
  output logic                  rc_fill_rung,
  output logic                  rc_fill_awaited,
  output logic [BASE_W-1:0]     rc_fill_pt_base,

  // forward register
  input  logic                  credit_avail,
  output logic                  msg_valid,
  output logic [63:0]           msg_data,

  // pending buffer
  output logic                  pend_valid,
  input  logic                  pend_ready,
  output logic [VPE_W-1:0]      pend_vpe,
  output logic [VINTID_W-1:0]   pend_vintid,
  output logic [BASE_W-1:0]     pend_pt_base,
  output logic                  pend_awaited,

  // doorbell requests
  output logic                  db_req_valid,
  input  logic                  db_req_ready,
  output logic [VPE_W-1:0]      db_req_vpe,
  output logic [REDIST_W-1:0]   db_req_redist,

  // invalidation key
  input  logic                  key_valid,
  input  logic [2:0]            key_kind,
  input  logic [DEVICE_W-1:0]   key_device,
  input  logic [EVENT_W-1:0]    key_event,
  input  logic [VPE_W-1:0]      key_vpe,

  // status and counters
  output logic                  pipe_idle,
  output logic [COUNT_EVENTS-1:0] count_lookup,
  input  logic                  walk_error,
  input  logic                  slots_all_free,

  // replays from the slots
  input  logic                  replay_valid,
  input  logic                  replay_more,
  output logic                  replay_take,
  input  logic [SLOT_W-1:0]     replay_slot,
  input  logic [DEVICE_W-1:0]   replay_device,
  input  logic [EVENT_W-1:0]    replay_event,
  input  logic                  replay_have_device,
  input  logic                  replay_have_translation,
  input  logic                  replay_have_residency,
  input  logic                  replay_fill_device,
  input  logic                  replay_fill_translation,
  input  logic                  replay_fill_residency,
  input  logic                  replay_unmapped,
  input  logic                  replay_error,
  input  logic [BASE_W-1:0]     replay_itt_base,
  input  logic [ITT_SIZE_W-1:0] replay_itt_size,
  input  logic [VINTID_W-1:0]   replay_vintid,
  input  logic [VPE_W-1:0]      replay_vpe,
  input  logic [REDIST_W-1:0]   replay_redist,
  input  logic                  replay_resident,
  input  logic                  replay_rung,
  input  logic                  replay_awaited,
  input  logic [BASE_W-1:0]     replay_pt_base,

  // entries leaving the pipeline for the slots
  output logic                  retire_valid,
  output logic                  retire_replay,
  output logic [SLOT_W-1:0]     retire_slot,
  output logic                  retire_free,
  output logic                  retire_killed,
  output logic                  retire_race,
  output logic                  retire_miss_device,
  output logic                  retire_miss_translation,
  output logic                  retire_miss_residency,
  output logic                  retire_hold_credit,
  output logic                  retire_hold_pend,
  output logic                  retire_hold_doorbell,
  output logic [DEVICE_W-1:0]   retire_device,
  output logic [EVENT_W-1:0]    retire_event,
  output logic                  retire_have_device,
  output logic                  retire_have_translation,
  output logic                  retire_have_residency,
  output logic [BASE_W-1:0]     retire_itt_base,
  output logic [ITT_SIZE_W-1:0] retire_itt_size,
  output logic [VINTID_W-1:0]   retire_vintid,
  output logic [VPE_W-1:0]      retire_vpe,
  output logic [REDIST_W-1:0]   retire_redist,
  output logic                  retire_resident,
  output logic                  retire_rung,
  output logic                  retire_awaited,
  output logic [BASE_W-1:0]     retire_pt_base
);

  localparam int FREE_W = $clog2(SLOT_COUNT + 1);

  // pipeline entry
  typedef struct packed {
    logic                  valid;
    logic                  replay;
    logic [SLOT_W-1:0]     slot;
    logic [DEVICE_W-1:0]   device;
    logic [EVENT_W-1:0]    event_id;
    logic                  have_device;
    logic                  have_translation;
    logic                  have_residency;
    logic                  fill_device;
    logic                  fill_translation;
    logic                  fill_residency;
    logic                  miss_device;
    logic                  miss_translation;
    logic                  unmapped;
    logic                  error;
    logic                  killed;
    logic [BASE_W-1:0]     itt_base;
    logic [ITT_SIZE_W-1:0] itt_size;
    logic [VINTID_W-1:0]   vintid;
    logic [VPE_W-1:0]      vpe;
    logic [REDIST_W-1:0]   redist;
    logic                  resident;
    logic                  rung;
    logic                  awaited;
    logic [BASE_W-1:0]     pt_base;
  } entry_t;

  // match the invalidation key against one entry
  function automatic logic key_hits(
    input logic [2:0]          kind,
    input logic [DEVICE_W-1:0] device_key,
    input logic [EVENT_W-1:0]  event_key,
    input logic [VPE_W-1:0]    vpe_key,
    input logic [DEVICE_W-1:0] device,
    input logic [EVENT_W-1:0]  event_id,
    input logic [VPE_W-1:0]    vpe,
    input logic                vpe_known
  );
    logic device_equal;
    logic event_equal;
    logic vpe_equal;
    device_equal = (device == device_key);
    event_equal = (event_id == event_key);
    vpe_equal = vpe_known & (vpe == vpe_key);
    key_hits = (kind == KEY_ALL) | ((kind == KEY_DEVICE) & device_equal) | ((kind == KEY_EVENT) & device_equal & event_equal) | ((kind == KEY_VPE) & vpe_equal);
  endfunction

  // An entry that missed may have read the caches before a fill of its own key by a
  // replay still in S1 to S4. It must then replay rather than walk, or the key is filled twice.
  function automatic logic fill_races(
    input logic                valid,
    input logic                fill_device,
    input logic                fill_translation,
    input logic                fill_residency,
    input logic [DEVICE_W-1:0] device,
    input logic [EVENT_W-1:0]  event_id,
    input logic [VPE_W-1:0]    vpe,
    input logic                miss_device,
    input logic                miss_translation,
    input logic                miss_residency,
    input logic [DEVICE_W-1:0] miss_device_id,
    input logic [EVENT_W-1:0]  miss_event_id,
    input logic [VPE_W-1:0]    miss_vpe
  );
    logic device_equal;
    logic event_equal;
    logic vpe_equal;
    device_equal = (device == miss_device_id);
    event_equal = (event_id == miss_event_id);
    vpe_equal = (vpe == miss_vpe);
    fill_races = valid & ((miss_device & fill_device & device_equal) | (miss_translation & fill_translation & device_equal & event_equal) | (miss_residency & fill_residency & vpe_equal));
  endfunction

  entry_t s1;
  entry_t s2;
  entry_t s3;
  entry_t s4;
  // the fill, drop and error flags are not needed once an entry has passed S4
  /* verilator lint_off UNUSEDSIGNAL */
  entry_t retire;
  /* verilator lint_on UNUSEDSIGNAL */
  entry_t s1_next;
  entry_t s2_next;
  entry_t s3_next;
  entry_t s4_next;
  entry_t retire_next;

  logic retire_free_q;
  logic retire_miss_residency_q;
  logic retire_hold_credit_q;
  logic retire_hold_pend_q;
  logic retire_hold_doorbell_q;

  logic [FREE_W-1:0] free_count;
  logic              accept_q;
  logic [COUNT_EVENTS-1:0] count_next;

  // load S1 from the ingress or a replay

  logic fresh_take;

  assign fresh_take = s0_valid & ~s0_drop;

  // No replay starts in a key cycle, so that no carried entry escapes the key.
  assign replay_take = ~fresh_take & replay_valid & ~key_valid;

  always_comb begin
    s1_next.valid = fresh_take | replay_take;
    s1_next.replay = ~fresh_take;
    s1_next.slot = replay_slot;
    s1_next.device = fresh_take ? s0_device : replay_device;
    s1_next.event_id = fresh_take ? s0_event : replay_event;
    s1_next.have_device = ~fresh_take & replay_have_device;
    s1_next.have_translation = ~fresh_take & replay_have_translation;
    s1_next.have_residency = ~fresh_take & replay_have_residency;
    s1_next.fill_device = ~fresh_take & replay_fill_device;
    s1_next.fill_translation = ~fresh_take & replay_fill_translation;
    s1_next.fill_residency = ~fresh_take & replay_fill_residency;
    s1_next.miss_device = 1'b0;
    s1_next.miss_translation = 1'b0;
    s1_next.unmapped = ~fresh_take & replay_unmapped;
    s1_next.error = ~fresh_take & replay_error;
    s1_next.killed = 1'b0;
    s1_next.itt_base = replay_itt_base;
    s1_next.itt_size = replay_itt_size;
    s1_next.vintid = replay_vintid;
    s1_next.vpe = replay_vpe;
    s1_next.redist = replay_redist;
    s1_next.resident = replay_resident;
    s1_next.rung = replay_rung;
    s1_next.awaited = replay_awaited;
    s1_next.pt_base = replay_pt_base;
  end

  // look up and fill the device and translation caches in S1

  logic s1_lookup;

  // A carried translation entry makes the device entry unnecessary, because a
  // device invalidation clears the whole translation cache.
  assign s1_lookup = s1.valid & ~s1.have_translation & ~s1.unmapped & ~s1.error;

  assign dc_look_valid = s1_lookup & ~s1.have_device;
  assign dc_look_device = s1.device;
  assign tc_look_valid = s1_lookup;
  assign tc_look_device = s1.device;
  assign tc_look_event = s1.event_id;

  // A replay fills the entries it walked in its own S1 cycle, where it reads nothing.
  assign dc_fill_valid = s1.valid & s1.fill_device;
  assign dc_fill_device = s1.device;
  assign dc_fill_itt_base = s1.itt_base;
  assign dc_fill_itt_size = s1.itt_size;
  assign tc_fill_valid = s1.valid & s1.fill_translation;
  assign tc_fill_device = s1.device;
  assign tc_fill_event = s1.event_id;
  assign tc_fill_vintid = s1.vintid;
  assign tc_fill_vpe = s1.vpe;

  always_comb begin
    s2_next = s1;
    s2_next.killed = key_valid & key_hits(key_kind, key_device, key_event, key_vpe, s1.device, s1.event_id, s1.vpe, s1.have_translation);
  end

  // merge the cache results in S2

  logic s2_lookup;
  logic s2_device_lookup;

  assign s2_lookup = ~s2.have_translation & ~s2.unmapped & ~s2.error;
  assign s2_device_lookup = s2_lookup & ~s2.have_device;

  always_comb begin
    s3_next = s2;
    s3_next.killed = s2.killed | (key_valid & key_hits(key_kind, key_device, key_event, key_vpe, s2.device, s2.event_id, s2.vpe, s2.have_translation));
    if (s2_lookup) begin
      s3_next.have_translation = tc_hit;
      s3_next.vintid = tc_vintid;
      s3_next.vpe = tc_vpe;
    end
    if (s2_device_lookup) begin
      s3_next.have_device = dc_hit;
      s3_next.itt_base = dc_itt_base;
      s3_next.itt_size = dc_itt_size;
    end
    s3_next.miss_translation = s2_lookup & ~tc_hit;
    s3_next.miss_device = s2_device_lookup & ~tc_hit & ~dc_hit;
  end

  // check the ITT size and look up the residency cache in S3

  logic [EVENT_W-1:0] above_size;
  logic               size_fail;

  always_comb begin
    for (int bit_index = 0; bit_index < EVENT_W; bit_index++) begin
      above_size[bit_index] = (ITT_SIZE_W'(bit_index) >= s3.itt_size);
    end
  end

  assign size_fail = s3.have_device & (|(s3.event_id & above_size));

  assign rc_look_valid = s3.valid & ~s3.killed & s3.have_translation & ~s3.have_residency & ~s3.unmapped & ~s3.error;
  assign rc_look_vpe = s3.vpe;

  // A replay fills its walked vPE entry in its own S3 cycle; a killed one may carry stale state.
  assign rc_fill_valid = s3.valid & ~s3.killed & s3.fill_residency;
  assign rc_fill_vpe = s3.vpe;
  assign rc_fill_redist = s3.redist;
  assign rc_fill_resident = s3.resident;
  assign rc_fill_rung = s3.rung;
  assign rc_fill_awaited = s3.awaited;
  assign rc_fill_pt_base = s3.pt_base;

  always_comb begin
    s4_next = s3;
    s4_next.killed = s3.killed | (key_valid & key_hits(key_kind, key_device, key_event, key_vpe, s3.device, s3.event_id, s3.vpe, s3.have_translation));
    s4_next.unmapped = s3.unmapped | size_fail;
  end

  // decide forward or pend in S4

  logic                killed;
  logic                dropping;
  logic                residency_hit;
  logic                known_residency;
  logic                resident;
  logic                rung;
  logic                awaited;
  logic [REDIST_W-1:0] redist;
  logic [BASE_W-1:0]   pt_base;
  logic                decidable;
  logic                proceed;
  logic                forward_wanted;
  logic                pend_wanted;
  logic                doorbell_wanted;
  logic                drop_done;
  logic                complete;

  assign killed = s4.killed | (key_valid & key_hits(key_kind, key_device, key_event, key_vpe, s4.device, s4.event_id, s4.vpe, s4.have_translation));
  assign dropping = s4.unmapped | s4.error;

  assign residency_hit = ~s4.have_residency & s4.have_translation & rc_hit;
  assign known_residency = s4.have_residency | residency_hit;
  assign resident = s4.have_residency ? s4.resident : rc_resident;
  assign rung = s4.have_residency ? s4.rung : rc_rung;
  assign awaited = s4.have_residency ? s4.awaited : rc_awaited;
  assign redist = s4.have_residency ? s4.redist : rc_redist;
  assign pt_base = s4.have_residency ? s4.pt_base : rc_pt_base;

  assign decidable = s4.valid & ~killed & ~dropping & ~s4.miss_translation;
  assign proceed = decidable & known_residency;
  assign forward_wanted = proceed & resident;
  assign pend_wanted = proceed & ~resident;
  assign doorbell_wanted = pend_wanted & ~rung;

  // Each valid is high only when its transfer happens at this edge.
  assign msg_valid = forward_wanted & credit_avail;
  assign pend_valid = pend_wanted & pend_ready & (rung | db_req_ready);
  assign db_req_valid = doorbell_wanted & pend_ready & db_req_ready;
  assign drop_done = s4.valid & ~killed & dropping;
  assign complete = msg_valid | pend_valid | drop_done;

  assign msg_data = {FWD_INTERRUPT, redist, s4.vpe, 14'd0, s4.vintid};
  assign pend_vpe = s4.vpe;
  assign pend_vintid = s4.vintid;
  assign pend_pt_base = pt_base;
  assign pend_awaited = awaited;
  assign db_req_vpe = s4.vpe;
  assign db_req_redist = redist;

  // Entries that need their slot, and completed replays that free one, go to the retire stage.
  always_comb begin
    retire_next = s4;
    retire_next.valid = s4.valid & (~complete | s4.replay);
    retire_next.killed = killed;
    retire_next.have_residency = known_residency;
    retire_next.redist = redist;
    retire_next.resident = resident;
    retire_next.rung = rung;
    retire_next.awaited = awaited;
    retire_next.pt_base = pt_base;
  end

  // advance the stages
  always_ff @(posedge clk) begin
    s1 <= s1_next;
    s2 <= s2_next;
    s3 <= s3_next;
    s4 <= s4_next;
    retire <= retire_next;
    retire_free_q <= complete;
    retire_miss_residency_q <= decidable & ~known_residency;
    retire_hold_credit_q <= forward_wanted;
    retire_hold_pend_q <= pend_wanted;
    retire_hold_doorbell_q <= doorbell_wanted;
    if (!rst_n) begin
      s1.valid <= 1'b0;
      s2.valid <= 1'b0;
      s3.valid <= 1'b0;
      s4.valid <= 1'b0;
      retire.valid <= 1'b0;
    end
  end

  // pass the retire stage to the slots

  assign retire_valid = retire.valid;
  assign retire_replay = retire.replay;
  assign retire_slot = retire.slot;
  assign retire_free = retire_free_q;
  assign retire_killed = retire.killed;
  assign retire_miss_device = retire.miss_device;
  assign retire_miss_translation = retire.miss_translation;
  assign retire_miss_residency = retire_miss_residency_q;
  assign retire_hold_credit = retire_hold_credit_q;
  assign retire_hold_pend = retire_hold_pend_q;
  assign retire_hold_doorbell = retire_hold_doorbell_q;
  assign retire_device = retire.device;
  assign retire_event = retire.event_id;
  assign retire_have_device = retire.have_device;
  assign retire_have_translation = retire.have_translation;
  assign retire_have_residency = retire.have_residency;
  assign retire_itt_base = retire.itt_base;
  assign retire_itt_size = retire.itt_size;
  assign retire_vintid = retire.vintid;
  assign retire_vpe = retire.vpe;
  assign retire_redist = retire.redist;
  assign retire_resident = retire.resident;
  assign retire_rung = retire.rung;
  assign retire_awaited = retire.awaited;
  assign retire_pt_base = retire.pt_base;

  logic [3:0] stage_race;

  assign stage_race[0] = fill_races(s1.valid, s1.fill_device, s1.fill_translation, s1.fill_residency, s1.device, s1.event_id, s1.vpe, retire.miss_device, retire.miss_translation, retire_miss_residency_q, retire.device, retire.event_id, retire.vpe);
  assign stage_race[1] = fill_races(s2.valid, s2.fill_device, s2.fill_translation, s2.fill_residency, s2.device, s2.event_id, s2.vpe, retire.miss_device, retire.miss_translation, retire_miss_residency_q, retire.device, retire.event_id, retire.vpe);
  assign stage_race[2] = fill_races(s3.valid, s3.fill_device, s3.fill_translation, s3.fill_residency, s3.device, s3.event_id, s3.vpe, retire.miss_device, retire.miss_translation, retire_miss_residency_q, retire.device, retire.event_id, retire.vpe);
  assign stage_race[3] = fill_races(s4.valid, s4.fill_device, s4.fill_translation, s4.fill_residency, s4.device, s4.event_id, s4.vpe, retire.miss_device, retire.miss_translation, retire_miss_residency_q, retire.device, retire.event_id, retire.vpe);
  assign retire_race = |stage_race;

  // count the free slots

  logic allocating;
  logic releasing;

  assign allocating = retire.valid & ~retire.replay;
  assign releasing = retire.valid & retire.replay & retire_free_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= FREE_W'(SLOT_COUNT);
    end else if (allocating != releasing) begin
      free_count <= releasing ? free_count + 1'b1 : free_count - 1'b1;
    end
  end

  // compute the ingress ready

  logic [5:0]        fresh_vec;
  logic [2:0]        reserved;
  logic [FREE_W:0]   supply;
  logic [FREE_W:0]   demand;
  logic              ready_sure;
  logic              ready_if_leaving;
  logic              hole_now;
  logic              hole_next;
  logic              pending_one;
  logic              pending_two;
  logic              bubble;

  // Every fresh entry in S0 to S4 and the retire stage holds a reserved slot.
  assign fresh_vec[0] = s0_valid;
  assign fresh_vec[1] = s1.valid & ~s1.replay;
  assign fresh_vec[2] = s2.valid & ~s2.replay;
  assign fresh_vec[3] = s3.valid & ~s3.replay;
  assign fresh_vec[4] = s4.valid & ~s4.replay;
  assign fresh_vec[5] = retire.valid & ~retire.replay;

  always_comb begin
    reserved = '0;
    for (int stage = 0; stage < 6; stage++) begin
      reserved += 3'(fresh_vec[stage]);
    end
  end

  // An S4 entry that leaves at this edge returns its reservation or slot, which
  // lets all-hit traffic run at one a cycle with six slots free.
  assign supply = (FREE_W + 1)'(free_count) + (FREE_W + 1)'(releasing) + (FREE_W + 1)'(s0_valid & s0_drop);
  assign demand = (FREE_W + 1)'(reserved) + (FREE_W + 1)'(accept_q);
  assign ready_sure = (supply > demand);
  assign ready_if_leaving = (supply >= demand);

  // A replay waits for an S0 bubble, so ask for one unless enough are already coming.
  assign hole_now = ~fresh_take;
  assign hole_next = ~accept_q;
  assign pending_one = replay_valid | replay_more;
  assign pending_two = replay_valid & replay_more;
  assign bubble = (pending_one & ~hole_now & ~hole_next) | (pending_two & ~(hole_now & hole_next));

  // The same completion, without the key compare, which arrives late. Any key in the
  // cycle cancels the credit for the S4 entry instead.
  logic leaving;

  assign leaving = s4.valid & ~s4.killed & ~key_valid & (dropping | (~s4.miss_translation & known_residency & (resident ? credit_avail : (pend_ready & (rung | db_req_ready)))));

  assign ready_next = accept_enable & ~bubble & (ready_sure | (ready_if_leaving & leaving));

  // keep a copy of the ingress ready register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_q <= 1'b0;
    end else begin
      accept_q <= ready_next;
    end
  end

  // register the event pulses

  always_comb begin
    count_next = '0;
    count_next[COUNT_FORWARDED] = msg_valid;
    count_next[COUNT_PENDED] = pend_valid;
    count_next[COUNT_RANGE_DROP] = s0_valid & s0_drop;
    count_next[COUNT_UNMAPPED] = drop_done & s4.unmapped;
    count_next[COUNT_MEM_ERROR] = walk_error;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_lookup <= '0;
    end else begin
      count_lookup <= count_next;
    end
  end

  assign pipe_idle = ~s0_valid & ~s1.valid & ~s2.valid & ~s3.valid & ~s4.valid & ~retire.valid & slots_all_free;

  // check the reservations
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(allocating && free_count == '0)) else $error("its_lookup: slot allocated with none free");
      assert (((FREE_W + 1)'(free_count) + (FREE_W + 1)'(releasing)) >= (FREE_W + 1)'(reserved)) else $error("its_lookup: reservations exceed free slots");
    end
  end

endmodule
