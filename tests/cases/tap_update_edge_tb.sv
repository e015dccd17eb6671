// TAP update edges

module tap_update_edge_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] BIST_CTRL = 4'b1000;
  localparam logic [3:0] BIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h0000_0001;
  localparam logic [14:0] STATUS_DONE_PASS = 15'b000_0000_0000_1100;
  localparam int WAIT_LIMIT = 400;
  localparam int BIST_LIMIT = 6000;
  localparam real TCK_START_NS = 7.3;

  // The start bit leaves its flip-flop at the fall of TCK in Update-DR. The
  // first core_clk edge after that fall loads the first stage of the
  // start synchronizer and the second edge its second stage. The sequencer
  // raises drain on the rise at the third edge, and the registered msi_ready
  // and cmd_ready close at the fourth. One more edge is allowed for a
  // registered rise detection. Loading at the rise of TCK that leaves
  // Update-DR puts the close half a TCK period, 10 core cycles or more, later.
  localparam int CLOSE_FIRST = 3;
  localparam int CLOSE_LAST = 5;

  typedef enum logic [3:0] {
    RESET, IDLE, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  real period_ns = 1.0;
  real tck_period_ns = 20.0;

  // clocks and resets
  logic core_clk = 0;
  logic reg_clk = 1;
  logic tap_tck = 0;
  logic core_rst_n = 0;
  logic reg_rst_n = 0;
  logic tap_trst_n = 0;
  longint core_edge = 0;

  // TAP pins
  logic tap_tms = 1;
  logic tap_tdi = 0;
  logic tap_tdo;

  // register port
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

  // watched ports and other outputs
  logic         msi_ready;
  logic         cmd_ready;
  logic         res_ready;
  logic         cmd_cpl_valid;
  logic [7:0]   cmd_cpl_tag;
  logic         cmd_cpl_error;
  logic         mreq_valid;
  logic         mreq_write;
  logic [47:0]  mreq_addr;
  logic [7:0]   mreq_tag;
  logic [255:0] mreq_data;
  logic [31:0]  mreq_be;
  logic         fwd_valid;
  logic [63:0]  fwd_data;
  logic         fwd_active;
  logic [15:0]  scan_out;

  // No traffic and an idle memory link, so that a BIST drain ends at once
  fujairah_its dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .msi_valid     (1'b0),
    .msi_ready     (msi_ready),
    .msi_data      (64'h0),
    .cmd_valid     (1'b0),
    .cmd_ready     (cmd_ready),
    .cmd_data      (128'h0),
    .cmd_cpl_valid (cmd_cpl_valid),
    .cmd_cpl_tag   (cmd_cpl_tag),
    .cmd_cpl_error (cmd_cpl_error),
    .mreq_valid    (mreq_valid),
    .mreq_ready    (1'b1),
    .mreq_write    (mreq_write),
    .mreq_addr     (mreq_addr),
    .mreq_tag      (mreq_tag),
    .mreq_data     (mreq_data),
    .mreq_be       (mreq_be),
    .mrsp_valid    (1'b0),
    .mrsp_tag      (8'h0),
    .mrsp_data     (256'h0),
    .mrsp_error    (1'b0),
    .mrsp_idle     (1'b1),
    .fwd_valid     (fwd_valid),
    .fwd_data      (fwd_data),
    .fwd_credit    (1'b0),
    .fwd_active    (fwd_active),
    .res_valid     (1'b0),
    .res_ready     (res_ready),
    .res_data      (64'h0),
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
    .tap_tck       (tap_tck),
    .tap_trst_n    (tap_trst_n),
    .tap_tms       (tap_tms),
    .tap_tdi       (tap_tdi),
    .tap_tdo       (tap_tdo),
    .scan_in       (16'h0000),
    .scan_out      (scan_out),
    .scan_en       (1'b0),
    .scan_mode     (1'b0)
  );

  slice_register_master #(.CHECK("TAP UPDATE")) registers (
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
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_edge++;
      core_clk = 1;
      reg_clk = ~reg_clk;
      #(period_ns / 2.0);
      core_clk = 0;
    end
  end

  // TCK at an odd phase to core_clk
  initial begin
    #(TCK_START_NS);
    forever begin
      #(tck_period_ns / 2.0);
      tap_tck = ~tap_tck;
    end
  end

  int failures = 0;

  function automatic void fail(string text);
    failures++;
    $display("TAP UPDATE FAIL [%0d] %s", core_edge, text);
  endfunction

  // TAP controller copy
  tap_state_t state = RESET;

  function automatic tap_state_t next_state(tap_state_t from, bit tms);
    case (from)
      RESET:      return tms ? RESET : IDLE;
      IDLE:       return tms ? SELECT_DR : IDLE;
      SELECT_DR:  return tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:   return tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:   return tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:   return tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:   return tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:  return tms ? SELECT_DR : IDLE;
      SELECT_IR:  return tms ? RESET : CAPTURE_IR;
      CAPTURE_IR: return tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:   return tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:   return tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:   return tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:   return tms ? UPDATE_IR : SHIFT_IR;
      default:    return tms ? SELECT_DR : IDLE;
    endcase
  endfunction

  // fall of TCK in Update-DR
  longint update_dr_edge = -1;
  realtime update_dr_time = 0;

  // one TCK cycle: TMS and TDI change at the fall, TDO is read at the rise
  task automatic tck_cycle(bit tms, bit tdi, output logic tdo);
    @(negedge tap_tck);
    if (state == UPDATE_DR) begin
      update_dr_edge = core_edge;
      update_dr_time = $realtime;
    end
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tap_tck);
    tdo = tap_tdo;
    state = next_state(state, tms);
  endtask

  task automatic walk(bit tms);
    logic tdo;
    tck_cycle(tms, 1'b0, tdo);
  endtask

  // Shift a register from Capture, LSB first, and return what it held. A
  // pause holds Pause for a number of TCK cycles before Update. The scan
  // leaves Update to Run-Test/Idle, or to Select-DR-Scan for the shortest
  // way into the next Capture-DR.
  task automatic scan(bit instruction, int length, logic [31:0] data, int pause, bit onward, output logic [31:0] captured);
    logic tdo;
    captured = '0;
    walk(1'b1);
    if (instruction) walk(1'b1);
    walk(1'b0);
    walk(1'b0);
    for (int i = 0; i < length; i++) begin
      tck_cycle(i == length - 1, data[i], tdo);
      captured[i] = tdo;
    end
    if (pause > 0) begin
      repeat (pause) walk(1'b0);
      walk(1'b1);
    end
    walk(1'b1);
    walk(onward);
  endtask

  // Select an instruction and read its register from the next Capture-DR,
  // going from Update-IR through Select-DR-Scan
  task automatic read_selected(logic [3:0] code, int length, output logic [31:0] value);
    logic [31:0] captured;
    logic tdo;
    scan(1, 4, code, 0, 1, captured);
    value = '0;
    walk(1'b0);
    walk(1'b0);
    for (int i = 0; i < length; i++) begin
      tck_cycle(i == length - 1, 1'b0, tdo);
      value[i] = tdo;
    end
    walk(1'b1);
    walk(1'b0);
  endtask

  // port close: the first core edge after which the port is low
  bit watching = 0;
  longint msi_close = -1;
  longint cmd_close = -1;
  tap_state_t early_state;

  always @(negedge core_clk) begin
    if (watching) begin
      if (msi_ready !== 1'b1 && msi_close < 0) msi_close = core_edge;
      if (cmd_ready !== 1'b1 && cmd_close < 0) cmd_close = core_edge;
      if ((msi_close == core_edge || cmd_close == core_edge) && update_dr_edge < 0) early_state = state;
    end
  end

  task automatic wait_open(string what, int limit);
    int waited = 0;
    while (!(msi_ready === 1'b1 && cmd_ready === 1'b1)) begin
      @(negedge core_clk);
      if (++waited > limit) begin
        fail($sformatf("%s: msi_ready and cmd_ready did not open within %0d cycles", what, limit));
        return;
      end
    end
  endtask

  // BIST start, timed from Update-DR
  task automatic start_bist(string what, int pause);
    logic [31:0] captured;
    logic [31:0] status;
    int msi_edges;
    int cmd_edges;
    $display("[%0d] %s: TCK at %.1f ns%s", core_edge, what, tck_period_ns,
             pause > 0 ? $sformatf(", %0d TCK cycles in Pause-DR", pause) : "");
    scan(1, 4, BIST_CTRL, 0, 0, captured);
    wait_open(what, WAIT_LIMIT);
    update_dr_edge = -1;
    msi_close = -1;
    cmd_close = -1;
    watching = 1;
    scan(0, 1, 1, pause, 0, captured);
    if (captured[0] !== 1'b0) fail($sformatf("%s: BIST_CTRL captured start %b before the run, expected 0", what, captured[0]));
    repeat (2 * CLOSE_LAST + 20) @(negedge core_clk);
    watching = 0;

    // count the edges to each close
    if (update_dr_edge < 0) begin
      fail($sformatf("%s: the scan did not pass Update-DR", what));
      return;
    end
    msi_edges = msi_close < 0 ? -1 : int'(msi_close - update_dr_edge);
    cmd_edges = cmd_close < 0 ? -1 : int'(cmd_close - update_dr_edge);
    $display("[%0d] %s: fall in Update-DR at %.3f ns, after edge %0d; msi_ready closed after edge %0d (%0d after the fall), cmd_ready after edge %0d (%0d)",
             core_edge, what, update_dr_time, update_dr_edge, msi_close, msi_edges, cmd_close, cmd_edges);
    if (msi_close < 0 || cmd_close < 0)
      fail($sformatf("%s: the ports did not close after the start bit was set", what));
    else if (msi_close <= update_dr_edge || cmd_close <= update_dr_edge)
      fail($sformatf("%s: a port closed before the fall of TCK in Update-DR, in %s", what, early_state.name()));
    else begin
      if (msi_edges < CLOSE_FIRST || msi_edges > CLOSE_LAST)
        fail($sformatf("%s: msi_ready closed %0d core edges after the fall of TCK in Update-DR, expected %0d to %0d",
                       what, msi_edges, CLOSE_FIRST, CLOSE_LAST));
      if (cmd_edges < CLOSE_FIRST || cmd_edges > CLOSE_LAST)
        fail($sformatf("%s: cmd_ready closed %0d core edges after the fall of TCK in Update-DR, expected %0d to %0d",
                       what, cmd_edges, CLOSE_FIRST, CLOSE_LAST));
    end

    // wait for the run to end
    wait_open(what, BIST_LIMIT);
    $display("[%0d] %s: ports open again after the run", core_edge, what);

    // The instruction reaches no port before Capture-DR, two rises of TCK
    // after Update-IR, so read BIST_STATUS on the shortest way there.
    read_selected(BIST_STATUS, 15, status);
    $display("[%0d] %s: BIST_STATUS %04h", core_edge, what, status[14:0]);
    if (status[14:0] !== STATUS_DONE_PASS)
      fail($sformatf("%s: BIST_STATUS read %04h after the run, expected %04h", what, status[14:0], STATUS_DONE_PASS));

    // clear the start bit, reading it back
    scan(1, 4, BIST_CTRL, 0, 0, captured);
    scan(0, 1, 0, 0, 0, captured);
    if (captured[0] !== 1'b1) fail($sformatf("%s: BIST_CTRL captured start %b during the run, expected 1", what, captured[0]));
    scan(0, 1, 0, 0, 0, captured);
    if (captured[0] !== 1'b0) fail($sformatf("%s: BIST_CTRL captured start %b after it was cleared, expected 0", what, captured[0]));

    // read IDCODE the same way
    read_selected(IDCODE, 32, captured);
    if (captured !== IDCODE_VALUE)
      fail($sformatf("%s: IDCODE read %08h, expected %08h", what, captured, IDCODE_VALUE));
  endtask

  // The instruction reaches no port before Capture-DR, so its load edge is
  // watched inside the TAP: each parallel output may change only at a fall of
  // TCK, in its Update state or in Test-Logic-Reset.
  realtime tck_fall_time = -1.0;

  always @(negedge tap_tck) tck_fall_time = $realtime;

  always @(dut.u_tap.instruction) begin
    if (tap_trst_n === 1'b1 && $realtime > 0) begin
      if ($realtime != tck_fall_time)
        fail($sformatf("instruction became %b at %0t, not at a fall of TCK, in %s", dut.u_tap.instruction, $realtime, state.name()));
      else if (state != UPDATE_IR && state != RESET)
        fail($sformatf("instruction became %b at a fall of TCK in %s", dut.u_tap.instruction, state.name()));
    end
  end

  always @(dut.u_tap.bist_start) begin
    if (tap_trst_n === 1'b1 && $realtime > 0) begin
      if ($realtime != tck_fall_time)
        fail($sformatf("start bit became %b at %0t, not at a fall of TCK, in %s", dut.u_tap.bist_start, $realtime, state.name()));
      else if (state != UPDATE_DR && state != RESET)
        fail($sformatf("start bit became %b at a fall of TCK in %s", dut.u_tap.bist_start, state.name()));
    end
  end

  // count the instruction loads seen
  int instruction_loads = 0;

  always @(dut.u_tap.instruction) if (tap_trst_n === 1'b1 && $realtime > 0) instruction_loads++;

  // watchdog
  initial begin
    #(60000 * period_ns + 1000 * 40.0);
    fail("time-out: the bench did not finish");
    $finish;
  end

  initial begin
    $display("[0] tap_update_edge: core_clk at %.3f ns", period_ns);

    // release the resets and enable MSIs
    repeat (4) @(negedge core_clk);
    core_rst_n = 1;
    reg_rst_n = 1;
    repeat (6) @(negedge core_clk);
    tap_trst_n = 1;
    registers.write_register(CTRL, 32'h1);
    wait_open("after reset", WAIT_LIMIT);
    $display("[%0d] msi_ready and cmd_ready open", core_edge);

    // reset the TAP through TMS
    repeat (5) walk(1'b1);
    walk(1'b0);

    // start at the fastest and slowest TCK, then through Pause-DR
    tck_period_ns = 20.0;
    start_bist("start at 20 ns", 0);
    tck_period_ns = 40.0;
    start_bist("start at 40 ns", 0);
    tck_period_ns = 20.0;
    start_bist("start through Pause-DR", 12);

    if (instruction_loads == 0) fail("no instruction load was seen inside the TAP");
    $display("[%0d] %0d instruction loads seen inside the TAP", core_edge, instruction_loads);
    failures += registers.failures;
    if (failures == 0) $display("TAP UPDATE PASS");
    else $display("TAP UPDATE FAIL %0d checks failed", failures);
    $finish;
  end

endmodule
