// Table walker

module its_walker
  import its_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // table bases
  input  logic [BASE_W-1:0]     device_table_base,
  input  logic [BASE_W-1:0]     vpe_table_base,

  // next walk from the slots
  input  logic                  walk_valid,
  output logic                  walk_take,
  input  logic [SLOT_W-1:0]     walk_slot,
  input  logic                  walk_device_entry,
  input  logic                  walk_itt_entry,
  // the lane bits of the identifiers are not part of the word address
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [DEVICE_W-1:0]   walk_device,
  input  logic [EVENT_W-1:0]    walk_event,
  input  logic [BASE_W-1:0]     walk_itt_base,
  input  logic [VPE_W-1:0]      walk_vpe,
  /* verilator lint_on UNUSEDSIGNAL */

  // memory port
  output logic                  walk_req_valid,
  input  logic                  walk_req_ready,
  output logic [PA_W-1:0]       walk_req_addr,
  output logic [SLOT_W-1:0]     walk_req_slot,
  input  logic                  walk_rsp_valid,
  input  logic [SLOT_W-1:0]     walk_rsp_slot,
  input  logic [MEM_DATA_W-1:0] walk_rsp_data,
  input  logic                  walk_rsp_error,

  // what the responding slot was walking
  output logic [SLOT_W-1:0]     query_slot,
  input  logic                  query_device_entry,
  input  logic                  query_itt_entry,
  input  logic [1:0]            query_device_low,
  input  logic [EVENT_W-1:0]    query_event,
  input  logic                  query_vpe_low,

  // extracted entry to the slots
  output logic                  result_valid,
  output logic [SLOT_W-1:0]     result_slot,
  output logic                  result_device_entry,
  output logic                  result_error,
  output logic                  result_entry_valid,
  output logic                  result_in_range,
  output logic [BASE_W-1:0]     result_itt_base,
  output logic [ITT_SIZE_W-1:0] result_itt_size,
  output logic [VINTID_W-1:0]   result_vintid,
  output logic [VPE_W-1:0]      result_vpe,
  output logic [REDIST_W-1:0]   result_redist,
  output logic                  result_resident,
  output logic                  result_rung,
  output logic                  result_awaited,
  output logic [BASE_W-1:0]     result_pt_base,

  // error pulse for the counters
  output logic                  walk_error
);

  // compute the entry address

  logic [BASE_W-1:0] base;
  logic [10:0]       base_offset;
  logic [6:0]        word_offset;
  logic [PA_W-1:0]   address;

  // An 8-byte entry N sits at base + 8 * N and a 16-byte vPE entry at base + 16 * N.
  // The word address takes N above the lane bits; the rest carries into the 4 KiB page number.
  always_comb begin
    if (walk_device_entry) begin
      base = device_table_base;
      base_offset = 11'(walk_device[DEVICE_W-1:9]);
      word_offset = walk_device[8:2];
    end else if (walk_itt_entry) begin
      base = walk_itt_base;
      base_offset = 11'(walk_event[EVENT_W-1:9]);
      word_offset = walk_event[8:2];
    end else begin
      base = vpe_table_base;
      base_offset = 11'(walk_vpe[VPE_W-1:8]);
      word_offset = walk_vpe[7:1];
    end
  end

  assign address = {base + BASE_W'(base_offset), word_offset, 5'd0};

  // hold the request until the memory port takes it

  assign walk_take = walk_valid & (~walk_req_valid | walk_req_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_req_valid <= 1'b0;
    end else if (walk_take) begin
      walk_req_valid <= 1'b1;
    end else if (walk_req_ready) begin
      walk_req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_take) begin
      walk_req_addr <= address;
      walk_req_slot <= walk_slot;
    end
  end

  // extract the entry from the response

  logic [1:0]            lane;
  // reserved fields of the entries are not read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]           short_entry;
  logic [127:0]          long_entry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                  entry_valid;
  logic [EVENT_W-1:0]    result_event;
  logic [EVENT_W-1:0]    above_size;

  assign query_slot = walk_rsp_slot;
  assign lane = query_device_entry ? query_device_low : query_event[1:0];
  assign short_entry = walk_rsp_data[64 * lane +: 64];
  assign long_entry = walk_rsp_data[128 * query_vpe_low +: 128];

  assign entry_valid = (query_device_entry | query_itt_entry) ? short_entry[63] : long_entry[24];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= walk_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_rsp_valid) begin
      result_slot <= walk_rsp_slot;
      result_device_entry <= query_device_entry;
      result_event <= query_event;
      result_error <= walk_rsp_error;
      result_entry_valid <= entry_valid;
      result_itt_base <= short_entry[47:12];
      result_itt_size <= short_entry[ITT_SIZE_W-1:0];
      result_vintid <= short_entry[15:0];
      result_vpe <= short_entry[31:16];
      result_resident <= long_entry[0];
      result_rung <= long_entry[8];
      result_awaited <= long_entry[16];
      result_redist <= long_entry[47:32];
      result_pt_base <= long_entry[111:76];
    end
  end

  // Check the ITT size a cycle after the response, off the path through the slot query.
  // ITT sizes above 16 read as 16.
  always_comb begin
    for (int bit_index = 0; bit_index < EVENT_W; bit_index++) begin
      above_size[bit_index] = (ITT_SIZE_W'(bit_index) >= result_itt_size);
    end
  end

  assign result_in_range = ~result_device_entry | ~(|(result_event & above_size));

  assign walk_error = walk_rsp_valid & walk_rsp_error;

endmodule
