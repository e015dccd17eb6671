// Reset synchronizer

module its_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic meta_n;
  logic sync_n;

  // Assertion is synchronized as well as release. No ASAP7 scan flop has an
  // asynchronous reset, and an untimed assertion would reach live neighbours.
  always_ff @(posedge clk) begin
    meta_n <= rst_n_in;
    sync_n <= meta_n;
  end

  // hand reset to the tester in scan mode
  assign rst_n_out = scan_mode ? rst_n_in : sync_n;

endmodule
