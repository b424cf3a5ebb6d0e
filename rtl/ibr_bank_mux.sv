// ==========================================================================
// ibr_bank_mux.sv
// Gather bank mux and line register
// ==========================================================================

module ibr_bank_mux (
  input  logic              clk,
  input  logic              core_reset,
  input  logic              scan_en,
  input  logic              load,
  input  logic [2:0]        select,
  input  logic [7:0][511:0] bank_data,
  output logic [511:0]      line
);

  // One 4:1 mux in each channel, banks 0 to 3 and 4 to 7
  logic [511:0] channel_low;
  logic [511:0] channel_high;

  always_comb begin
    case (select[1:0])
      2'd0:    channel_low = bank_data[0];
      2'd1:    channel_low = bank_data[1];
      2'd2:    channel_low = bank_data[2];
      default: channel_low = bank_data[3];
    endcase
    case (select[1:0])
      2'd0:    channel_high = bank_data[4];
      2'd1:    channel_high = bank_data[5];
      2'd2:    channel_high = bank_data[6];
      default: channel_high = bank_data[7];
    endcase
  end

  // 2:1 stage into the line register
  logic line_gclk;

  ibr_clock_gate u_gate (
    .clk      (clk),
    .enable   (load),
    .force_on (core_reset),
    .scan_en  (scan_en),
    .gclk     (line_gclk)
  );

  always_ff @(posedge line_gclk) begin
    line <= select[2] ? channel_high : channel_low;
  end

endmodule
