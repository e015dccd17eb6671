// AXI transfers while the core is in reset

module axi_in_core_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [11:0] DTB_LO = 12'h010;
  localparam int WAIT_LIMIT = 400;
  localparam int LEAD_EDGES = 24;
  localparam int RESET_PIN_EDGES = 6;
  localparam int TAIL_EDGES = 24;
  localparam int PHASES = 6;

  // first case: core reset in effect from edge 71 to 77
  localparam longint FIRST_FALL = 69;

  real period_ns = 1.0;

  // clocks and resets
  logic core_clk = 0;
  logic reg_clk = 1;
  logic core_rst_n = 0;
  logic reg_rst_n = 0;
  longint core_edge = 0;

  // register port, driven by the bench
  logic         axi_awvalid = 0;
  logic [11:0]  axi_awaddr = DTB_LO;
  logic         axi_wvalid = 0;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = 4'hf;
  logic         axi_arvalid = 0;
  logic [11:0]  axi_araddr = DTB_LO;

  // register port, driven by the slice
  logic         axi_awready;
  logic         axi_wready;
  logic         axi_bvalid;
  logic [1:0]   axi_bresp;
  logic         axi_arready;
  logic         axi_rvalid;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;

  // other outputs; res_ready shows where the core reset takes effect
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
  logic         tap_tdo;
  logic [15:0]  scan_out;

  // The memory link is idle, so the residency port opens soon after each core reset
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

  // core_clk and reg_clk, counting core edges before each rise; reg_clk rises at even edges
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

  int failures = 0;

  function automatic void fail(string text);
    failures++;
    $display("AXI RESET FAIL [%0d] %s", core_edge, text);
  endfunction

  // A core reset pin that falls after edge F takes effect at F + 2 and, risen
  // after F + 6, ends at F + 8 (two synchronizer stages each way). The AXI
  // ready outputs close at the first reg_clk edge after the effect edge, so a
  // transfer may still be taken at that closing edge, as at any port that
  // closes at an edge; none may be taken after it until the reset ends.
  string scenario = "";
  longint effect_edge = -1;
  longint end_edge = -1;

  function automatic longint closing_edge();
    return effect_edge + (effect_edge % 2 ? 1 : 2);
  endfunction

  function automatic bit in_window(longint at);
    return effect_edge >= 0 && at > closing_edge() && at <= end_edge;
  endfunction

  // Check that the residency port closes at the effect edge, which confirms
  // the bench's count of edges against the slice's synchronizer.
  always @(negedge core_clk) begin
    if (effect_edge >= 0 && core_edge == effect_edge - 1 && res_ready !== 1'b1)
      fail($sformatf("%s: res_ready is %b before the core reset, so the effect edge cannot be shown", scenario, res_ready));
    if (effect_edge >= 0 && core_edge >= effect_edge && core_edge < end_edge && res_ready !== 1'b0)
      fail($sformatf("%s: res_ready is %b after edge %0d, with the core reset in effect from edge %0d",
                     scenario, res_ready, core_edge, effect_edge));
  end

  // Traffic: back-to-back writes or reads of DTB_LO with no delay on any
  // channel. Each step runs at the fall before a rise of reg_clk: it books
  // the transfers of the rise before, drives the next, and records what the
  // coming rise will take.
  bit writing = 0;
  bit reading = 0;
  bit stopping = 0;
  int limit = 0;
  int addresses = 0;
  int data = 0;
  int responses = 0;
  int reads = 0;
  int read_data = 0;
  int taken_in_window = 0;
  int taken_after = 0;
  bit fixed_data = 0;
  logic [31:0] fixed_value = '0;
  logic [31:0] before_value = '0;
  logic [31:0] after_value = '0;
  logic [31:0] last_read = '0;
  longint read_edges[$];
  bit address_next = 0;
  bit data_next = 0;
  bit response_next = 0;
  bit read_next = 0;
  bit read_data_next = 0;
  logic [1:0] response_code = '0;
  logic [31:0] read_value = '0;
  logic [1:0] read_code = '0;

  function automatic logic [31:0] write_value(int index);
    return 32'(index + 1) << 12;
  endfunction

  always @(negedge core_clk) begin
    longint at;
    longint read_at;
    if (!reg_clk) begin
      at = core_edge + 1;

      // book the rise before
      if (address_next) addresses++;
      if (data_next) data++;
      if (response_next) begin
        if (response_code !== 2'b00) fail($sformatf("%s: write answered %b", scenario, response_code));
        if (responses >= addresses || responses >= data)
          fail($sformatf("%s: write response before the write's address and data", scenario));
        responses++;
      end
      if (read_next) begin
        reads++;
        read_edges.push_back(at - 2);
      end
      if (read_data_next) begin
        read_at = read_edges.size() > 0 ? read_edges.pop_front() : -1;
        if (read_code !== 2'b00) fail($sformatf("%s: read answered %b", scenario, read_code));
        if (read_data >= reads) fail($sformatf("%s: read data before the read's address", scenario));
        else if (read_at > end_edge && end_edge >= 0 && read_value !== after_value)
          fail($sformatf("%s: DTB_LO read at edge %0d, after the reset, returns %08h, expected %08h",
                         scenario, read_at, read_value, after_value));
        else if (read_at < effect_edge && read_value !== before_value && read_value !== after_value)
          fail($sformatf("%s: DTB_LO read at edge %0d, before the reset, returns %08h", scenario, read_at, read_value));
        read_data++;
        last_read = read_value;
      end

      // Drive the coming rise. A stop finishes the access on offer, so that
      // no valid falls before its transfer.
      if (stopping && limit == 0) limit = writing ? (addresses > data ? addresses : data) + 1 : reads + 1;
      axi_awvalid = writing && (limit == 0 || addresses < limit);
      axi_wvalid = writing && (limit == 0 || data < limit);
      axi_wdata = fixed_data ? fixed_value : write_value(data);
      axi_arvalid = reading && (limit == 0 || reads < limit);

      // record what it takes
      address_next = axi_awvalid && axi_awready === 1'b1;
      data_next = axi_wvalid && axi_wready === 1'b1;
      response_next = axi_bvalid === 1'b1;
      response_code = axi_bresp;
      read_next = axi_arvalid && axi_arready === 1'b1;
      read_data_next = axi_rvalid === 1'b1;
      read_value = axi_rdata;
      read_code = axi_rresp;
      if (in_window(at) && (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0))
        fail($sformatf("%s: AXI readies aw %b w %b ar %b before edge %0d, with the core in reset from edge %0d to %0d",
                       scenario, axi_awready, axi_wready, axi_arready, at, effect_edge, end_edge));
      if (in_window(at) && (address_next || data_next || read_next)) begin
        taken_in_window++;
        fail($sformatf("%s: %s taken at edge %0d, with the core in reset from edge %0d to %0d and the ports closed at %0d",
                       scenario, address_next ? "write address" : data_next ? "write data" : "read address",
                       at, effect_edge, end_edge, closing_edge()));
      end
      if (effect_edge >= 0 && at > end_edge && (address_next || read_next)) taken_after++;
    end
  end

  function automatic void clear_counts();
    addresses = 0;
    data = 0;
    responses = 0;
    reads = 0;
    read_data = 0;
    read_edges.delete();
  endfunction

  // single access
  task automatic single(bit write, logic [31:0] value);
    int waited = 0;
    @(negedge core_clk);
    clear_counts();
    fixed_data = 1;
    fixed_value = value;
    stopping = 1;
    limit = 1;
    writing = write;
    reading = !write;
    while ((write ? responses : read_data) < 1) begin
      @(negedge core_clk);
      if (++waited > WAIT_LIMIT) begin
        fail($sformatf("%s: single %s of DTB_LO not answered", scenario, write ? "write" : "read"));
        break;
      end
    end
    writing = 0;
    reading = 0;
    fixed_data = 0;
  endtask

  // core reset under traffic
  task automatic scenario_run(bit write, longint fall, int phase);
    int waited = 0;
    string parity = (fall + 2) % 2 ? "odd" : "even";
    scenario = $sformatf("%s, effect edge %0d (%s), traffic from %0d reg_clk cycles before the pin falls",
                         write ? "writes" : "reads", fall + 2, parity, LEAD_EDGES / 2 + phase);
    effect_edge = -1;
    end_edge = -1;

    // set DTB_LO before the reset; the reset clears it
    before_value = 32'h000a_5000;
    after_value = 32'h0;
    if (!write) single(1, before_value);
    clear_counts();
    taken_in_window = 0;
    taken_after = 0;

    // start the traffic
    while (core_edge < fall - LEAD_EDGES - 2 * phase) @(negedge core_clk);
    if (core_edge > fall - LEAD_EDGES - 2 * phase) fail($sformatf("%s: started late, at edge %0d", scenario, core_edge));
    stopping = 0;
    limit = 0;
    writing = write;
    reading = !write;
    $display("[%0d] %s", core_edge, scenario);

    // pulse the reset pin
    effect_edge = fall + 2;
    end_edge = fall + RESET_PIN_EDGES + 2;
    while (core_edge < fall) @(negedge core_clk);
    core_rst_n = 0;
    while (core_edge < fall + RESET_PIN_EDGES) @(negedge core_clk);
    core_rst_n = 1;
    while (core_edge < end_edge + TAIL_EDGES) @(negedge core_clk);

    // stop and drain
    stopping = 1;
    while (write ? (responses < limit || limit == 0) : (read_data < limit || limit == 0)) begin
      @(negedge core_clk);
      if (++waited > WAIT_LIMIT) begin
        fail($sformatf("%s: %0d of %0d %s answered", scenario, write ? responses : read_data, limit,
                       write ? "writes" : "reads"));
        break;
      end
    end
    writing = 0;
    reading = 0;
    if (taken_after == 0) fail($sformatf("%s: no transfer taken after the core reset ended", scenario));

    $display("[%0d] %0d %s answered, %0d taken in the reset window, %0d after it", core_edge,
             write ? responses : read_data, write ? "writes" : "reads", taken_in_window, taken_after);

    // read back the last write
    if (write) begin
      after_value = write_value(limit - 1);
      effect_edge = -1;
      end_edge = -1;
      single(0, 32'h0);
      if (last_read !== after_value)
        fail($sformatf("%s: DTB_LO reads %08h after the traffic, expected the last write's %08h",
                       scenario, last_read, after_value));
    end
    effect_edge = -1;
    end_edge = -1;
  endtask

  // watchdog
  initial begin
    #(20000 * period_ns);
    fail("time-out: the bench did not finish");
    $finish;
  end

  initial begin
    longint fall;
    fall = FIRST_FALL;
    $display("[0] axi_in_core_reset: core_clk at %.3f ns, reg_clk rising at even edges", period_ns);
    repeat (4) @(negedge core_clk);
    reg_rst_n = 1;
    core_rst_n = 1;

    // run both parities, writes and reads
    for (int write = 1; write >= 0; write--)
      for (int odd = 1; odd >= 0; odd--)
        for (int phase = 0; phase < PHASES; phase++) begin
          if (!(write && odd && phase == 0)) begin
            fall = core_edge + LEAD_EDGES + 2 * PHASES + 8;
            if ((fall + 2) % 2 != odd) fall++;
          end
          scenario_run(write, fall, phase);
        end

    if (failures == 0) $display("AXI RESET PASS");
    else $display("AXI RESET FAIL %0d checks failed", failures);
    $finish;
  end

endmodule
