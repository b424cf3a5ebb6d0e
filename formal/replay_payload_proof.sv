// ==========================================================================
// replay_payload_proof.sv
// Proof harness of mutant 20 in the replay queue
// ==========================================================================

module replay_payload_proof
  import ibr_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_reset,
  input  logic                  walker_reset_core,
  input  logic                  scan_en,
  input  logic                  probe_miss,
  input  logic                  probe_fault,
  input  logic                  probe_invalidate,
  input  logic [SLOT_WIDTH-1:0] probe_slot,
  input  logic [ID_WIDTH-1:0]   probe_req,
  input  logic [RID_WIDTH-1:0]  probe_rid,
  input  logic [63:6]           probe_iova,
  input  logic                  probe_report,
  input  logic                  message_valid,
  input  logic                  message_fill,
  input  logic [WALK_WIDTH-1:0] message_walk,
  input  logic                  message_fault,
  input  logic                  message_read,
  input  logic [51:12]          message_pa,
  input  logic                  rpl_ready,
  input  logic                  acc_valid,
  input  logic [ID_WIDTH-1:0]   acc_id,
  input  logic                  walk_ready,
  input  logic                  fault_ready
);

  ibr_replay dut (
    .clk, .core_reset, .walker_reset_core, .scan_en,
    .probe_miss, .probe_fault, .probe_invalidate, .probe_slot, .probe_req, .probe_rid,
    .probe_iova, .probe_report,
    .message_valid, .message_fill, .message_walk, .message_fault, .message_read, .message_pa,
    .rpl_ready, .acc_valid, .acc_id, .walk_ready, .fault_ready
  );

  // --------------------------------------------------------------------------
  // Unmutated payload macro
  // --------------------------------------------------------------------------
  logic [45:0] intact [NUM_PARKED];
  logic [45:0] intact_read;

  // The macro leaves its read word unknown after a cycle without chip
  // enable, so both models return a free word then.
  (* anyseq *) logic [45:0] idle_word;

  always_ff @(posedge clk) begin
    if (dut.park | dut.read_go) begin
      intact_read <= intact[dut.payload_address];
      if (dut.park) begin
        intact[dut.payload_address] <= dut.payload_write[45:0];
      end
    end
    else begin
      intact_read <= idle_word;
    end
  end

  // --------------------------------------------------------------------------
  // Properties
  // --------------------------------------------------------------------------
  logic reset_seen_q = 1'b0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      reset_seen_q <= 1'b1;
    end
  end

`ifdef WHOLE_ARRAY
  // Bad case. Both arrays are assumed equal until the first cycle after a
  // reset, so that a write made before it does not count. From then on every
  // entry must stay equal, which the mutant's write on a read breaks.
  logic settled_q = 1'b0;

  always_ff @(posedge clk) begin
    if (reset_seen_q && !core_reset) begin
      settled_q <= 1'b1;
    end
  end

  always_comb begin
    for (int index = 0; index < NUM_PARKED; index++) begin
      if (!settled_q) begin
        assume (dut.u_payload0.u_ram.memory[index] == intact[index]);
      end
      else begin
        assert (dut.u_payload0.u_ram.memory[index] == intact[index]);
      end
    end
  end
`else
  always_comb begin
    if (reset_seen_q) begin
      for (int index = 0; index < NUM_PARKED; index++) begin
        assert (!dut.entry_valid_q[index] || dut.u_payload0.u_ram.memory[index] == intact[index]);
      end
      assert (!dut.data_valid_q || dut.payload_read[45:0] == intact_read);
      assert (!dut.read_valid_q || dut.entry_valid_q[dut.read_index_q]);
    end
  end
`endif

endmodule
