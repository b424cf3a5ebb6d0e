// ==========================================================================
// fakeram_32x46.sv
// Behavioural model of the 32x46 SRAM macro
// ==========================================================================

module fakeram_32x46 (
  input  logic           clk,
  input  logic           ce_in,
  input  logic           we_in,
  input  logic [4:0]     addr_in,
  input  logic [45:0]    wd_in,
  output logic [45:0]    rd_out
);

  logic [45:0] memory [0:31];

  // Read returns the old word, also on a write. Any unknown control
  // corrupts the whole array, and a cycle without ce_in leaves rd_out
  // unknown so that a stale read shows up in simulation.
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (int index = 0; index < 32; index++) begin
          memory[index] <= 'x;
        end
        rd_out <= 'x;
      end
      else begin
        rd_out <= memory[addr_in];
        if (we_in) begin
          memory[addr_in] <= wd_in;
        end
      end
    end
    else if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end
    else begin
      for (int index = 0; index < 32; index++) begin
        memory[index] <= 'x;
      end
      rd_out <= 'x;
    end
  end

endmodule
