// ==========================================================================
// ibr_cpl_align.sv
// Byte aligner and completion output register
// ==========================================================================

module ibr_cpl_align (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,

  // Beat operation from the gather
  output logic         op_accept,
  input  logic         op_valid,
  input  logic         op_beat,
  input  logic         op_sop,
  input  logic         op_eop,
  input  logic         op_abort,
  input  logic         op_merge,
  input  logic         op_flush,
  input  logic         op_carry,
  input  logic [3:0]   op_shift,
  input  logic [3:0]   op_lanes,
  input  logic [58:0]  op_header,
  input  logic [511:0] line,
  input  logic [15:0]  completer_id,

  // Completion port
  output logic         pcie_cpl_valid,
  input  logic         pcie_cpl_ready,
  output logic         pcie_cpl_sop,
  output logic         pcie_cpl_eop,
  output logic [95:0]  pcie_cpl_hdr,
  output logic [511:0] pcie_cpl_data,
  output logic [15:0]  pcie_cpl_dw_en
);

  // --------------------------------------------------------------------------
  // Line stage control
  // --------------------------------------------------------------------------
  logic        stage_valid_q;
  logic        stage_beat_q;
  logic        stage_sop_q;
  logic        stage_eop_q;
  logic        stage_abort_q;
  logic        stage_merge_q;
  logic        stage_flush_q;
  logic        stage_carry_q;
  logic [3:0]  stage_shift_q;
  logic [3:0]  stage_lanes_q;
  logic [58:0] stage_header_q;
  logic        stage_header_gclk;

  logic        ready_q;
  logic        output_full_q;
  logic        output_valid_q;
  logic        output_free;
  logic        stage_move;
  logic        output_load;
  logic        stage_valid_next;
  logic        stage_beat_next;
  logic        output_full_next;

  // With ready latency 2, a beat shown in cycle n had ready high in cycle n - 2
  always_ff @(posedge clk) begin
    ready_q <= pcie_cpl_ready;
  end

  assign output_free      = ~output_full_q | output_valid_q;
  assign stage_move       = stage_valid_q & (~stage_beat_q | output_free);
  assign output_load      = stage_move & stage_beat_q;
  assign stage_valid_next = op_valid | (stage_valid_q & ~stage_move);
  assign stage_beat_next  = op_valid ? op_beat : stage_beat_q;
  assign output_full_next = output_load | (output_full_q & ~output_valid_q);

  // An operation issued now reaches the line stage at the end of the next
  // cycle, and must find it empty or moving on.
  assign op_accept = ~stage_valid_next | ~stage_beat_next | ~output_full_next | ready_q;

  always_ff @(posedge clk) begin
    if (op_valid) begin
      stage_beat_q  <= op_beat;
      stage_sop_q   <= op_sop;
      stage_eop_q   <= op_eop;
      stage_abort_q <= op_abort;
      stage_merge_q <= op_merge;
      stage_flush_q <= op_flush;
      stage_carry_q <= op_carry;
      stage_shift_q <= op_shift;
      stage_lanes_q <= op_lanes;
    end
    if (core_reset) begin
      stage_valid_q  <= 1'b0;
      output_full_q  <= 1'b0;
      output_valid_q <= 1'b0;
    end
    else begin
      stage_valid_q  <= stage_valid_next;
      output_full_q  <= output_full_next;
      output_valid_q <= output_full_next & ready_q;
    end
  end

  ibr_clock_gate u_header_gate (
    .clk      (clk),
    .enable   (op_valid & op_sop),
    .force_on (core_reset),
    .scan_en  (scan_en),
    .gclk     (stage_header_gclk)
  );

  always_ff @(posedge stage_header_gclk) begin
    stage_header_q <= op_header;
  end

  // --------------------------------------------------------------------------
  // Aligner
  // --------------------------------------------------------------------------
  // The line is rotated down by the shift in DWs. Lanes from the carry
  // register, the rotated previous line, fill the low part of a merged beat.
  logic [511:0] rotate_1;
  logic [511:0] rotate_2;
  logic [511:0] rotate_4;
  logic [511:0] rotated;
  logic [15:0]  from_carry;
  logic [511:0] beat_data;
  logic [511:0] carry_q;
  logic         carry_gclk;

  assign rotate_1 = stage_shift_q[0] ? {line[31:0],      line[511:32]}      : line;
  assign rotate_2 = stage_shift_q[1] ? {rotate_1[63:0],  rotate_1[511:64]}  : rotate_1;
  assign rotate_4 = stage_shift_q[2] ? {rotate_2[127:0], rotate_2[511:128]} : rotate_2;
  assign rotated  = stage_shift_q[3] ? {rotate_4[255:0], rotate_4[511:256]} : rotate_4;

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      from_carry[lane] = stage_flush_q | (stage_merge_q & 5'(lane) + 5'(stage_shift_q) < 5'd16);
      beat_data[32*lane +: 32] = from_carry[lane] ? carry_q[32*lane +: 32]
                                                  : rotated[32*lane +: 32];
    end
  end

  ibr_clock_gate u_carry_gate (
    .clk      (clk),
    .enable   (stage_move & stage_carry_q),
    .force_on (core_reset),
    .scan_en  (scan_en),
    .gclk     (carry_gclk)
  );

  always_ff @(posedge carry_gclk) begin
    carry_q <= rotated;
  end

  // --------------------------------------------------------------------------
  // Completion header
  // --------------------------------------------------------------------------
  logic        header_abort;
  logic        header_poisoned;
  logic [7:0]  header_length;
  logic [11:0] header_count;
  logic [6:0]  header_lower;
  logic [15:0] header_requester_id;
  logic [7:0]  header_tag;
  logic [2:0]  header_traffic_class;
  logic [2:0]  header_attributes;
  logic [95:0] header;

  assign {header_abort, header_poisoned, header_length, header_count, header_lower,
          header_requester_id, header_tag, header_traffic_class,
          header_attributes} = stage_header_q;

  assign header[31:0]  = {header_abort ? 3'b000 : 3'b010, 5'b01010,
                          1'b0, header_traffic_class, 1'b0, header_attributes[2], 3'b000,
                          header_poisoned, header_attributes[1:0], 2'b00,
                          header_abort ? 10'd0 : {2'b00, header_length}};
  assign header[63:32] = {completer_id, header_abort ? 3'b100 : 3'b000, 1'b0, header_count};
  assign header[95:64] = {header_requester_id, header_tag, 1'b0, header_lower};

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------
  logic [15:0] dw_enable;
  logic        output_gclk;
  logic        output_header_gclk;

  always_comb begin
    if (stage_abort_q) begin
      dw_enable = '0;
    end
    else if (stage_eop_q && stage_lanes_q != '0) begin
      dw_enable = (16'd1 << stage_lanes_q) - 16'd1;
    end
    else begin
      dw_enable = '1;
    end
  end

  ibr_clock_gate u_output_gate (
    .clk      (clk),
    .enable   (output_load),
    .force_on (core_reset),
    .scan_en  (scan_en),
    .gclk     (output_gclk)
  );

  ibr_clock_gate u_output_header_gate (
    .clk      (clk),
    .enable   (output_load & stage_sop_q),
    .force_on (core_reset),
    .scan_en  (scan_en),
    .gclk     (output_header_gclk)
  );

  always_ff @(posedge output_gclk) begin
    pcie_cpl_data <= beat_data;
    if (core_reset) begin
      pcie_cpl_sop   <= 1'b0;
      pcie_cpl_eop   <= 1'b0;
      pcie_cpl_dw_en <= '0;
    end
    else begin
      pcie_cpl_sop   <= stage_sop_q;
      pcie_cpl_eop   <= stage_eop_q;
      pcie_cpl_dw_en <= dw_enable;
    end
  end

  always_ff @(posedge output_header_gclk) begin
    pcie_cpl_hdr <= header;
  end

  assign pcie_cpl_valid = output_valid_q;

endmodule
