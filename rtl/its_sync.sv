// Two-stage synchronizer

module its_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;
  logic stable;

  // keep the first stage private to the second
  always_ff @(posedge clk) begin
    meta <= d;
    stable <= meta;
  end

  assign q = stable;

endmodule
