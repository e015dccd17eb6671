// Scan power testbench

module scan_power_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import scan_chain_map_pkg::*;

  localparam real SHIFT_PERIOD_NS = 5.0;
  localparam int LOAD_CYCLES = MAX_LENGTH + 16;

  string mode = "shift";
  int window_cycles = 200;
  real capture_period_ns = 1.0;

  logic core_clk = 0;
  logic reg_clk = 0;
  logic scan_en = 1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        tap_tdo;

  // functional outputs, unused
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

  // Functional inputs are held at 0 and the resets inactive, as a tester
  // holds them. The TAP stays in reset with TCK stopped.
  fujairah_its dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .reg_clk       (reg_clk),
    .reg_rst_n     (1'b1),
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
    .mreq_ready    (1'b0),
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
    .tap_tck       (1'b0),
    .tap_trst_n    (1'b0),
    .tap_tms       (1'b1),
    .tap_tdi       (1'b0),
    .tap_tdo       (tap_tdo),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (scan_en),
    .scan_mode     (1'b1)
  );

  int error_count = 0;
  int unknown_cycles = 0;

  // One shift cycle of random data: scan_in changes a tenth into the cycle,
  // both clocks rise at the middle and fall at the end
  task automatic shift_cycle(bit check);
    #(0.1 * SHIFT_PERIOD_NS);
    scan_in = 16'($urandom);
    #(0.4 * SHIFT_PERIOD_NS);
    if (check && $isunknown(scan_out)) unknown_cycles++;
    core_clk = 1;
    reg_clk = 1;
    #(0.5 * SHIFT_PERIOD_NS);
    core_clk = 0;
    reg_clk = 0;
  endtask

  // Window edges fall 0.3 of a shift cycle in, where nothing switches
  function automatic real shift_boundary(int cycle);
    return cycle * SHIFT_PERIOD_NS + 0.3 * SHIFT_PERIOD_NS;
  endfunction

  initial begin
    real launch_ns;

    void'($value$plusargs("mode=%s", mode));
    void'($value$plusargs("window_cycles=%d", window_cycles));
    void'($value$plusargs("capture_period_ns=%f", capture_period_ns));
    if (mode != "shift" && mode != "capture") begin
      $display("SCAN POWER FAIL unknown +mode=%s", mode);
      $error("unknown mode");
      $finish;
    end
    $display("[0] %s: %0d chains of up to %0d flops, loaded in %0d cycles of %.1f ns", mode, CHAINS, MAX_LENGTH,
             LOAD_CYCLES, SHIFT_PERIOD_NS);

    // load every chain with random data
    for (int cycle = 0; cycle < LOAD_CYCLES; cycle++) shift_cycle(0);
    $display("[%0.1f] chains loaded", $realtime);

    if (mode == "shift") begin
      // keep shifting random data through the loaded chains over the window
      $display("FIGURE shift_start_ns %0.3f", shift_boundary(LOAD_CYCLES));
      $display("FIGURE shift_end_ns %0.3f", shift_boundary(LOAD_CYCLES + window_cycles));
      for (int cycle = 0; cycle < window_cycles; cycle++) shift_cycle(1);
      repeat (4) shift_cycle(0);
    end else begin
      // scan_en falls with the clocks stopped, then launch and capture at the capture period
      #(0.3 * SHIFT_PERIOD_NS);
      if ($isunknown(scan_out)) unknown_cycles++;
      scan_en = 0;
      #(20.0 - 0.3 * SHIFT_PERIOD_NS);
      launch_ns = $realtime;
      $display("[%0.1f] launch and capture %.3f ns apart", $realtime, capture_period_ns);
      $display("FIGURE capture_start_ns %0.3f", launch_ns - 0.25 * capture_period_ns);
      $display("FIGURE capture_end_ns %0.3f", launch_ns + 1.75 * capture_period_ns);

      // reg_clk rises with every second core_clk edge, so once here
      core_clk = 1;
      reg_clk = 1;
      #(0.5 * capture_period_ns);
      core_clk = 0;
      #(0.5 * capture_period_ns);
      core_clk = 1;
      reg_clk = 0;
      #(0.5 * capture_period_ns);
      core_clk = 0;
      #(5.0 * capture_period_ns);
      scan_en = 1;
      #(2.0 * capture_period_ns);
    end

    // the loaded chains must hold known data
    if (unknown_cycles > 0) begin
      error_count++;
      $display("SCAN POWER FAIL scan_out unknown in %0d cycles after the load", unknown_cycles);
    end
    if (error_count == 0) begin
      $display("SCAN POWER PASS %s", mode);
    end else begin
      $error("scan power run failed");
    end
    $finish;
  end

endmodule
