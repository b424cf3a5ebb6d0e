// ==========================================================================
// ibr_clock_gate.sv
// Clock gate wrapper around the kit's ICG cell
// ==========================================================================

module ibr_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic force_on,
  input  logic scan_en,
  output logic gclk
);

  // The domain's reset forces the clock on, so every gated flop sees it.
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable | force_on),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
