// ==========================================================================
// ibr_cpl_scan.sv
// Line scanner and completion cutting
// ==========================================================================

module ibr_cpl_scan
  import ibr_pkg::*;
(
  input  logic                         clk,
  input  logic                         core_reset,

  // Next request
  input  logic                         request_valid,
  input  logic [ID_WIDTH-1:0]          request_id,
  input  logic [HEADER_WORD_WIDTH-1:0] request_word,
  output logic                         request_take,

  // Slot state
  output logic [SLOT_WIDTH-1:0]        state_slot,
  input  logic                         state_filled,
  input  logic                         state_faulted,
  input  logic                         state_error,

  // Completion descriptors
  input  logic                         descriptor_room,
  output logic                         descriptor_push,
  output logic [74:0]                  descriptor_word,

  // Request ID release
  output logic                         id_free_valid,
  output logic [ID_WIDTH-1:0]          id_free_id
);

  // --------------------------------------------------------------------------
  // Header word fields
  // --------------------------------------------------------------------------
  logic [15:0] word_requester_id;
  logic [7:0]  word_tag;
  logic [2:0]  word_traffic_class;
  logic [2:0]  word_attributes;
  logic [3:0]  word_first_be;
  logic [3:0]  word_last_be;
  logic [9:0]  word_length;
  logic [1:0]  word_mps;
  logic        word_rcb;
  logic [4:0]  word_address;

  assign {word_requester_id, word_tag, word_traffic_class, word_attributes,
          word_first_be, word_last_be, word_length, word_mps, word_rcb,
          word_address} = request_word;

  // --------------------------------------------------------------------------
  // Request decode
  // --------------------------------------------------------------------------
  // Byte counts are kept relative to the start of the request's first line,
  // so a completion starting at line s has end_bytes - 64 s bytes left.
  logic [10:0] dw_length;
  logic [3:0]  dw_offset;
  logic [10:0] dw_end;
  logic [6:0]  lines_total;
  logic [1:0]  lead;
  logic [1:0]  trail;
  logic [3:0]  trail_be;
  logic [12:0] end_bytes;
  logic [11:0] first_count;
  logic [6:0]  first_lower;
  logic [3:0]  mps_lines;
  logic        rcb_cut;
  logic [5:0]  boundary_dw;
  logic [7:0]  first_length;
  logic [3:0]  first_lines;
  logic        first_flush;

  assign dw_length    = word_length == '0 ? 11'd1024 : {1'b0, word_length};
  assign dw_offset    = word_address[3:0];
  assign dw_end       = dw_length + 11'(dw_offset);
  assign lines_total  = 7'((dw_end + 11'd15) >> 4);

  always_comb begin
    casez (word_first_be)
      4'b???1: lead = 2'd0;
      4'b??10: lead = 2'd1;
      4'b?100: lead = 2'd2;
      4'b1000: lead = 2'd3;
      default: lead = 2'd0;
    endcase
    trail_be = dw_length == 11'd1 ? word_first_be : word_last_be;
    casez (trail_be)
      4'b1???: trail = 2'd0;
      4'b01??: trail = 2'd1;
      4'b001?: trail = 2'd2;
      default: trail = 2'd3;
    endcase
  end

  assign end_bytes   = {dw_end, 2'b00} - 13'(trail);
  assign first_count = 12'({dw_length, 2'b00} - 13'(trail) - 13'(lead));
  assign first_lower = {word_address, lead};

  always_comb begin
    case (word_mps)
      2'd0:    mps_lines = 4'd2;
      2'd1:    mps_lines = 4'd4;
      default: mps_lines = 4'd8;
    endcase
  end

  // First completion, up to the first RCB boundary unless the start is on one
  assign rcb_cut     = word_rcb ? word_address != '0 : dw_offset != '0;
  assign boundary_dw = word_rcb ? 6'd32 - 6'(word_address) : 6'd16 - 6'(dw_offset);

  always_comb begin
    if (rcb_cut) begin
      first_length = 11'(boundary_dw) < dw_length ? 8'(boundary_dw) : 8'(dw_length);
      first_lines  = 4'((8'(dw_offset) + first_length + 8'd15) >> 4);
      first_flush  = dw_offset != '0 & 4'((first_length + 8'd15) >> 4) == first_lines;
    end
    else begin
      first_length = lines_total > 7'(mps_lines) ? {mps_lines, 4'b0000} : 8'(dw_length);
      first_lines  = lines_total > 7'(mps_lines) ? mps_lines : 4'(lines_total);
      first_flush  = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Request registers
  // --------------------------------------------------------------------------
  logic [ID_WIDTH-1:0] id_q;
  logic [15:0]         requester_id_q;
  logic [7:0]          tag_q;
  logic [2:0]          traffic_class_q;
  logic [2:0]          attributes_q;
  logic [6:0]          lines_total_q;
  logic [10:0]         dw_end_q;
  logic [12:0]         end_bytes_q;
  logic                line_parity_q;
  logic                rcb_q;
  logic [3:0]          mps_lines_q;
  logic [11:0]         first_count_q;
  logic [6:0]          first_lower_q;

  // --------------------------------------------------------------------------
  // Completion registers
  // --------------------------------------------------------------------------
  logic [6:0]  completion_start_q;
  logic [6:0]  completion_last_q;
  logic [7:0]  completion_length_q;
  logic [11:0] completion_count_q;
  logic [6:0]  completion_lower_q;
  logic [3:0]  completion_shift_q;
  logic [3:0]  completion_lines_q;
  logic        completion_flush_q;

  // Next completion, line aligned, MPS or the rest
  logic [6:0]  next_start;
  logic [6:0]  next_remaining;
  logic        next_full;
  logic [3:0]  next_lines;
  logic [3:0]  next_dw_lines;
  logic [7:0]  next_length;
  logic [5:0]  next_count_lines;
  logic [11:0] next_count;

  assign next_start       = completion_last_q + 7'd1;
  assign next_remaining   = lines_total_q - next_start;
  assign next_full        = next_remaining > 7'(mps_lines_q);
  assign next_lines       = next_full ? mps_lines_q : 4'(next_remaining);
  assign next_dw_lines    = 4'(dw_end_q[10:4] - next_start);
  assign next_length      = next_full ? {mps_lines_q, 4'b0000}
                                      : {next_dw_lines, dw_end_q[3:0]};
  assign next_count_lines = 6'(end_bytes_q[12:6] - next_start);
  assign next_count       = {next_count_lines, end_bytes_q[5:0]};

  // --------------------------------------------------------------------------
  // Walk
  // --------------------------------------------------------------------------
  localparam logic [1:0] IDLE  = 2'd0;
  localparam logic [1:0] WALK  = 2'd1;
  localparam logic [1:0] DRAIN = 2'd2;

  logic [1:0]            state_q;
  logic [6:0]            line_q;
  logic [SLOT_WIDTH-1:0] slot_q;
  logic                  error_all_q;
  logic                  error_before_q;
  logic [6:0]            fault_line_q;

  logic                  walking;
  logic                  draining;
  logic                  line_filled;
  logic                  line_faulted;
  logic                  line_resolved;
  logic                  completion_end;
  logic                  request_end;
  logic                  round_down;
  logic [6:0]            fault_point;
  logic                  truncate;
  logic                  drain_end;
  logic                  fill_moves;
  logic                  fill_pushes;
  logic                  fault_moves;
  logic                  fault_pushes;
  logic                  drain_moves;
  logic                  push_data;
  logic                  push_cut;
  logic                  push_abort;
  logic                  enter_drain;
  logic                  advance;
  logic                  finish;
  logic                  start;

  assign walking        = state_q == WALK;
  assign draining       = state_q == DRAIN;
  assign line_filled    = state_filled;
  assign line_faulted   = state_faulted;
  assign line_resolved  = state_filled | state_faulted;
  assign completion_end = line_q == completion_last_q;
  assign request_end    = completion_last_q == lines_total_q - 7'd1;
  assign drain_end      = line_q == lines_total_q;

  // Fault point, the faulted line rounded down to RCB but not before the start
  assign round_down    = rcb_q & (line_parity_q ^ line_q[0]) & line_q != '0;
  assign fault_point   = line_q - 7'(round_down);
  assign truncate      = fault_point != completion_start_q;

  // Conditions from registers alone, so that the slot state enters last
  assign fill_moves    = walking & (~completion_end | descriptor_room);
  assign fill_pushes   = walking & completion_end & descriptor_room;
  assign fault_moves   = walking & (~truncate | descriptor_room);
  assign fault_pushes  = walking & truncate & descriptor_room;
  assign drain_moves   = draining & ~drain_end;
  assign push_abort    = draining & drain_end & descriptor_room;

  assign push_data     = line_filled & fill_pushes;
  assign push_cut      = line_faulted & fault_pushes;
  assign enter_drain   = line_faulted & fault_moves;
  assign advance       = (line_filled & fill_moves) | enter_drain | (line_resolved & drain_moves);
  assign finish        = (push_data & request_end) | push_abort;
  assign start         = (state_q == IDLE | finish) & request_valid;
  assign request_take  = start;
  assign state_slot    = slot_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      state_q <= IDLE;
      line_q  <= '0;
      slot_q  <= '0;
    end
    else begin
      if (start) begin
        state_q <= WALK;
      end
      else if (finish) begin
        state_q <= IDLE;
      end
      else if (enter_drain) begin
        state_q <= DRAIN;
      end

      if (start) begin
        line_q <= '0;
      end
      else if (advance) begin
        line_q <= line_q + 7'd1;
      end

      if (advance) begin
        slot_q <= slot_q + SLOT_WIDTH'(1);
      end
    end
  end

  // Request and first completion load
  always_ff @(posedge clk) begin
    if (start) begin
      id_q          <= request_id;
      requester_id_q  <= word_requester_id;
      tag_q           <= word_tag;
      traffic_class_q <= word_traffic_class;
      attributes_q    <= word_attributes;
      lines_total_q <= lines_total;
      dw_end_q      <= dw_end;
      end_bytes_q   <= end_bytes;
      line_parity_q <= word_address[4];
      rcb_q         <= word_rcb;
      mps_lines_q   <= mps_lines;
      first_count_q <= first_count;
      first_lower_q <= first_lower;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      completion_start_q  <= '0;
      completion_last_q   <= 7'(first_lines) - 7'd1;
      completion_length_q <= first_length;
      completion_count_q  <= first_count;
      completion_lower_q  <= first_lower;
      completion_shift_q  <= dw_offset;
      completion_lines_q  <= first_lines;
      completion_flush_q  <= first_flush;
    end
    else if (push_data) begin
      completion_start_q  <= next_start;
      completion_last_q   <= completion_last_q + 7'(next_lines);
      completion_length_q <= next_length;
      completion_count_q  <= next_count;
      completion_lower_q  <= {line_parity_q ^ next_start[0], 6'b000000};
      completion_shift_q  <= '0;
      completion_lines_q  <= next_lines;
      completion_flush_q  <= 1'b0;
    end
  end

  // Poison of the lines walked in the current completion
  always_ff @(posedge clk) begin
    if (start | push_data) begin
      error_all_q    <= 1'b0;
      error_before_q <= 1'b0;
    end
    else if (walking & line_filled & ~completion_end) begin
      error_all_q    <= error_all_q | state_error;
      error_before_q <= error_all_q;
    end
    if (enter_drain) begin
      fault_line_q <= fault_point;
    end
  end

  // --------------------------------------------------------------------------
  // Descriptors
  // --------------------------------------------------------------------------
  // Fields from the top are abort, poisoned, length, byte count, lower
  // address, requester ID, tag, TC, attributes, shift, lines to read, flush
  // beat and slots to release.
  logic [3:0]  cut_lines;
  logic [5:0]  abort_count_lines;
  logic [11:0] abort_count;
  logic [6:0]  abort_lower;
  logic [6:0]  abort_release;
  logic        cut_poisoned;

  assign cut_lines         = 4'(fault_point - completion_start_q);
  assign cut_poisoned      = fault_point == line_q ? error_all_q : error_before_q;
  assign abort_count_lines = 6'(end_bytes_q[12:6] - fault_line_q);
  assign abort_count       = fault_line_q == '0 ? first_count_q
                                                : {abort_count_lines, end_bytes_q[5:0]};
  assign abort_lower       = fault_line_q == '0 ? first_lower_q
                                                : {line_parity_q ^ fault_line_q[0], 6'b000000};
  assign abort_release     = lines_total_q - fault_line_q;

  assign descriptor_push = push_data | push_cut | push_abort;

  always_comb begin
    if (draining) begin
      descriptor_word = {1'b1, 1'b0, 8'd0, abort_count, abort_lower,
                         requester_id_q, tag_q, traffic_class_q, attributes_q,
                         4'd0, 4'd0, 1'b0, abort_release};
    end
    else if (line_faulted) begin
      descriptor_word = {1'b0, cut_poisoned, cut_lines, 4'b0000,
                         completion_count_q, completion_lower_q,
                         requester_id_q, tag_q, traffic_class_q, attributes_q,
                         4'd0, cut_lines, 1'b0, 7'd0};
    end
    else begin
      descriptor_word = {1'b0, error_all_q | state_error, completion_length_q,
                         completion_count_q, completion_lower_q,
                         requester_id_q, tag_q, traffic_class_q, attributes_q,
                         completion_shift_q, completion_lines_q, completion_flush_q,
                         7'd0};
    end
  end

  // --------------------------------------------------------------------------
  // Request ID release
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    id_free_id <= id_q;
    if (core_reset) begin
      id_free_valid <= 1'b0;
    end
    else begin
      id_free_valid <= finish;
    end
  end

endmodule
