// Translation cache

module its_trans_cache
  import its_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  look_valid,
  input  logic [DEVICE_W-1:0]   look_device,
  input  logic [EVENT_W-1:0]    look_event,
  output logic                  hit,
  output logic [VINTID_W-1:0]   vintid,
  output logic [VPE_W-1:0]      vpe,
  input  logic                  fill_valid,
  input  logic [DEVICE_W-1:0]   fill_device,
  input  logic [EVENT_W-1:0]    fill_event,
  input  logic [VINTID_W-1:0]   fill_vintid,
  input  logic [VPE_W-1:0]      fill_vpe,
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
  output logic [3:0]            bist_fail
);

  localparam int WAYS = 4;
  localparam int SETS = 256;
  localparam int INDEX_W = 8;
  localparam int TAG_W = DEVICE_W + EVENT_W - INDEX_W;

  typedef struct packed {
    logic [3:0]          spare;
    logic [VPE_W-1:0]    vpe;
    logic [VINTID_W-1:0] vintid;
    logic [TAG_W-1:0]    tag;
  } entry_t;

  // form the set index and tag
  logic [INDEX_W-1:0] look_index;
  logic [TAG_W-1:0]   look_tag;
  logic [INDEX_W-1:0] fill_index;
  logic [TAG_W-1:0]   fill_tag;
  logic [INDEX_W-1:0] key_index;

  assign look_index = look_event[INDEX_W-1:0] ^ look_device[INDEX_W-1:0];
  assign look_tag = {look_device, look_event[EVENT_W-1:INDEX_W]};
  assign fill_index = fill_event[INDEX_W-1:0] ^ fill_device[INDEX_W-1:0];
  assign fill_tag = {fill_device, fill_event[EVENT_W-1:INDEX_W]};
  assign key_index = key_event[INDEX_W-1:0] ^ key_device[INDEX_W-1:0];

  // gather the key fields that this cache ignores
  logic unused_key;
  assign unused_key = ^{key_device[DEVICE_W-1:INDEX_W], key_event[EVENT_W-1:INDEX_W], key_vpe};

  // Address the set of the lookup, else of the fill. Selecting on look_valid keeps fill_valid off the
  // long fill path through the valid bits to the write enables.
  logic [INDEX_W-1:0] set_index;
  assign set_index = look_valid ? look_index : fill_index;

  // decode the key, a device key clearing the whole cache
  logic clear_cache;
  logic clear_set;
  logic set_cleared;

  assign clear_cache = clear_all | (key_valid & ((key_kind == KEY_ALL) | (key_kind == KEY_DEVICE)));
  assign clear_set = key_valid & (key_kind == KEY_EVENT);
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

  assign write_entry.spare = '0;
  assign write_entry.vpe = fill_vpe;
  assign write_entry.vintid = fill_vintid;
  assign write_entry.tag = fill_tag;

  // Read every way during a fill as well, so that the duplicate check below sees the other ways' tags.
  assign way_ce = look_valid | fill_valid;
  assign way_we = {WAYS{fill_valid}} & fill_way;

  its_sram_256x64 u_way0 (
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

  its_sram_256x64 u_way1 (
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

  its_sram_256x64 u_way2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .ce          (way_ce),
    .we          (way_we[2]),
    .addr        (set_index),
    .wdata       (write_entry),
    .rdata       (read_word[2]),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wbit   (bist_wbit),
    .bist_check  (bist_check),
    .bist_ebit   (bist_ebit),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[2])
  );

  its_sram_256x64 u_way3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .ce          (way_ce),
    .we          (way_we[3]),
    .addr        (set_index),
    .wdata       (write_entry),
    .rdata       (read_word[3]),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wbit   (bist_wbit),
    .bist_check  (bist_check),
    .bist_ebit   (bist_ebit),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[3])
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
    vintid = '0;
    vpe = '0;
    for (int way = 0; way < WAYS; way++) begin
      vintid = vintid | ({VINTID_W{match[way]}} & read_entry[way].vintid);
      vpe = vpe | ({VPE_W{match[way]}} & read_entry[way].vpe);
    end
  end

  // check lookup and fill exclusion, and no duplicate tag after a fill
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(look_valid && fill_valid)) else $error("translation cache: lookup and fill in one cycle");
      assert (!(fill_q && ((match & ~fill_way_q) != '0))) else $error("translation cache: fill duplicates a valid tag");
    end
  end

endmodule
