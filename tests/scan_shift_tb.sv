// ==========================================================================
// scan_shift_tb.sv
// Shift of a pattern through every scan chain
// ==========================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  import scan_shift_chains::*;

  localparam real PERIOD      = 10.0;
  localparam int  EXTRA_SHIFT = 64;

  // ========================================================================
  // Tester clocks, both domains in phase
  // ========================================================================

  logic clock = 1'b0;

  always #(PERIOD / 2.0) clock = ~clock;

  // ========================================================================
  // Block in shift mode
  // ========================================================================

  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  breccia_ibr dut (
    .core_clk       (clock),
    .core_rst_n     (1'b1),
    .walker_clk     (clock),
    .walker_rst_n   (1'b1),
    .pcie_hdr_valid (1'b0),
    .pcie_hdr_ready (),
    .pcie_hdr_data  (128'd0),
    .pcie_cpl_valid (),
    .pcie_cpl_ready (1'b1),
    .pcie_cpl_sop   (),
    .pcie_cpl_eop   (),
    .pcie_cpl_hdr   (),
    .pcie_cpl_data  (),
    .pcie_cpl_dw_en (),
    .fab_req_valid  (),
    .fab_req_ready  (1'b1),
    .fab_req_addr   (),
    .fab_req_slot   (),
    .fab_rsp_valid  (1'b0),
    .fab_rsp_slot   (9'd0),
    .fab_rsp_data   (512'd0),
    .fab_rsp_err    (1'b0),
    .fab_rsp_credit (),
    .wlk_req_valid  (),
    .wlk_req_ready  (1'b1),
    .wlk_req_data   (),
    .wlk_req_last   (),
    .wlk_rsp_valid  (1'b0),
    .wlk_rsp_ready  (),
    .wlk_rsp_data   (32'd0),
    .wlk_rsp_last   (1'b0),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ========================================================================
  // Pattern
  // ========================================================================

  // Each chain gets its own 16-bit maximal-length sequence, so that a
  // chain swapped with another or shorter by one flop shows as a mismatch.
  logic [15:0] sequence_state [CHAINS];

  function automatic logic next_bit(int chain);
    logic [15:0] state;
    state = sequence_state[chain];
    sequence_state[chain] = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
    return state[0];
  endfunction

  int max_length;
  int shift_cycles;

  // ========================================================================
  // Shift and compare
  // ========================================================================

  // The bit applied before rising edge t leaves the chain of length L after
  // edge t + L - 1, so it is compared on the falling edge after that one.
  int first_mismatch [CHAINS];
  int checked        [CHAINS];
  logic [CHAINS-1:0] history [$];

  initial begin
    foreach (first_mismatch[c]) first_mismatch[c] = -1;
    foreach (sequence_state[c]) sequence_state[c] = 16'hACE1 ^ 16'(c * 16'h1357);
    max_length = 0;
    foreach (LENGTH[c]) max_length = (LENGTH[c] > max_length) ? LENGTH[c] : max_length;
    shift_cycles = max_length + EXTRA_SHIFT;

    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      logic [CHAINS-1:0] applied;
      for (int c = 0; c < CHAINS; c++) begin
        applied[c] = next_bit(c);
        scan_in[IN_PORT[c]] = applied[c];
      end
      history.push_back(applied);
      @(posedge clock);
      @(negedge clock);
      for (int c = 0; c < CHAINS; c++) begin
        if (cycle >= LENGTH[c] - 1) begin
          logic expected;
          expected = history[cycle - LENGTH[c] + 1][c] ^ logic'(INVERTED[c]);
          checked[c]++;
          if (scan_out[OUT_PORT[c]] !== expected && first_mismatch[c] < 0) begin
            first_mismatch[c] = cycle;
          end
        end
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      if (first_mismatch[c] < 0) begin
        $display("SCAN_SHIFT PASS chain %0d scan_in[%0d] to scan_out[%0d], %0d flops, %0d bits compared",
                 c, IN_PORT[c], OUT_PORT[c], LENGTH[c], checked[c]);
      end
      else begin
        $display("SCAN_SHIFT FAIL chain %0d scan_in[%0d] to scan_out[%0d], %0d flops, first mismatch at shift cycle %0d",
                 c, IN_PORT[c], OUT_PORT[c], LENGTH[c], first_mismatch[c]);
      end
    end
    $display("SCAN_SHIFT END %0d shift cycles", shift_cycles);
    foreach (first_mismatch[c]) begin
      if (first_mismatch[c] >= 0) $error("chain %0d failed", c);
    end
    $finish;
  end

endmodule
