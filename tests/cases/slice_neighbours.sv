// Neighbours of the slice for the directed benches

package slice_neighbours_pkg;

  typedef struct {
    longint at;
    bit write;
    longint address;
    logic [7:0] tag;
    logic [255:0] data;
    logic [31:0] enables;
    logic [255:0] previous;
  } request_t;

  typedef struct {
    longint at;
    bit write;
    longint address;
    bit error;
  } response_t;

  typedef struct {
    longint at;
    logic [63:0] data;
  } message_t;

endpackage

// Mesh stop: memory link and forward credits
module slice_mesh_stop
  import slice_neighbours_pkg::*;
#(
  parameter string CHECK = "MESH"
) (
  input  logic         core_clk,
  input  longint       core_edge,
  input  logic         mreq_valid,
  output logic         mreq_ready,
  input  logic         mreq_write,
  input  logic [47:0]  mreq_addr,
  input  logic [7:0]   mreq_tag,
  input  logic [255:0] mreq_data,
  input  logic [31:0]  mreq_be,
  output logic         mrsp_valid,
  output logic [7:0]   mrsp_tag,
  output logic [255:0] mrsp_data,
  output logic         mrsp_error,
  output logic         mrsp_idle,
  input  logic         fwd_valid,
  input  logic [63:0]  fwd_data,
  output logic         fwd_credit,
  input  logic         fwd_active
);

  localparam int LATENCY = 6;
  localparam int CREDITS = 8;

  typedef struct {
    longint due;
    bit write;
    longint address;
    logic [7:0] tag;
    bit error;
    logic [255:0] data;
  } flight_t;

  // Each record carries the edge at which the slice takes it: a request at
  // the edge after the fall where it is seen, a response or message likewise.
  request_t requests[$];
  response_t responses[$];
  message_t messages[$];

  logic [255:0] words[longint];
  flight_t in_flight[$];
  bit tag_busy[256];
  int writes_out[longint];
  int reads_out[longint];
  int failures = 0;

  // failed read: the first of any word in the range
  longint error_first = 0;
  int error_words = 0;

  function automatic void fail(string text);
    failures++;
    $display("%s FAIL [%0d] %s", CHECK, core_edge, text);
  endfunction

  function automatic logic [255:0] read_word(longint address);
    longint word = address >> 5;
    return words.exists(word) ? words[word] : '0;
  endfunction

  function automatic void write_bytes(longint address, logic [255:0] data, logic [31:0] enables);
    longint word = address >> 5;
    logic [255:0] value = read_word(address);
    for (int i = 0; i < 32; i++)
      if (enables[i]) value[8*i +: 8] = data[8*i +: 8];
    words[word] = value;
  endfunction

  function automatic logic [7:0] read8(longint address);
    logic [255:0] value = read_word(address);
    return value[8 * (address & 31) +: 8];
  endfunction

  function automatic void write8(longint address, logic [7:0] data);
    logic [255:0] value = '0;
    value[8 * (address & 31) +: 8] = data;
    write_bytes(address & ~longint'(31), value, 32'h1 << (address & 31));
  endfunction

  function automatic void write64(longint address, logic [63:0] data);
    for (int i = 0; i < 8; i++) write8(address + i, data[8*i +: 8]);
  endfunction

  function automatic void fail_first_read(longint address, int count);
    error_first = address >> 5;
    error_words = count;
  endfunction

  initial begin
    mreq_ready = 1;
    mrsp_valid = 0;
    mrsp_tag = '0;
    mrsp_data = '0;
    mrsp_error = 0;
    mrsp_idle = 1;
    fwd_credit = 0;
    foreach (tag_busy[i]) tag_busy[i] = 0;
  end

  // take a request seen at this fall, apply a write at once
  function automatic void accept();
    request_t request;
    flight_t flight;
    longint word = longint'(mreq_addr) >> 5;
    request.at = core_edge + 1;
    request.write = mreq_write;
    request.address = longint'(mreq_addr);
    request.tag = mreq_tag;
    request.data = mreq_data;
    request.enables = mreq_be;
    request.previous = read_word(longint'(mreq_addr));
    if (mreq_addr[4:0] != 0) fail($sformatf("request address %012h is not 32-byte aligned", mreq_addr));
    if (tag_busy[mreq_tag]) fail($sformatf("tag %02h reused while outstanding", mreq_tag));
    if (writes_out.exists(word) && writes_out[word] > 0)
      fail($sformatf("request to %012h while a write to its word is outstanding", mreq_addr));
    if (mreq_write && reads_out.exists(word) && reads_out[word] > 0)
      fail($sformatf("write to %012h while a read of its word is outstanding", mreq_addr));
    flight.due = core_edge + LATENCY;
    flight.write = mreq_write;
    flight.address = request.address;
    flight.tag = mreq_tag;
    flight.error = 0;
    flight.data = '0;
    if (mreq_write) begin
      write_bytes(request.address, mreq_data, mreq_be);
      writes_out[word] = writes_out.exists(word) ? writes_out[word] + 1 : 1;
    end else begin
      if (error_words > 0 && word >= error_first && word < error_first + error_words) begin
        flight.error = 1;
        error_words = 0;
        for (int i = 0; i < 8; i++) flight.data[32*i +: 32] = $urandom();
      end else begin
        flight.data = read_word(request.address);
      end
      reads_out[word] = reads_out.exists(word) ? reads_out[word] + 1 : 1;
    end
    tag_busy[mreq_tag] = 1;
    requests.push_back(request);
    in_flight.push_back(flight);
  endfunction

  // Drive the link at falls of core_clk, where the slice's outputs are
  // steady; the slice takes what is driven here at the next rise.
  always @(negedge core_clk) begin
    flight_t flight;
    response_t response;
    mrsp_valid = 0;
    mrsp_tag = '0;
    mrsp_data = '0;
    mrsp_error = 0;
    if (mreq_valid === 1'b1 && mreq_ready) accept();
    if (in_flight.size() > 0 && in_flight[0].due <= core_edge) begin
      flight = in_flight.pop_front();
      mrsp_valid = 1;
      mrsp_tag = flight.tag;
      mrsp_data = flight.data;
      mrsp_error = flight.error;
      tag_busy[flight.tag] = 0;
      if (flight.write) writes_out[flight.address >> 5]--;
      else reads_out[flight.address >> 5]--;
      response.at = core_edge + 1;
      response.write = flight.write;
      response.address = flight.address;
      response.error = flight.error;
      responses.push_back(response);
    end
    mrsp_idle = in_flight.size() == 0 && !mrsp_valid;
  end

  // Grant credits whenever fwd_active rises and return one for each message
  int credits_owed = 0;
  bit was_active = 0;

  always @(negedge core_clk) begin
    message_t message;
    fwd_credit = 0;
    if (fwd_active !== 1'b1) begin
      credits_owed = 0;
      was_active = 0;
    end else begin
      if (!was_active) credits_owed = CREDITS;
      was_active = 1;
      if (fwd_valid === 1'b1) begin
        message.at = core_edge + 1;
        message.data = fwd_data;
        messages.push_back(message);
        credits_owed++;
      end
      if (credits_owed > 0) begin
        fwd_credit = 1;
        credits_owed--;
      end
    end
  end

endmodule


// AXI4-Lite master on reg_clk, one access at a time
module slice_register_master #(
  parameter string CHECK = "REGISTERS"
) (
  input  logic        core_clk,
  input  logic        reg_clk,
  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [11:0] axi_awaddr,
  output logic        axi_wvalid,
  input  logic        axi_wready,
  output logic [31:0] axi_wdata,
  output logic [3:0]  axi_wstrb,
  input  logic        axi_bvalid,
  output logic        axi_bready,
  input  logic [1:0]  axi_bresp,
  output logic        axi_arvalid,
  input  logic        axi_arready,
  output logic [11:0] axi_araddr,
  input  logic        axi_rvalid,
  output logic        axi_rready,
  input  logic [31:0] axi_rdata,
  input  logic [1:0]  axi_rresp
);

  localparam int WAIT_LIMIT = 400;

  int failures = 0;

  initial begin
    axi_awvalid = 0;
    axi_awaddr = '0;
    axi_wvalid = 0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 0;
    axi_arvalid = 0;
    axi_araddr = '0;
    axi_rready = 0;
  end

  function automatic void fail(string text);
    failures++;
    $display("%s FAIL %s", CHECK, text);
  endfunction

  // stop at the fall of core_clk before a rise of reg_clk
  task automatic before_reg_edge();
    do @(negedge core_clk); while (reg_clk);
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    int waited = 0;
    bit address_taken = 0;
    bit data_taken = 0;
    before_reg_edge();
    axi_awvalid = 1;
    axi_awaddr = address;
    axi_wvalid = 1;
    axi_wdata = data;
    axi_wstrb = 4'hf;
    axi_bready = 1;
    forever begin
      bit address_now = axi_awvalid && axi_awready === 1'b1;
      bit data_now = axi_wvalid && axi_wready === 1'b1;
      bit response_now = axi_bvalid === 1'b1;
      before_reg_edge();
      if (address_now) begin
        address_taken = 1;
        axi_awvalid = 0;
      end
      if (data_now) begin
        data_taken = 1;
        axi_wvalid = 0;
      end
      if (response_now) begin
        if (!address_taken || !data_taken) fail($sformatf("write response for %03h before its address and data", address));
        if (axi_bresp !== 2'b00) fail($sformatf("write of %03h answered %b", address, axi_bresp));
        axi_bready = 0;
        return;
      end
      if (++waited > WAIT_LIMIT) begin
        fail($sformatf("write of %03h not answered within %0d reg_clk cycles", address, WAIT_LIMIT));
        axi_awvalid = 0;
        axi_wvalid = 0;
        axi_bready = 0;
        return;
      end
    end
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    int waited = 0;
    bit address_taken = 0;
    data = 'x;
    before_reg_edge();
    axi_arvalid = 1;
    axi_araddr = address;
    axi_rready = 1;
    forever begin
      bit address_now = axi_arvalid && axi_arready === 1'b1;
      bit data_now = axi_rvalid === 1'b1;
      logic [31:0] read_data = axi_rdata;
      logic [1:0] response = axi_rresp;
      before_reg_edge();
      if (address_now) begin
        address_taken = 1;
        axi_arvalid = 0;
      end
      if (data_now) begin
        if (!address_taken) fail($sformatf("read data for %03h before its address", address));
        if (response !== 2'b00) fail($sformatf("read of %03h answered %b", address, response));
        data = read_data;
        axi_rready = 0;
        return;
      end
      if (++waited > WAIT_LIMIT) begin
        fail($sformatf("read of %03h not answered within %0d reg_clk cycles", address, WAIT_LIMIT));
        axi_arvalid = 0;
        axi_rready = 0;
        return;
      end
    end
  endtask

endmodule
