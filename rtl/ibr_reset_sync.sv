// ==========================================================================
// ibr_reset_sync.sv
// Reset synchronizer with synchronous assertion
// ==========================================================================

module ibr_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic scan_mode,
  output logic rst
);

  logic [1:0] release_q;
  logic       release_n;
  logic [1:0] reset_q;

  // Release synchronizer, the only asynchronous reset in the block
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      release_q <= 2'b00;
    end
    else begin
      release_q <= {release_q[0], 1'b1};
    end
  end

  // Scan bypass
  assign release_n = scan_mode ? arst_n : release_q[1];

  // Two plain flops make the assertion synchronous as well, so that a reset
  // reaching the synchronous-reset logic mid-cycle never splits one edge.
  always_ff @(posedge clk) begin
    reset_q <= {reset_q[0], ~release_n};
  end

  assign rst = reset_q[1];

endmodule
