// Command unit

module its_command
  import its_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // command link
  input  logic                  cmd_valid,
  output logic                  cmd_ready,
  input  logic [127:0]          cmd_data,
  output logic                  cmd_cpl_valid,
  output logic [7:0]            cmd_cpl_tag,
  output logic                  cmd_cpl_error,

  // residency link
  input  logic                  res_valid,
  output logic                  res_ready,
  input  logic [63:0]           res_data,

  // invalidation key
  output logic                  key_valid,
  output logic [2:0]            key_kind,
  output logic [DEVICE_W-1:0]   key_device,
  output logic [EVENT_W-1:0]    key_event,
  output logic [VPE_W-1:0]      key_vpe,

  // doorbell requests from S4
  input  logic                  db_req_valid,
  output logic                  db_req_ready,
  input  logic [VPE_W-1:0]      db_req_vpe,
  input  logic [REDIST_W-1:0]   db_req_redist,

  // messages to the forward unit
  output logic                  cmd_msg_valid,
  input  logic                  cmd_msg_ready,
  output logic [63:0]           cmd_msg_data,

  // vPE table access
  output logic                  cmem_req_valid,
  input  logic                  cmem_req_ready,
  output logic                  cmem_req_write,
  output logic [PA_W-1:0]       cmem_req_addr,
  output logic [MEM_DATA_W-1:0] cmem_req_data,
  output logic [MEM_BE_W-1:0]   cmem_req_be,
  input  logic                  cmem_rsp_valid,
  input  logic [MEM_DATA_W-1:0] cmem_rsp_data,
  input  logic                  cmem_rsp_error,

  // pending buffer
  output logic                  flush_valid,
  output logic [VPE_W-1:0]      flush_vpe,
  input  logic                  flush_done,
  output logic                  table_written_valid,
  output logic [VPE_W-1:0]      table_written_vpe,

  // configuration and state
  input  logic [BASE_W-1:0]     vpe_table_base,
  input  logic                  pipe_idle,
  output logic                  sync_hold,
  input  logic                  bist_drain,
  input  logic                  bist_active,
  input  logic                  awaiting_any,
  input  logic                  mem_ready,
  output logic                  command_idle,
  output logic [COUNT_EVENTS-1:0] count_event
);

  // command fields
  logic [3:0]  in_opcode;
  logic [7:0]  in_tag;
  logic [31:0] in_vpe;
  logic [31:0] in_device;
  logic [31:0] in_event;

  assign in_opcode = cmd_data[127:124];
  assign in_tag = cmd_data[123:116];
  assign in_vpe = cmd_data[95:64];
  assign in_device = cmd_data[63:32];
  assign in_event = cmd_data[31:0];

  logic unused_fields;
  assign unused_fields = ^{cmd_data[115:96], res_data[61:48], res_data[31:16], db_req_redist};

  // check the fields that each opcode uses
  logic vpe_over;
  logic device_over;
  logic event_over;
  logic in_error;

  assign vpe_over = |in_vpe[31:VPE_W];
  assign device_over = |in_device[31:DEVICE_W];
  assign event_over = |in_event[31:EVENT_W];

  always_comb begin
    unique case (in_opcode)
      CMD_INV_EVENT: in_error = device_over | event_over;
      CMD_INV_DEVICE: in_error = device_over;
      CMD_INV_VPE: in_error = vpe_over;
      CMD_INV_ALL: in_error = 1'b0;
      CMD_SYNC: in_error = 1'b0;
      default: in_error = 1'b1;
    endcase
  end

  // command engine
  typedef enum logic [2:0] {
    CMD_IDLE,
    CMD_START,
    CMD_KEY,
    CMD_SETTLE,
    CMD_WAIT
  } cmd_state_t;

  cmd_state_t          cmd_state;
  logic [3:0]          cmd_opcode;
  logic [7:0]          cmd_tag;
  logic                cmd_error;
  logic [DEVICE_W-1:0] cmd_device;
  logic [EVENT_W-1:0]  cmd_event;
  logic [VPE_W-1:0]    cmd_vpe;
  logic                cmd_ready_q;
  logic                cmd_accept;

  assign cmd_accept = cmd_valid & cmd_ready_q;

  // vPE entry engine
  typedef enum logic [2:0] {
    ENTRY_IDLE,
    ENTRY_READ,
    ENTRY_READ_WAIT,
    ENTRY_CHECK,
    ENTRY_WRITE,
    ENTRY_WRITE_WAIT,
    ENTRY_FLUSH,
    ENTRY_MESSAGE
  } entry_state_t;

  localparam logic [1:0] OP_RESIDENT = 2'd0;
  localparam logic [1:0] OP_DESCHEDULED = 2'd1;
  localparam logic [1:0] OP_TABLE_WRITTEN = 2'd2;
  localparam logic [1:0] OP_DOORBELL = 2'd3;

  entry_state_t        entry_state;
  logic [1:0]          entry_op;
  logic [VPE_W-1:0]    entry_vpe;
  logic [REDIST_W-1:0] entry_redist;
  logic                entry_error;
  logic                entry_valid;
  logic                entry_resident;
  logic                entry_rung;
  logic                entry_awaited;
  logic [REDIST_W-1:0] table_redist;

  // update and doorbell holding registers
  logic                res_hold_valid;
  logic [1:0]          res_hold_type;
  logic [REDIST_W-1:0] res_hold_redist;
  logic [VPE_W-1:0]    res_hold_vpe;
  logic                doorbell_hold_valid;
  logic [VPE_W-1:0]    doorbell_hold_vpe;
  logic                res_ready_q;
  logic                doorbell_ready_q;
  logic                res_accept;
  logic                doorbell_accept;

  assign res_accept = res_valid & res_ready_q;
  assign doorbell_accept = db_req_valid & doorbell_ready_q;

  // key register, shared by invalidations and vPE entry writes
  logic key_busy;
  logic key_write;
  logic key_load_cmd;
  logic key_load_entry;

  // A key that goes with an entry write is broadcast in the cycle the memory
  // port takes the write, so that a walk of the entry that starts after the
  // key is ordered behind the write.
  assign key_valid = key_busy & (~key_write | cmem_req_ready);

  // decide the entry check
  logic check_expected;
  logic check_reserved;
  logic check_write;
  logic check_protocol_error;

  always_comb begin
    unique case (entry_op)
      OP_RESIDENT: check_expected = entry_valid & ~entry_resident & ~entry_awaited;
      OP_DESCHEDULED: check_expected = entry_valid & entry_resident;
      OP_TABLE_WRITTEN: check_expected = entry_valid & ~entry_resident & entry_awaited;
      default: check_expected = entry_valid & ~entry_resident & ~entry_rung;
    endcase
  end

  assign check_write = (entry_state == ENTRY_CHECK) & ~entry_error & check_expected;
  assign check_protocol_error = (entry_state == ENTRY_CHECK) & ~entry_error & ~check_expected & (entry_op != OP_DOORBELL);

  // claim the key register, entry writes first
  assign key_load_entry = check_write & ~key_busy;
  assign key_load_cmd = (cmd_state == CMD_START) & ~cmd_error & (cmd_opcode != CMD_SYNC) & ~key_busy & ~check_write;

  // take a held update before a held doorbell
  logic take_res;
  logic take_doorbell;

  assign take_res = (entry_state == ENTRY_IDLE) & res_hold_valid;
  assign take_doorbell = (entry_state == ENTRY_IDLE) & ~res_hold_valid & doorbell_hold_valid;

  // a reserved update type is a protocol error found without a read
  assign check_reserved = take_res & (res_hold_type == 2'd3);

  // step the command engine
  logic cmd_complete;
  logic cmd_complete_error;

  assign cmd_complete_error = (cmd_state == CMD_START) & cmd_error;
  assign cmd_complete = cmd_complete_error | (cmd_state == CMD_KEY) | ((cmd_state == CMD_WAIT) & pipe_idle);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_state <= CMD_IDLE;
    end else begin
      unique case (cmd_state)
        CMD_IDLE: begin
          if (cmd_accept) begin
            cmd_state <= CMD_START;
          end
        end
        CMD_START: begin
          if (cmd_error) begin
            cmd_state <= CMD_IDLE;
          end else if (cmd_opcode == CMD_SYNC) begin
            cmd_state <= CMD_SETTLE;
          end else if (key_load_cmd) begin
            cmd_state <= CMD_KEY;
          end
        end
        CMD_KEY: begin
          cmd_state <= CMD_IDLE;
        end
        CMD_SETTLE: begin
          cmd_state <= CMD_WAIT;
        end
        default: begin
          if (pipe_idle) begin
            cmd_state <= CMD_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_accept) begin
      cmd_opcode <= in_opcode;
      cmd_tag <= in_tag;
      cmd_error <= in_error;
      cmd_device <= in_device[DEVICE_W-1:0];
      cmd_event <= in_event[EVENT_W-1:0];
      cmd_vpe <= in_vpe[VPE_W-1:0];
    end
  end

  // Hold the ingress from the edge that takes a SYNC. The pipeline is sampled
  // only from the second cycle after it, so that an MSI taken at that edge is
  // already counted in pipe_idle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_hold <= 1'b0;
    end else if (cmd_accept) begin
      sync_hold <= in_opcode == CMD_SYNC;
    end else if (cmd_complete) begin
      sync_hold <= 1'b0;
    end
  end

  // complete each command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_cpl_valid <= 1'b0;
      cmd_cpl_tag <= '0;
      cmd_cpl_error <= 1'b0;
    end else begin
      cmd_cpl_valid <= cmd_complete;
      if (cmd_complete) begin
        cmd_cpl_tag <= cmd_tag;
        cmd_cpl_error <= cmd_complete_error;
      end
    end
  end

  // step the entry engine
  logic entry_read_failed;
  logic entry_drop;
  logic entry_written;
  logic message_sent;

  assign entry_read_failed = (entry_state == ENTRY_CHECK) & entry_error;
  assign entry_drop = (entry_state == ENTRY_CHECK) & ~entry_error & ~check_expected;
  assign entry_written = (entry_state == ENTRY_WRITE_WAIT) & cmem_rsp_valid;
  assign message_sent = (entry_state == ENTRY_MESSAGE) & cmd_msg_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_state <= ENTRY_IDLE;
    end else begin
      unique case (entry_state)
        ENTRY_IDLE: begin
          if ((take_res && !check_reserved) || take_doorbell) begin
            entry_state <= ENTRY_READ;
          end
        end
        ENTRY_READ: begin
          if (cmem_req_ready) begin
            entry_state <= ENTRY_READ_WAIT;
          end
        end
        ENTRY_READ_WAIT: begin
          if (cmem_rsp_valid) begin
            entry_state <= ENTRY_CHECK;
          end
        end
        ENTRY_CHECK: begin
          if (entry_read_failed || entry_drop) begin
            entry_state <= ENTRY_IDLE;
          end else if (key_load_entry) begin
            entry_state <= ENTRY_WRITE;
          end
        end
        ENTRY_WRITE: begin
          if (cmem_req_ready) begin
            entry_state <= ENTRY_WRITE_WAIT;
          end
        end
        ENTRY_WRITE_WAIT: begin
          if (cmem_rsp_valid) begin
            if (cmem_rsp_error || entry_op == OP_TABLE_WRITTEN) begin
              entry_state <= ENTRY_IDLE;
            end else if (entry_op == OP_RESIDENT) begin
              entry_state <= ENTRY_FLUSH;
            end else begin
              entry_state <= ENTRY_MESSAGE;
            end
          end
        end
        ENTRY_FLUSH: begin
          if (flush_done) begin
            entry_state <= ENTRY_MESSAGE;
          end
        end
        default: begin
          if (cmd_msg_ready) begin
            entry_state <= ENTRY_IDLE;
          end
        end
      endcase
    end
  end

  // load the operation
  always_ff @(posedge clk) begin
    if (take_res || take_doorbell) begin
      entry_op <= take_res ? res_hold_type : OP_DOORBELL;
      entry_vpe <= take_res ? res_hold_vpe : doorbell_hold_vpe;
      entry_redist <= res_hold_redist;
    end
  end

  // address the 32-byte word that holds the entry
  logic [PA_W-6:0] entry_word;

  assign entry_word = {vpe_table_base, 7'd0} + {{(PA_W-VPE_W-4){1'b0}}, entry_vpe[VPE_W-1:1]};

  // capture the entry fields from the half of the word that holds the entry
  logic [19:0] low_fields;
  logic [19:0] high_fields;
  logic [19:0] rsp_fields;

  assign low_fields = {cmem_rsp_data[47:32], cmem_rsp_data[24], cmem_rsp_data[16], cmem_rsp_data[8], cmem_rsp_data[0]};
  assign high_fields = {cmem_rsp_data[175:160], cmem_rsp_data[152], cmem_rsp_data[144], cmem_rsp_data[136], cmem_rsp_data[128]};
  assign rsp_fields = entry_vpe[0] ? high_fields : low_fields;

  logic unused_entry;
  assign unused_entry = ^{cmem_rsp_data[255:176], cmem_rsp_data[159:153], cmem_rsp_data[151:145], cmem_rsp_data[143:137], cmem_rsp_data[135:129], cmem_rsp_data[127:48], cmem_rsp_data[31:25], cmem_rsp_data[23:17], cmem_rsp_data[15:9], cmem_rsp_data[7:1]};

  always_ff @(posedge clk) begin
    if ((entry_state == ENTRY_READ_WAIT) && cmem_rsp_valid) begin
      entry_error <= cmem_rsp_error;
      entry_resident <= rsp_fields[0];
      entry_rung <= rsp_fields[1];
      entry_awaited <= rsp_fields[2];
      entry_valid <= rsp_fields[3];
      table_redist <= rsp_fields[19:4];
    end
  end

  // request the entry read and write
  logic [15:0]  write_enables;
  logic [127:0] write_entry;

  always_comb begin
    unique case (entry_op)
      OP_RESIDENT: write_enables = 16'h0033;
      OP_DESCHEDULED: write_enables = 16'h0005;
      OP_TABLE_WRITTEN: write_enables = 16'h0004;
      default: write_enables = 16'h0002;
    endcase
  end

  always_comb begin
    write_entry = '0;
    write_entry[0] = entry_op == OP_RESIDENT;
    write_entry[8] = entry_op == OP_DOORBELL;
    write_entry[16] = entry_op == OP_DESCHEDULED;
    write_entry[47:32] = entry_redist;
  end

  // The memory port holds only the address, so the data and byte enables
  // must stay steady until the response. They depend on the operation alone.
  assign cmem_req_valid = (entry_state == ENTRY_READ) | (entry_state == ENTRY_WRITE);
  assign cmem_req_write = entry_state == ENTRY_WRITE;
  assign cmem_req_addr = {entry_word, 5'd0};
  assign cmem_req_data = {write_entry, write_entry};
  assign cmem_req_be = entry_vpe[0] ? {write_enables, 16'd0} : {16'd0, write_enables};

  // map the invalidation opcode to its key
  logic [2:0] cmd_key_kind;

  always_comb begin
    unique case (cmd_opcode)
      CMD_INV_EVENT: cmd_key_kind = KEY_EVENT;
      CMD_INV_DEVICE: cmd_key_kind = KEY_DEVICE;
      CMD_INV_VPE: cmd_key_kind = KEY_VPE;
      default: cmd_key_kind = KEY_ALL;
    endcase
  end

  // load the key register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_busy <= 1'b0;
      key_write <= 1'b0;
    end else if (key_load_entry) begin
      key_busy <= 1'b1;
      key_write <= 1'b1;
    end else if (key_load_cmd) begin
      key_busy <= 1'b1;
      key_write <= 1'b0;
    end else if (key_valid) begin
      key_busy <= 1'b0;
      key_write <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_kind <= '0;
      key_device <= '0;
      key_event <= '0;
      key_vpe <= '0;
    end else if (key_load_entry) begin
      key_kind <= KEY_VPE;
      key_device <= '0;
      key_event <= '0;
      key_vpe <= entry_vpe;
    end else if (key_load_cmd) begin
      key_kind <= cmd_key_kind;
      key_device <= cmd_device;
      key_event <= cmd_event;
      key_vpe <= cmd_vpe;
    end
  end

  // ask the pending buffer to flush or to fetch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_valid <= 1'b0;
      table_written_valid <= 1'b0;
    end else begin
      flush_valid <= entry_written & ~cmem_rsp_error & (entry_op == OP_RESIDENT);
      table_written_valid <= entry_written & ~cmem_rsp_error & (entry_op == OP_TABLE_WRITTEN);
    end
  end

  assign flush_vpe = entry_vpe;
  assign table_written_vpe = entry_vpe;

  // Send the acknowledgement or the doorbell. The doorbell goes to the
  // redistributor named by the entry as read. The request carries the same
  // value whenever a doorbell is sent, because the only update that changes
  // it also makes the vPE resident, which drops the request.
  logic [1:0]          message_type;
  logic [REDIST_W-1:0] message_redist;

  always_comb begin
    unique case (entry_op)
      OP_RESIDENT: message_type = FWD_RESIDENT_ACK;
      OP_DESCHEDULED: message_type = FWD_DESCHED_ACK;
      default: message_type = FWD_DOORBELL;
    endcase
  end

  assign cmd_msg_valid = entry_state == ENTRY_MESSAGE;
  assign message_redist = (entry_op == OP_DOORBELL) ? table_redist : entry_redist;
  assign cmd_msg_data = {message_type, message_redist, entry_vpe, 30'd0};

  // hold one update and one doorbell request
  logic res_hold_next;
  logic doorbell_hold_next;

  assign res_hold_next = (res_hold_valid & ~take_res) | res_accept;
  assign doorbell_hold_next = (doorbell_hold_valid & ~take_doorbell) | doorbell_accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_hold_valid <= 1'b0;
      doorbell_hold_valid <= 1'b0;
    end else begin
      res_hold_valid <= res_hold_next;
      doorbell_hold_valid <= doorbell_hold_next;
    end
  end

  always_ff @(posedge clk) begin
    if (res_accept) begin
      res_hold_type <= res_data[63:62];
      res_hold_redist <= res_data[47:32];
      res_hold_vpe <= res_data[VPE_W-1:0];
    end
    if (doorbell_accept) begin
      doorbell_hold_vpe <= db_req_vpe;
    end
  end

  // register the ready outputs
  logic cmd_busy_next;
  logic entry_busy_next;
  logic open_common;
  logic open_cmd;
  logic open_res;
  logic entry_leaving;

  assign entry_leaving = entry_read_failed | entry_drop | (entry_written & (cmem_rsp_error | (entry_op == OP_TABLE_WRITTEN))) | message_sent;
  assign cmd_busy_next = ((cmd_state != CMD_IDLE) & ~cmd_complete) | cmd_accept;
  assign entry_busy_next = ((entry_state != ENTRY_IDLE) & ~entry_leaving) | take_res | take_doorbell | res_hold_next | doorbell_hold_next;
  assign open_common = mem_ready & ~bist_active;
  assign open_cmd = open_common & ~bist_drain;
  assign open_res = open_common & (~bist_drain | awaiting_any);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_ready_q <= 1'b0;
      res_ready_q <= 1'b0;
      doorbell_ready_q <= 1'b0;
    end else begin
      cmd_ready_q <= open_cmd & ~cmd_busy_next;
      res_ready_q <= open_res & ~entry_busy_next;
      doorbell_ready_q <= open_common & ~entry_busy_next;
    end
  end

  // close the ports in the cycle the reset is asserted
  assign cmd_ready = cmd_ready_q & rst_n;
  assign res_ready = res_ready_q & rst_n;
  assign db_req_ready = doorbell_ready_q;

  // Report idle only while the command and residency ports are closed as
  // well, so that BIST cannot start in the cycle an update is taken.
  assign command_idle = (cmd_state == CMD_IDLE) & (entry_state == ENTRY_IDLE) & ~res_hold_valid & ~doorbell_hold_valid & ~key_busy & ~cmd_ready_q & ~res_ready_q & ~table_written_valid;

  // count events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_event <= '0;
    end else begin
      count_event <= '0;
      count_event[COUNT_DOORBELL] <= message_sent & (entry_op == OP_DOORBELL);
      count_event[COUNT_PROTOCOL_ERROR] <= check_protocol_error | check_reserved;
      count_event[COUNT_CMD_ERROR] <= cmd_complete_error;
      count_event[COUNT_MEM_ERROR] <= entry_read_failed | (entry_written & cmem_rsp_error);
    end
  end

  // check that flush_done answers a flush in progress
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!flush_done || entry_state == ENTRY_FLUSH) else $error("flush_done without a flush in progress");
    end
  end

endmodule
