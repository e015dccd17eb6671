// Ports closed in reset

module ports_in_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] ID = 12'h000;
  localparam int WAIT_LIMIT = 400;
  localparam int RESET_CYCLES = 8;

  real period_ns = 1.0;

  // clocks and resets
  logic core_clk = 0;
  logic reg_clk = 0;
  logic core_rst_n = 0;
  logic reg_rst_n = 0;

  // driven ports
  logic         msi_valid = 0;
  logic         axi_awvalid = 0;
  logic [11:0]  axi_awaddr = '0;
  logic         axi_wvalid = 0;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_arvalid = 0;
  logic [11:0]  axi_araddr = '0;

  // watched ports
  logic         msi_ready;
  logic         cmd_ready;
  logic         res_ready;
  logic         axi_awready;
  logic         axi_wready;
  logic         axi_bvalid;
  logic [1:0]   axi_bresp;
  logic         axi_arready;
  logic         axi_rvalid;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;

  // other outputs, unused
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
  logic         tap_tdo;
  logic [15:0]  scan_out;

  // The memory link is idle and every other input is quiet. An MSI, if one
  // is taken, carries an ID out of range and is only counted.
  fujairah_its dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .msi_valid     (msi_valid),
    .msi_ready     (msi_ready),
    .msi_data      (64'hFFFF_FFFF_FFFF_FFFF),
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
    .axi_bready    (1'b1),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (1'b1),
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

  // core_clk and reg_clk at twice its period, set in one step so that both rise together
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = 1;
      reg_clk = ~reg_clk;
      #(period_ns / 2.0);
      core_clk = 0;
    end
  end

  int failures = 0;
  longint core_edges = 0;

  function automatic void fail(string text);
    failures++;
    $display("PORTS FAIL [%0d] %s", core_edges, text);
  endfunction

  // copies of the two-stage reset synchronizers: 0 while the logic behind them is in reset
  logic core_sync1 = 0;
  logic core_sync2 = 0;
  logic reg_sync1 = 0;
  logic reg_sync2 = 0;

  always @(posedge core_clk) begin
    core_edges++;
    core_sync2 <= core_sync1;
    core_sync1 <= core_rst_n;
  end

  always @(posedge reg_clk) begin
    reg_sync2 <= reg_sync1;
    reg_sync1 <= reg_rst_n;
  end

  // Check at every fall of core_clk, where the ports are steady. A transfer
  // offered there is taken at the next rise if its ready is high.
  bit checking = 0;
  int core_reset_falls = 0;
  int reg_reset_falls = 0;
  int msi_taken = 0;
  int axi_taken = 0;

  always @(negedge core_clk) begin
    if (checking && !core_sync2) begin
      core_reset_falls++;
      if (msi_ready !== 1'b0) fail($sformatf("msi_ready is %b while the core is in reset", msi_ready));
      if (cmd_ready !== 1'b0) fail($sformatf("cmd_ready is %b while the core is in reset", cmd_ready));
      if (res_ready !== 1'b0) fail($sformatf("res_ready is %b while the core is in reset", res_ready));
      if (msi_valid && msi_ready === 1'b1) begin
        msi_taken++;
        fail("an MSI is taken while the core is in reset");
      end
    end
    if (checking && !reg_sync2) begin
      reg_reset_falls++;
      if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0)
        fail($sformatf("AXI ready outputs aw %b w %b ar %b while the register port is in reset",
                       axi_awready, axi_wready, axi_arready));
      if ((axi_awvalid && axi_awready === 1'b1) || (axi_wvalid && axi_wready === 1'b1) ||
          (axi_arvalid && axi_arready === 1'b1)) begin
        axi_taken++;
        fail("an AXI transfer is taken while the register port is in reset");
      end
    end
  end

  // Stop at the fall of core_clk before a rise of reg_clk, where the register
  // port's inputs change and its outputs are read.
  task automatic before_reg_edge();
    do @(negedge core_clk); while (reg_clk);
  endtask

  // write one register, address and data offered together
  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    int waited = 0;
    bit address_taken;
    bit data_taken;
    before_reg_edge();
    axi_awvalid = 1;
    axi_awaddr = address;
    axi_wvalid = 1;
    axi_wdata = data;
    axi_wstrb = 4'hf;
    while (axi_awvalid || axi_wvalid) begin
      address_taken = axi_awvalid && axi_awready === 1'b1;
      data_taken = axi_wvalid && axi_wready === 1'b1;
      before_reg_edge();
      if (address_taken) axi_awvalid = 0;
      if (data_taken) axi_wvalid = 0;
      if (++waited > WAIT_LIMIT) begin
        fail($sformatf("write of %03h not taken", address));
        axi_awvalid = 0;
        axi_wvalid = 0;
        return;
      end
    end
    while (axi_bvalid !== 1'b1) begin
      before_reg_edge();
      if (++waited > WAIT_LIMIT) begin
        fail($sformatf("no write response for %03h", address));
        return;
      end
    end
  endtask

  // change a reset pin 0.3 of a core period before a rise of core_clk, or of reg_clk
  task automatic set_pin(ref logic pin, input logic value, input bit at_reg_edge);
    if (at_reg_edge) before_reg_edge();
    else @(negedge core_clk);
    #(0.2 * period_ns);
    pin = value;
  endtask

  // wait at falls of core_clk until the given ports are all open
  task automatic wait_open(string what, bit core_ports);
    int waited = 0;
    while (core_ports ? !(msi_ready === 1'b1 && cmd_ready === 1'b1 && res_ready === 1'b1)
                      : !(axi_awready === 1'b1 && axi_wready === 1'b1 && axi_arready === 1'b1)) begin
      @(negedge core_clk);
      if (++waited > WAIT_LIMIT) begin
        fail($sformatf("%s did not open, so the case cannot be shown", what));
        return;
      end
    end
    $display("[%0d] %s open", core_edges, what);
  endtask

  initial begin
    $display("[0] ports_in_reset: core_clk at %.3f ns", period_ns);
    repeat (4) @(negedge core_clk);
    set_pin(reg_rst_n, 1'b1, 1);
    set_pin(core_rst_n, 1'b1, 0);
    repeat (6) @(negedge core_clk);
    checking = 1;
    axi_write(CTRL, 32'h1);
    wait_open("the core ports", 1);

    // core reset alone, with an MSI offered from the cycle its logic enters reset
    set_pin(core_rst_n, 1'b0, 0);
    while (core_sync2) @(negedge core_clk);
    $display("[%0d] core logic enters reset", core_edges);
    msi_valid = 1;
    repeat (RESET_CYCLES) @(negedge core_clk);
    msi_valid = 0;
    set_pin(core_rst_n, 1'b1, 0);
    while (!core_sync2) @(negedge core_clk);
    $display("[%0d] core logic leaves reset", core_edges);
    repeat (6) @(negedge core_clk);
    wait_open("the AXI port", 0);

    // register port reset alone, with a read and a write offered from the
    // cycle its logic enters reset
    set_pin(reg_rst_n, 1'b0, 1);
    while (reg_sync2) @(negedge core_clk);
    $display("[%0d] register port enters reset", core_edges);
    axi_arvalid = 1;
    axi_araddr = ID;
    axi_awvalid = 1;
    axi_awaddr = CTRL;
    axi_wvalid = 1;
    axi_wdata = 32'h0;
    axi_wstrb = 4'hf;
    repeat (2 * RESET_CYCLES) @(negedge core_clk);
    axi_arvalid = 0;
    axi_awvalid = 0;
    axi_wvalid = 0;
    set_pin(reg_rst_n, 1'b1, 1);
    while (!reg_sync2) @(negedge core_clk);
    $display("[%0d] register port leaves reset", core_edges);
    repeat (8) @(negedge core_clk);

    $display("[%0d] %0d and %0d checked cycles in core and register port reset, %0d MSIs and %0d AXI transfers taken in reset",
             core_edges, core_reset_falls, reg_reset_falls, msi_taken, axi_taken);
    if (core_reset_falls < RESET_CYCLES || reg_reset_falls < 2 * RESET_CYCLES)
      fail("fewer cycles in reset were checked than were applied");
    if (failures == 0) $display("PORTS PASS");
    else $display("PORTS FAIL %0d checks failed", failures);
    $finish;
  end

endmodule
