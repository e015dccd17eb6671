// Configuration and status registers

module its_regs
  import its_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // handshake from the register port
  input  logic                    reg_req,
  input  logic                    reg_write,
  input  logic [11:2]             reg_addr,
  input  logic [31:0]             reg_wdata,
  input  logic [3:0]              reg_wstrb,
  output logic                    reg_ack,
  output logic [31:0]             reg_rdata,
  output logic                    core_in_reset,

  // configuration
  output logic                    config_enable,
  output logic [BASE_W-1:0]       device_table_base,
  output logic [BASE_W-1:0]       vpe_table_base,

  // event pulses and status
  input  logic [COUNT_EVENTS-1:0] count_lookup,
  input  logic [COUNT_EVENTS-1:0] count_command,
  input  logic [COUNT_EVENTS-1:0] count_pending,
  input  logic                    pipe_idle,
  input  logic                    mem_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [14:0]             bist_status
  /* verilator lint_on UNUSEDSIGNAL */
);

  // register offsets as word addresses
  localparam logic [11:2] ADDR_ID = 10'h000;
  localparam logic [11:2] ADDR_CTRL = 10'h001;
  localparam logic [11:2] ADDR_STATUS = 10'h002;
  localparam logic [11:2] ADDR_DTB_LO = 10'h004;
  localparam logic [11:2] ADDR_DTB_HI = 10'h005;
  localparam logic [11:2] ADDR_VTB_LO = 10'h006;
  localparam logic [11:2] ADDR_VTB_HI = 10'h007;
  localparam logic [11:2] ADDR_COUNT = 10'h008;

  localparam logic [31:0] BLOCK_ID = 32'h4954_5301;

  // Flag the core reset to the register port straight from the synchronized
  // reset, which is already a flop, so that the AXI readies close at the
  // first reg_clk edge after the core enters reset.
  assign core_in_reset = ~rst_n;

  // Sample the handshake without synchronizers. reg_clk is core_clk divided
  // by two and rises with it, and these paths are timed like any other. The
  // ack follows the request by one edge, and the access is made at the first.
  logic access;
  logic write_access;
  logic read_access;

  assign access = reg_req & ~reg_ack;
  assign write_access = access & reg_write;
  assign read_access = access & ~reg_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= reg_req;
    end
  end

  // decode the word address
  logic is_ctrl;
  logic is_dtb_lo;
  logic is_dtb_hi;
  logic is_vtb_lo;
  logic is_vtb_hi;
  logic is_count;

  assign is_ctrl = reg_addr == ADDR_CTRL;
  assign is_dtb_lo = reg_addr == ADDR_DTB_LO;
  assign is_dtb_hi = reg_addr == ADDR_DTB_HI;
  assign is_vtb_lo = reg_addr == ADDR_VTB_LO;
  assign is_vtb_hi = reg_addr == ADDR_VTB_HI;
  assign is_count = reg_addr[11:5] == ADDR_COUNT[11:5];

  // expand the byte strobes
  logic [31:0] byte_mask;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      byte_mask[8*i +: 8] = {8{reg_wstrb[i]}};
    end
  end

  // registers as read
  logic [31:0] ctrl_image;
  logic [31:0] dtb_lo_image;
  logic [31:0] dtb_hi_image;
  logic [31:0] vtb_lo_image;
  logic [31:0] vtb_hi_image;

  assign ctrl_image = {31'd0, config_enable};
  assign dtb_lo_image = {device_table_base[19:0], 12'd0};
  assign dtb_hi_image = {16'd0, device_table_base[35:20]};
  assign vtb_lo_image = {vpe_table_base[19:0], 12'd0};
  assign vtb_hi_image = {16'd0, vpe_table_base[35:20]};

  // merge written bytes into each field
  logic        enable_next;
  logic [19:0] dtb_low_next;
  logic [15:0] dtb_high_next;
  logic [19:0] vtb_low_next;
  logic [15:0] vtb_high_next;

  assign enable_next = reg_wstrb[0] ? reg_wdata[0] : config_enable;
  assign dtb_low_next = (device_table_base[19:0] & ~byte_mask[31:12]) | (reg_wdata[31:12] & byte_mask[31:12]);
  assign dtb_high_next = (device_table_base[35:20] & ~byte_mask[15:0]) | (reg_wdata[15:0] & byte_mask[15:0]);
  assign vtb_low_next = (vpe_table_base[19:0] & ~byte_mask[31:12]) | (reg_wdata[31:12] & byte_mask[31:12]);
  assign vtb_high_next = (vpe_table_base[35:20] & ~byte_mask[15:0]) | (reg_wdata[15:0] & byte_mask[15:0]);

  // write the configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_enable <= 1'b0;
      device_table_base <= '0;
      vpe_table_base <= '0;
    end else if (write_access) begin
      if (is_ctrl) begin
        config_enable <= enable_next;
      end
      if (is_dtb_lo) begin
        device_table_base[19:0] <= dtb_low_next;
      end
      if (is_dtb_hi) begin
        device_table_base[35:20] <= dtb_high_next;
      end
      if (is_vtb_lo) begin
        vpe_table_base[19:0] <= vtb_low_next;
      end
      if (is_vtb_hi) begin
        vpe_table_base[35:20] <= vtb_high_next;
      end
    end
  end

  // Register the event pulses and the status inputs before use. They come
  // from units along the whole strip, and the counter adders need the cycle.
  logic [COUNT_EVENTS-1:0] pulse_lookup;
  logic [COUNT_EVENTS-1:0] pulse_command;
  logic [COUNT_EVENTS-1:0] pulse_pending;
  logic [5:0]              status_bits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pulse_lookup <= '0;
      pulse_command <= '0;
      pulse_pending <= '0;
      status_bits <= '0;
    end else begin
      pulse_lookup <= count_lookup;
      pulse_command <= count_command;
      pulse_pending <= count_pending;
      status_bits <= {bist_status[3:0], mem_ready, pipe_idle};
    end
  end

  // count every pulse of the three sources, and clear on any write
  logic [31:0] counter [COUNT_EVENTS];

  for (genvar i = 0; i < COUNT_EVENTS; i++) begin : g_counter
    logic [1:0] increment;
    logic       clear;
    logic [32:0] sum;

    assign increment = {1'b0, pulse_lookup[i]} + {1'b0, pulse_command[i]} + {1'b0, pulse_pending[i]};
    assign clear = write_access & is_count & (reg_addr[4:2] == 3'(i));
    assign sum = {1'b0, counter[i]} + 33'(increment);

    // Error and drop counters stop at the top of the range, since software
    // reads them as indicators. The traffic counters wrap.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counter[i] <= '0;
      end else if (clear) begin
        counter[i] <= '0;
      end else if (i >= COUNT_RANGE_DROP && sum[32]) begin
        counter[i] <= '1;
      end else begin
        counter[i] <= sum[31:0];
      end
    end
  end

  // select the read value
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (reg_addr)
      ADDR_ID: read_value = BLOCK_ID;
      ADDR_CTRL: read_value = ctrl_image;
      ADDR_STATUS: read_value = {26'd0, status_bits};
      ADDR_DTB_LO: read_value = dtb_lo_image;
      ADDR_DTB_HI: read_value = dtb_hi_image;
      ADDR_VTB_LO: read_value = vtb_lo_image;
      ADDR_VTB_HI: read_value = vtb_hi_image;
      default: begin
        if (is_count) begin
          read_value = counter[reg_addr[4:2]];
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (read_access) begin
      reg_rdata <= read_value;
    end
  end

endmodule
