// ==========================================================================
// ibr_tracker.sv
// Request ID and slot ring allocation
// ==========================================================================

module ibr_tracker
  import ibr_pkg::*;
(
  input  logic                   clk,
  input  logic                   core_reset,
  input  logic                   scan_en,

  // Allocation
  input  logic                   alloc_req,
  input  logic [LINES_WIDTH-1:0] alloc_lines,
  output logic                   alloc_ok,
  output logic [ID_WIDTH-1:0]    alloc_id,
  output logic [SLOT_WIDTH-1:0]  alloc_base,
  input  logic                   alloc_take,

  // Fragment slots
  output logic                   slot_room,
  input  logic                   slot_take,

  // Releases
  input  logic                   slot_free,
  input  logic                   id_free_valid,
  input  logic [ID_WIDTH-1:0]    id_free_id
);

  // --------------------------------------------------------------------------
  // Request IDs
  // --------------------------------------------------------------------------
  // An allocation is written one cycle late, from registers, and the search
  // in that cycle masks the taken ID itself.
  logic [NUM_REQ-1:0]  busy_q;
  logic                busy_gclk;
  logic                taken_q;
  logic [ID_WIDTH-1:0] taken_id_q;
  logic [NUM_REQ-1:0]  unavailable;
  logic [ID_WIDTH-1:0] first_free;
  logic                any_free;
  logic [ID_WIDTH-1:0] next_id_q;
  logic                id_ready_q;

  always_ff @(posedge clk) begin
    taken_id_q <= alloc_id;
    if (core_reset) begin
      taken_q <= 1'b0;
    end
    else begin
      taken_q <= alloc_take;
    end
  end

  ibr_clock_gate u_busy_gate (
    .clk      (clk),
    .enable   (taken_q | id_free_valid),
    .force_on (core_reset),
    .scan_en  (scan_en),
    .gclk     (busy_gclk)
  );

  always_ff @(posedge busy_gclk) begin
    for (int index = 0; index < NUM_REQ; index++) begin
      if (core_reset) begin
        busy_q[index] <= 1'b0;
      end
      else if (taken_q && taken_id_q == ID_WIDTH'(index)) begin
        busy_q[index] <= 1'b1;
      end
      else if (id_free_valid && id_free_id == ID_WIDTH'(index)) begin
        busy_q[index] <= 1'b0;
      end
    end
  end

  // Lowest free ID
  always_comb begin
    for (int index = 0; index < NUM_REQ; index++) begin
      unavailable[index] = busy_q[index] | (taken_q && taken_id_q == ID_WIDTH'(index));
    end
    first_free = '0;
    any_free   = 1'b0;
    for (int index = NUM_REQ - 1; index >= 0; index--) begin
      if (!unavailable[index]) begin
        first_free = ID_WIDTH'(index);
        any_free   = 1'b1;
      end
    end
  end

  // The search is registered, so no request is accepted in the cycle after
  // another. The header store needs that spare cycle for its read anyway.
  always_ff @(posedge clk) begin
    next_id_q <= first_free;
    if (core_reset) begin
      id_ready_q <= 1'b0;
    end
    else begin
      id_ready_q <= any_free;
    end
  end

  // --------------------------------------------------------------------------
  // Slot ring
  // --------------------------------------------------------------------------
  // A request's base is the tail at acceptance, and the tail moves past all
  // of its lines one cycle later. The free count drops by one for each
  // fragment handed to translation, so a read is accepted on its ID alone
  // and each fragment waits only for its own slot.
  logic [LINES_WIDTH-1:0]      taken_lines_q;
  logic [SLOT_WIDTH-1:0]       tail_q;
  logic [SLOT_COUNT_WIDTH-1:0] free_slots_q;
  logic                        handed_q;
  logic                        ring_gclk;

  always_ff @(posedge clk) begin
    taken_lines_q <= alloc_lines;
    if (core_reset) begin
      handed_q <= 1'b0;
    end
    else begin
      handed_q <= slot_take;
    end
  end

  ibr_clock_gate u_ring_gate (
    .clk      (clk),
    .enable   (taken_q | handed_q | slot_free),
    .force_on (core_reset),
    .scan_en  (scan_en),
    .gclk     (ring_gclk)
  );

  always_ff @(posedge ring_gclk) begin
    if (core_reset) begin
      tail_q       <= '0;
      free_slots_q <= SLOT_COUNT_WIDTH'(NUM_SLOTS);
    end
    else begin
      if (taken_q) begin
        tail_q <= tail_q + SLOT_WIDTH'(taken_lines_q);
      end
      free_slots_q <= free_slots_q
                    - SLOT_COUNT_WIDTH'(handed_q)
                    + SLOT_COUNT_WIDTH'(slot_free);
    end
  end

  // The count takes a handed fragment one cycle late, so a count of one with
  // a fragment in flight is no room. Room is decoded from registers alone
  // because it gates frag_valid, so a released slot counts a cycle later.
  assign slot_room = (free_slots_q != '0)
                   & ~(handed_q & (free_slots_q == SLOT_COUNT_WIDTH'(1)));

  // --------------------------------------------------------------------------
  // Allocation
  // --------------------------------------------------------------------------
  assign alloc_ok   = alloc_req & id_ready_q & ~taken_q;
  assign alloc_id   = next_id_q;
  assign alloc_base = tail_q;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert (!(alloc_take && !alloc_ok))
        else $error("ibr_tracker: allocation taken without alloc_ok");
      assert (!(id_free_valid && !unavailable[id_free_id]))
        else $error("ibr_tracker: release of free request ID %0d", id_free_id);
      assert (!(slot_take && !slot_room))
        else $error("ibr_tracker: fragment handed with no free slot");
      assert (!(slot_free && !handed_q && free_slots_q == SLOT_COUNT_WIDTH'(NUM_SLOTS)))
        else $error("ibr_tracker: slot released with the ring empty");
    end
  end

endmodule
