// Doorbell rule of the command unit

module doorbell_once_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import its_pkg::*;

  localparam logic [BASE_W-1:0] TABLE_BASE = 36'h0_0004_2000;
  localparam int MEMORY_LATENCY = 4;
  localparam int FLUSH_LATENCY = 6;
  localparam int WAIT_LIMIT = 200;

  // two vPEs that share one 32-byte word of the vPE table
  localparam logic [VPE_W-1:0] RINGING = 16'h0011;
  localparam logic [VPE_W-1:0] NEIGHBOUR = 16'h0010;
  localparam logic [REDIST_W-1:0] FIRST_REDIST = 16'h0123;
  localparam logic [REDIST_W-1:0] SECOND_REDIST = 16'h0456;

  logic clk = 0;
  logic rst_n = 0;

  always #0.5 clk = ~clk;

  // inputs of the command unit
  logic                  res_valid = 0;
  logic [63:0]           res_data = '0;
  logic                  db_req_valid = 0;
  logic [VPE_W-1:0]      db_req_vpe = '0;
  logic                  cmem_rsp_valid = 0;
  logic [MEM_DATA_W-1:0] cmem_rsp_data = '0;
  logic                  flush_done = 0;

  // outputs of the command unit
  logic                  cmd_ready;
  logic                  cmd_cpl_valid;
  logic [7:0]            cmd_cpl_tag;
  logic                  cmd_cpl_error;
  logic                  res_ready;
  logic                  key_valid;
  logic [2:0]            key_kind;
  logic [DEVICE_W-1:0]   key_device;
  logic [EVENT_W-1:0]    key_event;
  logic [VPE_W-1:0]      key_vpe;
  logic                  db_req_ready;
  logic                  cmd_msg_valid;
  logic [63:0]           cmd_msg_data;
  logic                  cmem_req_valid;
  logic                  cmem_req_write;
  logic [PA_W-1:0]       cmem_req_addr;
  logic [MEM_DATA_W-1:0] cmem_req_data;
  logic [MEM_BE_W-1:0]   cmem_req_be;
  logic                  flush_valid;
  logic [VPE_W-1:0]      flush_vpe;
  logic                  table_written_valid;
  logic [VPE_W-1:0]      table_written_vpe;
  logic                  sync_hold;
  logic                  command_idle;
  logic [COUNT_EVENTS-1:0] count_event;

  its_command dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .cmd_valid           (1'b0),
    .cmd_ready           (cmd_ready),
    .cmd_data            (128'd0),
    .cmd_cpl_valid       (cmd_cpl_valid),
    .cmd_cpl_tag         (cmd_cpl_tag),
    .cmd_cpl_error       (cmd_cpl_error),
    .res_valid           (res_valid),
    .res_ready           (res_ready),
    .res_data            (res_data),
    .key_valid           (key_valid),
    .key_kind            (key_kind),
    .key_device          (key_device),
    .key_event           (key_event),
    .key_vpe             (key_vpe),
    .db_req_valid        (db_req_valid),
    .db_req_ready        (db_req_ready),
    .db_req_vpe          (db_req_vpe),
    .db_req_redist       (16'hdead),
    .cmd_msg_valid       (cmd_msg_valid),
    .cmd_msg_ready       (1'b1),
    .cmd_msg_data        (cmd_msg_data),
    .cmem_req_valid      (cmem_req_valid),
    .cmem_req_ready      (1'b1),
    .cmem_req_write      (cmem_req_write),
    .cmem_req_addr       (cmem_req_addr),
    .cmem_req_data       (cmem_req_data),
    .cmem_req_be         (cmem_req_be),
    .cmem_rsp_valid      (cmem_rsp_valid),
    .cmem_rsp_data       (cmem_rsp_data),
    .cmem_rsp_error      (1'b0),
    .flush_valid         (flush_valid),
    .flush_vpe           (flush_vpe),
    .flush_done          (flush_done),
    .table_written_valid (table_written_valid),
    .table_written_vpe   (table_written_vpe),
    .vpe_table_base      (TABLE_BASE),
    .pipe_idle           (1'b1),
    .sync_hold           (sync_hold),
    .bist_drain          (1'b0),
    .bist_active         (1'b0),
    .awaiting_any        (1'b0),
    .mem_ready           (1'b1),
    .command_idle        (command_idle),
    .count_event         (count_event)
  );

  int failures = 0;
  longint cycle = 0;

  function automatic void fail(string text);
    failures++;
    $display("DOORBELL FAIL %s", text);
  endfunction

  // vPE table: one entry in each half of a 32-byte word
  logic [MEM_DATA_W-1:0] table_words [logic [PA_W-1:0]];

  function automatic logic [PA_W-1:0] entry_address(logic [VPE_W-1:0] vpe);
    return {TABLE_BASE, 12'd0} + (PA_W'(vpe >> 1) << 5);
  endfunction

  function automatic logic [127:0] entry_bits(bit valid, bit resident, bit rung, bit awaited, logic [REDIST_W-1:0] redist);
    logic [127:0] bits = '0;
    bits[0] = resident;
    bits[8] = rung;
    bits[16] = awaited;
    bits[24] = valid;
    bits[47:32] = redist;
    return bits;
  endfunction

  function automatic void write_entry(logic [VPE_W-1:0] vpe, logic [127:0] bits);
    logic [PA_W-1:0] address = entry_address(vpe);
    logic [MEM_DATA_W-1:0] word = table_words.exists(address) ? table_words[address] : '0;
    word[vpe[0]*128 +: 128] = bits;
    table_words[address] = word;
  endfunction

  function automatic logic [127:0] read_entry(logic [VPE_W-1:0] vpe);
    logic [PA_W-1:0] address = entry_address(vpe);
    if (!table_words.exists(address)) return '0;
    return table_words[address][vpe[0]*128 +: 128];
  endfunction

  // observed events
  int doorbells = 0;
  int acknowledgements = 0;
  int entry_reads = 0;
  int entry_writes = 0;
  int keys = 0;
  int doorbell_counts = 0;
  logic [REDIST_W-1:0] last_redist;
  logic [VPE_W-1:0] last_message_vpe;
  logic [1:0] last_type;

  // Watch the outputs and answer the memory at falling edges, where every
  // output of the unit is steady; a request seen here is taken at the next rising edge.
  int response_wait = -1;
  logic [MEM_DATA_W-1:0] response_data;
  logic [MEM_DATA_W-1:0] written_word;

  always @(negedge clk) begin
    cycle++;
    cmem_rsp_valid = 1'b0;
    if (rst_n) begin
      if (cmem_req_valid) begin
        if (response_wait >= 0) fail($sformatf("[%0d] memory request while one is outstanding", cycle));
        if (cmem_req_addr[4:0] != 0 || !table_words.exists(cmem_req_addr)) begin
          fail($sformatf("[%0d] request to %h, which holds no vPE entry", cycle, cmem_req_addr));
        end else if (cmem_req_write) begin
          written_word = table_words[cmem_req_addr];
          entry_writes++;
          for (int lane = 0; lane < MEM_BE_W; lane++) begin
            if (cmem_req_be[lane]) written_word[lane*8 +: 8] = cmem_req_data[lane*8 +: 8];
          end
          table_words[cmem_req_addr] = written_word;
          response_data = '0;
        end else begin
          entry_reads++;
          response_data = table_words[cmem_req_addr];
        end
        response_wait = MEMORY_LATENCY;
      end else if (response_wait > 0) begin
        response_wait--;
      end else if (response_wait == 0) begin
        cmem_rsp_valid = 1'b1;
        cmem_rsp_data = response_data;
        response_wait = -1;
      end

      if (key_valid) begin
        keys++;
        if (key_kind != KEY_VPE) fail($sformatf("[%0d] key of kind %0d for a vPE entry write", cycle, key_kind));
      end
      if (cmd_msg_valid) begin
        last_type = cmd_msg_data[63:62];
        last_redist = cmd_msg_data[61:46];
        last_message_vpe = cmd_msg_data[45:30];
        if (last_type == FWD_DOORBELL) doorbells++;
        else acknowledgements++;
      end
      if (count_event[COUNT_DOORBELL]) doorbell_counts++;
    end
  end

  // answer a flush after a few cycles
  always @(negedge clk) begin
    if (rst_n && flush_valid) begin
      repeat (FLUSH_LATENCY) @(negedge clk);
      flush_done = 1'b1;
      @(negedge clk);
      flush_done = 1'b0;
    end
  end

  // wait at a falling edge until the engine has finished and its ports open again
  task automatic settle(string what);
    int waited = 0;
    repeat (2) @(negedge clk);
    while (!(db_req_ready && res_ready) && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (waited == WAIT_LIMIT) fail($sformatf("[%0d] %s: the command unit did not finish", cycle, what));
    repeat (2) @(negedge clk);
  endtask

  // offer one doorbell request and check its outcome
  task automatic request(string what, logic [VPE_W-1:0] vpe, bit rings, logic [REDIST_W-1:0] redist);
    int doorbells_before = doorbells;
    int writes_before = entry_writes;
    int keys_before = keys;
    int counts_before = doorbell_counts;
    int reads_before = entry_reads;
    logic [127:0] entry_before = read_entry(vpe);
    $display("[%0d] %s: doorbell request for vPE %h, %s", cycle, what, vpe, rings ? "must ring" : "must be dropped");
    @(negedge clk);
    db_req_valid = 1'b1;
    db_req_vpe = vpe;
    while (!db_req_ready) @(negedge clk);
    @(negedge clk);
    db_req_valid = 1'b0;
    settle(what);
    if (entry_reads - reads_before != 1) fail($sformatf("%s: %0d reads of the vPE entry", what, entry_reads - reads_before));
    if (rings) begin
      if (doorbells - doorbells_before != 1) fail($sformatf("%s: %0d doorbells, expected 1", what, doorbells - doorbells_before));
      else if (last_redist != redist || last_message_vpe != vpe)
        fail($sformatf("%s: doorbell to redistributor %h for vPE %h", what, last_redist, last_message_vpe));
      if (entry_writes - writes_before != 1 || keys - keys_before != 1)
        fail($sformatf("%s: %0d writes and %0d keys, expected 1 each", what, entry_writes - writes_before, keys - keys_before));
      if (read_entry(vpe) != (entry_before | 128'h100)) fail($sformatf("%s: entry %h after the doorbell", what, read_entry(vpe)));
    end else begin
      if (doorbells != doorbells_before)
        fail($sformatf("%s: %0d doorbells, expected none", what, doorbells - doorbells_before));
      if (entry_writes != writes_before || keys != keys_before)
        fail($sformatf("%s: %0d writes and %0d keys, expected none", what, entry_writes - writes_before, keys - keys_before));
      if (read_entry(vpe) != entry_before) fail($sformatf("%s: entry changed to %h", what, read_entry(vpe)));
    end
    if (doorbell_counts - counts_before != doorbells - doorbells_before)
      fail($sformatf("%s: DOORBELLS counted %0d, sent %0d", what, doorbell_counts - counts_before, doorbells - doorbells_before));
  endtask

  // apply one residency update and check its acknowledgement
  task automatic update(string what, logic [1:0] kind, logic [VPE_W-1:0] vpe, logic [REDIST_W-1:0] redist,
                        bit acknowledged, logic [1:0] acknowledgement);
    int acknowledgements_before = acknowledgements;
    $display("[%0d] %s: residency update %0d for vPE %h", cycle, what, kind, vpe);
    @(negedge clk);
    res_valid = 1'b1;
    res_data = '0;
    res_data[63:62] = kind;
    res_data[47:32] = redist;
    res_data[VPE_W-1:0] = vpe;
    while (!res_ready) @(negedge clk);
    @(negedge clk);
    res_valid = 1'b0;
    settle(what);
    if (acknowledgements - acknowledgements_before != (acknowledged ? 1 : 0))
      fail($sformatf("%s: %0d acknowledgements", what, acknowledgements - acknowledgements_before));
    else if (acknowledged && (last_type != acknowledgement || last_redist != redist || last_message_vpe != vpe))
      fail($sformatf("%s: acknowledgement of type %0d to %h for vPE %h", what, last_type, last_redist, last_message_vpe));
  endtask

  initial begin
    $display("[0] doorbell_once: vPE table at %h", {TABLE_BASE, 12'd0});
    write_entry(RINGING, entry_bits(1, 0, 0, 0, FIRST_REDIST));
    write_entry(NEIGHBOUR, entry_bits(1, 1, 0, 0, FIRST_REDIST));
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // first non-resident period
    request("first request", RINGING, 1, FIRST_REDIST);
    request("second request in the period", RINGING, 0, 0);
    request("third request in the period", RINGING, 0, 0);
    request("request for a resident vPE", NEIGHBOUR, 0, 0);

    // resident again, which clears doorbell rung
    update("resident", RES_RESIDENT, RINGING, SECOND_REDIST, 1, FWD_RESIDENT_ACK);
    if (read_entry(RINGING) != entry_bits(1, 1, 0, 0, SECOND_REDIST))
      fail($sformatf("entry %h after the resident update", read_entry(RINGING)));
    request("request while resident", RINGING, 0, 0);

    // second non-resident period
    update("descheduled", RES_DESCHEDULED, RINGING, SECOND_REDIST, 1, FWD_DESCHED_ACK);
    update("table written", RES_TABLE_WRITTEN, RINGING, SECOND_REDIST, 0, 0);
    if (read_entry(RINGING) != entry_bits(1, 0, 0, 0, SECOND_REDIST))
      fail($sformatf("entry %h after table written", read_entry(RINGING)));
    request("first request of the next period", RINGING, 1, SECOND_REDIST);
    request("second request of the next period", RINGING, 0, 0);

    if (read_entry(NEIGHBOUR) != entry_bits(1, 1, 0, 0, FIRST_REDIST))
      fail($sformatf("neighbouring entry changed to %h", read_entry(NEIGHBOUR)));
    $display("[%0d] %0d doorbells, %0d acknowledgements, %0d reads, %0d writes, %0d keys",
             cycle, doorbells, acknowledgements, entry_reads, entry_writes, keys);
    if (doorbells != 2) fail($sformatf("%0d doorbells over two non-resident periods, expected 2", doorbells));
    if (failures == 0) $display("DOORBELL PASS");
    else $display("DOORBELL FAIL %0d checks failed", failures);
    $finish;
  end

endmodule
