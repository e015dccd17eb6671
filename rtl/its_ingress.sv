// Interrupt ingress register

module its_ingress
  import its_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                msi_valid,
  output logic                msi_ready,
  input  logic [63:0]         msi_data,
  input  logic                ready_next,
  output logic                s0_valid,
  output logic                s0_drop,
  output logic [DEVICE_W-1:0] s0_device,
  output logic [EVENT_W-1:0]  s0_event
);

  logic ready_q;
  logic take;
  logic out_of_range;

  // register the ready computed by the lookup
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  // The port closes in the cycle the synchronized reset falls, one edge before the flop clears.
  assign msi_ready = ready_q & rst_n;
  assign take = msi_valid & msi_ready;

  // check the identifier ranges
  assign out_of_range = (|msi_data[63:32+DEVICE_W]) | (|msi_data[31:EVENT_W]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s0_drop <= 1'b0;
    end else begin
      s0_valid <= take;
      s0_drop <= take & out_of_range;
    end
  end

  // capture the identifiers
  always_ff @(posedge clk) begin
    if (take) begin
      s0_device <= msi_data[32 +: DEVICE_W];
      s0_event <= msi_data[0 +: EVENT_W];
    end
  end

endmodule
