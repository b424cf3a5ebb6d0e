// ==========================================================================
// ibr_flit_rx.sv
// Walker response flit unpacking
// ==========================================================================

module ibr_flit_rx (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        link_active,

  // Walker response link
  input  logic        wlk_rsp_valid,
  output logic        wlk_rsp_ready,
  input  logic [31:0] wlk_rsp_data,
  input  logic        wlk_rsp_last,

  // Messages to the crossing
  output logic        message_valid,
  output logic [81:0] message_data,
  input  logic [2:0]  fifo_used
);

  localparam logic [2:0] TYPE_FILL           = 3'd1;
  localparam logic [2:0] TYPE_INV            = 3'd2;
  localparam logic [2:0] TYPE_LINK_RESET_ACK = 3'd7;

  localparam logic [1:0] KIND_FILL = 2'd1;
  localparam logic [1:0] KIND_INV  = 2'd2;
  localparam logic [1:0] KIND_ACK  = 2'd3;

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------
  logic        valid_q;
  logic [31:0] data_q;
  logic        last_q;
  logic        took_q;

  always_ff @(posedge clk) begin
    valid_q <= wlk_rsp_valid;
    data_q  <= wlk_rsp_data;
    last_q  <= wlk_rsp_last;
  end

  // Room for the flit in the input register and one more behind it
  always_ff @(posedge clk) begin
    if (reset) begin
      wlk_rsp_ready <= 1'b0;
      took_q        <= 1'b0;
    end
    else begin
      wlk_rsp_ready <= link_active & (fifo_used <= 3'd1);
      took_q        <= wlk_rsp_ready;
    end
  end

  // --------------------------------------------------------------------------
  // Message assembly
  // --------------------------------------------------------------------------
  // A start flit drops any unfinished message. A message with an unknown
  // type or its last flit out of place is dropped, and so is every flit
  // that follows it up to the next start.
  logic        flit;
  logic        start;
  logic [2:0]  flit_type;
  logic        long_type;
  logic [1:0]  position_q;
  logic [1:0]  kind_q;
  logic [27:0] head_q;
  logic [30:0] middle_q;
  logic        head_load;
  logic        middle_load;
  logic        message_gclk;

  assign flit      = valid_q & took_q;
  assign start     = data_q[31];
  assign flit_type = data_q[30:28];
  assign long_type = (flit_type == TYPE_FILL) | (flit_type == TYPE_INV);

  assign head_load   = flit & start & long_type & ~last_q;
  assign middle_load = flit & ~start & (position_q == 2'd1) & ~last_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      position_q <= 2'd0;
    end
    else if (flit) begin
      if (head_load) begin
        position_q <= 2'd1;
      end
      else if (middle_load) begin
        position_q <= 2'd2;
      end
      else begin
        position_q <= 2'd0;
      end
    end
  end

  ibr_clock_gate u_message_gate (
    .clk      (clk),
    .enable   (head_load | middle_load),
    .force_on (reset),
    .scan_en  (scan_en),
    .gclk     (message_gclk)
  );

  always_ff @(posedge message_gclk) begin
    if (head_load) begin
      kind_q <= (flit_type == TYPE_FILL) ? KIND_FILL : KIND_INV;
      head_q <= data_q[27:0];
    end
    if (middle_load) begin
      middle_q <= data_q[30:0];
    end
  end

  assign message_valid = flit & last_q
                       & ((start & (flit_type == TYPE_LINK_RESET_ACK))
                          | (~start & (position_q == 2'd2)));
  assign message_data  = {start ? KIND_ACK : kind_q, head_q, middle_q, data_q[20:0]};

endmodule
