// Descheduled update from another redistributor

module deschedule_other_redistributor_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import slice_neighbours_pkg::*;

  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] DTB_LO = 12'h010;
  localparam logic [11:0] DTB_HI = 12'h014;
  localparam logic [11:0] VTB_LO = 12'h018;
  localparam logic [11:0] VTB_HI = 12'h01c;
  localparam logic [11:0] PROTOCOL_ERRORS = 12'h038;

  localparam longint DEVICE_TABLE = 48'h0001_0000_0000;
  localparam longint VPE_TABLE = 48'h0002_0000_0000;
  localparam longint ITT = 48'h1000_0050_0000;
  localparam logic [19:0] DEVICE = 20'h00005;
  localparam logic [15:0] EVENT = 16'h0003;
  localparam logic [15:0] VINTID = 16'h0607;
  localparam longint PENDING_TABLE = 48'h4000_0002_2000;
  localparam logic [15:0] VPE = 16'h0011;
  localparam logic [15:0] FIRST_REDIST = 16'h0123;
  localparam logic [15:0] OTHER_REDIST = 16'h0456;

  localparam logic [1:0] RESIDENT = 2'd0;
  localparam logic [1:0] DESCHEDULED = 2'd1;
  localparam logic [1:0] TABLE_WRITTEN = 2'd2;
  localparam logic [1:0] INTERRUPT = 2'd0;
  localparam logic [1:0] DESCHEDULED_ACK = 2'd2;
  localparam logic [1:0] RESIDENT_ACK = 2'd3;

  localparam int WAIT_LIMIT = 400;
  localparam int QUIET_EDGES = 60;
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

  slice_mesh_stop #(.CHECK("DESCHEDULE")) mesh (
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

  slice_register_master #(.CHECK("DESCHEDULE")) registers (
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
    $display("DESCHEDULE FAIL [%0d] %s", core_edge, text);
  endfunction

  // vPE entry
  localparam longint ENTRY = VPE_TABLE + 16 * longint'(VPE);

  function automatic logic [127:0] entry_bits(bit resident, bit rung, bit awaited, logic [15:0] redist);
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

  function automatic string message_text(logic [63:0] data);
    return $sformatf("type %0d to redistributor %04h for vPE %04h, vINTID %04h",
                     data[63:62], data[61:46], data[45:30], data[15:0]);
  endfunction

  // residency update, checked edge by edge
  task automatic update(string what, logic [1:0] kind, logic [15:0] redist,
                        logic [127:0] expected, bit acknowledged, logic [1:0] acknowledgement);
    int waited = 0;
    int quiet = 0;
    int writes = 0;
    longint taken;
    longint written = -1;
    longint answered = -1;
    longint acknowledged_at = -1;
    logic [31:0] counted;
    $display("[%0d] %s: update type %0d from redistributor %04h for vPE %04h", core_edge, what, kind, redist, VPE);

    // offer the update
    @(negedge core_clk);
    res_valid = 1;
    res_data = '0;
    res_data[63:62] = kind;
    res_data[47:32] = redist;
    res_data[15:0] = VPE;
    while (res_ready !== 1'b1) begin
      @(negedge core_clk);
      if (++waited > WAIT_LIMIT) begin
        fail($sformatf("%s: res_ready stayed low", what));
        res_valid = 0;
        return;
      end
    end
    @(negedge core_clk);
    res_valid = 0;
    taken = core_edge;
    $display("[%0d] %s: taken", taken, what);

    // follow the links until the acknowledgement, or a quiet spell when none is due
    waited = 0;
    forever begin
      while (mesh.requests.size() > 0) begin
        request_t request = mesh.requests.pop_front();
        if (!request.write) begin
          if ((request.address >> 5) != (ENTRY >> 5))
            fail($sformatf("%s: read of %012h, which holds no table entry of this bench", what, request.address));
        end else if ((request.address >> 5) != (ENTRY >> 5)) begin
          fail($sformatf("%s: write to %012h, outside the vPE entry", what, request.address));
        end else begin
          writes++;
          written = request.at;
          if (request.enables & ~(32'(SLICE_BYTES) << (ENTRY & 31)))
            fail($sformatf("%s: entry write with byte enables %08h, beyond the slice's own bytes", what, request.enables));
          $display("[%0d] %s: vPE entry written, enables %08h", request.at, what, request.enables);
        end
      end
      while (mesh.responses.size() > 0) begin
        response_t response = mesh.responses.pop_front();
        if (response.write && (response.address >> 5) == (ENTRY >> 5)) answered = response.at;
      end
      while (mesh.messages.size() > 0) begin
        message_t message = mesh.messages.pop_front();
        logic [63:0] data = message.data;
        if (!acknowledged || acknowledged_at >= 0) begin
          fail($sformatf("%s: unexpected message %s", what, message_text(data)));
        end else if (data[63:62] != acknowledgement || data[61:46] != redist || data[45:30] != VPE || data[15:0] != 0) begin
          fail($sformatf("%s: message %s, expected type %0d to redistributor %04h", what, message_text(data),
                         acknowledgement, redist));
        end else begin
          acknowledged_at = message.at;
          $display("[%0d] %s: %s", message.at, what, message_text(data));
          if (writes == 0 || answered < written || answered >= acknowledged_at)
            fail($sformatf("%s: acknowledgement before the vPE entry write was answered", what));
        end
      end
      if (acknowledged ? acknowledged_at >= 0 : (answered >= 0 && ++quiet > QUIET_EDGES)) break;
      if (++waited > WAIT_LIMIT) break;
      @(negedge core_clk);
    end

    // check the outcome
    if (writes != 1)
      fail($sformatf("%s: %0d writes of the vPE entry, expected 1", what, writes));
    else if (answered < written)
      fail($sformatf("%s: the vPE entry write was not answered", what));
    if (acknowledged && acknowledged_at < 0)
      fail($sformatf("%s: no acknowledgement of type %0d to redistributor %04h within %0d edges",
                     what, acknowledgement, redist, WAIT_LIMIT));
    if (read_entry() !== expected)
      fail($sformatf("%s: vPE entry %032h, expected %032h", what, read_entry(), expected));
    registers.read_register(PROTOCOL_ERRORS, counted);
    if (counted !== 32'd0) fail($sformatf("%s: PROTOCOL_ERRORS reads %0d, expected 0", what, counted));
    $display("[%0d] %s: entry %032h, PROTOCOL_ERRORS %0d", core_edge, what, read_entry(), counted);
  endtask

  // MSI while resident
  localparam longint DEVICE_ENTRY = DEVICE_TABLE + 8 * longint'(DEVICE);
  localparam longint ITT_ENTRY = ITT + 8 * longint'(EVENT);

  task automatic interrupt(string what, logic [15:0] redist);
    int waited = 0;
    bit forwarded = 0;
    $display("[%0d] %s: MSI of device %05h, event %04h", core_edge, what, DEVICE, EVENT);
    @(negedge core_clk);
    msi_valid = 1;
    msi_data = {12'h000, DEVICE, 16'h0000, EVENT};
    while (msi_ready !== 1'b1) begin
      @(negedge core_clk);
      if (++waited > WAIT_LIMIT) begin
        fail($sformatf("%s: msi_ready stayed low", what));
        msi_valid = 0;
        return;
      end
    end
    @(negedge core_clk);
    msi_valid = 0;
    waited = 0;
    while (!forwarded) begin
      while (mesh.requests.size() > 0) begin
        request_t request = mesh.requests.pop_front();
        if (request.write || !((request.address >> 5) inside {DEVICE_ENTRY >> 5, ITT_ENTRY >> 5, ENTRY >> 5}))
          fail($sformatf("%s: %s of %012h, outside the tables the MSI walks", what,
                         request.write ? "write" : "read", request.address));
      end
      mesh.responses.delete();
      while (mesh.messages.size() > 0) begin
        message_t message = mesh.messages.pop_front();
        if (message.data != {INTERRUPT, redist, VPE, 14'h0000, VINTID})
          fail($sformatf("%s: message %s, expected an interrupt to redistributor %04h", what,
                         message_text(message.data), redist));
        $display("[%0d] %s: %s", message.at, what, message_text(message.data));
        forwarded = 1;
      end
      if (++waited > WAIT_LIMIT) begin
        fail($sformatf("%s: no interrupt message within %0d edges", what, WAIT_LIMIT));
        return;
      end
      @(negedge core_clk);
    end
  endtask

  // watchdog
  initial begin
    #(20000 * PERIOD_NS);
    fail("time-out: the bench did not finish");
    $finish;
  end

  initial begin
    int waited;
    $display("[0] deschedule_other_redistributor: vPE %04h, entry at %012h", VPE, ENTRY);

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
    while (res_ready !== 1'b1 || fwd_active !== 1'b1) begin
      @(negedge core_clk);
      if (++waited > WAIT_LIMIT) begin
        fail("the residency port did not open after reset");
        break;
      end
    end
    $display("[%0d] residency port open", core_edge);

    // run the handshake across two redistributors
    update("resident from the first redistributor", RESIDENT, FIRST_REDIST,
           entry_bits(1, 0, 0, FIRST_REDIST), 1, RESIDENT_ACK);
    interrupt("interrupt while resident", FIRST_REDIST);
    update("descheduled from the other redistributor", DESCHEDULED, OTHER_REDIST,
           entry_bits(0, 0, 1, FIRST_REDIST), 1, DESCHEDULED_ACK);
    update("table written by the other redistributor", TABLE_WRITTEN, OTHER_REDIST,
           entry_bits(0, 0, 0, FIRST_REDIST), 0, 2'd0);

    failures += mesh.failures + registers.failures;
    if (failures == 0) $display("DESCHEDULE PASS");
    else $display("DESCHEDULE FAIL %0d checks failed", failures);
    $finish;
  end

endmodule
