// Residency cache

module its_res_cache
  import its_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  look_valid,
  input  logic [VPE_W-1:0]      look_vpe,
  output logic                  hit,
  output logic [REDIST_W-1:0]   redist,
  output logic                  resident,
  output logic                  rung,
  output logic                  awaited,
  output logic [BASE_W-1:0]     pt_base,
  input  logic                  fill_valid,
  input  logic [VPE_W-1:0]      fill_vpe,
  input  logic [REDIST_W-1:0]   fill_redist,
  input  logic                  fill_resident,
  input  logic                  fill_rung,
  input  logic                  fill_awaited,
  input  logic [BASE_W-1:0]     fill_pt_base,
  input  logic                  key_valid,
  input  logic [2:0]            key_kind,
  input  logic [DEVICE_W-1:0]   key_device,
  input  logic [EVENT_W-1:0]    key_event,
  input  logic [VPE_W-1:0]      key_vpe,
  input  logic                  clear_all,
  input  logic                  bist_active,
  input  logic                  bist_ce,
  input  logic                  bist_we,
  input  logic [7:0]            bist_addr,
  input  logic                  bist_wbit,
  input  logic                  bist_check,
  input  logic                  bist_ebit,
  input  logic                  bist_clear,
  output logic [1:0]            bist_fail
);

  localparam int WAYS = 2;
  localparam int SETS = 128;
  localparam int INDEX_W = 7;
  localparam int TAG_W = VPE_W - INDEX_W;

  typedef struct packed {
    logic                awaited;
    logic                rung;
    logic                resident;
    logic [BASE_W-1:0]   pt_base;
    logic [REDIST_W-1:0] redist;
    logic [TAG_W-1:0]    tag;
  } entry_t;

  // form the set index and tag
  logic [INDEX_W-1:0] look_index;
  logic [TAG_W-1:0]   look_tag;
  logic [INDEX_W-1:0] fill_index;
  logic [TAG_W-1:0]   fill_tag;
  logic [INDEX_W-1:0] key_index;

  assign look_index = look_vpe[INDEX_W-1:0];
  assign look_tag = look_vpe[VPE_W-1:INDEX_W];
  assign fill_index = fill_vpe[INDEX_W-1:0];
  assign fill_tag = fill_vpe[VPE_W-1:INDEX_W];
  assign key_index = key_vpe[INDEX_W-1:0];

  // gather the key fields that this cache ignores
  logic unused_key;
  assign unused_key = ^{key_device, key_event, key_vpe[VPE_W-1:INDEX_W]};

  // Address the set of the lookup, else of the fill. Selecting on look_valid keeps fill_valid off the
  // long fill path through the valid bits to the write enables.
  logic [INDEX_W-1:0] set_index;
  assign set_index = look_valid ? look_index : fill_index;

  // decode the key
  logic clear_cache;
  logic clear_set;
  logic set_cleared;

  assign clear_cache = clear_all | (key_valid & (key_kind == KEY_ALL));
  assign clear_set = key_valid & (key_kind == KEY_VPE);
  assign set_cleared = clear_cache | (clear_set & (key_index == set_index));

  // read the valid bits of the addressed set
  logic [SETS-1:0][WAYS-1:0] valid;
  logic [WAYS-1:0]            set_valid;
  assign set_valid = valid[set_index];

  // fill the lowest invalid way, else the victim
  logic            set_full;
  logic [WAYS-1:0] lowest_free;
  logic [WAYS-1:0] victim;
  logic [WAYS-1:0] fill_way;

  assign set_full = &set_valid;
  assign lowest_free = ~set_valid & (set_valid + WAYS'(1));
  assign fill_way = set_full ? victim : lowest_free;

  // rotate the victim on every fill into a full set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim <= WAYS'(1);
    end else if (fill_valid && set_full) begin
      victim <= {victim[WAYS-2:0], victim[WAYS-1]};
    end
  end

  // Set the lowest invalid bit of the filled set from that set's own bits, which picks the same way as
  // fill_way without the long path through the set multiplexer. A full set stays full.
  always_ff @(posedge clk) begin
    for (int set = 0; set < SETS; set++) begin
      if (!rst_n || clear_cache) begin
        valid[set] <= '0;
      end else if (clear_set && (key_index == INDEX_W'(set))) begin
        valid[set] <= '0;
      end else if (fill_valid && (fill_index == INDEX_W'(set))) begin
        valid[set] <= valid[set] | (valid[set] + WAYS'(1));
      end
    end
  end

  // register valid bits and tag for the compare
  logic             look_q;
  logic             fill_q;
  logic [WAYS-1:0]  valid_q;
  logic [WAYS-1:0]  fill_way_q;
  logic [TAG_W-1:0] tag_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_q <= 1'b0;
      fill_q <= 1'b0;
      valid_q <= '0;
    end else begin
      look_q <= look_valid;
      fill_q <= fill_valid;
      valid_q <= set_valid & ~{WAYS{set_cleared}};
    end
  end

  always_ff @(posedge clk) begin
    tag_q <= look_valid ? look_tag : fill_tag;
    fill_way_q <= fill_way;
  end

  // drive the ways
  entry_t          write_entry;
  logic            way_ce;
  logic [WAYS-1:0] way_we;
  logic [63:0]     read_word [WAYS];

  assign write_entry.awaited = fill_awaited;
  assign write_entry.rung = fill_rung;
  assign write_entry.resident = fill_resident;
  assign write_entry.pt_base = fill_pt_base;
  assign write_entry.redist = fill_redist;
  assign write_entry.tag = fill_tag;

  // Read every way during a fill as well, so that the duplicate check below sees the other ways' tags.
  assign way_ce = look_valid | fill_valid;
  assign way_we = {WAYS{fill_valid}} & fill_way;

  its_sram_128x64 u_way0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .ce          (way_ce),
    .we          (way_we[0]),
    .addr        (set_index),
    .wdata       (write_entry),
    .rdata       (read_word[0]),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wbit   (bist_wbit),
    .bist_check  (bist_check),
    .bist_ebit   (bist_ebit),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[0])
  );

  its_sram_128x64 u_way1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .ce          (way_ce),
    .we          (way_we[1]),
    .addr        (set_index),
    .wdata       (write_entry),
    .rdata       (read_word[1]),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wbit   (bist_wbit),
    .bist_check  (bist_check),
    .bist_ebit   (bist_ebit),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[1])
  );

  // compare tags
  entry_t          read_entry [WAYS];
  logic [WAYS-1:0] match;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      read_entry[way] = read_word[way];
      match[way] = valid_q[way] & (read_entry[way].tag == tag_q);
    end
  end

  assign hit = look_q & (|match);

  // select the data of the hit way
  always_comb begin
    redist = '0;
    resident = 1'b0;
    rung = 1'b0;
    awaited = 1'b0;
    pt_base = '0;
    for (int way = 0; way < WAYS; way++) begin
      redist = redist | ({REDIST_W{match[way]}} & read_entry[way].redist);
      resident = resident | (match[way] & read_entry[way].resident);
      rung = rung | (match[way] & read_entry[way].rung);
      awaited = awaited | (match[way] & read_entry[way].awaited);
      pt_base = pt_base | ({BASE_W{match[way]}} & read_entry[way].pt_base);
    end
  end

  // check lookup and fill exclusion, and no duplicate tag after a fill
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(look_valid && fill_valid)) else $error("residency cache: lookup and fill in one cycle");
      assert (!(fill_q && ((match & ~fill_way_q) != '0))) else $error("residency cache: fill duplicates a valid tag");
    end
  end

endmodule
