// ==========================================================================
// ibr_replay.sv
// Replay queue, walk table and fault records
// ==========================================================================

module ibr_replay
  import ibr_pkg::*;
(
  input  logic                      clk,
  input  logic                      core_reset,
  input  logic                      walker_reset_core,
  input  logic                      scan_en,

  // Misses, faults and invalidations from the lookup pipeline
  input  logic                      probe_miss,
  input  logic                      probe_fault,
  input  logic                      probe_invalidate,
  input  logic [SLOT_WIDTH-1:0]     probe_slot,
  input  logic [ID_WIDTH-1:0]       probe_req,
  input  logic [RID_WIDTH-1:0]      probe_rid,
  input  logic [63:6]               probe_iova,
  input  logic                      probe_report,

  // Occupancy
  output logic [PARKED_WIDTH:0]     parked_count,
  output logic [WALK_WIDTH:0]       walk_count,

  // Fill to the translation cache
  output logic                      fill_request,
  output logic                      fill_cache,
  output logic [RID_WIDTH-1:0]      fill_rid,
  output logic [63:12]              fill_page,
  output logic [51:12]              fill_pa,
  output logic                      fill_read,
  output logic                      fill_busy,

  // Fill at the head of the walker messages
  input  logic                      message_valid,
  input  logic                      message_fill,
  input  logic [WALK_WIDTH-1:0]     message_walk,
  input  logic                      message_fault,
  input  logic                      message_read,
  input  logic [51:12]              message_pa,
  output logic                      fill_take,

  // Released replays
  output logic                      rpl_valid,
  input  logic                      rpl_ready,
  output logic [SLOT_WIDTH-1:0]     rpl_slot,
  output logic [51:6]               rpl_addr,

  // Faulted fragments
  output logic                      flt_valid,
  output logic [SLOT_WIDTH-1:0]     flt_slot,

  // Acceptance event
  input  logic                      acc_valid,
  input  logic [ID_WIDTH-1:0]       acc_id,

  // Walk requests
  output logic                      walk_valid,
  input  logic                      walk_ready,
  output logic [WALK_WIDTH-1:0]     walk_id,
  output logic [RID_WIDTH-1:0]      walk_rid,
  output logic [63:12]              walk_page,

  // Fault records
  output logic                      fault_valid,
  input  logic                      fault_ready,
  output logic [RID_WIDTH-1:0]      fault_rid,
  output logic [63:12]              fault_page
);

  localparam int REPLAY_DEPTH = 2;

  typedef struct packed {
    logic [1:0]            unused;
    logic                  report;
    logic [ID_WIDTH-1:0]   req;
    logic [SLOT_WIDTH-1:0] slot;
    logic [RID_WIDTH-1:0]  rid;
    logic [63:6]           iova;
  } payload_t;

  typedef struct packed {
    logic [SLOT_WIDTH-1:0] slot;
    logic [51:6]           address;
  } replay_t;

  typedef struct packed {
    logic [RID_WIDTH-1:0]  rid;
    logic [63:12]          page;
  } record_t;

  logic link_reset;

  assign link_reset = core_reset | walker_reset_core;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  logic [NUM_PARKED-1:0]   entry_valid_q;
  logic [NUM_PARKED-1:0]   entry_fault_q;
  logic [NUM_PARKED-1:0]   entry_report_q;
  logic [WALK_WIDTH-1:0]   entry_walk_q [NUM_PARKED];
  logic [63:0]             reported_q;

  logic [NUM_WALKS-1:0]    walk_busy_q;
  logic [NUM_WALKS-1:0]    walk_sent_q;
  logic [NUM_WALKS-1:0]    walk_stale_q;
  logic [NUM_WALKS-1:0]    walk_filled_q;
  logic [RID_WIDTH-1:0]    walk_rid_q  [NUM_WALKS];
  logic [63:12]            walk_page_q [NUM_WALKS];
  logic [51:12]            walk_pa_q   [NUM_WALKS];

  logic [WALK_WIDTH-1:0]   fill_walk_q;
  logic [51:12]            fill_pa_q;
  logic                    fill_read_q;
  logic                    fill_fault_q;
  logic [1:0]              linger_q;
  logic [1:0]              key_hold_q;
  logic [NUM_WALKS-1:0]    lingering;

  logic                    read_valid_q;
  logic [PARKED_WIDTH-1:0] read_index_q;
  logic                    read_fault_q;
  logic                    read_report_q;
  logic                    data_valid_q;
  logic [WALK_WIDTH-1:0]   data_walk_q;
  logic                    data_fault_q;
  logic                    data_report_q;

  logic [1:0]              replay_count_q;
  logic                    record_full_q;

  logic [PARKED_WIDTH-1:0] free_index_q;

  assign lingering = (linger_q != 2'd0) ? (NUM_WALKS'(1) << fill_walk_q) : '0;

  // --------------------------------------------------------------------------
  // Fill message
  // --------------------------------------------------------------------------
  // A fill is taken as soon as the cache has finished the one before, and
  // its walk keeps its page until the last fragment has been released. A
  // fill without read permission turns its fragments into faults at once.
  logic fill_step;
  logic outstanding;
  logic fill_stale;
  logic fill_accept;
  logic message_faulted;

  assign fill_step       = fill_request | (key_hold_q != 2'd0);
  assign fill_take       = message_valid & message_fill & ~fill_step;
  assign outstanding     = walk_busy_q[message_walk] & walk_sent_q[message_walk] & ~walk_filled_q[message_walk];
  assign fill_stale      = fill_take & outstanding & walk_stale_q[message_walk];
  assign fill_accept     = fill_take & outstanding & ~walk_stale_q[message_walk];
  assign message_faulted = message_fault | ~message_read;

  logic fill_gclk;

  ibr_clock_gate u_fill_gate (
    .clk      (clk),
    .enable   (fill_accept),
    .force_on (core_reset),
    .scan_en  (scan_en),
    .gclk     (fill_gclk)
  );

  always_ff @(posedge fill_gclk) begin
    fill_walk_q  <= message_walk;
    fill_pa_q    <= message_pa;
    fill_read_q  <= message_read;
    fill_fault_q <= message_fault;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      linger_q     <= 2'd0;
      fill_request <= 1'b0;
      key_hold_q   <= 2'd0;
    end
    else begin
      fill_request <= fill_accept;
      key_hold_q   <= {key_hold_q[0], fill_request};
      if (fill_accept) begin
        linger_q <= 2'd2;
      end
      else if (linger_q != 2'd0) begin
        linger_q <= linger_q - 2'd1;
      end
    end
  end

  assign fill_cache = ~fill_fault_q;
  assign fill_read  = fill_read_q;
  assign fill_pa    = fill_pa_q;

  // --------------------------------------------------------------------------
  // Walk match
  // --------------------------------------------------------------------------
  // A filled walk stays visible for two cycles, which covers every lookup
  // that read the tags before the fill was written.
  logic [NUM_WALKS-1:0]  visible;
  logic [NUM_WALKS-1:0]  match;
  logic                  join_walk;
  logic [WALK_WIDTH-1:0] joined_walk;
  logic [WALK_WIDTH-1:0] free_walk;
  logic                  park;
  logic                  allocate;
  logic [WALK_WIDTH-1:0] park_walk;
  logic                  park_fault;
  logic [NUM_WALKS-1:0]  stale_mark;

  assign visible = walk_busy_q & (~walk_filled_q | lingering);

  always_comb begin
    joined_walk = '0;
    for (int index = 0; index < NUM_WALKS; index++) begin
      match[index] = visible[index]
                   & (walk_rid_q[index] == probe_rid)
                   & (walk_page_q[index] == probe_iova[63:12]);
      joined_walk  = joined_walk | ({WALK_WIDTH{match[index]}} & WALK_WIDTH'(index));
    end
  end

  always_comb begin
    free_walk = '0;
    for (int index = NUM_WALKS - 1; index >= 0; index--) begin
      if (!walk_busy_q[index]) begin
        free_walk = WALK_WIDTH'(index);
      end
    end
  end

  // A miss that joins a faulting fill, in its cycle or while it lingers,
  // is parked as a fault.
  assign join_walk  = |match;
  assign park       = probe_miss | probe_fault;
  assign allocate   = probe_miss & ~join_walk;
  assign park_walk  = join_walk ? joined_walk : free_walk;
  assign park_fault = probe_fault
                    | (join_walk & fill_accept & message_faulted & (joined_walk == message_walk))
                    | (join_walk & (|(match & lingering)) & (fill_fault_q | ~fill_read_q));
  assign stale_mark = {NUM_WALKS{probe_invalidate}} & match & walk_sent_q & ~walk_filled_q;

  // --------------------------------------------------------------------------
  // Release selection
  // --------------------------------------------------------------------------
  logic [NUM_PARKED-1:0]   member;
  logic [NUM_PARKED-1:0]   picked;
  logic [NUM_PARKED-1:0]   fault_candidates;
  logic [NUM_PARKED-1:0]   replay_candidates;
  logic [PARKED_WIDTH-1:0] fault_index;
  logic [PARKED_WIDTH-1:0] replay_index;
  logic                    pick_fault;
  logic                    pick_replay;
  logic [1:0]              records_in_flight;
  logic [1:0]              replays_in_flight;
  logic                    record_room;
  logic                    replay_room;
  logic                    replay_pop;
  logic                    read_go;
  logic                    pick;
  logic [PARKED_WIDTH-1:0] pick_index;

  always_comb begin
    for (int index = 0; index < NUM_PARKED; index++) begin
      member[index] = entry_valid_q[index] & ~entry_fault_q[index] & walk_filled_q[entry_walk_q[index]];
    end
  end

  assign records_in_flight = {1'b0, read_valid_q & read_fault_q & read_report_q}
                           + {1'b0, data_valid_q & data_fault_q & data_report_q};
  assign replays_in_flight = {1'b0, read_valid_q & ~read_fault_q}
                           + {1'b0, data_valid_q & ~data_fault_q};

  assign replay_pop  = rpl_valid & rpl_ready;
  assign record_room = ~record_full_q & (records_in_flight == 2'd0);
  assign replay_room = ({1'b0, replay_count_q} + {1'b0, replays_in_flight})
                     < (3'(REPLAY_DEPTH) + {2'd0, replay_pop});

  // Faults and replays are found apart, so the late room of the replay
  // output only chooses between the two.
  assign picked            = read_valid_q ? (NUM_PARKED'(1) << read_index_q) : '0;
  assign fault_candidates  = entry_valid_q & entry_fault_q & (~entry_report_q | {NUM_PARKED{record_room}}) & ~picked;
  assign replay_candidates = member & ~picked;

  always_comb begin
    fault_index  = '0;
    replay_index = '0;
    for (int index = NUM_PARKED - 1; index >= 0; index--) begin
      if (fault_candidates[index]) begin
        fault_index = PARKED_WIDTH'(index);
      end
      if (replay_candidates[index]) begin
        replay_index = PARKED_WIDTH'(index);
      end
    end
  end

  // The payload port serves parking first, so a read waits a cycle.
  assign read_go     = read_valid_q & ~park;
  assign pick_fault  = |fault_candidates;
  assign pick_replay = ~pick_fault & (|replay_candidates) & replay_room;
  assign pick        = (~read_valid_q | read_go) & (pick_fault | pick_replay);
  assign pick_index  = pick_fault ? fault_index : replay_index;

  always_ff @(posedge clk) begin
    if (pick) begin
      read_index_q  <= pick_index;
      read_fault_q  <= pick_fault;
      read_report_q <= pick_fault & entry_report_q[fault_index];
    end
    if (read_go) begin
      data_walk_q   <= entry_walk_q[read_index_q];
      data_fault_q  <= read_fault_q;
      data_report_q <= read_report_q;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_valid_q <= 1'b0;
      data_valid_q <= 1'b0;
    end
    else begin
      read_valid_q <= pick | (read_valid_q & ~read_go);
      data_valid_q <= read_go;
    end
  end

  // --------------------------------------------------------------------------
  // Walk release
  // --------------------------------------------------------------------------
  // A filled walk is freed once it no longer lingers and none of its
  // fragments waits. An entry in the read stage is still valid, and the
  // data stage reads the page before a new fill can replace it.
  logic [NUM_WALKS-1:0] in_use;
  logic [NUM_WALKS-1:0] done;

  always_comb begin
    for (int walk = 0; walk < NUM_WALKS; walk++) begin
      in_use[walk] = 1'b0;
      for (int index = 0; index < NUM_PARKED; index++) begin
        in_use[walk] = in_use[walk]
                     | (entry_valid_q[index] & ~entry_fault_q[index] & (entry_walk_q[index] == WALK_WIDTH'(walk)));
      end
    end
  end

  assign done = walk_filled_q & ~lingering & ~in_use;

  // --------------------------------------------------------------------------
  // Entry state
  // --------------------------------------------------------------------------
  logic [NUM_PARKED-1:0] entry_valid_next;
  logic [NUM_PARKED-1:0] parked_onehot;
  logic [NUM_PARKED-1:0] read_onehot;
  logic [NUM_PARKED-1:0] converted;

  assign parked_onehot    = park ? (NUM_PARKED'(1) << free_index_q) : '0;
  assign read_onehot      = read_go ? (NUM_PARKED'(1) << read_index_q) : '0;
  assign entry_valid_next = (entry_valid_q | parked_onehot) & ~read_onehot;

  always_comb begin
    for (int index = 0; index < NUM_PARKED; index++) begin
      converted[index] = fill_accept & message_faulted & entry_valid_q[index]
                       & (entry_walk_q[index] == message_walk);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      entry_valid_q <= '0;
    end
    else begin
      entry_valid_q <= entry_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < NUM_PARKED; index++) begin
      if (parked_onehot[index]) begin
        entry_fault_q[index]  <= park_fault;
        entry_report_q[index] <= probe_report & ~reported_q[probe_req];
        entry_walk_q[index]   <= park_walk;
      end
      else if (converted[index]) begin
        entry_fault_q[index] <= 1'b1;
      end
    end
  end

  // Registered find-first of the next free entry
  always_ff @(posedge clk) begin
    free_index_q <= '0;
    for (int index = NUM_PARKED - 1; index >= 0; index--) begin
      if (!entry_valid_next[index]) begin
        free_index_q <= PARKED_WIDTH'(index);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      parked_count <= '0;
    end
    else begin
      parked_count <= parked_count + {{PARKED_WIDTH{1'b0}}, park} - {{PARKED_WIDTH{1'b0}}, read_go};
    end
  end

  // --------------------------------------------------------------------------
  // Payload macros
  // --------------------------------------------------------------------------
  payload_t                payload_write;
  payload_t                payload_read;
  logic [PARKED_WIDTH-1:0] payload_address;

  assign payload_write   = '{unused: 2'd0, report: probe_report, req: probe_req, slot: probe_slot,
                             rid: probe_rid, iova: probe_iova};
  assign payload_address = park ? free_index_q : read_index_q;

  ibr_sram_32x46 u_payload0 (
    .clk   (clk),
    .ce    (park | read_go),
    .we    (park),
    .addr  (payload_address),
    .wdata (payload_write[45:0]),
    .rdata (payload_read[45:0])
  );

  ibr_sram_32x46 u_payload1 (
    .clk   (clk),
    .ce    (park | read_go),
    .we    (park),
    .addr  (payload_address),
    .wdata (payload_write[91:46]),
    .rdata (payload_read[91:46])
  );

  // --------------------------------------------------------------------------
  // Walk table
  // --------------------------------------------------------------------------
  // The translation cache reads the filled walk's key through the same
  // multiplexer as the walk requests, so no walk is sent while it does.
  logic [NUM_WALKS-1:0]  send_candidates;
  logic                  send;
  logic                  key_for_fill;
  logic [WALK_WIDTH-1:0] key_walk;

  assign send_candidates = walk_busy_q & ~walk_sent_q;
  assign key_for_fill    = fill_step;
  assign walk_valid      = (|send_candidates) & ~key_for_fill;
  assign send            = walk_valid & walk_ready;

  always_comb begin
    walk_id = '0;
    for (int index = NUM_WALKS - 1; index >= 0; index--) begin
      if (send_candidates[index]) begin
        walk_id = WALK_WIDTH'(index);
      end
    end
  end

  assign key_walk  = key_for_fill ? fill_walk_q : walk_id;
  assign walk_rid  = walk_rid_q[key_walk];
  assign walk_page = walk_page_q[key_walk];
  assign fill_rid  = walk_rid;
  assign fill_page = walk_page;

  for (genvar index = 0; index < NUM_WALKS; index++) begin : g_walk
    logic                 key_gclk;
    logic                 pa_gclk;
    logic [RID_WIDTH-1:0] rid_q;
    logic [63:12]         page_q;
    logic [51:12]         pa_q;

    ibr_clock_gate u_key_gate (
      .clk      (clk),
      .enable   (allocate & (free_walk == WALK_WIDTH'(index))),
      .force_on (core_reset),
      .scan_en  (scan_en),
      .gclk     (key_gclk)
    );

    ibr_clock_gate u_pa_gate (
      .clk      (clk),
      .enable   (fill_accept & (message_walk == WALK_WIDTH'(index))),
      .force_on (core_reset),
      .scan_en  (scan_en),
      .gclk     (pa_gclk)
    );

    always_ff @(posedge key_gclk) begin
      rid_q  <= probe_rid;
      page_q <= probe_iova[63:12];
    end

    always_ff @(posedge pa_gclk) begin
      pa_q <= message_pa;
    end

    assign walk_rid_q[index]  = rid_q;
    assign walk_page_q[index] = page_q;
    assign walk_pa_q[index]   = pa_q;
  end

  // After a walker reset every walk still waiting for its fill is sent
  // again, and the invalidations it saw are no longer pending.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      walk_busy_q   <= '0;
      walk_sent_q   <= '0;
      walk_stale_q  <= '0;
      walk_filled_q <= '0;
    end
    else begin
      for (int index = 0; index < NUM_WALKS; index++) begin
        if (allocate && free_walk == WALK_WIDTH'(index)) begin
          walk_busy_q[index]   <= 1'b1;
          walk_sent_q[index]   <= 1'b0;
          walk_stale_q[index]  <= 1'b0;
          walk_filled_q[index] <= 1'b0;
        end
        else begin
          if (done[index]) begin
            walk_busy_q[index]   <= 1'b0;
            walk_filled_q[index] <= 1'b0;
          end
          else if (fill_accept && message_walk == WALK_WIDTH'(index)) begin
            walk_filled_q[index] <= 1'b1;
          end
          if (walker_reset_core) begin
            walk_sent_q[index]  <= walk_sent_q[index] & walk_filled_q[index];
            walk_stale_q[index] <= 1'b0;
          end
          else if (fill_stale && message_walk == WALK_WIDTH'(index)) begin
            walk_sent_q[index]  <= 1'b0;
            walk_stale_q[index] <= 1'b0;
          end
          else begin
            if (send && walk_id == WALK_WIDTH'(index)) begin
              walk_sent_q[index] <= 1'b1;
            end
            if (stale_mark[index]) begin
              walk_stale_q[index] <= 1'b1;
            end
          end
        end
      end
    end
  end

  always_comb begin
    walk_count = '0;
    for (int index = 0; index < NUM_WALKS; index++) begin
      walk_count = walk_count + {{WALK_WIDTH{1'b0}}, walk_busy_q[index]};
    end
  end

  // --------------------------------------------------------------------------
  // Data stage
  // --------------------------------------------------------------------------
  logic           replay_push;
  logic           record_push;
  logic           reported_gclk;

  assign flt_valid   = data_valid_q & data_fault_q;
  assign flt_slot    = payload_read.slot;
  assign replay_push = data_valid_q & ~data_fault_q;
  assign record_push = flt_valid & payload_read.report & ~reported_q[payload_read.req];

  ibr_clock_gate u_reported_gate (
    .clk      (clk),
    .enable   (record_push | acc_valid),
    .force_on (core_reset),
    .scan_en  (scan_en),
    .gclk     (reported_gclk)
  );

  always_ff @(posedge reported_gclk) begin
    for (int index = 0; index < 64; index++) begin
      if (core_reset || (acc_valid && acc_id == ID_WIDTH'(index))) begin
        reported_q[index] <= 1'b0;
      end
      else if (record_push && payload_read.req == ID_WIDTH'(index)) begin
        reported_q[index] <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Replay queue output
  // --------------------------------------------------------------------------
  replay_t replay_entry [REPLAY_DEPTH];
  replay_t replay_incoming;
  logic    replay_write_pointer_q;
  logic    replay_read_pointer_q;

  assign replay_incoming = '{slot: payload_read.slot, address: {walk_pa_q[data_walk_q], payload_read.iova[11:6]}};

  for (genvar index = 0; index < REPLAY_DEPTH; index++) begin : g_replay
    logic    entry_gclk;
    replay_t entry_q;

    ibr_clock_gate u_gate (
      .clk      (clk),
      .enable   (replay_push & (replay_write_pointer_q == 1'(index))),
      .force_on (core_reset),
      .scan_en  (scan_en),
      .gclk     (entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      entry_q <= replay_incoming;
    end

    assign replay_entry[index] = entry_q;
  end

  assign rpl_valid = replay_count_q != 2'd0;
  assign rpl_slot  = replay_entry[replay_read_pointer_q].slot;
  assign rpl_addr  = replay_entry[replay_read_pointer_q].address;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      replay_write_pointer_q <= 1'b0;
      replay_read_pointer_q  <= 1'b0;
      replay_count_q         <= 2'd0;
    end
    else begin
      replay_write_pointer_q <= replay_write_pointer_q ^ replay_push;
      replay_read_pointer_q  <= replay_read_pointer_q ^ replay_pop;
      replay_count_q         <= replay_count_q + {1'b0, replay_push} - {1'b0, replay_pop};
    end
  end

  // Faults ahead of the issue unit carry no count, so only replays of a
  // fill keep an invalidation waiting.
  assign fill_busy = (|walk_filled_q) | (read_valid_q & ~read_fault_q) | (data_valid_q & ~data_fault_q) | rpl_valid;

  // --------------------------------------------------------------------------
  // Fault record queue
  // --------------------------------------------------------------------------
  // A record still held at either reset is lost, as the walker link loses
  // its messages then too.
  record_t record_q;
  logic    record_write;
  logic    record_pop;
  logic    record_gclk;

  assign record_write = record_push & ~link_reset;
  assign record_pop   = fault_valid & fault_ready;

  ibr_clock_gate u_record_gate (
    .clk      (clk),
    .enable   (record_write),
    .force_on (core_reset),
    .scan_en  (scan_en),
    .gclk     (record_gclk)
  );

  always_ff @(posedge record_gclk) begin
    record_q <= '{rid: payload_read.rid, page: payload_read.iova[63:12]};
  end

  assign fault_valid = record_full_q;
  assign fault_rid   = record_q.rid;
  assign fault_page  = record_q.page;

  always_ff @(posedge clk) begin
    if (link_reset) begin
      record_full_q <= 1'b0;
    end
    else begin
      record_full_q <= record_write | (record_full_q & ~record_pop);
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert (!(probe_miss && ((match & (match - 1'b1)) != '0)))
        else $error("ibr_replay: page matches more than one walk");
      assert (!(fill_accept && fill_stale))
        else $error("ibr_replay: fill both accepted and discarded");
      assert (!(park && entry_valid_q[free_index_q]))
        else $error("ibr_replay: replay queue overflow");
      assert (!(allocate && (&walk_busy_q)))
        else $error("ibr_replay: walk table overflow");
      assert (!(replay_push && replay_count_q == 2'(REPLAY_DEPTH)))
        else $error("ibr_replay: replay output overflow");
      assert (!(record_write && record_full_q))
        else $error("ibr_replay: fault record overflow");
    end
  end

endmodule
