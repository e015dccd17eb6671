// Pending line whose fetch failed

module pending_fetch_error_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import slice_neighbours_pkg::*;

  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] DTB_LO = 12'h010;
  localparam logic [11:0] DTB_HI = 12'h014;
  localparam logic [11:0] VTB_LO = 12'h018;
  localparam logic [11:0] VTB_HI = 12'h01c;
  localparam logic [11:0] PENDED = 12'h024;
  localparam logic [11:0] DOORBELLS = 12'h028;
  localparam logic [11:0] MEM_ERRORS = 12'h034;
  localparam logic [11:0] PROTOCOL_ERRORS = 12'h038;

  localparam longint DEVICE_TABLE = 48'h0001_0000_0000;
  localparam longint VPE_TABLE = 48'h0002_0000_0000;
  localparam longint ITT = 48'h1000_0050_0000;
  localparam longint PENDING_TABLE = 48'h4000_0002_2000;
  localparam longint PENDING_BYTES = 8192;
  localparam logic [19:0] DEVICE = 20'h00005;
  localparam logic [15:0] EVENT = 16'h0003;
  localparam logic [15:0] VPE = 16'h0011;
  localparam logic [15:0] REDIST = 16'h0123;

  // four interrupts in pending line 3
  localparam int LINE = 3;
  localparam logic [15:0] VINTID = 16'(LINE * 512 + 7);
  localparam int REDIST_VINTIDS[3] = '{LINE * 512 + 100, LINE * 512 + 300, LINE * 512 + 505};
  localparam longint LINE_ADDRESS = PENDING_TABLE + 64 * LINE;

  localparam logic [1:0] RESIDENT = 2'd0;
  localparam logic [1:0] DESCHEDULED = 2'd1;
  localparam logic [1:0] TABLE_WRITTEN = 2'd2;
  localparam logic [1:0] INTERRUPT = 2'd0;
  localparam logic [1:0] DOORBELL = 2'd1;
  localparam logic [1:0] DESCHEDULED_ACK = 2'd2;
  localparam logic [1:0] RESIDENT_ACK = 2'd3;

  localparam int WAIT_LIMIT = 400;
  localparam int QUIET_EDGES = 200;
  localparam real PERIOD_NS = 1.0;

  // the bytes of a vPE entry that the slice writes: resident, rung, awaited, redistributor
  localparam logic [15:0] SLICE_BYTES = 16'b0000_0000_0011_0111;

  // clocks and resets
  logic core_clk = 0;
  logic reg_clk = 1;
  logic core_rst_n = 0;
  logic reg_rst_n = 0;
  longint core_edge = 0;

  // interrupt ingress and residency link
  logic         msi_valid = 0;
  logic [63:0]  msi_data = '0;
  logic         res_valid = 0;
  logic [63:0]  res_data = '0;
  logic         res_ready;

  // links between the slice and its neighbours
  logic         msi_ready;
  logic         cmd_ready;
  logic         cmd_cpl_valid;
  logic [7:0]   cmd_cpl_tag;
  logic         cmd_cpl_error;
  logic         mreq_valid;
  logic         mreq_ready;
  logic         mreq_write;
  logic [47:0]  mreq_addr;
  logic [7:0]   mreq_tag;
  logic [255:0] mreq_data;
  logic [31:0]  mreq_be;
  logic         mrsp_valid;
  logic [7:0]   mrsp_tag;
  logic [255:0] mrsp_data;
  logic         mrsp_error;
  logic         mrsp_idle;
  logic         fwd_valid;
  logic [63:0]  fwd_data;
  logic         fwd_credit;
  logic         fwd_active;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         tap_tdo;
  logic [15:0]  scan_out;

  fujairah_its dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .msi_valid     (msi_valid),
    .msi_ready     (msi_ready),
    .msi_data      (msi_data),
    .cmd_valid     (1'b0),
    .cmd_ready     (cmd_ready),
    .cmd_data      (128'h0),
    .cmd_cpl_valid (cmd_cpl_valid),
    .cmd_cpl_tag   (cmd_cpl_tag),
    .cmd_cpl_error (cmd_cpl_error),
    .mreq_valid    (mreq_valid),
    .mreq_ready    (mreq_ready),
    .mreq_write    (mreq_write),
    .mreq_addr     (mreq_addr),
    .mreq_tag      (mreq_tag),
    .mreq_data     (mreq_data),
    .mreq_be       (mreq_be),
    .mrsp_valid    (mrsp_valid),
    .mrsp_tag      (mrsp_tag),
    .mrsp_data     (mrsp_data),
    .mrsp_error    (mrsp_error),
    .mrsp_idle     (mrsp_idle),
    .fwd_valid     (fwd_valid),
    .fwd_data      (fwd_data),
    .fwd_credit    (fwd_credit),
    .fwd_active    (fwd_active),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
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
    .tap_tck       (1'b0),
    .tap_trst_n    (1'b0),
    .tap_tms       (1'b1),
    .tap_tdi       (1'b0),
    .tap_tdo       (tap_tdo),
    .scan_in       (16'h0000),
    .scan_out      (scan_out),
    .scan_en       (1'b0),
    .scan_mode     (1'b0)
  );

  slice_mesh_stop #(.CHECK("FETCH ERROR")) mesh (
    .core_clk   (core_clk),
    .core_edge  (core_edge),
    .mreq_valid (mreq_valid),
    .mreq_ready (mreq_ready),
    .mreq_write (mreq_write),
    .mreq_addr  (mreq_addr),
    .mreq_tag   (mreq_tag),
    .mreq_data  (mreq_data),
    .mreq_be    (mreq_be),
    .mrsp_valid (mrsp_valid),
    .mrsp_tag   (mrsp_tag),
    .mrsp_data  (mrsp_data),
    .mrsp_error (mrsp_error),
    .mrsp_idle  (mrsp_idle),
    .fwd_valid  (fwd_valid),
    .fwd_data   (fwd_data),
    .fwd_credit (fwd_credit),
    .fwd_active (fwd_active)
  );

  slice_register_master #(.CHECK("FETCH ERROR")) registers (
    .core_clk    (core_clk),
    .reg_clk     (reg_clk),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp)
  );

  // core_clk and reg_clk, counting core edges before each rise
  initial forever begin
    #(PERIOD_NS / 2.0);
    core_edge++;
    core_clk = 1;
    reg_clk = ~reg_clk;
    #(PERIOD_NS / 2.0);
    core_clk = 0;
  end

  int failures = 0;

  function automatic void fail(string text);
    failures++;
    $display("FETCH ERROR FAIL [%0d] %s", core_edge, text);
  endfunction

  // table entries
  localparam longint DEVICE_ENTRY = DEVICE_TABLE + 8 * longint'(DEVICE);
  localparam longint ITT_ENTRY = ITT + 8 * longint'(EVENT);
  localparam longint ENTRY = VPE_TABLE + 16 * longint'(VPE);

  function automatic logic [127:0] entry_bits(bit resident, bit rung, bit awaited, logic [15:0] redist = REDIST);
    logic [127:0] bits = '0;
    bits[0] = resident;
    bits[8] = rung;
    bits[16] = awaited;
    bits[24] = 1'b1;
    bits[47:32] = redist;
    bits[127:64] = 64'(PENDING_TABLE);
    return bits;
  endfunction

  function automatic logic [127:0] read_entry();
    logic [255:0] word = mesh.read_word(ENTRY);
    return word[8 * (ENTRY & 31) +: 128];
  endfunction

  function automatic bit in_pending_table(longint address);
    return address >= PENDING_TABLE && address < PENDING_TABLE + PENDING_BYTES;
  endfunction

  function automatic string message_text(logic [63:0] data);
    return $sformatf("type %0d to redistributor %04h for vPE %04h, vINTID %04h",
                     data[63:62], data[61:46], data[45:30], data[15:0]);
  endfunction

  // pending line bits
  function automatic logic [511:0] line_bits(int vintids[$]);
    logic [511:0] bits = '0;
    foreach (vintids[i]) bits[vintids[i] % 512] = 1'b1;
    return bits;
  endfunction

  function automatic logic [511:0] read_line();
    return {mesh.read_word(LINE_ADDRESS + 32), mesh.read_word(LINE_ADDRESS)};
  endfunction

  // Follow the links at every fall of core_clk. The redistributor owns the
  // pending table from the descheduled acknowledgement until table written
  // is taken, and again from the resident acknowledgement. Responses go
  // first, since a read answered at an edge may be followed by a write that
  // the mesh stop records at the same fall.
  bit table_open = 0;
  longint good_read_at[longint];
  int pending_reads = 0;
  int pending_writes = 0;
  int pending_writes_out = 0;
  int error_responses = 0;
  longint last_pending_access = 0;
  int resident_acks = 0;
  int descheduled_acks = 0;
  int doorbells = 0;

  always @(negedge core_clk) begin
    request_t request;
    response_t response;
    message_t message;
    longint word;
    logic [255:0] after;
    while (mesh.responses.size() > 0) begin
      response = mesh.responses.pop_front();
      if (in_pending_table(response.address)) begin
        if (response.write) begin
          pending_writes_out--;
        end else if (response.error) begin
          error_responses++;
          $display("[%0d] pending table word %012h read answered with mrsp_error", response.at, response.address);
        end else if (!good_read_at.exists(response.address >> 5)) begin
          good_read_at[response.address >> 5] = response.at;
        end
      end
    end

    while (mesh.requests.size() > 0) begin
      request = mesh.requests.pop_front();
      word = request.address >> 5;
      if (in_pending_table(request.address)) begin
        last_pending_access = request.at;
        if (!table_open)
          fail($sformatf("%s of pending table word %012h while the redistributor owns the table",
                         request.write ? "write" : "read", request.address));
        if (!request.write) begin
          pending_reads++;
        end else begin
          after = request.previous;
          pending_writes++;
          pending_writes_out++;
          for (int i = 0; i < 32; i++)
            if (request.enables[i]) after[8*i +: 8] = request.data[8*i +: 8];
          $display("[%0d] pending table word %012h written, enables %08h", request.at, request.address, request.enables);
          if (!good_read_at.exists(word) || good_read_at[word] >= request.at)
            fail($sformatf("write of pending table word %012h, which the slice has not read without error", request.address));
          for (int i = 0; i < 32; i++)
            if (request.previous[8*i +: 8] & ~after[8*i +: 8])
              fail($sformatf("write clears pending table byte %0d: %02h becomes %02h",
                             request.address + i - PENDING_TABLE, request.previous[8*i +: 8], after[8*i +: 8]));
        end
      end else if ((request.address >> 5) == (ENTRY >> 5)) begin
        if (request.write && (request.enables & ~(32'(SLICE_BYTES) << (ENTRY & 31))))
          fail($sformatf("vPE entry write with byte enables %08h, beyond the slice's own bytes", request.enables));
      end else if (request.write || !((request.address >> 5) inside {DEVICE_ENTRY >> 5, ITT_ENTRY >> 5})) begin
        fail($sformatf("%s of %012h, outside the tables of this bench", request.write ? "write" : "read", request.address));
      end
    end

    while (mesh.messages.size() > 0) begin
      message = mesh.messages.pop_front();
      $display("[%0d] message %s", message.at, message_text(message.data));
      if (message.data[61:46] != REDIST || message.data[45:30] != VPE || message.data[15:0] != 0) begin
        fail($sformatf("message %s, expected one to redistributor %04h for vPE %04h",
                       message_text(message.data), REDIST, VPE));
      end else if (message.data[63:62] == RESIDENT_ACK) begin
        resident_acks++;
        if (pending_writes_out != 0)
          fail($sformatf("resident acknowledgement with %0d pending table writes outstanding", pending_writes_out));
        table_open = 0;
      end else if (message.data[63:62] == DESCHEDULED_ACK) begin
        descheduled_acks++;
      end else if (message.data[63:62] == DOORBELL) begin
        doorbells++;
      end else begin
        fail($sformatf("interrupt message %s for a vPE that is not resident", message_text(message.data)));
      end
    end
  end

  // residency update
  task automatic update(string what, logic [1:0] kind);
    int waited = 0;
    $display("[%0d] %s: update type %0d from redistributor %04h for vPE %04h", core_edge, what, kind, REDIST, VPE);
    @(negedge core_clk);
    res_valid = 1;
    res_data = '0;
    res_data[63:62] = kind;
    res_data[47:32] = REDIST;
    res_data[15:0] = VPE;
    while (res_ready !== 1'b1) begin
      @(negedge core_clk);
      if (++waited > WAIT_LIMIT) begin
        fail($sformatf("%s: res_ready stayed low", what));
        break;
      end
    end
    @(negedge core_clk);
    res_valid = 0;
    if (kind == TABLE_WRITTEN) table_open = 1;
  endtask

  // wait for a count
  task automatic await(string what, ref int count, input int value);
    int waited = 0;
    while (count < value) begin
      @(negedge core_clk);
      if (++waited > WAIT_LIMIT) begin
        fail($sformatf("%s: not seen within %0d edges", what, WAIT_LIMIT));
        return;
      end
    end
    $display("[%0d] %s", core_edge, what);
  endtask

  task automatic check_entry(string what, logic [127:0] expected);
    if (read_entry() !== expected)
      fail($sformatf("%s: vPE entry %032h, expected %032h", what, read_entry(), expected));
  endtask

  task automatic check_counter(string name, logic [11:0] address, logic [31:0] expected);
    logic [31:0] value;
    registers.read_register(address, value);
    $display("[%0d] %s reads %0d", core_edge, name, value);
    if (value !== expected) fail($sformatf("%s reads %0d, expected %0d", name, value, expected));
  endtask

  // watchdog
  initial begin
    #(30000 * PERIOD_NS);
    fail("time-out: the bench did not finish");
    $finish;
  end

  initial begin
    int waited;
    int redist_vintids[$];
    int all_vintids[$];
    logic [511:0] all_bits;
    logic [511:0] final_line;
    longint address;
    foreach (REDIST_VINTIDS[i]) redist_vintids.push_back(REDIST_VINTIDS[i]);
    all_vintids = {redist_vintids, int'(VINTID)};
    all_bits = line_bits(all_vintids);
    $display("[0] pending_fetch_error: vPE %04h, pending line %0d at %012h, vINTID %0d", VPE, LINE, LINE_ADDRESS, VINTID);

    // build the tables
    mesh.write64(DEVICE_ENTRY, {1'b1, 15'h0000, 36'(ITT >> 12), 7'h00, 5'd4});
    mesh.write64(ITT_ENTRY, {1'b1, 31'h0000_0000, VPE, VINTID});
    mesh.write_bytes(ENTRY & ~longint'(31), 256'(entry_bits(0, 0, 0, 16'h0000)) << (8 * (ENTRY & 31)),
                     32'hffff << (ENTRY & 31));

    // reset, then configure
    repeat (4) @(negedge core_clk);
    core_rst_n = 1;
    reg_rst_n = 1;
    repeat (8) @(negedge core_clk);
    registers.write_register(DTB_LO, 32'(DEVICE_TABLE));
    registers.write_register(DTB_HI, 32'(DEVICE_TABLE >> 32));
    registers.write_register(VTB_LO, 32'(VPE_TABLE));
    registers.write_register(VTB_HI, 32'(VPE_TABLE >> 32));
    registers.write_register(CTRL, 32'h1);
    while (res_ready !== 1'b1 || msi_ready !== 1'b1 || fwd_active !== 1'b1) begin
      @(negedge core_clk);
      if (++waited > WAIT_LIMIT) begin
        fail("the slice did not open after reset");
        break;
      end
    end
    $display("[%0d] slice open", core_edge);

    // make the vPE resident, then deschedule it
    update("resident", RESIDENT);
    await("resident acknowledgement", resident_acks, 1);
    check_entry("resident", entry_bits(1, 0, 0));
    update("descheduled", DESCHEDULED);
    await("descheduled acknowledgement", descheduled_acks, 1);
    check_entry("descheduled", entry_bits(0, 0, 1));

    // send an MSI, held as a mask
    $display("[%0d] MSI of device %05h, event %04h, for vINTID %0d", core_edge, DEVICE, EVENT, VINTID);
    @(negedge core_clk);
    msi_valid = 1;
    msi_data = {12'h000, DEVICE, 16'h0000, EVENT};
    waited = 0;
    while (msi_ready !== 1'b1 && waited++ < WAIT_LIMIT) @(negedge core_clk);
    @(negedge core_clk);
    msi_valid = 0;
    await("doorbell", doorbells, 1);
    check_counter("PENDED", PENDED, 1);
    check_entry("interrupt pended", entry_bits(0, 1, 1));

    // write the redistributor's bits and fail the first fetch
    foreach (redist_vintids[i]) begin
      address = PENDING_TABLE + redist_vintids[i] / 8;
      mesh.write8(address, mesh.read8(address) | (8'h1 << (redist_vintids[i] % 8)));
    end
    $display("[%0d] redistributor wrote vINTIDs %0d, %0d and %0d: byte %0d holds %02h", core_edge,
             redist_vintids[0], redist_vintids[1], redist_vintids[2], redist_vintids[0] / 8,
             mesh.read8(PENDING_TABLE + redist_vintids[0] / 8));
    mesh.fail_first_read(LINE_ADDRESS, 2);
    update("table written", TABLE_WRITTEN);
    await("failed read of pending line 3", error_responses, 1);

    // settle, then count the error
    waited = 0;
    while (core_edge - last_pending_access < QUIET_EDGES && waited++ < 10 * QUIET_EDGES) @(negedge core_clk);
    check_entry("table written", entry_bits(0, 1, 0));
    check_counter("MEM_ERRORS", MEM_ERRORS, 1);

    // make the vPE resident again
    update("resident again", RESIDENT);
    await("resident acknowledgement", resident_acks, 2);
    check_entry("resident again", entry_bits(1, 0, 0));
    repeat (QUIET_EDGES) @(negedge core_clk);

    // Accept the slice's own bit in the line, or dropped with MEM_ERRORS at 1.
    // Every bit that the redistributor wrote must stay.
    final_line = read_line();
    $display("[%0d] line %0d after the resident acknowledgement: %0d reads, %0d writes, byte 192 %02h, byte 204 %02h",
             core_edge, LINE, pending_reads, pending_writes, mesh.read8(LINE_ADDRESS), mesh.read8(PENDING_TABLE + 204));
    foreach (all_vintids[i]) begin
      address = PENDING_TABLE + all_vintids[i] / 8;
      if (i < redist_vintids.size() && !final_line[all_vintids[i] % 512])
        fail($sformatf("vINTID %0d that the redistributor wrote is lost: byte %0d holds %02h",
                       all_vintids[i], all_vintids[i] / 8, mesh.read8(address)));
    end
    if (final_line & ~all_bits)
      fail($sformatf("line %0d holds bits that nobody set: %0128h", LINE, final_line & ~all_bits));
    foreach (mesh.words[word])
      if (in_pending_table(word << 5) && (word >> 1) != (LINE_ADDRESS >> 6) && mesh.words[word] != '0)
        fail($sformatf("pending table word %012h, outside line %0d, holds %064h", word << 5, LINE, mesh.words[word]));
    if (final_line[VINTID % 512])
      $display("[%0d] outcome: the slice's vINTID %0d is in line %0d", core_edge, VINTID, LINE);
    else
      $display("[%0d] outcome: the slice's vINTID %0d was dropped, so MEM_ERRORS must count the error", core_edge, VINTID);
    check_counter("MEM_ERRORS", MEM_ERRORS, 1);
    check_counter("PENDED", PENDED, 1);
    check_counter("DOORBELLS", DOORBELLS, 1);
    check_counter("PROTOCOL_ERRORS", PROTOCOL_ERRORS, 0);

    failures += mesh.failures + registers.failures;
    if (failures == 0) $display("FETCH ERROR PASS");
    else $display("FETCH ERROR FAIL %0d checks failed", failures);
    $finish;
  end

endmodule
