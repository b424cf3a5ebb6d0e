// ==========================================================================
// ibr_flit_tx.sv
// Walker request flit packing
// ==========================================================================

module ibr_flit_tx (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // Messages from the crossing
  input  logic        message_valid,
  input  logic [73:0] message_data,
  output logic        message_pop,

  // Walker request link
  output logic        wlk_req_valid,
  input  logic        wlk_req_ready,
  output logic [31:0] wlk_req_data,
  output logic        wlk_req_last,

  // Link reset sent
  output logic        link_active
);

  localparam logic [2:0] TYPE_WALK       = 3'd1;
  localparam logic [2:0] TYPE_FAULT      = 3'd2;
  localparam logic [2:0] TYPE_LINK_RESET = 3'd7;

  // --------------------------------------------------------------------------
  // Message fields
  // --------------------------------------------------------------------------
  logic [2:0]  message_type;
  logic [2:0]  message_walk;
  logic [15:0] message_rid;
  logic [63:12] message_page;
  logic        three_flits;

  assign {message_type, message_walk, message_rid, message_page} = message_data;
  assign three_flits = (message_type == TYPE_WALK) | (message_type == TYPE_FAULT);

  // --------------------------------------------------------------------------
  // Ready input register
  // --------------------------------------------------------------------------
  logic ready_q;

  always_ff @(posedge clk) begin
    ready_q <= wlk_req_ready;
  end

  // --------------------------------------------------------------------------
  // Flit sequence
  // --------------------------------------------------------------------------
  // A flit goes out only when ready was high two cycles before.
  logic [1:0]  position_q;
  logic        send;
  logic        last;
  logic [31:0] flit;

  assign send        = ready_q & message_valid;
  assign last        = ~three_flits | (position_q == 2'd2);
  assign message_pop = send & last;

  always_comb begin
    case (position_q)
      2'd1:    flit = {1'b0, message_page[42:12]};
      2'd2:    flit = {11'd0, message_page[63:43]};
      default: flit = {1'b1, message_type, message_walk, 9'd0, message_rid};
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      position_q    <= 2'd0;
      wlk_req_valid <= 1'b0;
      link_active   <= 1'b0;
    end
    else begin
      wlk_req_valid <= send;
      if (send) begin
        position_q <= last ? 2'd0 : position_q + 2'd1;
      end
      if (send && message_type == TYPE_LINK_RESET) begin
        link_active <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------
  logic output_gclk;

  ibr_clock_gate u_output_gate (
    .clk      (clk),
    .enable   (send),
    .force_on (reset),
    .scan_en  (scan_en),
    .gclk     (output_gclk)
  );

  always_ff @(posedge output_gclk) begin
    wlk_req_data <= flit;
  end

  always_ff @(posedge output_gclk) begin
    if (reset) begin
      wlk_req_last <= 1'b0;
    end
    else begin
      wlk_req_last <= last;
    end
  end

endmodule
