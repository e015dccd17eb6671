// AXI4-Lite register slave

module its_axi_slave (
  input  logic        clk,
  input  logic        rst_n,

  // write address, data and response
  input  logic        axi_awvalid,
  output logic        axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,

  // read address and data
  input  logic        axi_arvalid,
  output logic        axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // handshake to the core clock domain
  output logic        reg_req,
  output logic        reg_write,
  output logic [11:2] reg_addr,
  output logic [31:0] reg_wdata,
  output logic [3:0]  reg_wstrb,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        core_in_reset
);

  // held write and read
  logic        aw_full;
  logic [11:2] aw_addr;
  logic        w_full;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        ar_full;
  logic [11:2] ar_addr;
  logic        write_sent;
  logic        read_sent;

  // channel events at this edge
  logic aw_take;
  logic w_take;
  logic ar_take;
  logic b_done;
  logic r_done;

  assign aw_take = axi_awvalid & axi_awready;
  assign w_take = axi_wvalid & axi_wready;
  assign ar_take = axi_arvalid & axi_arready;
  assign b_done = axi_bvalid & axi_bready;
  assign r_done = axi_rvalid & axi_rready;

  // handshake events at this edge
  logic link_idle;
  logic write_go;
  logic read_go;
  logic acked;

  // A new request waits for reg_ack low, which also covers an ack left over
  // from a request that this domain's reset cut short.
  assign link_idle = ~reg_req & ~reg_ack;
  assign write_go = link_idle & aw_full & w_full & ~write_sent;
  assign read_go = link_idle & ar_full & ~read_sent & ~write_go;
  assign acked = reg_req & reg_ack;

  // next occupancy of the holding registers
  logic aw_full_next;
  logic w_full_next;
  logic ar_full_next;

  assign aw_full_next = (aw_full & ~b_done) | aw_take;
  assign w_full_next = (w_full & ~b_done) | w_take;
  assign ar_full_next = (ar_full & ~r_done) | ar_take;

  // close the ports while either domain is in reset
  logic ports_open;
  logic aw_ready;
  logic w_ready;
  logic ar_ready;

  assign ports_open = rst_n & ~core_in_reset;

  always_ff @(posedge clk) begin
    aw_ready <= ports_open & ~aw_full_next;
    w_ready <= ports_open & ~w_full_next;
    ar_ready <= ports_open & ~ar_full_next;
  end

  // Gate the ready and response flops with the synchronized reset, which is
  // itself a flop. The port then closes in the first cycle of reset, and a
  // response still waiting there is never given.
  logic b_valid;
  logic r_valid;

  assign axi_awready = aw_ready & rst_n;
  assign axi_wready = w_ready & rst_n;
  assign axi_arready = ar_ready & rst_n;
  assign axi_bvalid = b_valid & rst_n;
  assign axi_rvalid = r_valid & rst_n;

  // hold the write address and data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_take) begin
      aw_addr <= axi_awaddr[11:2];
    end
    if (w_take) begin
      w_data <= axi_wdata;
      w_strb <= axi_wstrb;
    end
  end

  assign reg_wdata = w_data;
  assign reg_wstrb = w_strb;

  // hold the read address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_full <= 1'b0;
    end else begin
      ar_full <= ar_full_next;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_take) begin
      ar_addr <= axi_araddr[11:2];
    end
  end

  // raise and drop the request, write first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_req <= 1'b0;
      write_sent <= 1'b0;
      read_sent <= 1'b0;
    end else begin
      if (write_go | read_go) begin
        reg_req <= 1'b1;
      end else if (acked) begin
        reg_req <= 1'b0;
      end
      if (write_go) begin
        write_sent <= 1'b1;
      end else if (b_done) begin
        write_sent <= 1'b0;
      end
      if (read_go) begin
        read_sent <= 1'b1;
      end else if (r_done) begin
        read_sent <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_go) begin
      reg_write <= 1'b1;
      reg_addr <= aw_addr;
    end else if (read_go) begin
      reg_write <= 1'b0;
      reg_addr <= ar_addr;
    end
  end

  // respond once the core has acknowledged
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      r_valid <= 1'b0;
    end else begin
      if (acked & reg_write) begin
        b_valid <= 1'b1;
      end else if (b_done) begin
        b_valid <= 1'b0;
      end
      if (acked & ~reg_write) begin
        r_valid <= 1'b1;
      end else if (r_done) begin
        r_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (acked & ~reg_write) begin
      axi_rdata <= reg_rdata;
    end
  end

  assign axi_bresp = 2'b00;
  assign axi_rresp = 2'b00;

endmodule
