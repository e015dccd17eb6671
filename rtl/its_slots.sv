// In-flight translation slots

module its_slots
  import its_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // invalidation key
  input  logic                  key_valid,
  input  logic [2:0]            key_kind,
  input  logic [DEVICE_W-1:0]   key_device,
  input  logic [EVENT_W-1:0]    key_event,
  input  logic [VPE_W-1:0]      key_vpe,

  // entries leaving the pipeline
  input  logic                  retire_valid,
  input  logic                  retire_replay,
  input  logic [SLOT_W-1:0]     retire_slot,
  input  logic                  retire_free,
  input  logic                  retire_killed,
  input  logic                  retire_race,
  input  logic                  retire_miss_device,
  input  logic                  retire_miss_translation,
  input  logic                  retire_miss_residency,
  input  logic                  retire_hold_credit,
  input  logic                  retire_hold_pend,
  input  logic                  retire_hold_doorbell,
  input  logic [DEVICE_W-1:0]   retire_device,
  input  logic [EVENT_W-1:0]    retire_event,
  input  logic                  retire_have_device,
  input  logic                  retire_have_translation,
  input  logic                  retire_have_residency,
  input  logic [BASE_W-1:0]     retire_itt_base,
  input  logic [ITT_SIZE_W-1:0] retire_itt_size,
  input  logic [VINTID_W-1:0]   retire_vintid,
  input  logic [VPE_W-1:0]      retire_vpe,
  input  logic [REDIST_W-1:0]   retire_redist,
  input  logic                  retire_resident,
  input  logic                  retire_rung,
  input  logic                  retire_awaited,
  input  logic [BASE_W-1:0]     retire_pt_base,

  // replays into the pipeline
  output logic                  replay_valid,
  output logic                  replay_more,
  input  logic                  replay_take,
  output logic [SLOT_W-1:0]     replay_slot,
  output logic [DEVICE_W-1:0]   replay_device,
  output logic [EVENT_W-1:0]    replay_event,
  output logic                  replay_have_device,
  output logic                  replay_have_translation,
  output logic                  replay_have_residency,
  output logic                  replay_fill_device,
  output logic                  replay_fill_translation,
  output logic                  replay_fill_residency,
  output logic                  replay_unmapped,
  output logic                  replay_error,
  output logic [BASE_W-1:0]     replay_itt_base,
  output logic [ITT_SIZE_W-1:0] replay_itt_size,
  output logic [VINTID_W-1:0]   replay_vintid,
  output logic [VPE_W-1:0]      replay_vpe,
  output logic [REDIST_W-1:0]   replay_redist,
  output logic                  replay_resident,
  output logic                  replay_rung,
  output logic                  replay_awaited,
  output logic [BASE_W-1:0]     replay_pt_base,

  // resources that held translations wait for
  input  logic                  credit_avail,
  input  logic                  pend_ready,
  input  logic                  db_req_ready,

  // walks
  output logic                  walk_valid,
  input  logic                  walk_take,
  output logic [SLOT_W-1:0]     walk_slot,
  output logic                  walk_device_entry,
  output logic                  walk_itt_entry,
  output logic [DEVICE_W-1:0]   walk_device,
  output logic [EVENT_W-1:0]    walk_event,
  output logic [BASE_W-1:0]     walk_itt_base,
  output logic [VPE_W-1:0]      walk_vpe,

  // walk responses
  input  logic [SLOT_W-1:0]     query_slot,
  output logic                  query_device_entry,
  output logic                  query_itt_entry,
  output logic [1:0]            query_device_low,
  output logic [EVENT_W-1:0]    query_event,
  output logic                  query_vpe_low,
  input  logic                  result_valid,
  input  logic [SLOT_W-1:0]     result_slot,
  input  logic                  result_device_entry,
  input  logic                  result_error,
  input  logic                  result_entry_valid,
  input  logic                  result_in_range,
  input  logic [BASE_W-1:0]     result_itt_base,
  input  logic [ITT_SIZE_W-1:0] result_itt_size,
  input  logic [VINTID_W-1:0]   result_vintid,
  input  logic [VPE_W-1:0]      result_vpe,
  input  logic [REDIST_W-1:0]   result_redist,
  input  logic                  result_resident,
  input  logic                  result_rung,
  input  logic                  result_awaited,
  input  logic [BASE_W-1:0]     result_pt_base,

  output logic                  all_free
);

  // A slot holds either a device entry, needed only until its ITT entry is walked
  // and filled, or a vPE entry, which is looked up only after that fill.
  localparam int ENTRY_W = REDIST_W + 3 + BASE_W;

  // slot states
  typedef enum logic [2:0] {
    SLOT_FREE,
    SLOT_PARK,
    SLOT_WALK,
    SLOT_WAIT,
    SLOT_READY,
    SLOT_REPLAY,
    SLOT_HOLD
  } slot_state_t;

  // match the invalidation key against one slot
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

  // isolate the lowest set bit
  function automatic logic [SLOT_COUNT-1:0] lowest_one(input logic [SLOT_COUNT-1:0] request);
    logic [SLOT_COUNT-1:0] below;
    below[0] = 1'b0;
    for (int slot = 1; slot < SLOT_COUNT; slot++) begin
      below[slot] = below[slot-1] | request[slot-1];
    end
    lowest_one = request & ~below;
  endfunction

  // encode a one-hot vector
  function automatic logic [SLOT_W-1:0] encode(input logic [SLOT_COUNT-1:0] one_hot);
    encode = '0;
    for (int slot = 0; slot < SLOT_COUNT; slot++) begin
      encode |= {SLOT_W{one_hot[slot]}} & SLOT_W'(slot);
    end
  endfunction

  // state vectors of all slots
  logic [SLOT_COUNT-1:0]  free_vec;
  logic [SLOT_COUNT-1:0]  ready_vec;
  logic [SLOT_COUNT-1:0]  walk_vec;
  logic [SLOT_COUNT-1:0]  park_match;

  // slot contents for the multiplexers
  logic [DEVICE_W-1:0]   slot_device [SLOT_COUNT];
  logic [EVENT_W-1:0]    slot_event [SLOT_COUNT];
  logic [ENTRY_W-1:0]    slot_entry [SLOT_COUNT];
  logic [VINTID_W-1:0]   slot_vintid [SLOT_COUNT];
  logic [VPE_W-1:0]      slot_vpe [SLOT_COUNT];
  logic [SLOT_COUNT-1:0] slot_have_device;
  logic [SLOT_COUNT-1:0] slot_have_translation;
  logic [SLOT_COUNT-1:0] slot_have_residency;
  logic [SLOT_COUNT-1:0] slot_fill_device;
  logic [SLOT_COUNT-1:0] slot_fill_translation;
  logic [SLOT_COUNT-1:0] slot_fill_residency;
  logic [SLOT_COUNT-1:0] slot_unmapped;
  logic [SLOT_COUNT-1:0] slot_error;
  logic [SLOT_COUNT-1:0] slot_device_walk;
  logic [SLOT_COUNT-1:0] slot_itt_walk;

  // decide the retire outcome once for all slots

  logic                  retire_missing;
  logic                  retire_kill;
  logic [SLOT_COUNT-1:0] alloc_one_hot;
  logic [SLOT_COUNT-1:0] park_one_hot;
  logic                  park_any;
  logic [SLOT_W-1:0]     park_index;

  logic                  park_released;
  logic [ENTRY_W-1:0]    retire_entry;
  logic [ENTRY_W-1:0]    result_entry;

  assign retire_missing = retire_miss_device | retire_miss_translation | retire_miss_residency;
  assign retire_kill = key_valid & key_hits(key_kind, key_device, key_event, key_vpe, retire_device, retire_event, retire_vpe, retire_have_translation);
  assign alloc_one_hot = lowest_one(free_vec);
  assign park_one_hot = lowest_one(park_match);
  assign park_any = |park_match;
  assign park_index = encode(park_one_hot);

  // pack the device or vPE entry
  assign retire_entry = retire_have_residency ? {retire_redist, retire_resident, retire_rung, retire_awaited, retire_pt_base} : ENTRY_W'({retire_itt_base, retire_itt_size});
  assign result_entry = result_device_entry ? ENTRY_W'({result_itt_base, result_itt_size}) : {result_redist, result_resident, result_rung, result_awaited, result_pt_base};

  // replay and walk grants

  logic [SLOT_COUNT-1:0] replay_grant;
  logic [SLOT_COUNT-1:0] replay_mask;
  logic [SLOT_COUNT-1:0] replay_request;
  logic [SLOT_COUNT-1:0] replay_masked;
  logic [SLOT_COUNT-1:0] replay_pick;
  logic [SLOT_COUNT-1:0] walk_grant;
  logic [SLOT_COUNT-1:0] walk_mask;
  logic [SLOT_COUNT-1:0] walk_request;
  logic [SLOT_COUNT-1:0] walk_masked;
  logic [SLOT_COUNT-1:0] walk_pick;
  logic [SLOT_COUNT-1:0] replay_granted;
  logic [SLOT_COUNT-1:0] walk_granted;

  // A grant names a slot that was READY or WALK at the edge before. Only a take moves a slot
  // out of READY, but a kill moves one out of WALK, so the walk grant is checked again.
  assign replay_granted = replay_grant & ready_vec;
  assign walk_granted = walk_grant & walk_vec;
  assign replay_valid = |replay_granted;
  assign replay_more = |(ready_vec & ~replay_grant);
  assign walk_valid = |walk_granted;

  // A parked slot is released by any key or by its owner starting its replay. A slot that
  // would park on an owner released in this cycle replays at once, so that no release is missed.
  assign park_released = key_valid | (replay_take & (|(park_one_hot & replay_grant)));

  // pick the next slot at or after the last one taken
  assign replay_request = ready_vec & ~(replay_take ? replay_grant : '0);
  assign replay_masked = replay_request & replay_mask;
  assign replay_pick = (|replay_masked) ? lowest_one(replay_masked) : lowest_one(replay_request);
  assign walk_request = walk_vec & ~(walk_take ? walk_grant : '0);
  assign walk_masked = walk_request & walk_mask;
  assign walk_pick = (|walk_masked) ? lowest_one(walk_masked) : lowest_one(walk_request);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_grant <= '0;
      replay_mask <= '0;
      walk_grant <= '0;
      walk_mask <= '0;
    end else begin
      replay_grant <= replay_pick;
      walk_grant <= walk_pick;
      if (replay_take) begin
        replay_mask <= ~((replay_grant << 1) - 1'b1);
      end
      if (walk_take) begin
        walk_mask <= ~((walk_grant << 1) - 1'b1);
      end
    end
  end

  // per-slot state and payload

  for (genvar slot = 0; slot < SLOT_COUNT; slot++) begin : g_slot
    slot_state_t       state;
    slot_state_t       state_next;
    logic              stale;
    logic              stale_next;
    logic              have_device;
    logic              have_device_next;
    logic              have_translation;
    logic              have_translation_next;
    logic              have_residency;
    logic              have_residency_next;
    logic              own_device;
    logic              own_device_next;
    logic              own_translation;
    logic              own_translation_next;
    logic              own_residency;
    logic              own_residency_next;
    logic              unmapped;
    logic              unmapped_next;
    logic              error;
    logic              error_next;
    logic              hold_credit;
    logic              hold_credit_next;
    logic              hold_pend;
    logic              hold_pend_next;
    logic              hold_doorbell;
    logic              hold_doorbell_next;
    logic [SLOT_W-1:0] parent;
    logic [SLOT_W-1:0] parent_next;
    logic              forget;

    logic [DEVICE_W-1:0]   device;
    logic [EVENT_W-1:0]    event_id;
    logic [VINTID_W-1:0]   vintid;
    logic [VPE_W-1:0]      vpe;
    logic [ENTRY_W-1:0]    entry;

    logic active;
    logic kill;
    logic retire_write;
    logic result_write;
    logic replay_taken;
    logic walk_taken;
    logic device_walk;
    logic itt_walk;
    logic parent_released;
    logic wake;

    // decode the events for this slot
    assign active = (state != SLOT_FREE) & (state != SLOT_REPLAY);
    assign kill = active & key_valid & key_hits(key_kind, key_device, key_event, key_vpe, device, event_id, vpe, have_translation);
    assign retire_write = retire_valid & (retire_replay ? (retire_slot == SLOT_W'(slot)) : alloc_one_hot[slot]);
    assign result_write = result_valid & (result_slot == SLOT_W'(slot));
    assign replay_taken = replay_take & replay_grant[slot];
    assign walk_taken = walk_take & walk_grant[slot];
    assign device_walk = own_device & ~have_device;
    assign itt_walk = ~device_walk & own_translation & ~have_translation;
    assign parent_released = key_valid | (replay_take & (replay_slot == parent));
    assign wake = (~hold_credit | credit_avail) & (~hold_pend | pend_ready) & (~hold_doorbell | db_req_ready);

    // compute the next state
    always_comb begin
      state_next = state;
      stale_next = stale;
      have_device_next = have_device;
      have_translation_next = have_translation;
      have_residency_next = have_residency;
      own_device_next = own_device;
      own_translation_next = own_translation;
      own_residency_next = own_residency;
      unmapped_next = unmapped;
      error_next = error;
      hold_credit_next = hold_credit;
      hold_pend_next = hold_pend;
      hold_doorbell_next = hold_doorbell;
      parent_next = parent;
      forget = 1'b0;
      if (retire_write) begin
        stale_next = 1'b0;
        have_device_next = retire_have_device & ~retire_have_residency & ~retire_miss_residency;
        have_translation_next = retire_have_translation;
        have_residency_next = retire_have_residency;
        own_device_next = 1'b0;
        own_translation_next = 1'b0;
        own_residency_next = 1'b0;
        unmapped_next = 1'b0;
        error_next = 1'b0;
        hold_credit_next = retire_hold_credit;
        hold_pend_next = retire_hold_pend;
        hold_doorbell_next = retire_hold_doorbell;
        parent_next = park_index;
        if (retire_free) begin
          state_next = SLOT_FREE;
        end else if (retire_killed | retire_kill) begin
          state_next = SLOT_READY;
          forget = 1'b1;
        end else if (!retire_missing) begin
          state_next = SLOT_HOLD;
        end else if (retire_race | (park_any & park_released)) begin
          state_next = SLOT_READY;
        end else if (park_any) begin
          state_next = SLOT_PARK;
        end else begin
          state_next = SLOT_WALK;
          own_device_next = retire_miss_device;
          own_translation_next = retire_miss_translation;
          own_residency_next = retire_miss_residency;
        end
      end else begin
        case (state)
          SLOT_PARK: begin
            if (kill) begin
              state_next = SLOT_READY;
              forget = 1'b1;
            end else if (parent_released) begin
              state_next = SLOT_READY;
            end
          end
          SLOT_WALK: begin
            if (kill) begin
              state_next = walk_taken ? SLOT_WAIT : SLOT_READY;
              stale_next = walk_taken;
              forget = 1'b1;
            end else if (walk_taken) begin
              state_next = SLOT_WAIT;
            end
          end
          SLOT_WAIT: begin
            if (result_write) begin
              state_next = SLOT_READY;
              stale_next = 1'b0;
              if (stale | kill) begin
                forget = 1'b1;
              end else if (result_error) begin
                error_next = 1'b1;
              end else if (device_walk) begin
                have_device_next = result_entry_valid;
                unmapped_next = ~(result_entry_valid & result_in_range);
                if (result_entry_valid & result_in_range & own_translation & ~have_translation) begin
                  state_next = SLOT_WALK;
                end
              end else if (itt_walk) begin
                have_translation_next = result_entry_valid;
                unmapped_next = ~result_entry_valid;
              end else begin
                have_device_next = 1'b0;
                have_residency_next = result_entry_valid;
                unmapped_next = ~result_entry_valid;
              end
            end else if (kill) begin
              stale_next = 1'b1;
              forget = 1'b1;
            end
          end
          SLOT_READY: begin
            if (kill) begin
              forget = 1'b1;
            end else if (replay_taken) begin
              state_next = SLOT_REPLAY;
              own_device_next = 1'b0;
              own_translation_next = 1'b0;
              own_residency_next = 1'b0;
            end
          end
          SLOT_HOLD: begin
            if (kill) begin
              state_next = SLOT_READY;
              forget = 1'b1;
            end else if (wake) begin
              state_next = SLOT_READY;
            end
          end
          default: begin
          end
        endcase
      end

      // A killed slot starts again from the caches with nothing carried.
      if (forget) begin
        have_device_next = 1'b0;
        have_translation_next = 1'b0;
        have_residency_next = 1'b0;
        own_device_next = 1'b0;
        own_translation_next = 1'b0;
        own_residency_next = 1'b0;
        unmapped_next = 1'b0;
        error_next = 1'b0;
        hold_credit_next = 1'b0;
        hold_pend_next = 1'b0;
        hold_doorbell_next = 1'b0;
      end
    end

    // update the control registers
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state <= SLOT_FREE;
        stale <= 1'b0;
        have_device <= 1'b0;
        have_translation <= 1'b0;
        have_residency <= 1'b0;
        own_device <= 1'b0;
        own_translation <= 1'b0;
        own_residency <= 1'b0;
        unmapped <= 1'b0;
        error <= 1'b0;
        hold_credit <= 1'b0;
        hold_pend <= 1'b0;
        hold_doorbell <= 1'b0;
        parent <= '0;
      end else begin
        state <= state_next;
        stale <= stale_next;
        have_device <= have_device_next;
        have_translation <= have_translation_next;
        have_residency <= have_residency_next;
        own_device <= own_device_next;
        own_translation <= own_translation_next;
        own_residency <= own_residency_next;
        unmapped <= unmapped_next;
        error <= error_next;
        hold_credit <= hold_credit_next;
        hold_pend <= hold_pend_next;
        hold_doorbell <= hold_doorbell_next;
        parent <= parent_next;
      end
    end

    // gate the payload clock per group of fields written together

    logic id_write;
    logic translation_write;
    logic entry_write;
    logic id_clock;
    logic translation_clock;
    logic entry_clock;

    assign id_write = retire_write & ~retire_replay;
    assign translation_write = retire_write | (result_write & itt_walk);
    assign entry_write = retire_write | (result_write & ~itt_walk);

    its_clock_gate u_id_gate (
      .clk         (clk),
      .enable      (id_write),
      .test_enable (scan_en),
      .gclk        (id_clock)
    );

    its_clock_gate u_translation_gate (
      .clk         (clk),
      .enable      (translation_write),
      .test_enable (scan_en),
      .gclk        (translation_clock)
    );

    its_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gclk        (entry_clock)
    );

    always_ff @(posedge id_clock) begin
      device <= retire_device;
      event_id <= retire_event;
    end

    always_ff @(posedge translation_clock) begin
      vintid <= retire_write ? retire_vintid : result_vintid;
      vpe <= retire_write ? retire_vpe : result_vpe;
    end

    always_ff @(posedge entry_clock) begin
      entry <= retire_write ? retire_entry : result_entry;
    end

    // match the retire stage for parking
    assign park_match[slot] = (retire_miss_device & own_device & (device == retire_device)) | (retire_miss_translation & own_translation & (device == retire_device) & (event_id == retire_event)) | (retire_miss_residency & own_residency & (vpe == retire_vpe));

    // export the slot to the multiplexers
    assign free_vec[slot] = (state == SLOT_FREE);
    assign ready_vec[slot] = (state == SLOT_READY);
    assign walk_vec[slot] = (state == SLOT_WALK);
    assign slot_device[slot] = device;
    assign slot_event[slot] = event_id;
    assign slot_entry[slot] = entry;
    assign slot_vintid[slot] = vintid;
    assign slot_vpe[slot] = vpe;
    assign slot_have_device[slot] = have_device;
    assign slot_have_translation[slot] = have_translation;
    assign slot_have_residency[slot] = have_residency;
    assign slot_fill_device[slot] = own_device & have_device;
    assign slot_fill_translation[slot] = own_translation & have_translation;
    assign slot_fill_residency[slot] = own_residency & have_residency;
    assign slot_unmapped[slot] = unmapped;
    assign slot_error[slot] = error;
    assign slot_device_walk[slot] = device_walk;
    assign slot_itt_walk[slot] = itt_walk;

    // check the slot protocol
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(retire_write && retire_replay && state != SLOT_REPLAY)) else $error("its_slots: writeback to slot %0d that is not replaying", slot);
        assert (!(retire_write && !retire_replay && state != SLOT_FREE)) else $error("its_slots: allocation of busy slot %0d", slot);
        assert (!(result_write && state != SLOT_WAIT)) else $error("its_slots: walk result for slot %0d that is not waiting", slot);
        assert (!(have_device && have_residency)) else $error("its_slots: slot %0d holds a device and a vPE entry", slot);
      end
    end
  end

  // select the replay candidate

  logic [ENTRY_W-1:0] replay_entry;

  always_comb begin
    replay_device = '0;
    replay_event = '0;
    replay_have_device = 1'b0;
    replay_have_translation = 1'b0;
    replay_have_residency = 1'b0;
    replay_fill_device = 1'b0;
    replay_fill_translation = 1'b0;
    replay_fill_residency = 1'b0;
    replay_unmapped = 1'b0;
    replay_error = 1'b0;
    replay_vintid = '0;
    replay_vpe = '0;
    replay_entry = '0;
    for (int slot = 0; slot < SLOT_COUNT; slot++) begin
      replay_device |= {DEVICE_W{replay_grant[slot]}} & slot_device[slot];
      replay_event |= {EVENT_W{replay_grant[slot]}} & slot_event[slot];
      replay_have_device |= replay_grant[slot] & slot_have_device[slot];
      replay_have_translation |= replay_grant[slot] & slot_have_translation[slot];
      replay_have_residency |= replay_grant[slot] & slot_have_residency[slot];
      replay_fill_device |= replay_grant[slot] & slot_fill_device[slot];
      replay_fill_translation |= replay_grant[slot] & slot_fill_translation[slot];
      replay_fill_residency |= replay_grant[slot] & slot_fill_residency[slot];
      replay_unmapped |= replay_grant[slot] & slot_unmapped[slot];
      replay_error |= replay_grant[slot] & slot_error[slot];
      replay_vintid |= {VINTID_W{replay_grant[slot]}} & slot_vintid[slot];
      replay_vpe |= {VPE_W{replay_grant[slot]}} & slot_vpe[slot];
      replay_entry |= {ENTRY_W{replay_grant[slot]}} & slot_entry[slot];
    end
  end

  // unpack the entry, which the lookup reads by its have flags
  assign {replay_redist, replay_resident, replay_rung, replay_awaited, replay_pt_base} = replay_entry;
  assign {replay_itt_base, replay_itt_size} = replay_entry[BASE_W+ITT_SIZE_W-1:0];

  assign replay_slot = encode(replay_grant);

  // select the walk candidate
  always_comb begin
    walk_device_entry = 1'b0;
    walk_itt_entry = 1'b0;
    walk_device = '0;
    walk_event = '0;
    walk_itt_base = '0;
    walk_vpe = '0;
    for (int slot = 0; slot < SLOT_COUNT; slot++) begin
      walk_device_entry |= walk_grant[slot] & slot_device_walk[slot];
      walk_itt_entry |= walk_grant[slot] & slot_itt_walk[slot];
      walk_device |= {DEVICE_W{walk_grant[slot]}} & slot_device[slot];
      walk_event |= {EVENT_W{walk_grant[slot]}} & slot_event[slot];
      walk_itt_base |= {BASE_W{walk_grant[slot]}} & slot_entry[slot][ITT_SIZE_W +: BASE_W];
      walk_vpe |= {VPE_W{walk_grant[slot]}} & slot_vpe[slot];
    end
  end

  assign walk_slot = encode(walk_grant);

  // look up the responding slot

  logic [SLOT_COUNT-1:0] query_select;

  always_comb begin
    for (int slot = 0; slot < SLOT_COUNT; slot++) begin
      query_select[slot] = (query_slot == SLOT_W'(slot));
    end
  end

  always_comb begin
    query_device_entry = 1'b0;
    query_itt_entry = 1'b0;
    query_device_low = '0;
    query_event = '0;
    query_vpe_low = 1'b0;
    for (int slot = 0; slot < SLOT_COUNT; slot++) begin
      query_device_entry |= query_select[slot] & slot_device_walk[slot];
      query_itt_entry |= query_select[slot] & slot_itt_walk[slot];
      query_device_low |= {2{query_select[slot]}} & slot_device[slot][1:0];
      query_event |= {EVENT_W{query_select[slot]}} & slot_event[slot];
      query_vpe_low |= query_select[slot] & slot_vpe[slot][0];
    end
  end

  assign all_free = &free_vec;

  // check the grants
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(replay_take && !replay_valid)) else $error("its_slots: replay taken without a candidate");
      assert (!(walk_take && !walk_valid)) else $error("its_slots: walk taken without a candidate");
      assert (!(retire_valid && !retire_replay && !retire_free && free_vec == '0)) else $error("its_slots: no free slot for a retiring entry");
    end
  end

endmodule
