// Four-state reset testbench

module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [31:0] ID_VALUE = 32'h4954_5301;
  localparam logic [31:0] IDCODE_VALUE = 32'h0000_0001;
  localparam real TCK_HALF_NS = 10.0;

  // clocks and resets
  logic core_clk = 0;
  logic reg_clk = 0;
  logic tap_tck = 0;
  logic core_rst_n = 1;
  logic reg_rst_n = 1;
  logic tap_trst_n = 1;

  // inputs, all held at known values
  logic         msi_valid = 0;
  logic [63:0]  msi_data = '0;
  logic         cmd_valid = 0;
  logic [127:0] cmd_data = '0;
  logic         mreq_ready = 1;
  logic         mrsp_valid = 0;
  logic [7:0]   mrsp_tag = '0;
  logic [255:0] mrsp_data = '0;
  logic         mrsp_error = 0;
  logic         mrsp_idle = 1;
  logic         fwd_credit = 0;
  logic         res_valid = 0;
  logic [63:0]  res_data = '0;
  logic         axi_awvalid = 0;
  logic [11:0]  axi_awaddr = '0;
  logic         axi_wvalid = 0;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_bready = 1;
  logic         axi_arvalid = 0;
  logic [11:0]  axi_araddr = '0;
  logic         axi_rready = 1;
  logic         tap_tms = 1;
  logic         tap_tdi = 0;

  // outputs
  logic         msi_ready;
  logic         cmd_ready;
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
  logic         res_ready;
  logic         axi_awready;
  logic         axi_wready;
  logic         axi_bvalid;
  logic [1:0]   axi_bresp;
  logic         axi_arready;
  logic         axi_rvalid;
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
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_data      (cmd_data),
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

  // core_clk at 1 GHz and reg_clk at half of it, set in one step so that both rise together
  initial
    forever begin
      #0.5;
      core_clk = 1;
      reg_clk = ~reg_clk;
      #0.5;
      core_clk = 0;
    end

  // bench state
  int core_edges = 0;
  int reg_edges = 0;
  int core_reset_edge = -1;
  int reg_reset_edge = -1;
  bit tap_reset_seen = 0;
  int error_count = 0;
  string phase = "power-up";

  always @(posedge core_clk) core_edges++;
  always @(posedge reg_clk) reg_edges++;

  // report each failed check once per phase, with the cycle where it first failed
  bit reported[string];

  function automatic void fail(string what);
    error_count++;
    if (!reported.exists({phase, what})) begin
      reported[{phase, what}] = 1;
      $display("RESET-X FAIL [%0d] %s: %s", core_edges, phase, what);
    end
  endfunction

  function automatic void note(string what);
    $display("[%0d] %s", core_edges, what);
  endfunction

  // note the edge at which each domain's reset reaches its flip-flops
  always @(posedge core_clk) if (!core_rst_n && core_reset_edge < 0) core_reset_edge = core_edges + 3;
  always @(posedge reg_clk) if (!reg_rst_n && reg_reset_edge < 0) reg_reset_edge = reg_edges + 3;
  always @(negedge tap_trst_n) tap_reset_seen = 1;

  // check every control output in the middle of each core cycle, once its reset has acted
  always @(negedge core_clk) begin
    if (core_reset_edge >= 0 && core_edges >= core_reset_edge) begin
      if ($isunknown(msi_ready)) fail($sformatf("msi_ready is %b", msi_ready));
      if ($isunknown(cmd_ready)) fail($sformatf("cmd_ready is %b", cmd_ready));
      if ($isunknown(cmd_cpl_valid)) fail($sformatf("cmd_cpl_valid is %b", cmd_cpl_valid));
      if ($isunknown(mreq_valid)) fail($sformatf("mreq_valid is %b", mreq_valid));
      if ($isunknown(fwd_valid)) fail($sformatf("fwd_valid is %b", fwd_valid));
      if ($isunknown(fwd_active)) fail($sformatf("fwd_active is %b", fwd_active));
      if ($isunknown(res_ready)) fail($sformatf("res_ready is %b", res_ready));
    end
    if (reg_reset_edge >= 0 && reg_edges >= reg_reset_edge) begin
      if ($isunknown(axi_awready)) fail($sformatf("axi_awready is %b", axi_awready));
      if ($isunknown(axi_wready)) fail($sformatf("axi_wready is %b", axi_wready));
      if ($isunknown(axi_bvalid)) fail($sformatf("axi_bvalid is %b", axi_bvalid));
      if ($isunknown(axi_arready)) fail($sformatf("axi_arready is %b", axi_arready));
      if ($isunknown(axi_rvalid)) fail($sformatf("axi_rvalid is %b", axi_rvalid));
    end
    if (tap_reset_seen && $isunknown(tap_tdo)) fail($sformatf("tap_tdo is %b", tap_tdo));
  end

  // core cycles
  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
    #0.2;
  endtask

  // one AXI write, inputs changed after the edge
  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    int waited = 0;
    @(posedge reg_clk);
    #0.2;
    axi_awvalid = 1;
    axi_awaddr = address;
    axi_wvalid = 1;
    axi_wdata = data;
    axi_wstrb = 4'hf;
    while (axi_awvalid || axi_wvalid) begin
      @(posedge reg_clk);
      if (axi_awready === 1'b1) axi_awvalid <= 0;
      if (axi_wready === 1'b1) axi_wvalid <= 0;
      #0.2;
      if (++waited > 100) begin
        fail($sformatf("AXI write of %h not taken", address));
        axi_awvalid = 0;
        axi_wvalid = 0;
        return;
      end
    end
    while (axi_bvalid !== 1'b1) begin
      @(posedge reg_clk);
      #0.2;
      if (++waited > 100) begin
        fail($sformatf("no AXI write response for %h", address));
        return;
      end
    end
  endtask

  // one AXI read, compared with the expected value
  task automatic axi_read(logic [11:0] address, logic [31:0] expected);
    int waited = 0;
    @(posedge reg_clk);
    #0.2;
    axi_arvalid = 1;
    axi_araddr = address;
    while (axi_arvalid) begin
      @(posedge reg_clk);
      if (axi_arready === 1'b1) axi_arvalid <= 0;
      #0.2;
      if (++waited > 100) begin
        fail($sformatf("AXI read of %h not taken", address));
        axi_arvalid = 0;
        return;
      end
    end
    while (axi_rvalid !== 1'b1) begin
      @(posedge reg_clk);
      #0.2;
      if (++waited > 100) begin
        fail($sformatf("no AXI read data for %h", address));
        return;
      end
    end
    if (axi_rdata !== expected) fail($sformatf("AXI read of %h gave %h, expected %h", address, axi_rdata, expected));
  endtask

  // one TCK cycle: TMS and TDI change after the falling edge, TDO is taken before the rising edge
  task automatic tck_cycle(logic tms, logic tdi, output logic tdo);
    tap_tms = tms;
    tap_tdi = tdi;
    #(TCK_HALF_NS);
    tdo = tap_tdo;
    tap_tck = 1;
    #(TCK_HALF_NS);
    tap_tck = 0;
  endtask

  // shift an instruction from Run-Test/Idle and return there
  task automatic tap_instruction(logic [3:0] code);
    logic tdo;
    tck_cycle(1, 0, tdo);
    tck_cycle(1, 0, tdo);
    tck_cycle(0, 0, tdo);
    tck_cycle(0, 0, tdo);
    for (int i = 0; i < 4; i++) tck_cycle(i == 3, code[i], tdo);
    tck_cycle(1, 0, tdo);
    tck_cycle(0, 0, tdo);
  endtask

  // shift a data register of length bits from Run-Test/Idle and return there
  task automatic tap_data(int length, logic [31:0] data_in, output logic [31:0] data_out);
    logic tdo;
    data_out = '0;
    tck_cycle(1, 0, tdo);
    tck_cycle(0, 0, tdo);
    tck_cycle(0, 0, tdo);
    for (int i = 0; i < length; i++) begin
      tck_cycle(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    tck_cycle(1, 0, tdo);
    tck_cycle(0, 0, tdo);
  endtask

  // read IDCODE, which the TAP selects on reset
  task automatic tap_idcode();
    logic tdo;
    logic [31:0] value;
    repeat (5) tck_cycle(1, 0, tdo);
    tck_cycle(0, 0, tdo);
    tap_data(32, '0, value);
    if (value !== IDCODE_VALUE) fail($sformatf("IDCODE read %h, expected %h", value, IDCODE_VALUE));
  endtask

  // release one reset by name
  task automatic release_reset(string name);
    case (name)
      "core": core_rst_n = 1;
      "reg": reg_rst_n = 1;
      "tap": tap_trst_n = 1;
      default: begin
        fail($sformatf("unknown reset %s in +order", name));
        $finish;
      end
    endcase
    note($sformatf("%s reset released", name));
    cycles(12);
  endtask

  // watchdog
  initial begin
    #20us;
    fail("watchdog: the run did not end");
    $display("RESET-X FAIL %0d checks failed", error_count);
    $error("reset check did not end");
    $finish;
  end

  initial begin
    string order;
    string names[$];
    int start;

    if (!$value$plusargs("order=%s", order)) order = "tap,core,reg";
    start = 0;
    for (int i = 0; i <= order.len(); i++)
      if (i == order.len() || order[i] == ",") begin
        names.push_back(order.substr(start, i - 1));
        start = i + 1;
      end
    note($sformatf("reset release order %s", order));

    // assert every reset from time zero with TCK stopped
    #0.2;
    core_rst_n = 0;
    reg_rst_n = 0;
    tap_trst_n = 0;
    cycles(12);
    foreach (names[i]) release_reset(names[i]);

    // start TCK in Test-Logic-Reset, then enable the slice and read both identifiers
    tap_idcode();
    axi_read(REG_ID, ID_VALUE);
    axi_write(REG_CTRL, 32'h1);
    cycles(20);
    if (msi_ready !== 1'b1) fail($sformatf("msi_ready is %b with CTRL.ENABLE set", msi_ready));

    // start BIST through the TAP, then reset the TAP alone with TCK stopped
    phase = "TAP reset alone";
    tap_instruction(4'b1000);
    begin
      logic [31:0] unused;
      tap_data(1, 32'h1, unused);
    end
    cycles(40);
    tap_trst_n = 0;
    note("TAP reset asserted with TCK stopped");
    cycles(20);
    tap_trst_n = 1;
    cycles(20);
    tap_idcode();
    cycles(20);

    // offer an MSI so that a walk is outstanding, then reset the core alone
    phase = "core reset alone";
    msi_valid = 1;
    msi_data = {32'h0000_0001, 32'h0000_0001};
    begin
      int waited = 0;
      @(posedge core_clk);
      while (msi_ready !== 1'b1 && waited < 100) begin
        @(posedge core_clk);
        waited++;
      end
      if (waited == 100) fail("MSI not taken");
    end
    #0.2;
    msi_valid = 0;
    cycles(10);
    core_rst_n = 0;
    note("core reset asserted");
    cycles(6);
    core_rst_n = 1;
    note("core reset released");
    cycles(30);
    axi_write(REG_CTRL, 32'h1);
    cycles(20);

    // reset the register port alone while a read is offered
    phase = "register port reset alone";
    @(posedge reg_clk);
    #0.2;
    axi_arvalid = 1;
    axi_araddr = REG_ID;
    reg_rst_n = 0;
    note("register port reset asserted during a read");
    repeat (6) @(posedge reg_clk);
    #0.2;
    axi_arvalid = 0;
    reg_rst_n = 1;
    note("register port reset released");
    cycles(20);
    axi_read(REG_ID, ID_VALUE);
    cycles(20);

    if (error_count == 0) begin
      $display("RESET-X PASS after %0d core cycles", core_edges);
    end else begin
      $display("RESET-X FAIL %0d checks failed", error_count);
      $error("reset check failed");
    end
    $finish;
  end

endmodule
