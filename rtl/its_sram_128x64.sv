// SRAM wrapper, 128 words of 64 bits

module its_sram_128x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        bist_active,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_wbit,
  input  logic        bist_check,
  input  logic        bist_ebit,
  input  logic        bist_clear,
  output logic        bist_fail
);

  // register the BIST bus once
  logic       bist_active_q;
  logic       bist_ce_q;
  logic       bist_we_q;
  logic [7:0] bist_addr_q;
  logic       bist_wbit_q;
  logic       bist_check_q;
  logic       bist_ebit_q;
  logic       bist_clear_q;
  logic       bist_in_range;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_active_q <= 1'b0;
      bist_ce_q <= 1'b0;
      bist_check_q <= 1'b0;
      bist_clear_q <= 1'b0;
    end else begin
      bist_active_q <= bist_active;
      bist_ce_q <= bist_ce;
      bist_check_q <= bist_check;
      bist_clear_q <= bist_clear;
    end
  end

  always_ff @(posedge clk) begin
    bist_we_q <= bist_we;
    bist_addr_q <= bist_addr;
    bist_wbit_q <= bist_wbit;
    bist_ebit_q <= bist_ebit;
  end

  // ignore BIST addresses beyond the depth
  assign bist_in_range = !bist_addr_q[7];

  // select the macro inputs
  logic        macro_ce;
  logic        macro_we;
  logic [6:0]  macro_addr;
  logic [63:0] macro_wdata;

  // The functional enable is also gated by bist_active itself, so that no functional access reaches the
  // macro in the cycle before the registered copy takes over.
  assign macro_ce = bist_active_q ? bist_ce_q & bist_in_range : ce & ~bist_active;
  assign macro_we = bist_active_q ? bist_we_q : we;
  assign macro_addr = bist_active_q ? bist_addr_q[6:0] : addr;
  assign macro_wdata = bist_active_q ? {64{bist_wbit_q}} : wdata;

  fakeram7_128x64 u_macro (
    .rd_out  (rdata),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

  // hold the expected bit until the read data returns
  logic compare_valid;
  logic compare_ebit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= bist_active_q & macro_ce & ~bist_we_q & bist_check_q;
    end
  end

  always_ff @(posedge clk) begin
    compare_ebit <= bist_ebit_q;
  end

  // compare every bit against the expected one
  logic mismatch;
  assign mismatch = compare_ebit ? ~(&rdata) : (|rdata);

  // keep a sticky fail until the next clear
  always_ff @(posedge clk) begin
    if (!rst_n || bist_clear_q) begin
      bist_fail <= 1'b0;
    end else if (compare_valid && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
