// Forward link credits and message register

module its_forward
  import its_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // lookup at S4
  output logic        credit_avail,
  input  logic        msg_valid,
  input  logic [63:0] msg_data,

  // command unit
  input  logic        cmd_msg_valid,
  output logic        cmd_msg_ready,
  input  logic [63:0] cmd_msg_data,

  // forward link
  output logic        fwd_valid,
  output logic [63:0] fwd_data,
  input  logic        fwd_credit,
  output logic        fwd_active
);

  // Announce the counter one cycle after reset, and drop the announcement
  // at the edge where reset takes effect, as the ready outputs do
  logic active_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
    end else begin
      active_q <= 1'b1;
    end
  end

  assign fwd_active = active_q & rst_n;

  // Register each credit, and ignore credits while fwd_active is low because
  // the redistributors grant afresh when it rises.
  logic credit_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
    end else begin
      credit_in <= fwd_credit & active_q;
    end
  end

  // buffer one command message
  logic        buffer_valid;
  logic [63:0] buffer_data;
  logic        buffer_ready_q;
  logic        buffer_load;
  logic        buffer_send;
  logic        buffer_valid_next;

  logic [CREDIT_W-1:0] credit_count;

  assign cmd_msg_ready = buffer_ready_q;
  assign buffer_load = cmd_msg_valid & buffer_ready_q;
  assign buffer_send = buffer_valid & ~msg_valid & (credit_count != '0);
  assign buffer_valid_next = (buffer_valid & ~buffer_send) | buffer_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= 1'b0;
      buffer_ready_q <= 1'b0;
    end else begin
      buffer_valid <= buffer_valid_next;
      buffer_ready_q <= ~buffer_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_load) begin
      buffer_data <= cmd_msg_data;
    end
  end

  // Count credits. The sums with and without a message taken at this edge are
  // formed ahead, so msg_valid, which arrives late from S4, only selects.
  logic [CREDIT_W-1:0] count_kept;
  logic [CREDIT_W-1:0] count_taken;
  logic [CREDIT_W-1:0] count_next;
  logic                take;

  assign count_kept = credit_count + {{(CREDIT_W-1){1'b0}}, credit_in};
  assign count_taken = count_kept - 1'b1;
  assign take = msg_valid | buffer_send;
  assign count_next = take ? count_taken : count_kept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count <= '0;
    end else begin
      credit_count <= count_next;
    end
  end

  // Close the lookup's side for a cycle while a command message waits.
  // Interrupts can otherwise fill every cycle under sustained traffic, and
  // the message, which loads only in a cycle without one, would never go.
  logic kept_one;
  logic taken_one;
  logic next_one;

  assign kept_one = count_kept != '0;
  assign taken_one = count_kept >= 2;
  assign next_one = take ? taken_one : kept_one;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_avail <= 1'b0;
    end else begin
      credit_avail <= next_one & ~buffer_valid_next;
    end
  end

  // load the forward register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fwd_valid <= 1'b0;
      fwd_data <= '0;
    end else begin
      fwd_valid <= take;
      if (msg_valid) begin
        fwd_data <= msg_data;
      end else if (buffer_send) begin
        fwd_data <= buffer_data;
      end
    end
  end

  // The lookup forwards only with credit_avail, and the mesh stop never
  // grants more than the counter holds.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!msg_valid || credit_avail) else $error("msg_valid without credit_avail");
      assert (!(credit_in && !take && credit_count == '1)) else $error("forward credit counter overflow");
    end
  end

endmodule
