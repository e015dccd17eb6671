// Scan shift testbench

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import scan_chain_map_pkg::*;

  localparam real PERIOD_NS = 5.0;
  localparam int EXTRA = 64;
  localparam int CYCLES = MAX_LENGTH + EXTRA;

  // shift clocks, reg_clk offset by +skew_ns
  real skew_ns = 0.0;
  bit running = 1;
  logic core_clk = 0;
  logic reg_clk = 0;

  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        tap_tdo;

  // functional outputs, unused in shift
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

  // Functional inputs are held at 0 and the resets inactive, since shift
  // ignores them. The TAP stays in reset with TCK stopped.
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
    .scan_en       (1'b1),
    .scan_mode     (1'b1)
  );

  scan_chain_probe probe ();

  // core_clk rises half a period into each cycle, reg_clk skew_ns after it
  task automatic start_clocks();
    fork
      begin
        #(PERIOD_NS / 2);
        while (running) begin
          core_clk = 1;
          #(PERIOD_NS / 2);
          core_clk = 0;
          #(PERIOD_NS / 2);
        end
      end
      begin
        #(PERIOD_NS / 2 + skew_ns);
        while (running) begin
          reg_clk = 1;
          #(PERIOD_NS / 2);
          reg_clk = 0;
          #(PERIOD_NS / 2);
        end
      end
    join_none
  endtask

  logic pattern [CHAINS][CYCLES];
  logic seen [CHAINS][CYCLES];
  logic [MAX_LENGTH-1:0] flop_qn [CHAINS];
  int error_count = 0;

  initial begin
    int length;
    logic invert;
    logic expected;
    int wrong;
    int first_wrong;
    int first_known;

    void'($value$plusargs("skew_ns=%f", skew_ns));
    start_clocks();
    $display("[0] %0d chains of up to %0d flops, %0d shift cycles at %.1f ns, reg_clk %.2f ns after core_clk",
             CHAINS, MAX_LENGTH, CYCLES, PERIOD_NS, skew_ns);
    foreach (pattern[chain, cycle]) pattern[chain][cycle] = $urandom_range(1);

    // shift: scan_in changes before both clocks rise, scan_out is taken after both
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #(0.1 * PERIOD_NS);
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][cycle];
      #(0.8 * PERIOD_NS);
      for (int chain = 0; chain < CHAINS; chain++) seen[chain][cycle] = scan_out[chain];
      #(0.1 * PERIOD_NS);
      if (cycle % 256 == 255) $display("[%0d] shifted", cycle + 1);
    end
    running = 0;
    #(2 * PERIOD_NS);

    // Compare scan_out with the pattern. Each flop inverts, so a chain of odd
    // length returns the pattern inverted.
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = LENGTHS[chain];
      invert = length % 2;
      wrong = 0;
      first_wrong = -1;
      first_known = -1;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        if (first_known < 0 && !$isunknown(seen[chain][cycle])) first_known = cycle;
        if (cycle >= length - 1 && seen[chain][cycle] !== (pattern[chain][cycle - length + 1] ^ invert)) begin
          wrong++;
          if (first_wrong < 0) first_wrong = cycle;
        end
      end
      if (wrong > 0) begin
        error_count++;
        $display("SCAN FAIL chain %0d: %0d of %0d bits wrong at scan_out, first in cycle %0d; known from cycle %0d, as after a chain of %0d flops, described with %0d",
                 chain, wrong, CYCLES - length + 1, first_wrong, first_known, first_known + 1, length);
      end else begin
        $display("chain %0d: %0d flops, %0d bits out as shifted in%s", chain, length, CYCLES - length + 1,
                 invert ? ", inverted" : "");
      end
    end

    // The flop at position p holds the pattern of p cycles before the last,
    // inverted when p is even
    probe.sample(flop_qn);
    for (int chain = 0; chain < CHAINS; chain++) begin
      wrong = 0;
      for (int position = 0; position < LENGTHS[chain]; position++) begin
        expected = pattern[chain][CYCLES - 1 - position] ^ ((position + 1) % 2);
        if (flop_qn[chain][position] !== expected) begin
          wrong++;
          if (wrong <= 3) $display("SCAN FAIL chain %0d position %0d: QN is %b, expected %b",
                                   chain, position, flop_qn[chain][position], expected);
        end
      end
      if (wrong > 0) begin
        error_count++;
        $display("SCAN FAIL chain %0d: %0d of %0d flops hold the wrong bit", chain, wrong, LENGTHS[chain]);
      end
    end

    if (error_count == 0) begin
      $display("SCAN PASS %0d chains", CHAINS);
    end else begin
      $display("SCAN FAIL %0d checks failed", error_count);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
