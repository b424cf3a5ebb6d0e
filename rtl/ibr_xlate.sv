// ==========================================================================
// ibr_xlate.sv
// Translation cache lookup, fill and invalidation
// ==========================================================================

module ibr_xlate
  import ibr_pkg::*;
(
  input  logic                      clk,
  input  logic                      core_reset,
  input  logic                      walker_reset_core,
  input  logic                      scan_en,

  // Fragments
  input  logic                      frag_valid,
  output logic                      frag_ready,
  input  logic [SLOT_WIDTH-1:0]     frag_slot,
  input  logic [ID_WIDTH-1:0]       frag_req,
  input  logic [RID_WIDTH-1:0]      frag_rid,
  input  logic [63:6]               frag_iova,
  input  logic                      frag_report,

  // Translated hits
  output logic                      hit_valid,
  input  logic                      hit_ready,
  output logic [SLOT_WIDTH-1:0]     hit_slot,
  output logic [51:6]               hit_addr,

  // Released replays, counted when issued
  input  logic                      rpl_valid,
  input  logic                      rpl_ready,
  input  logic [SLOT_WIDTH-1:0]     rpl_slot,

  // Return arrival
  input  logic                      ret_valid,
  input  logic [SLOT_WIDTH-1:0]     ret_slot,

  // Fill from the replay queue
  input  logic                      fill_request,
  input  logic                      fill_cache,
  input  logic [RID_WIDTH-1:0]      fill_rid,
  input  logic [63:12]              fill_page,
  input  logic [51:12]              fill_pa,
  input  logic                      fill_read,
  input  logic                      fill_busy,

  // Replay queue occupancy
  input  logic [PARKED_WIDTH:0]     parked_count,
  input  logic [WALK_WIDTH:0]       walk_count,

  // Misses, faults and invalidations to the replay queue
  output logic                      probe_miss,
  output logic                      probe_fault,
  output logic                      probe_invalidate,
  output logic [SLOT_WIDTH-1:0]     probe_slot,
  output logic [ID_WIDTH-1:0]       probe_req,
  output logic [RID_WIDTH-1:0]      probe_rid,
  output logic [63:6]               probe_iova,
  output logic                      probe_report,

  // Invalidation at the head of the walker messages
  input  logic                      message_valid,
  input  logic                      message_invalidate,
  input  logic [7:0]                message_tag,
  input  logic [RID_WIDTH-1:0]      message_rid,
  input  logic [63:12]              message_page,
  output logic                      invalidate_take,

  // Invalidation acknowledgements
  output logic                      ack_valid,
  input  logic                      ack_ready,
  output logic [7:0]                ack_tag
);

  localparam int SETS      = 64;
  localparam int WAYS      = 8;
  localparam int ROWS      = NUM_SLOTS / 8;
  localparam int HIT_DEPTH = 2;
  localparam int ACK_DEPTH = 2;

  // Way layout inside a 128-bit half row
  typedef struct packed {
    logic [24:0]  unused;
    logic         read;
    logic [51:12] pa;
    logic [61:0]  tag;
  } way_t;

  typedef struct packed {
    logic [SLOT_WIDTH-1:0] slot;
    logic [51:6]           address;
    logic                  epoch;
  } hit_t;

  logic cache_clear;

  assign cache_clear = core_reset | walker_reset_core;

  // --------------------------------------------------------------------------
  // Epoch counters
  // --------------------------------------------------------------------------
  logic       epoch_q;
  logic [9:0] count_q [2];
  logic       counted_hit_q;
  logic       counted_epoch_q;
  logic       count_pending;
  logic [1:0] zero_q;
  logic       idle_epoch_empty;

  assign idle_epoch_empty = zero_q[~epoch_q] & ~count_pending;

  // --------------------------------------------------------------------------
  // Tag access selection
  // --------------------------------------------------------------------------
  // A fill spends three cycles ahead of lookups: one to choose its way from
  // the valid and LRU flops, one to read the row and one to write it back.
  logic       compare_lookup_q;
  logic       compare_invalidate_q;
  logic       compare_select_q;
  logic       compare_fill_q;
  logic [5:0] compare_set_q;
  logic       draining_q;
  logic [1:0] ack_count_q;
  logic [1:0] hit_count;
  logic       hit_pop;
  logic       park_pending;
  logic [2:0] in_flight;
  logic       hit_room;
  logic       park_room;
  logic       walk_room;
  logic       invalidate_start;
  logic       lookup_start;
  logic       fill_step;
  logic       read_all;
  logic [5:0] read_set;
  logic       write_row;

  // An invalidation waits until the idle epoch has drained and no released
  // fill has fragments ahead of the issue unit. Its start is armed a cycle
  // ahead from flops, because none of these conditions can turn false
  // while the invalidation waits at the message head.
  logic invalidate_arm_q;

  always_ff @(posedge clk) begin
    if (cache_clear) begin
      invalidate_arm_q <= 1'b0;
    end
    else begin
      invalidate_arm_q <= message_valid & message_invalidate
                        & ~invalidate_start & ~compare_invalidate_q & ~probe_invalidate
                        & ~fill_busy & ~draining_q & idle_epoch_empty
                        & (ack_count_q < 2'(ACK_DEPTH));
    end
  end

  assign invalidate_start = invalidate_arm_q & message_valid & message_invalidate;

  // Room is reserved for every lookup in flight, so none is ever dropped.
  assign park_pending = probe_miss | probe_fault;
  assign in_flight    = {2'd0, compare_lookup_q} + {2'd0, park_pending} + 3'd1;
  assign hit_room     = ({1'b0, hit_count} + {2'd0, compare_lookup_q}) <= (3'd1 + {2'd0, hit_pop});
  assign park_room    = ({1'b0, parked_count} + {4'd0, in_flight}) <= 7'(NUM_PARKED);
  assign walk_room    = ({1'b0, walk_count} + {2'd0, in_flight}) <= 5'(NUM_WALKS);

  assign fill_step  = fill_request | compare_select_q | compare_fill_q;
  assign frag_ready = ~fill_step & ~invalidate_start & hit_room & park_room & walk_room;

  assign lookup_start = frag_valid & frag_ready;
  assign read_all     = lookup_start | invalidate_start | compare_select_q;

  always_comb begin
    if (compare_select_q) begin
      read_set = compare_set_q;
    end
    else if (fill_request) begin
      read_set = fill_page[17:12];
    end
    else if (invalidate_start) begin
      read_set = message_page[17:12];
    end
    else begin
      read_set = frag_iova[17:12];
    end
  end

  // --------------------------------------------------------------------------
  // Tag macros
  // --------------------------------------------------------------------------
  logic [2:0]   victim_q;
  logic [255:0] tag_wdata;
  logic [255:0] tag_rdata [4];
  logic [3:0]   tag_enable;
  logic [5:0]   tag_address;
  way_t         way [WAYS];

  assign write_row   = compare_fill_q & fill_cache;
  assign tag_address = write_row ? compare_set_q : read_set;

  for (genvar index = 0; index < 4; index++) begin : g_row
    assign tag_enable[index] = read_all | (write_row & (victim_q[2:1] == 2'(index)));
    assign way[2*index]      = way_t'(tag_rdata[index][127:0]);
    assign way[2*index + 1]  = way_t'(tag_rdata[index][255:128]);
  end

  ibr_sram_64x256 u_tag0 (
    .clk   (clk),
    .ce    (tag_enable[0]),
    .we    (write_row),
    .addr  (tag_address),
    .wdata (tag_wdata),
    .rdata (tag_rdata[0])
  );

  ibr_sram_64x256 u_tag1 (
    .clk   (clk),
    .ce    (tag_enable[1]),
    .we    (write_row),
    .addr  (tag_address),
    .wdata (tag_wdata),
    .rdata (tag_rdata[1])
  );

  ibr_sram_64x256 u_tag2 (
    .clk   (clk),
    .ce    (tag_enable[2]),
    .we    (write_row),
    .addr  (tag_address),
    .wdata (tag_wdata),
    .rdata (tag_rdata[2])
  );

  ibr_sram_64x256 u_tag3 (
    .clk   (clk),
    .ce    (tag_enable[3]),
    .we    (write_row),
    .addr  (tag_address),
    .wdata (tag_wdata),
    .rdata (tag_rdata[3])
  );

  // --------------------------------------------------------------------------
  // Compare stage registers
  // --------------------------------------------------------------------------
  logic                  compare_gclk;
  logic [RID_WIDTH-1:0]  compare_rid_q;
  logic [63:6]           compare_iova_q;
  logic [SLOT_WIDTH-1:0] compare_slot_q;
  logic [ID_WIDTH-1:0]   compare_req_q;
  logic                  compare_report_q;

  ibr_clock_gate u_compare_gate (
    .clk      (clk),
    .enable   (lookup_start | invalidate_start),
    .force_on (core_reset),
    .scan_en  (scan_en),
    .gclk     (compare_gclk)
  );

  always_ff @(posedge compare_gclk) begin
    compare_slot_q   <= frag_slot;
    compare_req_q    <= frag_req;
    compare_report_q <= frag_report;
    if (invalidate_start) begin
      compare_rid_q  <= message_rid;
      compare_iova_q <= {message_page, 6'd0};
    end
    else begin
      compare_rid_q  <= frag_rid;
      compare_iova_q <= frag_iova;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      compare_lookup_q     <= 1'b0;
      compare_invalidate_q <= 1'b0;
      compare_select_q     <= 1'b0;
      compare_fill_q       <= 1'b0;
    end
    else begin
      compare_lookup_q     <= lookup_start;
      compare_invalidate_q <= invalidate_start;
      compare_select_q     <= fill_request;
      compare_fill_q       <= compare_select_q;
    end
  end

  always_ff @(posedge clk) begin
    compare_set_q <= read_set;
  end

  // --------------------------------------------------------------------------
  // Tag compare
  // --------------------------------------------------------------------------
  logic [WAYS-1:0] valid_row;
  logic [6:0]      lru_row;
  logic [61:0]     key;
  logic [WAYS-1:0] match;
  logic            hit;
  logic [51:12]    hit_pa;
  logic            hit_read;
  logic [2:0]      hit_way;
  logic            lookup_hit;
  logic            lookup_fault;
  logic            lookup_miss;

  assign key = {compare_rid_q, compare_iova_q[63:18]};

  always_comb begin
    hit_pa   = '0;
    hit_read = 1'b0;
    hit_way  = 3'd0;
    for (int index = 0; index < WAYS; index++) begin
      match[index] = valid_row[index] & (way[index].tag == key);
      hit_pa       = hit_pa | ({40{match[index]}} & way[index].pa);
      hit_read     = hit_read | (match[index] & way[index].read);
      hit_way      = hit_way | ({3{match[index]}} & 3'(index));
    end
  end

  assign hit          = |match;
  assign lookup_hit   = compare_lookup_q & hit & hit_read;
  assign lookup_fault = compare_lookup_q & hit & ~hit_read;
  assign lookup_miss  = compare_lookup_q & ~hit;

  // --------------------------------------------------------------------------
  // Fill way and merge
  // --------------------------------------------------------------------------
  // The macros have no write mask, so the filled way is merged with its
  // partner from the row read in the cycle before.
  logic [2:0] lru_victim;
  logic       lru_half;
  logic       lru_pair;
  logic [2:0] free_way;
  logic       any_free;
  way_t       partner;
  way_t       filled;

  assign lru_half   = lru_row[0];
  assign lru_pair   = lru_half ? lru_row[2] : lru_row[1];
  assign lru_victim = {lru_half, lru_pair, lru_row[3 + {lru_half, lru_pair}]};

  always_comb begin
    free_way = 3'd0;
    any_free = 1'b0;
    for (int index = WAYS - 1; index >= 0; index--) begin
      if (!valid_row[index]) begin
        free_way = 3'(index);
        any_free = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (compare_select_q) begin
      victim_q <= any_free ? free_way : lru_victim;
    end
  end

  assign partner = way[{victim_q[2:1], ~victim_q[0]}];

  assign filled.unused = '0;
  assign filled.read   = fill_read;
  assign filled.pa     = fill_pa;
  assign filled.tag    = {fill_rid, fill_page[63:18]};

  assign tag_wdata = victim_q[0] ? {filled, partner} : {partner, filled};

  // --------------------------------------------------------------------------
  // Valid bits and pseudo-LRU
  // --------------------------------------------------------------------------
  // The set's valid and LRU bits are read in the tag access cycle, with the
  // writes still in flight forwarded, so the compare sees only flops. Each
  // set has its own clock gates and the sets share one write bus. An LRU
  // touch is written a cycle after its compare.
  logic [WAYS-1:0] valid_q [SETS];
  logic [6:0]      lru_q   [SETS];
  logic [WAYS-1:0] valid_updated;
  logic [WAYS-1:0] valid_bus;
  logic [6:0]      lru_touched;
  logic [6:0]      lru_bus;
  logic            valid_write;
  logic            lru_write_q;
  logic [5:0]      lru_set_q;
  logic [2:0]      lru_way_q;
  logic [6:0]      lru_base_q;
  logic [WAYS-1:0] valid_row_q;
  logic [6:0]      lru_row_q;

  assign valid_write = compare_invalidate_q | write_row;
  assign valid_row   = valid_row_q;
  assign lru_row     = (lru_write_q && lru_set_q == compare_set_q) ? lru_touched : lru_row_q;

  always_ff @(posedge clk) begin
    if (cache_clear) begin
      valid_row_q <= '0;
    end
    else if (valid_write && compare_set_q == read_set) begin
      valid_row_q <= valid_updated;
    end
    else begin
      valid_row_q <= valid_q[read_set];
    end
  end

  always_ff @(posedge clk) begin
    if (lru_write_q && lru_set_q == read_set) begin
      lru_row_q <= lru_touched;
    end
    else begin
      lru_row_q <= lru_q[read_set];
    end
  end

  always_comb begin
    valid_updated = valid_row;
    if (compare_invalidate_q) begin
      valid_updated = valid_row & ~match;
    end
    if (write_row) begin
      valid_updated[victim_q] = 1'b1;
    end
  end

  always_comb begin
    lru_touched                     = lru_base_q;
    lru_touched[0]                  = ~lru_way_q[2];
    lru_touched[1 + lru_way_q[2]]   = ~lru_way_q[1];
    lru_touched[3 + lru_way_q[2:1]] = ~lru_way_q[0];
  end

  assign valid_bus = cache_clear ? '0 : valid_updated;
  assign lru_bus   = cache_clear ? '0 : lru_touched;

  always_ff @(posedge clk) begin
    lru_set_q  <= compare_set_q;
    lru_way_q  <= compare_fill_q ? victim_q : hit_way;
    lru_base_q <= lru_row;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      lru_write_q <= 1'b0;
    end
    else begin
      lru_write_q <= (compare_lookup_q & hit) | write_row;
    end
  end

  for (genvar index = 0; index < SETS; index++) begin : g_set
    logic            valid_gclk;
    logic            lru_gclk;
    logic [WAYS-1:0] set_valid_q;
    logic [6:0]      set_lru_q;

    ibr_clock_gate u_valid_gate (
      .clk      (clk),
      .enable   (valid_write & (compare_set_q == 6'(index))),
      .force_on (cache_clear),
      .scan_en  (scan_en),
      .gclk     (valid_gclk)
    );

    ibr_clock_gate u_lru_gate (
      .clk      (clk),
      .enable   (lru_write_q & (lru_set_q == 6'(index))),
      .force_on (cache_clear),
      .scan_en  (scan_en),
      .gclk     (lru_gclk)
    );

    always_ff @(posedge valid_gclk) begin
      set_valid_q <= valid_bus;
    end

    always_ff @(posedge lru_gclk) begin
      set_lru_q <= lru_bus;
    end

    assign valid_q[index] = set_valid_q;
    assign lru_q[index]   = set_lru_q;
  end

  // --------------------------------------------------------------------------
  // Park stage registers
  // --------------------------------------------------------------------------
  logic park_gclk;

  ibr_clock_gate u_park_gate (
    .clk      (clk),
    .enable   (compare_lookup_q | compare_invalidate_q),
    .force_on (core_reset),
    .scan_en  (scan_en),
    .gclk     (park_gclk)
  );

  always_ff @(posedge park_gclk) begin
    probe_slot   <= compare_slot_q;
    probe_req    <= compare_req_q;
    probe_rid    <= compare_rid_q;
    probe_iova   <= compare_iova_q;
    probe_report <= compare_report_q;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      probe_miss       <= 1'b0;
      probe_fault      <= 1'b0;
      probe_invalidate <= 1'b0;
    end
    else begin
      probe_miss       <= lookup_miss;
      probe_fault      <= lookup_fault;
      probe_invalidate <= compare_invalidate_q;
    end
  end

  // The invalidation leaves the message head once the walks are marked.
  assign invalidate_take = probe_invalidate;

  // --------------------------------------------------------------------------
  // Hit queue
  // --------------------------------------------------------------------------
  hit_t hit_entry [HIT_DEPTH];
  logic hit_write_pointer_q;
  logic hit_read_pointer_q;
  hit_t hit_head;
  hit_t hit_incoming;

  assign hit_incoming = '{slot: compare_slot_q, address: {hit_pa, compare_iova_q[11:6]}, epoch: epoch_q};

  for (genvar index = 0; index < HIT_DEPTH; index++) begin : g_hit
    logic entry_gclk;
    hit_t entry_q;

    ibr_clock_gate u_gate (
      .clk      (clk),
      .enable   (compare_lookup_q & (hit_write_pointer_q == 1'(index))),
      .force_on (core_reset),
      .scan_en  (scan_en),
      .gclk     (entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      entry_q <= hit_incoming;
    end

    assign hit_entry[index] = entry_q;
  end

  // Each entry has its own full flag, so a late hit sets one flop only.
  logic [HIT_DEPTH-1:0] hit_full_q;

  assign hit_head    = hit_entry[hit_read_pointer_q];
  assign hit_valid   = hit_full_q[hit_read_pointer_q];
  assign hit_slot    = hit_head.slot;
  assign hit_addr    = hit_head.address;
  assign hit_pop     = hit_valid & hit_ready;
  assign hit_count   = {1'b0, hit_full_q[0]} + {1'b0, hit_full_q[1]};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      hit_write_pointer_q <= 1'b0;
      hit_read_pointer_q  <= 1'b0;
      hit_full_q          <= '0;
    end
    else begin
      hit_write_pointer_q <= hit_write_pointer_q ^ lookup_hit;
      hit_read_pointer_q  <= hit_read_pointer_q ^ hit_pop;
      for (int index = 0; index < HIT_DEPTH; index++) begin
        if (lookup_hit && hit_write_pointer_q == 1'(index)) begin
          hit_full_q[index] <= 1'b1;
        end
        else if (hit_pop && hit_read_pointer_q == 1'(index)) begin
          hit_full_q[index] <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot epochs
  // --------------------------------------------------------------------------
  // Eight slots share a clock gate, so a write rewrites its whole row.
  logic                  replay_fire;
  logic                  issue_fire;
  logic [SLOT_WIDTH-1:0] issue_slot;
  logic                  issue_epoch;
  logic [7:0]            epoch_row_q [ROWS];
  logic [7:0]            epoch_bus;
  logic [NUM_SLOTS-1:0]  slot_epoch;
  logic                  return_valid_q;
  logic                  return_epoch_q;

  assign replay_fire = rpl_valid & rpl_ready;

  // The issued slot is registered first and written a cycle later, well
  // before its return can arrive.
  always_ff @(posedge clk) begin
    if (replay_fire) begin
      issue_slot  <= rpl_slot;
      issue_epoch <= epoch_q;
    end
    else if (hit_pop) begin
      issue_slot  <= hit_head.slot;
      issue_epoch <= hit_head.epoch;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      issue_fire <= 1'b0;
    end
    else begin
      issue_fire <= replay_fire | hit_pop;
    end
  end

  always_comb begin
    epoch_bus                  = epoch_row_q[issue_slot[8:3]];
    epoch_bus[issue_slot[2:0]] = issue_epoch;
  end

  for (genvar index = 0; index < ROWS; index++) begin : g_epoch
    logic       row_gclk;
    logic [7:0] row_q;

    ibr_clock_gate u_gate (
      .clk      (clk),
      .enable   (issue_fire & (issue_slot[8:3] == 6'(index))),
      .force_on (core_reset),
      .scan_en  (scan_en),
      .gclk     (row_gclk)
    );

    always_ff @(posedge row_gclk) begin
      row_q <= epoch_bus;
    end

    assign epoch_row_q[index]          = row_q;
    assign slot_epoch[8*index +: 8]    = row_q;
  end

  // Returns are counted down a cycle after they arrive.
  always_ff @(posedge clk) begin
    return_epoch_q <= slot_epoch[ret_slot];
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      return_valid_q <= 1'b0;
    end
    else begin
      return_valid_q <= ret_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Epoch count update
  // --------------------------------------------------------------------------
  logic       drained;

  // A hit is counted in the epoch of its compare, one cycle later, and the
  // drain waits for that count. Replays are counted when issued, and no
  // invalidation flips the epoch while a released fill still has fragments
  // ahead of the issue unit.
  always_ff @(posedge clk) begin
    counted_epoch_q <= epoch_q;
  end

  logic [9:0] count_next [2];

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      count_next[index] = count_q[index]
                        + {9'd0, counted_hit_q & (counted_epoch_q == 1'(index))}
                        + {9'd0, replay_fire & (epoch_q == 1'(index))}
                        - {9'd0, return_valid_q & (return_epoch_q == 1'(index))};
    end
  end

  // Zero flags are registered with the counts, so an invalidation starts
  // from flops alone.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      counted_hit_q <= 1'b0;
      epoch_q       <= 1'b0;
      count_q[0]    <= '0;
      count_q[1]    <= '0;
      zero_q        <= 2'b11;
    end
    else begin
      counted_hit_q <= lookup_hit;
      epoch_q       <= epoch_q ^ invalidate_start;
      for (int index = 0; index < 2; index++) begin
        count_q[index] <= count_next[index];
        zero_q[index]  <= count_next[index] == 10'd0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Invalidation drain and acknowledgement
  // --------------------------------------------------------------------------
  logic       draining_epoch_q;
  logic [7:0] draining_tag_q;
  logic       draining_gclk;
  logic [7:0] ack_entry [ACK_DEPTH];
  logic       ack_write_pointer_q;
  logic       ack_read_pointer_q;
  logic       ack_pop;

  assign count_pending = counted_hit_q & (counted_epoch_q != epoch_q);
  assign drained       = draining_q & zero_q[draining_epoch_q] & ~count_pending;
  assign ack_pop = ack_valid & ack_ready;

  ibr_clock_gate u_draining_gate (
    .clk      (clk),
    .enable   (invalidate_start),
    .force_on (core_reset),
    .scan_en  (scan_en),
    .gclk     (draining_gclk)
  );

  always_ff @(posedge draining_gclk) begin
    draining_epoch_q <= epoch_q;
    draining_tag_q   <= message_tag;
  end

  for (genvar index = 0; index < ACK_DEPTH; index++) begin : g_ack
    logic       entry_gclk;
    logic [7:0] entry_q;

    ibr_clock_gate u_gate (
      .clk      (clk),
      .enable   (drained & (ack_write_pointer_q == 1'(index))),
      .force_on (core_reset),
      .scan_en  (scan_en),
      .gclk     (entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      entry_q <= draining_tag_q;
    end

    assign ack_entry[index] = entry_q;
  end

  // A walker reset drops the pending acknowledgements, because the IOMMU
  // sends every unacknowledged invalidation again.
  always_ff @(posedge clk) begin
    if (cache_clear) begin
      draining_q          <= 1'b0;
      ack_write_pointer_q <= 1'b0;
      ack_read_pointer_q  <= 1'b0;
      ack_count_q         <= 2'd0;
    end
    else begin
      draining_q          <= invalidate_start | (draining_q & ~drained);
      ack_write_pointer_q <= ack_write_pointer_q ^ drained;
      ack_read_pointer_q  <= ack_read_pointer_q ^ ack_pop;
      ack_count_q         <= ack_count_q + {1'b0, drained} - {1'b0, ack_pop};
    end
  end

  assign ack_valid = ack_count_q != 2'd0;
  assign ack_tag   = ack_entry[ack_read_pointer_q];

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert (!((compare_lookup_q || compare_invalidate_q) && ((match & (match - 1'b1)) != '0)))
        else $error("ibr_xlate: more than one way hits in set %0d", compare_set_q);
      assert (!(lookup_hit && hit_count == 2'(HIT_DEPTH)))
        else $error("ibr_xlate: hit queue overflow");
      assert (!(return_valid_q && count_q[return_epoch_q] == 10'd0))
        else $error("ibr_xlate: return with its epoch count at zero");
    end
  end

endmodule
