// March C- memory BIST sequencer

module its_mbist
  import its_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // start from the TAP and status back to it
  input  logic                   start_async,
  output logic [14:0]            status,

  // drain and hand-over of the macros
  output logic                   drain,
  input  logic                   drained,
  output logic                   active,
  output logic                   clear_all,

  // broadcast bus to the wrappers
  output logic                   bist_ce,
  output logic                   bist_we,
  output logic [7:0]             bist_addr,
  output logic                   bist_wbit,
  output logic                   bist_check,
  output logic                   bist_ebit,
  output logic                   bist_clear,
  input  logic [MACRO_COUNT-1:0] bist_fail
);

  // Drained is ignored for this many cycles after drain rises, until every
  // unit has seen drain and closed its ports. The same count is waited after
  // the last read for the wrappers' bus register, read and compare.
  localparam int WAIT_CYCLES = 16;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    MARCH,
    FLUSH,
    CLEAR,
    FINISH
  } bist_state_t;

  bist_state_t state;

  // synchronize the start bit from TCK
  logic start;

  its_sync u_start_sync (
    .clk (clk),
    .d   (start_async),
    .q   (start)
  );

  // A run begins when start is high and has been low since the last run
  // began, so that a rise during the ending of an aborted run is not lost.
  logic armed;
  logic begin_run;

  assign begin_run = (state == IDLE) & start & armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!start) begin
      armed <= 1'b1;
    end else if (begin_run) begin
      armed <= 1'b0;
    end
  end

  // register inputs that come from the whole strip
  logic                   drained_seen;
  logic [MACRO_COUNT-1:0] fail_seen;

  always_ff @(posedge clk) begin
    drained_seen <= drained;
    fail_seen <= bist_fail;
  end

  // count settle and flush cycles
  logic [3:0] wait_count;
  logic       wait_done;

  assign wait_done = wait_count == 4'(WAIT_CYCLES - 1);

  // March C- element, address and write half
  logic [2:0] element;
  logic [7:0] address;
  logic       write_half;

  // decode the element
  logic descending;
  logic expect_value;
  logic write_value;
  logic address_done;
  logic last_address;
  logic march_done;
  logic next_descending;

  assign descending = (element == 3'd3) | (element == 3'd4);
  assign expect_value = (element == 3'd2) | (element == 3'd4);
  assign write_value = (element == 3'd1) | (element == 3'd3);
  assign address_done = write_half | (element == LAST_ELEMENT);
  assign last_address = descending ? (address == 8'd0) : (address == 8'd255);
  assign march_done = address_done & last_address & (element == LAST_ELEMENT);
  assign next_descending = (element == 3'd2) | (element == 3'd3);

  // Sequence the run and report its result. Done is cleared a cycle before
  // pass and the fail bits and set a cycle after them, because each status
  // bit reaches TCK through its own synchronizer and a capture must never
  // pair done with a stale result.
  logic                   aborted;
  logic                   draining;
  logic                   done;
  logic                   pass;
  logic [MACRO_COUNT-1:0] fail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      drain <= 1'b0;
      active <= 1'b0;
      clear_all <= 1'b0;
      aborted <= 1'b0;
      wait_count <= '0;
      draining <= 1'b0;
      done <= 1'b0;
      pass <= 1'b0;
      fail <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (begin_run) begin
            state <= DRAIN;
            drain <= 1'b1;
            aborted <= 1'b0;
            wait_count <= '0;
            draining <= 1'b1;
            done <= 1'b0;
          end
        end
        DRAIN: begin
          if (wait_count == 4'd0) begin
            pass <= 1'b0;
            fail <= '0;
          end
          if (!wait_done) begin
            wait_count <= wait_count + 4'd1;
          end
          // Stop a drain without clearing, because no macro has been written yet
          if (!start) begin
            state <= CLEAR;
            aborted <= 1'b1;
            draining <= 1'b0;
          end else if (wait_done && drained_seen) begin
            state <= MARCH;
            draining <= 1'b0;
            active <= 1'b1;
          end
        end
        MARCH: begin
          wait_count <= '0;
          if (!start) begin
            state <= FLUSH;
            aborted <= 1'b1;
          end else if (march_done) begin
            state <= FLUSH;
          end
        end
        FLUSH: begin
          wait_count <= wait_count + 4'd1;
          if (!start) begin
            aborted <= 1'b1;
          end
          if (wait_done) begin
            state <= CLEAR;
            active <= 1'b0;
            clear_all <= 1'b1;
            pass <= ~aborted & start & ~(|fail_seen);
            fail <= fail_seen;
          end
        end
        CLEAR: begin
          state <= FINISH;
          clear_all <= 1'b0;
          drain <= 1'b0;
          if (!start) begin
            aborted <= 1'b1;
          end
        end
        // FINISH, and any unused code
        default: begin
          state <= IDLE;
          done <= ~aborted;
          if (aborted) begin
            pass <= 1'b0;
          end
        end
      endcase
    end
  end

  // step through the March C- elements
  always_ff @(posedge clk) begin
    if (state != MARCH) begin
      element <= 3'd0;
      address <= 8'd0;
      write_half <= 1'b1;
    end else if (!address_done) begin
      write_half <= 1'b1;
    end else if (!last_address) begin
      address <= descending ? address - 8'd1 : address + 8'd1;
      write_half <= element == 3'd0;
    end else if (element != LAST_ELEMENT) begin
      element <= element + 3'd1;
      address <= next_descending ? 8'd255 : 8'd0;
      write_half <= 1'b0;
    end
  end

  // Register the bus at the sequencer. Each wrapper registers it again, so
  // the strip is crossed in one cycle from flop to flop.
  logic marching;

  assign marching = (state == MARCH) & start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
      bist_check <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_ce <= marching;
      bist_we <= marching & write_half;
      bist_check <= marching & ~write_half;
      bist_clear <= (state == DRAIN) & start & wait_done & drained_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (marching) begin
      bist_addr <= address;
      bist_wbit <= write_value;
      bist_ebit <= expect_value;
    end
  end

  assign status = {fail, pass, done, active, draining};

endmodule
