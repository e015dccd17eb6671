// Pending buffer

module its_pending
  import its_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // pends from S4
  input  logic                  pend_valid,
  output logic                  pend_ready,
  input  logic [VPE_W-1:0]      pend_vpe,
  input  logic [VINTID_W-1:0]   pend_vintid,
  input  logic [BASE_W-1:0]     pend_pt_base,
  input  logic                  pend_awaited,

  // command unit
  input  logic                  flush_valid,
  input  logic [VPE_W-1:0]      flush_vpe,
  output logic                  flush_done,
  input  logic                  table_written_valid,
  input  logic [VPE_W-1:0]      table_written_vpe,

  // BIST drain
  input  logic                  drain_req,
  output logic                  drained,
  output logic                  awaiting_any,

  // memory port
  output logic                  pmem_req_valid,
  input  logic                  pmem_req_ready,
  output logic                  pmem_req_write,
  output logic [PA_W-1:0]       pmem_req_addr,
  output logic [5:0]            pmem_req_id,
  output logic [MEM_DATA_W-1:0] pmem_req_data,
  output logic [MEM_BE_W-1:0]   pmem_req_be,
  input  logic                  pmem_rsp_valid,
  input  logic [5:0]            pmem_rsp_id,
  input  logic [MEM_DATA_W-1:0] pmem_rsp_data,
  input  logic                  pmem_rsp_error,

  // counts and BIST
  output logic [COUNT_EVENTS-1:0] count_event,
  input  logic                  clear_all,
  input  logic                  bist_active,
  input  logic                  bist_ce,
  input  logic                  bist_we,
  input  logic [7:0]            bist_addr,
  input  logic                  bist_wbit,
  input  logic                  bist_check,
  input  logic                  bist_ebit,
  input  logic                  bist_clear,
  output logic                  bist_fail
);

  localparam int LINES = 32;
  localparam int LINE_W = 5;
  localparam int INDEX_W = 7;
  localparam int LINE_ADDR_W = PA_W - 6;
  localparam int ROW_W = MEM_DATA_W;

  // line states
  localparam logic [2:0] ST_INVALID = 3'd0;
  localparam logic [2:0] ST_AWAIT = 3'd1;
  localparam logic [2:0] ST_READY = 3'd2;
  localparam logic [2:0] ST_FETCH = 3'd3;
  localparam logic [2:0] ST_CLEAN = 3'd4;
  localparam logic [2:0] ST_DIRTY = 3'd5;
  localparam logic [2:0] ST_WRITE = 3'd6;

  // macro operations
  localparam logic [1:0] OP_SET = 2'd0;
  localparam logic [1:0] OP_MERGE = 2'd1;
  localparam logic [1:0] OP_WBREAD = 2'd2;

  // engine phases
  localparam logic [1:0] PH_IDLE = 2'd0;
  localparam logic [1:0] PH_READ = 2'd1;
  localparam logic [1:0] PH_DATA = 2'd2;
  localparam logic [1:0] PH_WRITE = 2'd3;

  // Keep the lowest set bit of a line vector. The prefix OR is formed in
  // five doubling steps rather than as a chain, to keep it shallow.
  function automatic logic [LINES-1:0] lowest(input logic [LINES-1:0] lines);
    logic [LINES-1:0] upto;
    upto = lines;
    for (int step = 1; step < LINES; step = step * 2) begin
      upto = upto | (upto << step);
    end
    lowest = lines & ~(upto << 1);
  endfunction

  // encode a one-hot line vector
  function automatic logic [LINE_W-1:0] encode(input logic [LINES-1:0] onehot);
    encode = '0;
    for (int i = 0; i < LINES; i++) begin
      encode = encode | ({LINE_W{onehot[i]}} & LINE_W'(i));
    end
  endfunction

  // line tags
  logic [LINES-1:0][2:0]         line_state;
  logic [LINES-1:0][VPE_W-1:0]   line_vpe;
  logic [LINES-1:0][INDEX_W-1:0] line_index;
  logic [LINES-1:0][BASE_W-1:0]  line_base;
  logic [LINES-1:0][1:0]         line_zero;
  logic [LINES-1:0]              line_evict;
  logic [LINES-1:0][1:0]         line_wait;

  // decoded line states
  logic [LINES-1:0] is_invalid;
  logic [LINES-1:0] is_await;
  logic [LINES-1:0] is_ready;
  logic [LINES-1:0] is_fetch;
  logic [LINES-1:0] is_clean;
  logic [LINES-1:0] is_dirty;
  logic [LINES-1:0] is_write;
  logic [LINES-1:0] is_evict;

  always_comb begin
    for (int i = 0; i < LINES; i++) begin
      is_invalid[i] = line_state[i] == ST_INVALID;
      is_await[i] = line_state[i] == ST_AWAIT;
      is_ready[i] = line_state[i] == ST_READY;
      is_fetch[i] = line_state[i] == ST_FETCH;
      is_clean[i] = line_state[i] == ST_CLEAN;
      is_dirty[i] = line_state[i] == ST_DIRTY;
      is_write[i] = line_state[i] == ST_WRITE;
      is_evict[i] = line_evict[i];
    end
  end

  // input register
  logic                in_valid;
  logic [VPE_W-1:0]    in_vpe;
  logic [INDEX_W-1:0]  in_index;
  logic                in_row;
  logic [7:0]          in_bit;
  logic [BASE_W-1:0]   in_base;
  logic                in_awaited;
  logic                pend_ready_q;
  logic                pend_accept;

  assign pend_ready = pend_ready_q;
  assign pend_accept = pend_valid & pend_ready_q;

  // table written and flush requests
  logic             written_q;
  logic [VPE_W-1:0] written_vpe_q;
  logic             flush_active;
  logic             flush_start;
  logic [VPE_W-1:0] flush_vpe_q;
  logic [LINES-1:0] line_flush;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_q <= 1'b0;
    end else begin
      written_q <= table_written_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (table_written_valid) begin
      written_vpe_q <= table_written_vpe;
    end
  end

  // One comparator bank serves the pend, the table written update and the
  // start of a flush. A pend is compared once, in the first cycle after it is
  // taken in which neither of the others compares, and its hits are kept.
  // The flush keeps its matches in a flag per line.
  logic             compare_pend;
  logic             scan_flush;
  logic [VPE_W-1:0] compare_vpe;
  logic [LINES-1:0] vpe_equal;
  logic [LINES-1:0] hit;
  logic [LINES-1:0] flush_match;
  logic [LINES-1:0] written_match;
  logic             in_compared;
  logic [LINES-1:0] hit_q;

  assign compare_pend = ~written_q & ~flush_start;
  assign scan_flush = flush_start & ~written_q;

  // Load the comparand a cycle ahead, so that no selector sits in front of
  // the comparators.
  always_ff @(posedge clk) begin
    if (table_written_valid) begin
      compare_vpe <= table_written_vpe;
    end else if (flush_valid) begin
      compare_vpe <= flush_vpe;
    end else if (flush_start && !scan_flush) begin
      compare_vpe <= flush_vpe_q;
    end else if (pend_accept) begin
      compare_vpe <= pend_vpe;
    end else begin
      compare_vpe <= in_vpe;
    end
  end

  always_comb begin
    for (int i = 0; i < LINES; i++) begin
      vpe_equal[i] = line_vpe[i] == compare_vpe;
      hit[i] = ~is_invalid[i] & vpe_equal[i] & (line_index[i] == in_index);
      written_match[i] = written_q & is_await[i] & vpe_equal[i];
      flush_match[i] = line_flush[i];
    end
  end

  // a table written update also reaches the pend in the input register
  logic in_written;
  logic in_awaited_now;

  assign in_written = written_q & (in_vpe == written_vpe_q);
  assign in_awaited_now = in_awaited & ~in_written;

  // Pick lines a cycle ahead: the free line, eviction victims and the next
  // lines to fetch and to write back. A pick is checked against the state
  // when it is used, since the line may have changed meanwhile.
  logic [LINES-1:0] wants_writeback;
  logic [LINES-1:0] free_pick;
  logic [LINES-1:0] clean_pick;
  logic [LINES-1:0] dirty_pick;
  logic [LINES-1:0] ready_pick;
  logic [LINES-1:0] wants_pick;

  always_ff @(posedge clk) begin
    free_pick <= lowest(is_invalid);
    clean_pick <= lowest(is_clean);
    dirty_pick <= lowest(is_dirty);
    ready_pick <= lowest(is_ready);
    wants_pick <= lowest(wants_writeback);
  end

  // find the line for the pend in the input register
  logic [LINES-1:0]  hit_live;
  logic              hit_any;
  logic              hit_writing;
  logic              hit_zero;
  logic [LINES-1:0]  free_live;
  logic              free_any;
  logic              set_ok;
  logic [LINE_W-1:0] set_line;
  logic              set_zero;
  logic [LINES-1:0]  row_zero;

  always_comb begin
    for (int i = 0; i < LINES; i++) begin
      row_zero[i] = line_zero[i][in_row];
    end
  end

  assign hit_live = hit_q & ~is_invalid;
  assign hit_any = |hit_live;
  assign hit_writing = |(hit_live & is_write);
  assign hit_zero = |(hit_live & row_zero);
  assign free_live = free_pick & is_invalid;
  assign free_any = |free_live;
  assign set_ok = in_valid & in_compared & (hit_any ? ~hit_writing : free_any);
  assign set_line = encode(hit_any ? hit_live : free_live);
  assign set_zero = hit_any ? hit_zero : 1'b1;

  // Evict when the pend misses and no line is free: a clean line at once,
  // else one dirty line at a time through a write-back.
  logic              evict_busy;
  logic              need_victim;
  logic [LINES-1:0]  clean_live;
  logic [LINES-1:0]  dirty_live;
  logic              evict_clean;
  logic              evict_dirty;

  assign evict_busy = |is_evict;
  assign need_victim = in_valid & in_compared & ~hit_any & ~(|is_invalid) & ~evict_busy;
  assign clean_live = clean_pick & is_clean;
  assign dirty_live = dirty_pick & is_dirty;
  assign evict_clean = need_victim & (|clean_live);
  assign evict_dirty = need_victim & ~(|is_clean) & (|dirty_live);

  // fetch sequencer
  logic                   fetch_active;
  logic [LINE_W-1:0]      fetch_line;
  logic [1:0]             fetch_sent;
  logic [1:0]             fetch_wait;
  logic                   fetch_failed;
  logic [1:0]             beat_full;
  logic [1:0][ROW_W-1:0]  beat_data;
  logic [LINES-1:0]       ready_live;
  logic                   fetch_start;
  logic                   fetch_issue;
  logic                   fetch_beat;
  logic                   fetch_end;

  assign ready_live = ready_pick & is_ready;
  assign fetch_start = ~fetch_active & (|ready_live);
  assign fetch_beat = fetch_sent[0];

  // write-back sequencer
  logic                   writeback_active;
  logic [LINE_W-1:0]      writeback_line;
  logic                   writeback_beat;
  logic                   writeback_zero;
  logic [LINES-1:0]       wants_live;
  logic                   writeback_start;

  always_comb begin
    for (int i = 0; i < LINES; i++) begin
      wants_writeback[i] = is_dirty[i] & (line_evict[i] | flush_match[i] | drain_req);
    end
  end

  assign writeback_zero = line_zero[writeback_line][writeback_beat];
  assign wants_live = wants_pick & wants_writeback;
  assign writeback_start = ~writeback_active & (|wants_live);

  // memory request register
  logic                   req_valid;
  logic                   req_claim;
  logic                   req_write;
  logic [PA_W-6:0]        req_word;
  logic [5:0]             req_id;
  logic                   req_avail;
  logic                   req_empty;

  assign req_avail = (~req_valid | pmem_req_ready) & ~req_claim;
  assign req_empty = ~req_valid & pmem_req_ready & ~req_claim;

  // macro engine
  logic [1:0]        phase;
  logic [1:0]        op_kind;
  logic [7:0]        op_bit;
  logic              op_beat;
  logic              engine_free;
  logic              merge_want;
  logic              merge_beat;
  logic              writeback_want;
  logic              go_merge;
  logic              go_writeback;
  logic              go_set;
  logic              capture;
  logic              capture_write;
  logic              merge_busy;

  assign engine_free = (phase == PH_IDLE) | (phase == PH_WRITE) | ((phase == PH_DATA) & (op_kind == OP_WBREAD));
  assign merge_want = |beat_full;
  assign merge_beat = ~beat_full[0];
  // A write-back read starts only with the memory port's holding register
  // empty, so that the row can go there straight from the macro.
  assign writeback_want = writeback_active & (writeback_zero ? req_avail : req_empty);
  assign go_merge = engine_free & merge_want;
  assign go_writeback = engine_free & ~merge_want & writeback_want;
  assign go_set = engine_free & ~merge_want & ~writeback_active & set_ok;
  assign capture = phase == PH_DATA;
  assign capture_write = capture & (op_kind != OP_WBREAD);
  assign merge_busy = ((phase == PH_READ) | (phase == PH_DATA)) & (op_kind == OP_MERGE);

  // end the fetch once both beats are in and merged
  assign fetch_end = fetch_active & (fetch_sent == 2'b11) & (fetch_wait == 2'b00) & (beat_full == 2'b00) & ~merge_busy;

  assign fetch_issue = fetch_active & (fetch_sent != 2'b11) & req_avail & ~writeback_active;

  // Form the address of the line that loads the request register. A fetch
  // issues only while no write-back is in progress, so the two share one
  // selector, which is steered by flip-flops alone.
  logic [LINE_W-1:0]      request_line;
  logic [BASE_W-1:0]      request_base;
  logic [INDEX_W-1:0]     request_index;
  logic [LINE_ADDR_W-1:0] request_addr;

  assign request_line = writeback_active ? writeback_line : fetch_line;

  always_comb begin
    request_base = '0;
    request_index = '0;
    for (int i = 0; i < LINES; i++) begin
      request_base = request_base | ({BASE_W{request_line == LINE_W'(i)}} & line_base[i]);
      request_index = request_index | ({INDEX_W{request_line == LINE_W'(i)}} & line_index[i]);
    end
  end

  assign request_addr = {request_base + BASE_W'(request_index[6]), request_index[5:0]};

  // compute the next state of each line
  logic [LINES-1:0][2:0] state_next;
  logic [LINES-1:0][1:0] zero_next;
  logic [LINES-1:0]      evict_next;
  logic [LINES-1:0][1:0] wait_next;
  logic [LINES-1:0] alloc;
  logic [LINES-1:0] set_here;
  logic [LINES-1:0] freeable_next;
  logic             rsp_fetch;
  logic             rsp_write;
  logic             rsp_valid_q;
  logic [5:0]       rsp_id_q;
  logic             rsp_error_q;
  logic [LINE_W-1:0] rsp_line;
  logic             rsp_beat;
  logic             beat_load;

  // Take fetched data at once, and count the response a cycle later, so that
  // the late response decode stays off the line state logic.
  assign beat_load = pmem_rsp_valid & ~pmem_rsp_error & fetch_active & (pmem_rsp_id[5:1] == fetch_line);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= pmem_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp_id_q <= pmem_rsp_id;
    rsp_error_q <= pmem_rsp_error;
  end

  assign rsp_line = rsp_id_q[5:1];
  assign rsp_beat = rsp_id_q[0];
  assign rsp_fetch = rsp_valid_q & fetch_active & (rsp_line == fetch_line) & is_fetch[rsp_line] & fetch_wait[rsp_beat];
  assign rsp_write = rsp_valid_q & is_write[rsp_line] & line_wait[rsp_line][rsp_beat];

  always_comb begin
    for (int i = 0; i < LINES; i++) begin
      alloc[i] = go_set & ~hit_any & free_live[i];
      set_here[i] = go_set & (hit_any ? hit_live[i] : free_live[i]);
      state_next[i] = line_state[i];
      zero_next[i] = line_zero[i];
      evict_next[i] = line_evict[i];
      wait_next[i] = line_wait[i];

      // count write responses
      if (rsp_write && rsp_line == LINE_W'(i)) begin
        wait_next[i][rsp_beat] = 1'b0;
      end

      unique case (line_state[i])
        ST_INVALID: begin
          if (alloc[i]) begin
            state_next[i] = in_awaited_now ? ST_AWAIT : ST_READY;
            evict_next[i] = 1'b0;
            zero_next[i] = in_row ? 2'b01 : 2'b10;
          end
        end
        ST_AWAIT: begin
          if (written_match[i] || flush_match[i]) begin
            state_next[i] = ST_READY;
          end
        end
        ST_READY: begin
          if (fetch_start && ready_live[i]) begin
            state_next[i] = ST_FETCH;
          end
        end
        ST_FETCH: begin
          if (fetch_end && fetch_line == LINE_W'(i)) begin
            state_next[i] = fetch_failed ? ST_READY : ST_DIRTY;
          end
        end
        ST_CLEAN: begin
          if (set_here[i]) begin
            state_next[i] = ST_DIRTY;
          end else if (flush_match[i] || (evict_clean && clean_live[i])) begin
            state_next[i] = ST_INVALID;
          end
        end
        ST_DIRTY: begin
          if (writeback_start && wants_live[i]) begin
            state_next[i] = ST_WRITE;
            wait_next[i] = 2'b11;
          end else if (evict_dirty && dirty_live[i]) begin
            evict_next[i] = 1'b1;
          end
        end
        default: begin
          if (wait_next[i] == 2'b00) begin
            state_next[i] = line_evict[i] ? ST_INVALID : ST_CLEAN;
            evict_next[i] = 1'b0;
          end
        end
      endcase

      // clear the zero flag of a row once it is written
      if (set_here[i] && !alloc[i]) begin
        zero_next[i][in_row] = 1'b0;
      end
      if (go_merge && fetch_line == LINE_W'(i)) begin
        zero_next[i][merge_beat] = 1'b0;
      end

      freeable_next[i] = ~is_await[i] & ~(alloc[i] & in_awaited_now);
    end
  end

  // update the line tags
  always_ff @(posedge clk) begin
    if (!rst_n || clear_all) begin
      for (int i = 0; i < LINES; i++) begin
        line_state[i] <= ST_INVALID;
        line_evict[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < LINES; i++) begin
        line_state[i] <= state_next[i];
        line_evict[i] <= evict_next[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LINES; i++) begin
      line_zero[i] <= zero_next[i];
      line_wait[i] <= wait_next[i];
      if (alloc[i]) begin
        line_vpe[i] <= in_vpe;
        line_index[i] <= in_index;
        line_base[i] <= in_base;
      end
    end
  end

  // take a pend
  logic in_valid_next;

  assign in_valid_next = (in_valid & ~go_set) | pend_accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_compared <= 1'b0;
      pend_ready_q <= 1'b0;
    end else begin
      in_valid <= in_valid_next;
      if (pend_accept) begin
        in_compared <= 1'b0;
      end else if (in_valid && compare_pend) begin
        in_compared <= 1'b1;
      end
      pend_ready_q <= ~in_valid_next & (|freeable_next);
    end
  end

  // keep the hits of the pend, compared once
  always_ff @(posedge clk) begin
    if (in_valid && !in_compared && compare_pend) begin
      hit_q <= hit;
    end
  end

  always_ff @(posedge clk) begin
    if (pend_accept) begin
      in_vpe <= pend_vpe;
      in_index <= pend_vintid[15:9];
      in_row <= pend_vintid[8];
      in_bit <= pend_vintid[7:0];
      in_base <= pend_pt_base;
      in_awaited <= pend_awaited & ~(written_q & (pend_vpe == written_vpe_q));
    end else if (in_written) begin
      in_awaited <= 1'b0;
    end
  end

  // fetch one line at a time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
      fetch_sent <= 2'b00;
      fetch_wait <= 2'b00;
      fetch_failed <= 1'b0;
      beat_full <= 2'b00;
    end else begin
      if (fetch_start) begin
        fetch_active <= 1'b1;
        fetch_sent <= 2'b00;
        fetch_wait <= 2'b11;
        fetch_failed <= 1'b0;
      end else begin
        if (fetch_end) begin
          fetch_active <= 1'b0;
        end
        if (fetch_issue) begin
          fetch_sent[fetch_beat] <= 1'b1;
        end
        if (rsp_fetch) begin
          fetch_wait[rsp_beat] <= 1'b0;
        end
        if (rsp_fetch && rsp_error_q) begin
          fetch_failed <= 1'b1;
        end
      end
      if (rsp_fetch && !rsp_error_q) begin
        beat_full[rsp_beat] <= 1'b1;
      end
      if (go_merge) begin
        beat_full[merge_beat] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_start) begin
      fetch_line <= encode(ready_live);
    end
  end

  // Keep fetched beats until they are merged. A failed read merges nothing,
  // and its line goes back to be fetched again, since writing it back would
  // clear the table bits that were not read.
  always_ff @(posedge clk) begin
    if (beat_load) begin
      beat_data[pmem_rsp_id[0]] <= pmem_rsp_data;
    end
  end

  // write back one line at a time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_active <= 1'b0;
      writeback_beat <= 1'b0;
    end else if (writeback_start) begin
      writeback_active <= 1'b1;
      writeback_beat <= 1'b0;
    end else if (go_writeback) begin
      writeback_active <= ~writeback_beat;
      writeback_beat <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (writeback_start) begin
      writeback_line <= encode(wants_live);
    end
  end

  // run one macro operation at a time
  logic              macro_ce;
  logic              macro_we;
  logic [5:0]        macro_addr;
  logic [ROW_W-1:0]  macro_wdata;
  logic [ROW_W-1:0]  macro_rdata;
  logic              go_zero_write;
  logic              go_read;
  logic [5:0]        go_row;
  logic              insert_is_bit;
  logic [7:0]        insert_bit;
  logic              insert_beat;
  logic [ROW_W-1:0]  insert_data;
  logic [ROW_W-1:0]  bit_select;

  // decode the bit to set
  always_comb begin
    for (int i = 0; i < ROW_W; i++) begin
      bit_select[i] = insert_bit == 8'(i);
    end
  end

  assign go_zero_write = (go_merge & line_zero[fetch_line][merge_beat]) | (go_set & set_zero);
  assign go_read = (go_merge & ~line_zero[fetch_line][merge_beat]) | (go_writeback & ~writeback_zero) | (go_set & ~set_zero);

  always_comb begin
    if (go_merge) begin
      go_row = {fetch_line, merge_beat};
    end else if (go_writeback) begin
      go_row = {writeback_line, writeback_beat};
    end else begin
      go_row = {set_line, in_row};
    end
  end

  // select the bit to set or the fetched beat to merge
  assign insert_is_bit = capture_write ? (op_kind == OP_SET) : go_set;
  assign insert_bit = capture_write ? op_bit : in_bit;
  assign insert_beat = capture_write ? op_beat : merge_beat;
  assign insert_data = insert_is_bit ? bit_select : beat_data[insert_beat];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PH_IDLE;
      macro_ce <= 1'b0;
      macro_we <= 1'b0;
    end else if (go_zero_write) begin
      phase <= PH_WRITE;
      macro_ce <= 1'b1;
      macro_we <= 1'b1;
    end else if (go_read) begin
      phase <= PH_READ;
      macro_ce <= 1'b1;
      macro_we <= 1'b0;
    end else if (phase == PH_READ) begin
      phase <= PH_DATA;
      macro_ce <= 1'b0;
      macro_we <= 1'b0;
    end else if (capture_write) begin
      phase <= PH_WRITE;
      macro_ce <= 1'b1;
      macro_we <= 1'b1;
    end else begin
      phase <= PH_IDLE;
      macro_ce <= 1'b0;
      macro_we <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (go_zero_write || go_read) begin
      macro_addr <= go_row;
    end
    if (go_zero_write) begin
      macro_wdata <= insert_data;
    end else if (capture_write) begin
      macro_wdata <= macro_rdata | insert_data;
    end
    if (go_read) begin
      op_kind <= go_merge ? OP_MERGE : (go_writeback ? OP_WBREAD : OP_SET);
      op_bit <= in_bit;
      op_beat <= merge_beat;
    end
  end

  its_sram_64x256 u_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .ce          (macro_ce),
    .we          (macro_we),
    .addr        (macro_addr),
    .wdata       (macro_wdata),
    .rdata       (macro_rdata),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wbit   (bist_wbit),
    .bist_check  (bist_check),
    .bist_ebit   (bist_ebit),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail)
  );

  // load the request register
  logic writeback_capture;

  assign writeback_capture = capture & (op_kind == OP_WBREAD);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req_claim <= 1'b0;
    end else if (go_writeback) begin
      req_valid <= writeback_zero;
      req_claim <= ~writeback_zero;
    end else if (writeback_capture) begin
      req_claim <= 1'b0;
    end else if (fetch_issue) begin
      req_valid <= 1'b1;
    end else if (pmem_req_ready) begin
      req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (go_writeback) begin
      req_write <= 1'b1;
      req_word <= {request_addr, writeback_beat};
      req_id <= {writeback_line, writeback_beat};
    end else if (fetch_issue) begin
      req_write <= 1'b0;
      req_word <= {request_addr, fetch_beat};
      req_id <= {fetch_line, fetch_beat};
    end
  end

  // A row read for a write-back goes out in the cycle it leaves the macro,
  // and a row known to be zero is written back as zeros without a read.
  assign pmem_req_valid = req_valid | writeback_capture;
  assign pmem_req_write = req_write;
  assign pmem_req_addr = {req_word, 5'd0};
  assign pmem_req_id = req_id;
  assign pmem_req_data = {ROW_W{writeback_capture}} & macro_rdata;
  assign pmem_req_be = {MEM_BE_W{req_write}};

  // Resident flush: every set already taken for the vPE is finished, its
  // lines are fetched, merged and written back, and each is dropped once its
  // responses are in.
  logic in_flush;
  logic flush_end;

  assign in_flush = in_vpe == flush_vpe_q;
  assign flush_end = flush_active & ~flush_start & ~(|line_flush) & ~(in_valid & in_flush);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_active <= 1'b0;
      flush_start <= 1'b0;
      flush_done <= 1'b0;
    end else begin
      flush_done <= flush_end;
      if (flush_valid) begin
        flush_active <= 1'b1;
      end else if (flush_end) begin
        flush_active <= 1'b0;
      end
      if (flush_valid) begin
        flush_start <= 1'b1;
      end else if (scan_flush) begin
        flush_start <= 1'b0;
      end
    end
  end

  // Mark the lines of the vPE, at the start and as later pends allocate
  // them. A mark is dropped the cycle after its line is invalidated, which
  // keeps the line state logic off this path and only delays flush_done.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_flush <= '0;
    end else begin
      for (int i = 0; i < LINES; i++) begin
        if (alloc[i]) begin
          line_flush[i] <= flush_active & in_flush;
        end else if (is_invalid[i]) begin
          line_flush[i] <= 1'b0;
        end else if (scan_flush) begin
          line_flush[i] <= vpe_equal[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flush_valid) begin
      flush_vpe_q <= flush_vpe;
    end
  end

  // report the drain and the awaited tables
  logic [LINES-1:0] settled;

  always_comb begin
    for (int i = 0; i < LINES; i++) begin
      settled[i] = is_invalid[i] | is_clean[i];
    end
  end

  assign drained = (&settled) & ~in_valid & (phase == PH_IDLE) & ~fetch_active & ~writeback_active & ~req_valid & ~req_claim & ~flush_active;
  assign awaiting_any = (|is_await) | (in_valid & in_awaited);

  // count failed reads and writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_event <= '0;
    end else begin
      count_event <= '0;
      count_event[COUNT_MEM_ERROR] <= (rsp_fetch | rsp_write) & rsp_error_q;
    end
  end

  // check the flush handshake, the line tags and the write-back handoff
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(flush_valid && flush_active)) else $error("flush_valid while a flush is in progress");
      assert ((hit & (hit - 1'b1)) == '0) else $error("two pending lines hold one tag");
      assert (!writeback_capture || pmem_req_ready) else $error("write-back row with the memory port busy");
    end
  end

endmodule
