// Memory link port

module its_mem_port
  import its_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // walker
  input  logic                  walk_req_valid,
  output logic                  walk_req_ready,
  input  logic [PA_W-1:0]       walk_req_addr,
  input  logic [SLOT_W-1:0]     walk_req_slot,
  output logic                  walk_rsp_valid,
  output logic [SLOT_W-1:0]     walk_rsp_slot,
  output logic [MEM_DATA_W-1:0] walk_rsp_data,
  output logic                  walk_rsp_error,

  // pending buffer
  input  logic                  pmem_req_valid,
  output logic                  pmem_req_ready,
  input  logic                  pmem_req_write,
  input  logic [PA_W-1:0]       pmem_req_addr,
  input  logic [5:0]            pmem_req_id,
  input  logic [MEM_DATA_W-1:0] pmem_req_data,
  input  logic [MEM_BE_W-1:0]   pmem_req_be,
  output logic                  pmem_rsp_valid,
  output logic [5:0]            pmem_rsp_id,
  output logic [MEM_DATA_W-1:0] pmem_rsp_data,
  output logic                  pmem_rsp_error,

  // command unit
  input  logic                  cmem_req_valid,
  output logic                  cmem_req_ready,
  input  logic                  cmem_req_write,
  input  logic [PA_W-1:0]       cmem_req_addr,
  input  logic [MEM_DATA_W-1:0] cmem_req_data,
  input  logic [MEM_BE_W-1:0]   cmem_req_be,
  output logic                  cmem_rsp_valid,
  output logic [MEM_DATA_W-1:0] cmem_rsp_data,
  output logic                  cmem_rsp_error,

  // memory link
  output logic                  mreq_valid,
  input  logic                  mreq_ready,
  output logic                  mreq_write,
  output logic [PA_W-1:0]       mreq_addr,
  output logic [MEM_TAG_W-1:0]  mreq_tag,
  output logic [MEM_DATA_W-1:0] mreq_data,
  output logic [MEM_BE_W-1:0]   mreq_be,
  input  logic                  mrsp_valid,
  input  logic [MEM_TAG_W-1:0]  mrsp_tag,
  input  logic [MEM_DATA_W-1:0] mrsp_data,
  input  logic                  mrsp_error,
  input  logic                  mrsp_idle,

  // status
  output logic                  mem_ready,
  output logic                  mem_idle
);

  localparam int WORD_W = PA_W - 5;
  localparam int INDEX_COUNT = 64;

  // drop the low address bits of the 32-byte aligned requests
  logic unused_low_bits;
  assign unused_low_bits = ^{walk_req_addr[4:0], pmem_req_addr[4:0], cmem_req_addr[4:0]};

  // request holding registers
  logic                  walk_hold_valid;
  logic [WORD_W-1:0]     walk_hold_word;
  logic [SLOT_W-1:0]     walk_hold_slot;
  logic                  pend_hold_valid;
  logic                  pend_hold_write;
  logic [WORD_W-1:0]     pend_hold_word;
  logic [5:0]            pend_hold_id;
  logic [MEM_DATA_W-1:0] pend_hold_data;
  logic [MEM_BE_W-1:0]   pend_hold_be;
  logic                  cmd_hold_valid;
  logic                  cmd_hold_write;
  logic [WORD_W-1:0]     cmd_hold_word;

  // ready flip-flops
  logic walk_ready_q;
  logic pend_ready_q;
  logic cmd_ready_q;

  assign walk_req_ready = walk_ready_q;
  assign pmem_req_ready = pend_ready_q;
  assign cmem_req_ready = cmd_ready_q;

  // take requests
  logic walk_accept;
  logic pend_accept;
  logic cmd_accept;

  assign walk_accept = walk_req_valid & walk_ready_q;
  assign pend_accept = pmem_req_valid & pend_ready_q;
  assign cmd_accept = cmem_req_valid & cmd_ready_q;

  // tags with a request outstanding
  logic [INDEX_COUNT-1:0] walk_busy;
  logic [INDEX_COUNT-1:0] pend_busy;
  logic                   cmd_busy;

  // command write in flight and the walker reads it must wait for
  logic                   cmd_write_pending;
  logic [INDEX_COUNT-1:0] write_waits_for;

  // response register
  logic                  rsp_valid_q;
  logic [MEM_TAG_W-1:0]  rsp_tag_q;
  logic [MEM_DATA_W-1:0] rsp_data_q;
  logic                  rsp_error_q;
  logic                  idle_q;

  // output register
  logic                  out_valid;
  logic                  out_free;

  assign out_free = ~out_valid | mreq_ready;

  // check which held requests may issue
  logic walk_word_blocked;
  logic walk_eligible;
  logic pend_eligible;
  logic cmd_eligible;

  assign walk_word_blocked = cmd_write_pending & (walk_hold_word == cmd_hold_word);
  assign walk_eligible = walk_hold_valid & ~walk_busy[walk_hold_slot] & ~walk_word_blocked;
  assign pend_eligible = pend_hold_valid & ~pend_busy[pend_hold_id];
  assign cmd_eligible = cmd_hold_valid & ~cmd_busy & ~(cmd_hold_write & (|write_waits_for));

  // pick round robin, starting after the last grant
  logic [1:0] last_grant;
  logic       grant_walk;
  logic       grant_pend;
  logic       grant_cmd;

  always_comb begin
    grant_walk = 1'b0;
    grant_pend = 1'b0;
    grant_cmd = 1'b0;
    unique case (last_grant)
      2'd0: begin
        if (pend_eligible) begin
          grant_pend = 1'b1;
        end else if (cmd_eligible) begin
          grant_cmd = 1'b1;
        end else if (walk_eligible) begin
          grant_walk = 1'b1;
        end
      end
      2'd1: begin
        if (cmd_eligible) begin
          grant_cmd = 1'b1;
        end else if (walk_eligible) begin
          grant_walk = 1'b1;
        end else if (pend_eligible) begin
          grant_pend = 1'b1;
        end
      end
      default: begin
        if (walk_eligible) begin
          grant_walk = 1'b1;
        end else if (pend_eligible) begin
          grant_pend = 1'b1;
        end else if (cmd_eligible) begin
          grant_cmd = 1'b1;
        end
      end
    endcase
  end

  // issue only once the link is known to be clean after reset
  logic issue;
  logic issue_walk;
  logic issue_pend;
  logic issue_cmd;

  assign issue = mem_ready & out_free & (grant_walk | grant_pend | grant_cmd);
  assign issue_walk = issue & grant_walk;
  assign issue_pend = issue & grant_pend;
  assign issue_cmd = issue & grant_cmd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= 2'd2;
    end else if (issue_walk) begin
      last_grant <= 2'd0;
    end else if (issue_pend) begin
      last_grant <= 2'd1;
    end else if (issue_cmd) begin
      last_grant <= 2'd2;
    end
  end

  // hold each request until it issues
  logic walk_hold_next;
  logic pend_hold_next;
  logic cmd_hold_next;

  assign walk_hold_next = (walk_hold_valid & ~issue_walk) | walk_accept;
  assign pend_hold_next = (pend_hold_valid & ~issue_pend) | pend_accept;
  assign cmd_hold_next = (cmd_hold_valid & ~issue_cmd) | cmd_accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_hold_valid <= 1'b0;
      pend_hold_valid <= 1'b0;
      cmd_hold_valid <= 1'b0;
      walk_ready_q <= 1'b0;
      pend_ready_q <= 1'b0;
      cmd_ready_q <= 1'b0;
    end else begin
      walk_hold_valid <= walk_hold_next;
      pend_hold_valid <= pend_hold_next;
      cmd_hold_valid <= cmd_hold_next;
      walk_ready_q <= ~walk_hold_next;
      pend_ready_q <= ~pend_hold_next;
      cmd_ready_q <= ~cmd_hold_next;
    end
  end

  // Load the holding registers. The command unit keeps the data and byte
  // enables of a request steady until its response, so only its address and
  // direction are held here. That address stays until the next request,
  // which comes only after the response, so it also names the word of a
  // write in flight.
  always_ff @(posedge clk) begin
    if (walk_accept) begin
      walk_hold_word <= walk_req_addr[PA_W-1:5];
      walk_hold_slot <= walk_req_slot;
    end
    if (pend_accept) begin
      pend_hold_write <= pmem_req_write;
      pend_hold_word <= pmem_req_addr[PA_W-1:5];
      pend_hold_id <= pmem_req_id;
      pend_hold_data <= pmem_req_data;
      pend_hold_be <= pmem_req_be;
    end
    if (cmd_accept) begin
      cmd_hold_write <= cmem_req_write;
      cmd_hold_word <= cmem_req_addr[PA_W-1:5];
    end
  end

  // load the output register
  logic                  out_write;
  logic [WORD_W-1:0]     out_word;
  logic [MEM_TAG_W-1:0]  out_tag;
  logic [MEM_DATA_W-1:0] out_data;
  logic [MEM_BE_W-1:0]   out_be;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_write <= 1'b0;
      out_word <= '0;
      out_tag <= '0;
      out_data <= '0;
      out_be <= '0;
    end else if (issue) begin
      out_valid <= 1'b1;
      out_write <= (grant_pend & pend_hold_write) | (grant_cmd & cmd_hold_write);
      out_word <= ({WORD_W{grant_walk}} & walk_hold_word) | ({WORD_W{grant_pend}} & pend_hold_word) | ({WORD_W{grant_cmd}} & cmd_hold_word);
      out_tag <= ({MEM_TAG_W{grant_walk}} & {TAG_WALK, walk_hold_slot}) | ({MEM_TAG_W{grant_pend}} & {TAG_PEND, pend_hold_id}) | ({MEM_TAG_W{grant_cmd}} & {TAG_CMD, 6'd0});
      out_data <= ({MEM_DATA_W{grant_pend}} & pend_hold_data) | ({MEM_DATA_W{grant_cmd}} & cmem_req_data);
      out_be <= ({MEM_BE_W{grant_pend}} & pend_hold_be) | ({MEM_BE_W{grant_cmd}} & cmem_req_be);
    end else if (mreq_ready) begin
      out_valid <= 1'b0;
    end
  end

  // close the request at the edge where reset takes effect
  assign mreq_valid = out_valid & rst_n;
  assign mreq_write = out_write;
  assign mreq_addr = {out_word, 5'd0};
  assign mreq_tag = out_tag;
  assign mreq_data = out_data;
  assign mreq_be = out_be;

  // register the response and the idle flag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
      idle_q <= 1'b0;
    end else begin
      rsp_valid_q <= mrsp_valid;
      idle_q <= mrsp_idle;
    end
  end

  always_ff @(posedge clk) begin
    rsp_tag_q <= mrsp_tag;
    rsp_data_q <= mrsp_data;
    rsp_error_q <= mrsp_error;
  end

  // Drop every response until the mesh stop has reported idle once after
  // reset, because requests issued before the reset may still be answered.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_ready <= 1'b0;
    end else if (idle_q) begin
      mem_ready <= 1'b1;
    end
  end

  // route the response by its source and drop it unless its tag is outstanding
  logic [1:0] rsp_source;
  logic [5:0] rsp_index;
  logic       rsp_walk;
  logic       rsp_pend;
  logic       rsp_cmd;

  assign rsp_source = rsp_tag_q[7:6];
  assign rsp_index = rsp_tag_q[5:0];
  assign rsp_walk = rsp_valid_q & mem_ready & (rsp_source == TAG_WALK) & walk_busy[rsp_index];
  assign rsp_pend = rsp_valid_q & mem_ready & (rsp_source == TAG_PEND) & pend_busy[rsp_index];
  assign rsp_cmd = rsp_valid_q & mem_ready & (rsp_source == TAG_CMD) & (rsp_index == 6'd0) & cmd_busy;

  assign walk_rsp_valid = rsp_walk;
  assign walk_rsp_slot = rsp_index[SLOT_W-1:0];
  assign walk_rsp_data = rsp_data_q;
  assign walk_rsp_error = rsp_error_q;
  assign pmem_rsp_valid = rsp_pend;
  assign pmem_rsp_id = rsp_index;
  assign pmem_rsp_data = rsp_data_q;
  assign pmem_rsp_error = rsp_error_q;
  assign cmem_rsp_valid = rsp_cmd;
  assign cmem_rsp_data = rsp_data_q;
  assign cmem_rsp_error = rsp_error_q;

  // track outstanding tags
  logic [INDEX_COUNT-1:0] walk_set;
  logic [INDEX_COUNT-1:0] walk_clear;
  logic [INDEX_COUNT-1:0] pend_set;
  logic [INDEX_COUNT-1:0] pend_clear;
  logic [INDEX_COUNT-1:0] walk_busy_next;

  always_comb begin
    walk_set = '0;
    walk_clear = '0;
    pend_set = '0;
    pend_clear = '0;
    walk_set[walk_hold_slot] = issue_walk;
    walk_clear[rsp_index] = rsp_walk;
    pend_set[pend_hold_id] = issue_pend;
    pend_clear[rsp_index] = rsp_pend;
  end

  assign walk_busy_next = (walk_busy & ~walk_clear) | walk_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_busy <= '0;
      pend_busy <= '0;
      cmd_busy <= 1'b0;
    end else begin
      walk_busy <= walk_busy_next;
      pend_busy <= (pend_busy & ~pend_clear) | pend_set;
      cmd_busy <= (cmd_busy & ~rsp_cmd) | issue_cmd;
    end
  end

  // A command write waits for every walker read outstanding when it was
  // taken, since any of them may be to its word. Later walker reads of the
  // word wait for the write's response.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_write_pending <= 1'b0;
      write_waits_for <= '0;
    end else begin
      if (cmd_accept && cmem_req_write) begin
        cmd_write_pending <= 1'b1;
      end else if (rsp_cmd) begin
        cmd_write_pending <= 1'b0;
      end
      if (cmd_accept && cmem_req_write) begin
        write_waits_for <= walk_busy_next;
      end else begin
        write_waits_for <= write_waits_for & ~walk_clear;
      end
    end
  end

  // report idle when nothing is held, issued or outstanding
  assign mem_idle = ~walk_hold_valid & ~pend_hold_valid & ~cmd_hold_valid & ~out_valid & ~(|walk_busy) & ~(|pend_busy) & ~cmd_busy;

endmodule
