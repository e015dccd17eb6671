// Fujairah-ITS top level

module fujairah_its
  import its_pkg::*;
(
  // clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  // interrupt ingress, north
  input  logic         msi_valid,
  output logic         msi_ready,
  input  logic [63:0]  msi_data,

  // command link, north
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,
  output logic         cmd_cpl_valid,
  output logic [7:0]   cmd_cpl_tag,
  output logic         cmd_cpl_error,

  // memory link, south
  output logic         mreq_valid,
  input  logic         mreq_ready,
  output logic         mreq_write,
  output logic [47:0]  mreq_addr,
  output logic [7:0]   mreq_tag,
  output logic [255:0] mreq_data,
  output logic [31:0]  mreq_be,
  input  logic         mrsp_valid,
  input  logic [7:0]   mrsp_tag,
  input  logic [255:0] mrsp_data,
  input  logic         mrsp_error,
  input  logic         mrsp_idle,

  // forward link, south
  output logic         fwd_valid,
  output logic [63:0]  fwd_data,
  input  logic         fwd_credit,
  output logic         fwd_active,

  // residency updates, south
  input  logic         res_valid,
  output logic         res_ready,
  input  logic [63:0]  res_data,

  // AXI4-Lite register port, west
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  // test access port and scan, east
  input  logic         tap_tck,
  input  logic         tap_trst_n,
  input  logic         tap_tms,
  input  logic         tap_tdi,
  output logic         tap_tdo,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         scan_en,
  input  logic         scan_mode
);

  // reset synchronizers
  logic core_rst_sync_n;
  logic reg_rst_sync_n;

  its_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_sync_n)
  );

  its_reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (reg_rst_sync_n)
  );

  // invalidation key broadcast
  logic                key_valid;
  logic [2:0]          key_kind;
  logic [DEVICE_W-1:0] key_device;
  logic [EVENT_W-1:0]  key_event;
  logic [VPE_W-1:0]    key_vpe;

  // configuration and counters
  logic                   config_enable;
  logic [BASE_W-1:0]      device_table_base;
  logic [BASE_W-1:0]      vpe_table_base;
  logic [COUNT_EVENTS-1:0] count_lookup;
  logic [COUNT_EVENTS-1:0] count_command;
  logic [COUNT_EVENTS-1:0] count_pending;

  // ingress gating
  logic sync_hold;
  logic bist_busy;
  logic mem_ready;
  logic accept_enable;

  // close the ingress while disabled, during SYNC and BIST, and until the memory link is idle after reset
  assign accept_enable = config_enable & ~sync_hold & ~bist_busy & mem_ready;

  // ingress register
  logic                s0_valid;
  logic                s0_drop;
  logic [DEVICE_W-1:0] s0_device;
  logic [EVENT_W-1:0]  s0_event;
  logic                ready_next;

  // device cache port
  logic                dc_look_valid;
  logic [DEVICE_W-1:0] dc_look_device;
  logic                dc_hit;
  logic [BASE_W-1:0]   dc_itt_base;
  logic [ITT_SIZE_W-1:0] dc_itt_size;
  logic                dc_fill_valid;
  logic [DEVICE_W-1:0] dc_fill_device;
  logic [BASE_W-1:0]   dc_fill_itt_base;
  logic [ITT_SIZE_W-1:0] dc_fill_itt_size;

  // translation cache port
  logic                tc_look_valid;
  logic [DEVICE_W-1:0] tc_look_device;
  logic [EVENT_W-1:0]  tc_look_event;
  logic                tc_hit;
  logic [VINTID_W-1:0] tc_vintid;
  logic [VPE_W-1:0]    tc_vpe;
  logic                tc_fill_valid;
  logic [DEVICE_W-1:0] tc_fill_device;
  logic [EVENT_W-1:0]  tc_fill_event;
  logic [VINTID_W-1:0] tc_fill_vintid;
  logic [VPE_W-1:0]    tc_fill_vpe;

  // residency cache port
  logic                rc_look_valid;
  logic [VPE_W-1:0]    rc_look_vpe;
  logic                rc_hit;
  logic [REDIST_W-1:0] rc_redist;
  logic                rc_resident;
  logic                rc_rung;
  logic                rc_awaited;
  logic [BASE_W-1:0]   rc_pt_base;
  logic                rc_fill_valid;
  logic [VPE_W-1:0]    rc_fill_vpe;
  logic [REDIST_W-1:0] rc_fill_redist;
  logic                rc_fill_resident;
  logic                rc_fill_rung;
  logic                rc_fill_awaited;
  logic [BASE_W-1:0]   rc_fill_pt_base;

  // walker to memory port
  logic                walk_req_valid;
  logic                walk_req_ready;
  logic [PA_W-1:0]     walk_req_addr;
  logic [SLOT_W-1:0]   walk_req_slot;
  logic                walk_rsp_valid;
  logic [SLOT_W-1:0]   walk_rsp_slot;
  logic [MEM_DATA_W-1:0] walk_rsp_data;
  logic                walk_rsp_error;

  // pending buffer to memory port
  logic                pmem_req_valid;
  logic                pmem_req_ready;
  logic                pmem_req_write;
  logic [PA_W-1:0]     pmem_req_addr;
  logic [5:0]          pmem_req_id;
  logic [MEM_DATA_W-1:0] pmem_req_data;
  logic [MEM_BE_W-1:0] pmem_req_be;
  logic                pmem_rsp_valid;
  logic [5:0]          pmem_rsp_id;
  logic [MEM_DATA_W-1:0] pmem_rsp_data;
  logic                pmem_rsp_error;

  // command unit to memory port
  logic                cmem_req_valid;
  logic                cmem_req_ready;
  logic                cmem_req_write;
  logic [PA_W-1:0]     cmem_req_addr;
  logic [MEM_DATA_W-1:0] cmem_req_data;
  logic [MEM_BE_W-1:0] cmem_req_be;
  logic                cmem_rsp_valid;
  logic [MEM_DATA_W-1:0] cmem_rsp_data;
  logic                cmem_rsp_error;
  logic                mem_idle;

  // forward unit
  logic                credit_avail;
  logic                msg_valid;
  logic [63:0]         msg_data;
  logic                cmd_msg_valid;
  logic                cmd_msg_ready;
  logic [63:0]         cmd_msg_data;

  // pending buffer
  logic                pend_valid;
  logic                pend_ready;
  logic [VPE_W-1:0]    pend_vpe;
  logic [VINTID_W-1:0] pend_vintid;
  logic [BASE_W-1:0]   pend_pt_base;
  logic                pend_awaited;
  logic                flush_valid;
  logic [VPE_W-1:0]    flush_vpe;
  logic                flush_done;
  logic                table_written_valid;
  logic [VPE_W-1:0]    table_written_vpe;
  logic                awaiting_any;
  logic                pend_drained;

  // doorbell requests and idle
  logic                db_req_valid;
  logic                db_req_ready;
  logic [VPE_W-1:0]    db_req_vpe;
  logic [REDIST_W-1:0] db_req_redist;
  logic                pipe_idle;
  logic                command_idle;

  // BIST
  logic                bist_drain;
  logic                bist_drained;
  logic                bist_active;
  logic                bist_clear_all;
  logic                bist_ce;
  logic                bist_we;
  logic [7:0]          bist_addr;
  logic                bist_wbit;
  logic                bist_check;
  logic                bist_ebit;
  logic                bist_clear;
  logic [MACRO_COUNT-1:0] bist_fail;
  logic                bist_start_tck;
  logic [14:0]         bist_status;

  assign bist_busy = bist_drain | bist_active;
  assign bist_drained = pipe_idle & pend_drained & command_idle & mem_idle;

  // register handshake between the register port and core clocks
  logic                reg_req;
  logic                reg_write;
  logic [11:2]         reg_addr;
  logic [31:0]         reg_wdata;
  logic [3:0]          reg_wstrb;
  logic                reg_ack;
  logic [31:0]         reg_rdata;
  logic                core_in_reset;

  // hit pipeline, slots and walker
  its_ingress u_ingress (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .msi_valid  (msi_valid),
    .msi_ready  (msi_ready),
    .msi_data   (msi_data),
    .ready_next (ready_next),
    .s0_valid   (s0_valid),
    .s0_drop    (s0_drop),
    .s0_device  (s0_device),
    .s0_event   (s0_event)
  );

  // lookup, slots and walker
  logic                  slots_all_free;
  logic                  replay_valid;
  logic                  replay_more;
  logic                  replay_take;
  logic [SLOT_W-1:0]     replay_slot;
  logic [DEVICE_W-1:0]   replay_device;
  logic [EVENT_W-1:0]    replay_event;
  logic                  replay_have_device;
  logic                  replay_have_translation;
  logic                  replay_have_residency;
  logic                  replay_fill_device;
  logic                  replay_fill_translation;
  logic                  replay_fill_residency;
  logic                  replay_unmapped;
  logic                  replay_error;
  logic [BASE_W-1:0]     replay_itt_base;
  logic [ITT_SIZE_W-1:0] replay_itt_size;
  logic [VINTID_W-1:0]   replay_vintid;
  logic [VPE_W-1:0]      replay_vpe;
  logic [REDIST_W-1:0]   replay_redist;
  logic                  replay_resident;
  logic                  replay_rung;
  logic                  replay_awaited;
  logic [BASE_W-1:0]     replay_pt_base;
  logic                  retire_valid;
  logic                  retire_replay;
  logic [SLOT_W-1:0]     retire_slot;
  logic                  retire_free;
  logic                  retire_killed;
  logic                  retire_race;
  logic                  retire_miss_device;
  logic                  retire_miss_translation;
  logic                  retire_miss_residency;
  logic                  retire_hold_credit;
  logic                  retire_hold_pend;
  logic                  retire_hold_doorbell;
  logic [DEVICE_W-1:0]   retire_device;
  logic [EVENT_W-1:0]    retire_event;
  logic                  retire_have_device;
  logic                  retire_have_translation;
  logic                  retire_have_residency;
  logic [BASE_W-1:0]     retire_itt_base;
  logic [ITT_SIZE_W-1:0] retire_itt_size;
  logic [VINTID_W-1:0]   retire_vintid;
  logic [VPE_W-1:0]      retire_vpe;
  logic [REDIST_W-1:0]   retire_redist;
  logic                  retire_resident;
  logic                  retire_rung;
  logic                  retire_awaited;
  logic [BASE_W-1:0]     retire_pt_base;
  logic                  walk_valid;
  logic                  walk_take;
  logic [SLOT_W-1:0]     walk_slot;
  logic                  walk_device_entry;
  logic                  walk_itt_entry;
  logic [DEVICE_W-1:0]   walk_device;
  logic [EVENT_W-1:0]    walk_event;
  logic [BASE_W-1:0]     walk_itt_base;
  logic [VPE_W-1:0]      walk_vpe;
  logic [SLOT_W-1:0]     query_slot;
  logic                  query_device_entry;
  logic                  query_itt_entry;
  logic [1:0]            query_device_low;
  logic [EVENT_W-1:0]    query_event;
  logic                  query_vpe_low;
  logic                  result_valid;
  logic [SLOT_W-1:0]     result_slot;
  logic                  result_device_entry;
  logic                  result_error;
  logic                  result_entry_valid;
  logic                  result_in_range;
  logic [BASE_W-1:0]     result_itt_base;
  logic [ITT_SIZE_W-1:0] result_itt_size;
  logic [VINTID_W-1:0]   result_vintid;
  logic [VPE_W-1:0]      result_vpe;
  logic [REDIST_W-1:0]   result_redist;
  logic                  result_resident;
  logic                  result_rung;
  logic                  result_awaited;
  logic [BASE_W-1:0]     result_pt_base;
  logic                  walk_error;

  its_lookup u_lookup (
    .clk                     (core_clk),
    .rst_n                   (core_rst_sync_n),
    .accept_enable           (accept_enable),
    .ready_next              (ready_next),
    .s0_valid                (s0_valid),
    .s0_drop                 (s0_drop),
    .s0_device               (s0_device),
    .s0_event                (s0_event),
    .dc_look_valid           (dc_look_valid),
    .dc_look_device          (dc_look_device),
    .dc_hit                  (dc_hit),
    .dc_itt_base             (dc_itt_base),
    .dc_itt_size             (dc_itt_size),
    .dc_fill_valid           (dc_fill_valid),
    .dc_fill_device          (dc_fill_device),
    .dc_fill_itt_base        (dc_fill_itt_base),
    .dc_fill_itt_size        (dc_fill_itt_size),
    .tc_look_valid           (tc_look_valid),
    .tc_look_device          (tc_look_device),
    .tc_look_event           (tc_look_event),
    .tc_hit                  (tc_hit),
    .tc_vintid               (tc_vintid),
    .tc_vpe                  (tc_vpe),
    .tc_fill_valid           (tc_fill_valid),
    .tc_fill_device          (tc_fill_device),
    .tc_fill_event           (tc_fill_event),
    .tc_fill_vintid          (tc_fill_vintid),
    .tc_fill_vpe             (tc_fill_vpe),
    .rc_look_valid           (rc_look_valid),
    .rc_look_vpe             (rc_look_vpe),
    .rc_hit                  (rc_hit),
    .rc_redist               (rc_redist),
    .rc_resident             (rc_resident),
    .rc_rung                 (rc_rung),
    .rc_awaited              (rc_awaited),
    .rc_pt_base              (rc_pt_base),
    .rc_fill_valid           (rc_fill_valid),
    .rc_fill_vpe             (rc_fill_vpe),
    .rc_fill_redist          (rc_fill_redist),
    .rc_fill_resident        (rc_fill_resident),
    .rc_fill_rung            (rc_fill_rung),
    .rc_fill_awaited         (rc_fill_awaited),
    .rc_fill_pt_base         (rc_fill_pt_base),
    .credit_avail            (credit_avail),
    .msg_valid               (msg_valid),
    .msg_data                (msg_data),
    .pend_valid              (pend_valid),
    .pend_ready              (pend_ready),
    .pend_vpe                (pend_vpe),
    .pend_vintid             (pend_vintid),
    .pend_pt_base            (pend_pt_base),
    .pend_awaited            (pend_awaited),
    .db_req_valid            (db_req_valid),
    .db_req_ready            (db_req_ready),
    .db_req_vpe              (db_req_vpe),
    .db_req_redist           (db_req_redist),
    .key_valid               (key_valid),
    .key_kind                (key_kind),
    .key_device              (key_device),
    .key_event               (key_event),
    .key_vpe                 (key_vpe),
    .pipe_idle               (pipe_idle),
    .count_lookup            (count_lookup),
    .walk_error              (walk_error),
    .slots_all_free          (slots_all_free),
    .replay_valid            (replay_valid),
    .replay_more             (replay_more),
    .replay_take             (replay_take),
    .replay_slot             (replay_slot),
    .replay_device           (replay_device),
    .replay_event            (replay_event),
    .replay_have_device      (replay_have_device),
    .replay_have_translation (replay_have_translation),
    .replay_have_residency   (replay_have_residency),
    .replay_fill_device      (replay_fill_device),
    .replay_fill_translation (replay_fill_translation),
    .replay_fill_residency   (replay_fill_residency),
    .replay_unmapped         (replay_unmapped),
    .replay_error            (replay_error),
    .replay_itt_base         (replay_itt_base),
    .replay_itt_size         (replay_itt_size),
    .replay_vintid           (replay_vintid),
    .replay_vpe              (replay_vpe),
    .replay_redist           (replay_redist),
    .replay_resident         (replay_resident),
    .replay_rung             (replay_rung),
    .replay_awaited          (replay_awaited),
    .replay_pt_base          (replay_pt_base),
    .retire_valid            (retire_valid),
    .retire_replay           (retire_replay),
    .retire_slot             (retire_slot),
    .retire_free             (retire_free),
    .retire_killed           (retire_killed),
    .retire_race             (retire_race),
    .retire_miss_device      (retire_miss_device),
    .retire_miss_translation (retire_miss_translation),
    .retire_miss_residency   (retire_miss_residency),
    .retire_hold_credit      (retire_hold_credit),
    .retire_hold_pend        (retire_hold_pend),
    .retire_hold_doorbell    (retire_hold_doorbell),
    .retire_device           (retire_device),
    .retire_event            (retire_event),
    .retire_have_device      (retire_have_device),
    .retire_have_translation (retire_have_translation),
    .retire_have_residency   (retire_have_residency),
    .retire_itt_base         (retire_itt_base),
    .retire_itt_size         (retire_itt_size),
    .retire_vintid           (retire_vintid),
    .retire_vpe              (retire_vpe),
    .retire_redist           (retire_redist),
    .retire_resident         (retire_resident),
    .retire_rung             (retire_rung),
    .retire_awaited          (retire_awaited),
    .retire_pt_base          (retire_pt_base)
  );

  its_slots u_slots (
    .clk                     (core_clk),
    .rst_n                   (core_rst_sync_n),
    .scan_en                 (scan_en),
    .key_valid               (key_valid),
    .key_kind                (key_kind),
    .key_device              (key_device),
    .key_event               (key_event),
    .key_vpe                 (key_vpe),
    .retire_valid            (retire_valid),
    .retire_replay           (retire_replay),
    .retire_slot             (retire_slot),
    .retire_free             (retire_free),
    .retire_killed           (retire_killed),
    .retire_race             (retire_race),
    .retire_miss_device      (retire_miss_device),
    .retire_miss_translation (retire_miss_translation),
    .retire_miss_residency   (retire_miss_residency),
    .retire_hold_credit      (retire_hold_credit),
    .retire_hold_pend        (retire_hold_pend),
    .retire_hold_doorbell    (retire_hold_doorbell),
    .retire_device           (retire_device),
    .retire_event            (retire_event),
    .retire_have_device      (retire_have_device),
    .retire_have_translation (retire_have_translation),
    .retire_have_residency   (retire_have_residency),
    .retire_itt_base         (retire_itt_base),
    .retire_itt_size         (retire_itt_size),
    .retire_vintid           (retire_vintid),
    .retire_vpe              (retire_vpe),
    .retire_redist           (retire_redist),
    .retire_resident         (retire_resident),
    .retire_rung             (retire_rung),
    .retire_awaited          (retire_awaited),
    .retire_pt_base          (retire_pt_base),
    .replay_valid            (replay_valid),
    .replay_more             (replay_more),
    .replay_take             (replay_take),
    .replay_slot             (replay_slot),
    .replay_device           (replay_device),
    .replay_event            (replay_event),
    .replay_have_device      (replay_have_device),
    .replay_have_translation (replay_have_translation),
    .replay_have_residency   (replay_have_residency),
    .replay_fill_device      (replay_fill_device),
    .replay_fill_translation (replay_fill_translation),
    .replay_fill_residency   (replay_fill_residency),
    .replay_unmapped         (replay_unmapped),
    .replay_error            (replay_error),
    .replay_itt_base         (replay_itt_base),
    .replay_itt_size         (replay_itt_size),
    .replay_vintid           (replay_vintid),
    .replay_vpe              (replay_vpe),
    .replay_redist           (replay_redist),
    .replay_resident         (replay_resident),
    .replay_rung             (replay_rung),
    .replay_awaited          (replay_awaited),
    .replay_pt_base          (replay_pt_base),
    .credit_avail            (credit_avail),
    .pend_ready              (pend_ready),
    .db_req_ready            (db_req_ready),
    .walk_valid              (walk_valid),
    .walk_take               (walk_take),
    .walk_slot               (walk_slot),
    .walk_device_entry       (walk_device_entry),
    .walk_itt_entry          (walk_itt_entry),
    .walk_device             (walk_device),
    .walk_event              (walk_event),
    .walk_itt_base           (walk_itt_base),
    .walk_vpe                (walk_vpe),
    .query_slot              (query_slot),
    .query_device_entry      (query_device_entry),
    .query_itt_entry         (query_itt_entry),
    .query_device_low        (query_device_low),
    .query_event             (query_event),
    .query_vpe_low           (query_vpe_low),
    .result_valid            (result_valid),
    .result_slot             (result_slot),
    .result_device_entry     (result_device_entry),
    .result_error            (result_error),
    .result_entry_valid      (result_entry_valid),
    .result_in_range         (result_in_range),
    .result_itt_base         (result_itt_base),
    .result_itt_size         (result_itt_size),
    .result_vintid           (result_vintid),
    .result_vpe              (result_vpe),
    .result_redist           (result_redist),
    .result_resident         (result_resident),
    .result_rung             (result_rung),
    .result_awaited          (result_awaited),
    .result_pt_base          (result_pt_base),
    .all_free                (slots_all_free)
  );

  its_walker u_walker (
    .clk                 (core_clk),
    .rst_n               (core_rst_sync_n),
    .device_table_base   (device_table_base),
    .vpe_table_base      (vpe_table_base),
    .walk_valid          (walk_valid),
    .walk_take           (walk_take),
    .walk_slot           (walk_slot),
    .walk_device_entry   (walk_device_entry),
    .walk_itt_entry      (walk_itt_entry),
    .walk_device         (walk_device),
    .walk_event          (walk_event),
    .walk_itt_base       (walk_itt_base),
    .walk_vpe            (walk_vpe),
    .walk_req_valid      (walk_req_valid),
    .walk_req_ready      (walk_req_ready),
    .walk_req_addr       (walk_req_addr),
    .walk_req_slot       (walk_req_slot),
    .walk_rsp_valid      (walk_rsp_valid),
    .walk_rsp_slot       (walk_rsp_slot),
    .walk_rsp_data       (walk_rsp_data),
    .walk_rsp_error      (walk_rsp_error),
    .query_slot          (query_slot),
    .query_device_entry  (query_device_entry),
    .query_itt_entry     (query_itt_entry),
    .query_device_low    (query_device_low),
    .query_event         (query_event),
    .query_vpe_low       (query_vpe_low),
    .result_valid        (result_valid),
    .result_slot         (result_slot),
    .result_device_entry (result_device_entry),
    .result_error        (result_error),
    .result_entry_valid  (result_entry_valid),
    .result_in_range     (result_in_range),
    .result_itt_base     (result_itt_base),
    .result_itt_size     (result_itt_size),
    .result_vintid       (result_vintid),
    .result_vpe          (result_vpe),
    .result_redist       (result_redist),
    .result_resident     (result_resident),
    .result_rung         (result_rung),
    .result_awaited      (result_awaited),
    .result_pt_base      (result_pt_base),
    .walk_error          (walk_error)
  );

  // caches
  its_dev_cache u_dev_cache (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .look_valid    (dc_look_valid),
    .look_device   (dc_look_device),
    .hit           (dc_hit),
    .itt_base      (dc_itt_base),
    .itt_size      (dc_itt_size),
    .fill_valid    (dc_fill_valid),
    .fill_device   (dc_fill_device),
    .fill_itt_base (dc_fill_itt_base),
    .fill_itt_size (dc_fill_itt_size),
    .key_valid     (key_valid),
    .key_kind      (key_kind),
    .key_device    (key_device),
    .key_event     (key_event),
    .key_vpe       (key_vpe),
    .clear_all     (bist_clear_all),
    .bist_active   (bist_active),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wbit     (bist_wbit),
    .bist_check    (bist_check),
    .bist_ebit     (bist_ebit),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[3:0])
  );

  its_trans_cache u_trans_cache (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .look_valid  (tc_look_valid),
    .look_device (tc_look_device),
    .look_event  (tc_look_event),
    .hit         (tc_hit),
    .vintid      (tc_vintid),
    .vpe         (tc_vpe),
    .fill_valid  (tc_fill_valid),
    .fill_device (tc_fill_device),
    .fill_event  (tc_fill_event),
    .fill_vintid (tc_fill_vintid),
    .fill_vpe    (tc_fill_vpe),
    .key_valid   (key_valid),
    .key_kind    (key_kind),
    .key_device  (key_device),
    .key_event   (key_event),
    .key_vpe     (key_vpe),
    .clear_all   (bist_clear_all),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wbit   (bist_wbit),
    .bist_check  (bist_check),
    .bist_ebit   (bist_ebit),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[7:4])
  );

  its_res_cache u_res_cache (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .look_valid    (rc_look_valid),
    .look_vpe      (rc_look_vpe),
    .hit           (rc_hit),
    .redist        (rc_redist),
    .resident      (rc_resident),
    .rung          (rc_rung),
    .awaited       (rc_awaited),
    .pt_base       (rc_pt_base),
    .fill_valid    (rc_fill_valid),
    .fill_vpe      (rc_fill_vpe),
    .fill_redist   (rc_fill_redist),
    .fill_resident (rc_fill_resident),
    .fill_rung     (rc_fill_rung),
    .fill_awaited  (rc_fill_awaited),
    .fill_pt_base  (rc_fill_pt_base),
    .key_valid     (key_valid),
    .key_kind      (key_kind),
    .key_device    (key_device),
    .key_event     (key_event),
    .key_vpe       (key_vpe),
    .clear_all     (bist_clear_all),
    .bist_active   (bist_active),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wbit     (bist_wbit),
    .bist_check    (bist_check),
    .bist_ebit     (bist_ebit),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[9:8])
  );

  // memory port
  its_mem_port u_mem_port (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .walk_req_valid (walk_req_valid),
    .walk_req_ready (walk_req_ready),
    .walk_req_addr  (walk_req_addr),
    .walk_req_slot  (walk_req_slot),
    .walk_rsp_valid (walk_rsp_valid),
    .walk_rsp_slot  (walk_rsp_slot),
    .walk_rsp_data  (walk_rsp_data),
    .walk_rsp_error (walk_rsp_error),
    .pmem_req_valid (pmem_req_valid),
    .pmem_req_ready (pmem_req_ready),
    .pmem_req_write (pmem_req_write),
    .pmem_req_addr  (pmem_req_addr),
    .pmem_req_id    (pmem_req_id),
    .pmem_req_data  (pmem_req_data),
    .pmem_req_be    (pmem_req_be),
    .pmem_rsp_valid (pmem_rsp_valid),
    .pmem_rsp_id    (pmem_rsp_id),
    .pmem_rsp_data  (pmem_rsp_data),
    .pmem_rsp_error (pmem_rsp_error),
    .cmem_req_valid (cmem_req_valid),
    .cmem_req_ready (cmem_req_ready),
    .cmem_req_write (cmem_req_write),
    .cmem_req_addr  (cmem_req_addr),
    .cmem_req_data  (cmem_req_data),
    .cmem_req_be    (cmem_req_be),
    .cmem_rsp_valid (cmem_rsp_valid),
    .cmem_rsp_data  (cmem_rsp_data),
    .cmem_rsp_error (cmem_rsp_error),
    .mreq_valid     (mreq_valid),
    .mreq_ready     (mreq_ready),
    .mreq_write     (mreq_write),
    .mreq_addr      (mreq_addr),
    .mreq_tag       (mreq_tag),
    .mreq_data      (mreq_data),
    .mreq_be        (mreq_be),
    .mrsp_valid     (mrsp_valid),
    .mrsp_tag       (mrsp_tag),
    .mrsp_data      (mrsp_data),
    .mrsp_error     (mrsp_error),
    .mrsp_idle      (mrsp_idle),
    .mem_ready      (mem_ready),
    .mem_idle       (mem_idle)
  );

  // pending buffer
  its_pending u_pending (
    .clk                 (core_clk),
    .rst_n               (core_rst_sync_n),
    .pend_valid          (pend_valid),
    .pend_ready          (pend_ready),
    .pend_vpe            (pend_vpe),
    .pend_vintid         (pend_vintid),
    .pend_pt_base        (pend_pt_base),
    .pend_awaited        (pend_awaited),
    .flush_valid         (flush_valid),
    .flush_vpe           (flush_vpe),
    .flush_done          (flush_done),
    .table_written_valid (table_written_valid),
    .table_written_vpe   (table_written_vpe),
    .drain_req           (bist_drain),
    .drained             (pend_drained),
    .awaiting_any        (awaiting_any),
    .pmem_req_valid      (pmem_req_valid),
    .pmem_req_ready      (pmem_req_ready),
    .pmem_req_write      (pmem_req_write),
    .pmem_req_addr       (pmem_req_addr),
    .pmem_req_id         (pmem_req_id),
    .pmem_req_data       (pmem_req_data),
    .pmem_req_be         (pmem_req_be),
    .pmem_rsp_valid      (pmem_rsp_valid),
    .pmem_rsp_id         (pmem_rsp_id),
    .pmem_rsp_data       (pmem_rsp_data),
    .pmem_rsp_error      (pmem_rsp_error),
    .count_event         (count_pending),
    .clear_all           (bist_clear_all),
    .bist_active         (bist_active),
    .bist_ce             (bist_ce),
    .bist_we             (bist_we),
    .bist_addr           (bist_addr),
    .bist_wbit           (bist_wbit),
    .bist_check          (bist_check),
    .bist_ebit           (bist_ebit),
    .bist_clear          (bist_clear),
    .bist_fail           (bist_fail[10])
  );

  // forward link
  its_forward u_forward (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .credit_avail   (credit_avail),
    .msg_valid      (msg_valid),
    .msg_data       (msg_data),
    .cmd_msg_valid  (cmd_msg_valid),
    .cmd_msg_ready  (cmd_msg_ready),
    .cmd_msg_data   (cmd_msg_data),
    .fwd_valid      (fwd_valid),
    .fwd_data       (fwd_data),
    .fwd_credit     (fwd_credit),
    .fwd_active     (fwd_active)
  );

  // command unit
  its_command u_command (
    .clk                 (core_clk),
    .rst_n               (core_rst_sync_n),
    .cmd_valid           (cmd_valid),
    .cmd_ready           (cmd_ready),
    .cmd_data            (cmd_data),
    .cmd_cpl_valid       (cmd_cpl_valid),
    .cmd_cpl_tag         (cmd_cpl_tag),
    .cmd_cpl_error       (cmd_cpl_error),
    .res_valid           (res_valid),
    .res_ready           (res_ready),
    .res_data            (res_data),
    .key_valid           (key_valid),
    .key_kind            (key_kind),
    .key_device          (key_device),
    .key_event           (key_event),
    .key_vpe             (key_vpe),
    .db_req_valid        (db_req_valid),
    .db_req_ready        (db_req_ready),
    .db_req_vpe          (db_req_vpe),
    .db_req_redist       (db_req_redist),
    .cmd_msg_valid       (cmd_msg_valid),
    .cmd_msg_ready       (cmd_msg_ready),
    .cmd_msg_data        (cmd_msg_data),
    .cmem_req_valid      (cmem_req_valid),
    .cmem_req_ready      (cmem_req_ready),
    .cmem_req_write      (cmem_req_write),
    .cmem_req_addr       (cmem_req_addr),
    .cmem_req_data       (cmem_req_data),
    .cmem_req_be         (cmem_req_be),
    .cmem_rsp_valid      (cmem_rsp_valid),
    .cmem_rsp_data       (cmem_rsp_data),
    .cmem_rsp_error      (cmem_rsp_error),
    .flush_valid         (flush_valid),
    .flush_vpe           (flush_vpe),
    .flush_done          (flush_done),
    .table_written_valid (table_written_valid),
    .table_written_vpe   (table_written_vpe),
    .vpe_table_base      (vpe_table_base),
    .pipe_idle           (pipe_idle),
    .sync_hold           (sync_hold),
    .bist_drain          (bist_drain),
    .bist_active         (bist_active),
    .awaiting_any        (awaiting_any),
    .mem_ready           (mem_ready),
    .command_idle        (command_idle),
    .count_event         (count_command)
  );

  // register port and registers
  its_axi_slave u_axi_slave (
    .clk           (reg_clk),
    .rst_n         (reg_rst_sync_n),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_wstrb     (reg_wstrb),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .core_in_reset (core_in_reset)
  );

  its_regs u_regs (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_wstrb         (reg_wstrb),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .core_in_reset     (core_in_reset),
    .config_enable     (config_enable),
    .device_table_base (device_table_base),
    .vpe_table_base    (vpe_table_base),
    .count_lookup      (count_lookup),
    .count_command     (count_command),
    .count_pending     (count_pending),
    .pipe_idle         (pipe_idle),
    .mem_ready         (mem_ready),
    .bist_status       (bist_status)
  );

  // test access port and memory BIST
  its_tap u_tap (
    .tck         (tap_tck),
    .trst_n      (tap_trst_n),
    .tms         (tap_tms),
    .tdi         (tap_tdi),
    .tdo         (tap_tdo),
    .bist_start  (bist_start_tck),
    .bist_status (bist_status)
  );

  its_mbist u_mbist (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .start_async    (bist_start_tck),
    .status         (bist_status),
    .drain          (bist_drain),
    .drained        (bist_drained),
    .active         (bist_active),
    .clear_all      (bist_clear_all),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_wbit      (bist_wbit),
    .bist_check     (bist_check),
    .bist_ebit      (bist_ebit),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
