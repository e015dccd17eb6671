// Counter saturation testbench

module counter_saturate_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [11:0] COUNTER_BASE = 12'h020;
  localparam int COUNTERS = 8;
  localparam int FIRST_SATURATING = 3;
  localparam logic [31:0] TOP = 32'hFFFF_FFFF;
  localparam int AXI_WAIT_LIMIT = 100;

  // event sources, one bit each in the masks below
  localparam logic [2:0] LOOKUP = 3'b001;
  localparam logic [2:0] COMMAND = 3'b010;
  localparam logic [2:0] PENDING = 3'b100;
  localparam logic [2:0] ALL = 3'b111;

  string names [COUNTERS] = '{"FORWARDED", "PENDED", "DOORBELLS", "RANGE_DROPS", "UNMAPPED",
                              "MEM_ERRORS", "PROTOCOL_ERRORS", "CMD_ERRORS"};

  // clocks and resets
  logic core_clk = 0;
  logic reg_clk = 0;
  logic core_rst_n = 0;
  logic reg_rst_n = 0;

  // register port
  logic         axi_awvalid = 0;
  logic [11:0]  axi_awaddr = '0;
  logic         axi_wvalid = 0;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_arvalid = 0;
  logic [11:0]  axi_araddr = '0;
  logic         axi_awready;
  logic         axi_wready;
  logic         axi_bvalid;
  logic [1:0]   axi_bresp;
  logic         axi_arready;
  logic         axi_rvalid;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;

  // other outputs, unused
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
  logic         tap_tdo;
  logic [15:0]  scan_out;

  // Every other input is idle: no MSI, command or update, no memory response and
  // no credit. The TAP is held in reset and scan is off.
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

  // forces on the counter and event registers of this design
  counter_force forces ();

  // core_clk at 1 GHz and reg_clk at half of it, set in one step so that both rise together
  initial
    forever begin
      #0.5;
      core_clk = 1;
      reg_clk = ~reg_clk;
      #0.5;
      core_clk = 0;
    end

  int case_count = 0;
  int error_count = 0;

  function automatic string source_text(logic [2:0] sources);
    string text;
    if (sources == ALL) return "all three sources";
    text = "";
    if (sources[0]) text = "lookup";
    if (sources[1]) text = {text, text == "" ? "" : " and ", "command"};
    if (sources[2]) text = {text, text == "" ? "" : " and ", "pending"};
    return text;
  endfunction

  // Stop at the fall of core_clk before a rise of reg_clk. The register port's
  // inputs change and its outputs are read there, clear of every edge.
  task automatic before_reg_edge();
    do @(negedge core_clk); while (reg_clk);
  endtask

  function automatic void axi_fail(string what);
    error_count++;
    $display("COUNTER FAIL AXI %s", what);
  endfunction

  // read one register
  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    int waited = 0;
    data = 'x;
    before_reg_edge();
    axi_arvalid = 1;
    axi_araddr = address;
    #0.1;
    while (axi_arready !== 1'b1) begin
      before_reg_edge();
      if (++waited > AXI_WAIT_LIMIT) begin
        axi_fail($sformatf("read of %03h not taken", address));
        axi_arvalid = 0;
        return;
      end
    end
    before_reg_edge();
    axi_arvalid = 0;
    while (axi_rvalid !== 1'b1) begin
      before_reg_edge();
      if (++waited > AXI_WAIT_LIMIT) begin
        axi_fail($sformatf("no read data for %03h", address));
        return;
      end
    end
    if (axi_rresp !== 2'b00) axi_fail($sformatf("read of %03h answered with response %b", address, axi_rresp));
    data = axi_rdata;
    before_reg_edge();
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
    #0.1;
    while (axi_awvalid || axi_wvalid) begin
      address_taken = axi_awvalid && axi_awready === 1'b1;
      data_taken = axi_wvalid && axi_wready === 1'b1;
      before_reg_edge();
      if (address_taken) axi_awvalid = 0;
      if (data_taken) axi_wvalid = 0;
      if (++waited > AXI_WAIT_LIMIT) begin
        axi_fail($sformatf("write of %03h not taken", address));
        axi_awvalid = 0;
        axi_wvalid = 0;
        return;
      end
    end
    while (axi_bvalid !== 1'b1) begin
      before_reg_edge();
      if (++waited > AXI_WAIT_LIMIT) begin
        axi_fail($sformatf("no write response for %03h", address));
        return;
      end
    end
    if (axi_bresp !== 2'b00) axi_fail($sformatf("write of %03h answered with response %b", address, axi_bresp));
    before_reg_edge();
  endtask

  // load a counter at the next edge of core_clk
  task automatic load(int index, logic [31:0] value);
    @(negedge core_clk);
    forces.load_value = value;
    forces.force_counter(index);
    @(posedge core_clk);
    #0.25;
    forces.release_counter(index);
  endtask

  // Raise the chosen event registers for the next cycle. In the netlist the D
  // pins are forced over one edge. A force on an RTL register acts on its
  // output at once and the value stays after the release, so there the
  // registers are set just after the edge and released in the same step.
  task automatic events(int index, logic [2:0] sources);
    @(negedge core_clk);
    forces.event_sources = sources;
    if (forces.FORCE_D) forces.force_events(index);
    @(posedge core_clk);
    #0.25;
    if (forces.FORCE_D) begin
      forces.release_events(index);
    end else begin
      forces.force_events(index);
      forces.release_events(index);
    end
  endtask

  // read a counter and compare it with the expected value
  task automatic expect_count(int index, string what, logic [31:0] expected);
    logic [31:0] value;
    repeat (2) @(posedge core_clk);
    axi_read(COUNTER_BASE + 12'(4 * index), value);
    case_count++;
    if (value !== expected) begin
      error_count++;
      $display("COUNTER FAIL %s %s: read %08h, expected %08h", names[index], what, value, expected);
    end else begin
      $display("%s: %s: %08h", names[index], what, value);
    end
  endtask

  // load a value, add events in one cycle and read the result
  task automatic step(int index, logic [31:0] start, logic [2:0] sources, logic [31:0] expected);
    load(index, start);
    events(index, sources);
    expect_count(index, $sformatf("from %08h, %s", start, source_text(sources)), expected);
  endtask

  // an error or drop counter
  task automatic saturating(int index);
    load(index, 32'hFFFF_FFF0);
    expect_count(index, "loaded", 32'hFFFF_FFF0);

    // one source at a time up to the top, then all three at once
    load(index, 32'hFFFF_FFFC);
    events(index, LOOKUP);
    expect_count(index, "from fffffffc, lookup", 32'hFFFF_FFFD);
    events(index, COMMAND);
    expect_count(index, "from fffffffd, command", 32'hFFFF_FFFE);
    events(index, PENDING);
    expect_count(index, "from fffffffe, pending", TOP);
    step(index, 32'hFFFF_FFFC, ALL, TOP);

    // reach the top with events to spare
    step(index, 32'hFFFF_FFFD, ALL, TOP);
    step(index, 32'hFFFF_FFFE, LOOKUP | COMMAND, TOP);
    step(index, 32'hFFFF_FFFE, COMMAND | PENDING, TOP);
    step(index, 32'hFFFF_FFFE, LOOKUP | PENDING, TOP);
    step(index, 32'hFFFF_FFFE, ALL, TOP);
    step(index, TOP, LOOKUP, TOP);
    step(index, TOP, COMMAND, TOP);
    step(index, TOP, PENDING, TOP);

    // hold at the top over consecutive cycles of events
    events(index, LOOKUP);
    events(index, COMMAND);
    events(index, PENDING);
    events(index, ALL);
    events(index, ALL);
    events(index, ALL);
    expect_count(index, "at the top after six cycles of events", TOP);

    clear_and_count(index, TOP);
  endtask

  // a traffic counter
  task automatic wrapping(int index);
    load(index, 32'hFFFF_FFF0);
    expect_count(index, "loaded", 32'hFFFF_FFF0);
    step(index, 32'hFFFF_FFFD, ALL, 32'h0000_0000);
    step(index, 32'hFFFF_FFFE, ALL, 32'h0000_0001);
    step(index, TOP, ALL, 32'h0000_0002);
    step(index, 32'hFFFF_FFFE, LOOKUP | COMMAND, 32'h0000_0000);
    step(index, TOP, LOOKUP, 32'h0000_0000);
    step(index, TOP, COMMAND, 32'h0000_0000);
    step(index, TOP, PENDING, 32'h0000_0000);
    load(index, 32'hFFFF_FFFA);
    clear_and_count(index, 32'hFFFF_FFFA);
  endtask

  // a write of any value clears, and the next event counts from zero
  task automatic clear_and_count(int index, logic [31:0] start);
    axi_write(COUNTER_BASE + 12'(4 * index), 32'h5A5A_5A5A);
    expect_count(index, $sformatf("from %08h, write of 5a5a5a5a", start), 32'h0000_0000);
    events(index, LOOKUP);
    expect_count(index, "after the write, lookup", 32'h0000_0001);
  endtask

  // watchdog
  initial begin
    #200us;
    $display("COUNTER FAIL the run did not end");
    $error("counter saturation did not end");
    $finish;
  end

  initial begin
    $display("[0] %s", forces.DESIGN);

    // reset both domains
    repeat (12) @(posedge core_clk);
    #0.25;
    core_rst_n = 1;
    reg_rst_n = 1;
    repeat (20) @(posedge core_clk);
    for (int index = 0; index < COUNTERS; index++) expect_count(index, "after reset", 32'h0000_0000);

    for (int index = FIRST_SATURATING; index < COUNTERS; index++) saturating(index);
    for (int index = 0; index < FIRST_SATURATING; index++) wrapping(index);

    // every counter still holds the count of its last case
    for (int index = 0; index < COUNTERS; index++) expect_count(index, "at the end", 32'h0000_0001);

    if (error_count == 0) begin
      $display("COUNTER PASS %0d cases on %0d counters", case_count, COUNTERS);
    end else begin
      $display("COUNTER FAIL %0d of %0d cases failed", error_count, case_count);
      $error("counter saturation failed");
    end
    $finish;
  end

endmodule
