// ==========================================================================
// fakeram_32x46.sv
// Proof model of the 32x46 SRAM macro
// ==========================================================================

module fakeram_32x46 (
  input  logic           clk,
  input  logic           ce_in,
  input  logic           we_in,
  input  logic [4:0]     addr_in,
  input  logic [45:0]    wd_in,
  output logic [45:0]    rd_out
);

  logic [45:0] memory [32];

  // Read returns the old word, also on a write. The simulation model makes
  // the word unknown after a cycle without ce_in, so it is free here.
  (* anyseq *) logic [45:0] idle_word;

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
    else begin
      rd_out <= idle_word;
    end
  end

endmodule
