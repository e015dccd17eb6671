// TAP description testbench

module tap_description_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import tap_description_pkg::*;

  localparam real CORE_PERIOD_NS = 1.0;
  localparam real TCK_PERIOD_NS = 20.0;
  localparam int STATUS_POLLS = 200;

  logic core_clk = 0;
  logic reg_clk = 0;
  logic tap_tck = 0;
  logic core_rst_n = 0;
  logic reg_rst_n = 0;
  logic tap_trst_n = 0;
  logic tap_tms = 1;
  logic tap_tdi = 0;
  logic tap_tdo;
  logic [15:0] scan_out;

  // Functional outputs, unused here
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

  // The slice idles with no traffic and an idle memory link, so that the drain ends at once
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
    .axi_awvalid   (1'b0),
    .axi_awready   (axi_awready),
    .axi_awaddr    (12'h0),
    .axi_wvalid    (1'b0),
    .axi_wready    (axi_wready),
    .axi_wdata     (32'h0),
    .axi_wstrb     (4'h0),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (1'b0),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (1'b0),
    .axi_arready   (axi_arready),
    .axi_araddr    (12'h0),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (1'b0),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .tap_tck       (tap_tck),
    .tap_trst_n    (tap_trst_n),
    .tap_tms       (tap_tms),
    .tap_tdi       (tap_tdi),
    .tap_tdo       (tap_tdo),
    .scan_in       (16'h0),
    .scan_out      (scan_out),
    .scan_en       (1'b0),
    .scan_mode     (1'b0)
  );

  tap_description_probe probe ();

  always #(CORE_PERIOD_NS / 2) core_clk = !core_clk;
  always #(CORE_PERIOD_NS) reg_clk = !reg_clk;
  always #(TCK_PERIOD_NS / 2) tap_tck = !tap_tck;

  // Count the core cycles in which the probed macro is enabled
  longint cycle = 0;
  longint accesses = 0;
  longint first_access = -1;
  longint last_access = -1;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (probe.enabled() === 1'b1) begin
      accesses <= accesses + 1;
      if (first_access < 0) first_access <= cycle;
      last_access <= cycle;
    end
  end

  int error_count = 0;

  task automatic check(bit condition, string text);
    if (condition) begin
      $display("[%0d] %s", cycle, text);
    end else begin
      error_count++;
      $display("TAP FAIL %s", text);
    end
  endtask

  // One TCK cycle: TMS and TDI change on the falling edge, TDO is read on the rising edge
  task automatic step(bit tms, bit tdi, output logic tdo);
    @(negedge tap_tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tap_tck);
    tdo = tap_tdo;
  endtask

  // core cycle of the last fall of TCK in Update-IR or Update-DR
  longint update_cycle = -1;

  // A scan of the instruction or a data register from Run-Test/Idle back to it
  task automatic scan(bit instruction, int length, logic [63:0] data, output logic [63:0] captured);
    logic tdo;
    captured = '0;
    step(1, 0, tdo);
    if (instruction) step(1, 0, tdo);
    step(0, 0, tdo);
    step(0, 0, tdo);
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data[i], tdo);
      captured[i] = tdo;
    end
    step(1, 0, tdo);

    // note the fall of TCK in Update, where the register's output changes
    @(negedge tap_tck);
    update_cycle = cycle;
    tap_tms = 0;
    tap_tdi = 0;
    @(posedge tap_tck);
    tdo = tap_tdo;
  endtask

  initial begin
    logic tdo;
    logic [63:0] captured;
    logic [63:0] status;
    longint started;
    bit done;

    // Release the resets with every clock running
    repeat (4) @(posedge tap_tck);
    tap_trst_n = 1;
    repeat (20) @(posedge core_clk);
    core_rst_n = 1;
    reg_rst_n = 1;
    repeat (5) step(1, 0, tdo);
    step(0, 0, tdo);
    repeat (200) @(posedge core_clk);

    // Read the register that the reset instruction selects
    scan(0, IDCODE_LENGTH, 64'h0, captured);
    check(captured[IDCODE_LENGTH-1:0] == IDCODE_VALUE,
          $sformatf("%s after reset: %h, described %h", RESET_INSTRUCTION, captured[IDCODE_LENGTH-1:0], IDCODE_VALUE[IDCODE_LENGTH-1:0]));

    // Check the instruction capture and the length of BYPASS
    scan(1, IR_LENGTH, 64'(CODE_BYPASS), captured);
    check(captured[IR_LENGTH-1:0] == IR_CAPTURE,
          $sformatf("instruction register of %0d bits captures %b, described %b", IR_LENGTH, captured[IR_LENGTH-1:0], IR_CAPTURE));
    scan(0, BYPASS_LENGTH + 8, 64'ha5, captured);
    check(captured[0] == 1'b0 && captured[BYPASS_LENGTH +: 8] == 8'ha5,
          $sformatf("BYPASS delays TDI by %0d bit", BYPASS_LENGTH));

    // Start a run, wait for done and read the result
    scan(1, IR_LENGTH, 64'(CODE_BIST_CTRL), captured);
    scan(0, BIST_CTRL_LENGTH, 64'(1) << START_BIT, captured);
    started = update_cycle;
    scan(1, IR_LENGTH, 64'(CODE_BIST_STATUS), captured);
    done = 0;
    for (int poll = 0; poll < STATUS_POLLS && !done; poll++) begin
      scan(0, BIST_STATUS_LENGTH, 64'h0, status);
      done = status[DONE_BIT];
    end
    check(done, $sformatf("done after %0d core cycles, status %h", cycle - started, status[BIST_STATUS_LENGTH-1:0]));
    check(status[PASS_BIT] == 1'b1 && status[FAIL_LSB +: FAIL_WIDTH] == '0
          && status[ACTIVE_BIT] == 1'b0 && status[DRAINING_BIT] == 1'b0,
          $sformatf("pass %b, fail bits %b, active %b, draining %b", status[PASS_BIT],
                    status[FAIL_LSB +: FAIL_WIDTH], status[ACTIVE_BIT], status[DRAINING_BIT]));
    check(accesses == MARCH_CYCLES && last_access - first_access + 1 == MARCH_CYCLES,
          $sformatf("%s enabled in %0d cycles, from cycle %0d to %0d; described %0d",
                    PROBE_NAME, accesses, first_access, last_access, MARCH_CYCLES));
    check(first_access - started >= START_SYNC_CYCLES + DRAIN_CYCLES_AT_LEAST,
          $sformatf("march began %0d cycles after the start bit, described at least %0d",
                    first_access - started, START_SYNC_CYCLES + DRAIN_CYCLES_AT_LEAST));

    // Clear the start bit
    scan(1, IR_LENGTH, 64'(CODE_BIST_CTRL), captured);
    scan(0, BIST_CTRL_LENGTH, 64'h0, captured);

    if (error_count == 0) begin
      $display("TAP PASS");
    end else begin
      $display("TAP FAIL %0d checks failed", error_count);
      $error("TAP description check failed");
    end
    $finish;
  end

endmodule
