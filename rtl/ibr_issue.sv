// ==========================================================================
// ibr_issue.sv
// Fabric read issue with replay priority
// ==========================================================================

module ibr_issue
  import ibr_pkg::*;
(
  input  logic                     clk,
  input  logic                     core_reset,
  input  logic                     scan_en,

  // Released replays
  input  logic                     rpl_valid,
  output logic                     rpl_ready,
  input  logic [SLOT_WIDTH-1:0]    rpl_slot,
  input  logic [51:6]              rpl_addr,

  // Translated hits
  input  logic                     hit_valid,
  output logic                     hit_ready,
  input  logic [SLOT_WIDTH-1:0]    hit_slot,
  input  logic [51:6]              hit_addr,

  // Fabric line reads
  output logic                     fab_req_valid,
  input  logic                     fab_req_ready,
  output logic [51:6]              fab_req_addr,
  output logic [SLOT_WIDTH-1:0]    fab_req_slot
);

  typedef struct packed {
    logic [51:6]           address;
    logic [SLOT_WIDTH-1:0] slot;
  } read_t;

  // --------------------------------------------------------------------------
  // Ready input register
  // --------------------------------------------------------------------------
  logic fabric_ready_q;

  always_ff @(posedge clk) begin
    fabric_ready_q <= fab_req_ready;
  end

  // --------------------------------------------------------------------------
  // Arbitration
  // --------------------------------------------------------------------------
  logic  accept_ready_q;
  logic  incoming_valid;
  read_t incoming;

  assign rpl_ready = accept_ready_q;
  assign hit_ready = accept_ready_q & ~rpl_valid;

  assign incoming_valid = accept_ready_q & (rpl_valid | hit_valid);
  assign incoming       = rpl_valid ? read_t'{rpl_addr, rpl_slot} : read_t'{hit_addr, hit_slot};

  // --------------------------------------------------------------------------
  // Issue buffer
  // --------------------------------------------------------------------------
  read_t      buffer [2];
  logic [1:0] buffer_gclk;
  logic       write_pointer_q;
  logic       read_pointer_q;
  logic [1:0] count_q;
  logic [1:0] count_next;
  logic       send;
  logic       push;
  logic       pop;
  read_t      outgoing;

  // A beat goes out only when ready was high two cycles before
  assign send     = fabric_ready_q & ((count_q != 2'd0) | incoming_valid);
  assign outgoing = (count_q != 2'd0) ? buffer[read_pointer_q] : incoming;

  assign pop        = send & (count_q != 2'd0);
  assign push       = incoming_valid & ~(send & (count_q == 2'd0));
  assign count_next = count_q + {1'b0, push} - {1'b0, pop};

  for (genvar index = 0; index < 2; index++) begin : g_buffer
    ibr_clock_gate u_gate (
      .clk      (clk),
      .enable   (push & (write_pointer_q == 1'(index))),
      .force_on (core_reset),
      .scan_en  (scan_en),
      .gclk     (buffer_gclk[index])
    );

    read_t entry_q;

    always_ff @(posedge buffer_gclk[index]) begin
      entry_q <= incoming;
    end

    assign buffer[index] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_pointer_q <= 1'b0;
      read_pointer_q  <= 1'b0;
      count_q         <= 2'd0;
      accept_ready_q  <= 1'b0;
    end
    else begin
      write_pointer_q <= write_pointer_q ^ push;
      read_pointer_q  <= read_pointer_q ^ pop;
      count_q         <= count_next;
      accept_ready_q  <= count_next <= 2'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------
  logic output_gclk;

  ibr_clock_gate u_output_gate (
    .clk      (clk),
    .enable   (send),
    .force_on (core_reset),
    .scan_en  (scan_en),
    .gclk     (output_gclk)
  );

  always_ff @(posedge output_gclk) begin
    fab_req_addr <= outgoing.address;
    fab_req_slot <= outgoing.slot;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      fab_req_valid <= 1'b0;
    end
    else begin
      fab_req_valid <= send;
    end
  end

endmodule
