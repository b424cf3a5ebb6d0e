// ==========================================================================
// ibr_walker_link.sv
// Walker link crossing, flits and link reset
// ==========================================================================

module ibr_walker_link
  import ibr_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  walker_clk,
  input  logic                  core_reset,
  input  logic                  walker_reset_core,
  input  logic                  core_reset_walker,
  input  logic                  walker_reset,
  input  logic                  scan_en,

  // Walker request link
  output logic                  wlk_req_valid,
  input  logic                  wlk_req_ready,
  output logic [31:0]           wlk_req_data,
  output logic                  wlk_req_last,

  // Walker response link
  input  logic                  wlk_rsp_valid,
  output logic                  wlk_rsp_ready,
  input  logic [31:0]           wlk_rsp_data,
  input  logic                  wlk_rsp_last,

  // Invalidation acknowledgements
  input  logic                  ack_valid,
  output logic                  ack_ready,
  input  logic [7:0]            ack_tag,

  // Walk requests
  input  logic                  walk_valid,
  output logic                  walk_ready,
  input  logic [WALK_WIDTH-1:0] walk_id,
  input  logic [RID_WIDTH-1:0]  walk_rid,
  input  logic [63:12]          walk_page,

  // Fault records
  input  logic                  fault_valid,
  output logic                  fault_ready,
  input  logic [RID_WIDTH-1:0]  fault_rid,
  input  logic [63:12]          fault_page,

  // Message head
  output logic                  message_valid,
  output logic                  message_fill,
  output logic                  message_invalidate,
  output logic [WALK_WIDTH-1:0] message_walk,
  output logic                  message_fault,
  output logic                  message_read,
  output logic [51:12]          message_pa,
  output logic [7:0]            message_tag,
  output logic [RID_WIDTH-1:0]  message_rid,
  output logic [63:12]          message_page,
  input  logic                  fill_take,
  input  logic                  invalidate_take
);

  localparam logic [2:0] TYPE_WALK       = 3'd1;
  localparam logic [2:0] TYPE_FAULT      = 3'd2;
  localparam logic [2:0] TYPE_INV_ACK    = 3'd3;
  localparam logic [2:0] TYPE_LINK_RESET = 3'd7;

  localparam logic [1:0] KIND_FILL = 2'd1;
  localparam logic [1:0] KIND_INV  = 2'd2;
  localparam logic [1:0] KIND_ACK  = 2'd3;

  localparam logic [1:0] SEND_RESET = 2'd0;
  localparam logic [1:0] WAIT_ACK   = 2'd1;
  localparam logic [1:0] LINK_UP    = 2'd2;

  // Either reset clears both halves of the link.
  logic core_half_reset;
  logic walker_half_reset;

  assign core_half_reset   = core_reset | walker_reset_core;
  assign walker_half_reset = core_reset_walker | walker_reset;

  // --------------------------------------------------------------------------
  // Outgoing messages, core side
  // --------------------------------------------------------------------------
  logic [1:0]  state_q;
  logic        link_up;
  logic [1:0]  outgoing_used;
  logic        outgoing_room;
  logic        outgoing_push;
  logic [73:0] outgoing_data;

  logic [7:0]  token_q;

  // A message taken in the first cycle of a reset would act on state that the
  // same edge clears, so the link offers and takes nothing while in reset.
  assign link_up       = state_q == LINK_UP & ~core_half_reset;
  assign outgoing_room = outgoing_used != 2'd2;

  assign ack_ready   = link_up & outgoing_room;
  assign walk_ready  = link_up & outgoing_room & ~ack_valid;
  assign fault_ready = link_up & outgoing_room & ~ack_valid & ~walk_valid;

  assign outgoing_push = outgoing_room
                       & ((state_q == SEND_RESET) | (link_up & (ack_valid | walk_valid | fault_valid)));

  always_comb begin
    if (state_q == SEND_RESET) begin
      outgoing_data = {TYPE_LINK_RESET, 3'd0, 8'd0, token_q, 52'd0};
    end
    else if (ack_valid) begin
      outgoing_data = {TYPE_INV_ACK, 3'd0, 8'd0, ack_tag, 52'd0};
    end
    else if (walk_valid) begin
      outgoing_data = {TYPE_WALK, walk_id, walk_rid, walk_page};
    end
    else begin
      outgoing_data = {TYPE_FAULT, 3'd0, fault_rid, fault_page};
    end
  end

  // --------------------------------------------------------------------------
  // Incoming messages, core side
  // --------------------------------------------------------------------------
  logic        incoming_valid;
  logic [81:0] incoming_data;
  logic        incoming_pop;
  logic [1:0]  kind;
  logic [27:0] head;
  logic [30:0] middle;
  logic [20:0] tail;

  assign {kind, head, middle, tail} = incoming_data;

  // Everything ahead of the link reset acknowledgement belongs to the link
  // before the reset and is dropped.
  assign message_valid      = link_up & incoming_valid & (kind != KIND_ACK);
  assign message_fill       = kind == KIND_FILL;
  assign message_invalidate = kind == KIND_INV;
  assign incoming_pop       = incoming_valid & (~link_up | (kind == KIND_ACK) | fill_take | invalidate_take);

  assign message_walk  = head[27:25];
  assign message_fault = head[24];
  assign message_read  = head[23];
  assign message_tag   = head[23:16];
  assign message_rid   = head[15:0];
  assign message_pa    = {tail[8:0], middle};
  assign message_page  = {tail, middle};

  // Link reset token
  // The token survives a reset of either domain alone, so that an
  // acknowledgement still owed for an earlier link reset is never taken for
  // the current one.
  // Only both pins low together for 32 cycles, as at power-up, clear it.
  // The count is a shift register because a counter would hold its unknown
  // start value through a reset at power-up. The current sample completes
  // the 32, so the token is cleared only at an edge that both resets still
  // hold, never in the first cycle out of reset, where LINK_RESET is queued
  // with the token of that cycle.
  logic        both_reset;
  logic [30:0] both_reset_q;

  assign both_reset = core_reset & walker_reset_core;

  always_ff @(posedge core_clk) begin
    both_reset_q <= {both_reset_q[29:0], both_reset};
  end

  always_ff @(posedge core_clk) begin
    if (both_reset && &both_reset_q) begin
      token_q <= 8'd0;
    end
    else if (core_half_reset && state_q != SEND_RESET) begin
      token_q <= token_q + 8'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_half_reset) begin
      state_q <= SEND_RESET;
    end
    else begin
      case (state_q)
        SEND_RESET: begin
          if (outgoing_room) begin
            state_q <= WAIT_ACK;
          end
        end
        WAIT_ACK: begin
          if (incoming_valid && kind == KIND_ACK && tail[7:0] == token_q) begin
            state_q <= LINK_UP;
          end
        end
        default: begin
          state_q <= LINK_UP;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Crossings
  // --------------------------------------------------------------------------
  logic        request_valid;
  logic [73:0] request_data;
  logic        request_pop;
  logic        response_valid;
  logic [81:0] response_data;
  logic [2:0]  response_used;
  logic        link_active;

  ibr_async_fifo #(.WIDTH(74), .ADDR(1)) u_request_fifo (
    .scan_en     (scan_en),
    .write_clk   (core_clk),
    .write_reset (core_half_reset),
    .write_valid (outgoing_push),
    .write_data  (outgoing_data),
    .write_used  (outgoing_used),
    .read_clk    (walker_clk),
    .read_reset  (walker_half_reset),
    .read_valid  (request_valid),
    .read_data   (request_data),
    .read_pop    (request_pop)
  );

  ibr_async_fifo #(.WIDTH(82), .ADDR(2)) u_response_fifo (
    .scan_en     (scan_en),
    .write_clk   (walker_clk),
    .write_reset (walker_half_reset),
    .write_valid (response_valid),
    .write_data  (response_data),
    .write_used  (response_used),
    .read_clk    (core_clk),
    .read_reset  (core_half_reset),
    .read_valid  (incoming_valid),
    .read_data   (incoming_data),
    .read_pop    (incoming_pop)
  );

  // --------------------------------------------------------------------------
  // Flits, walker side
  // --------------------------------------------------------------------------
  // The walker half stays silent until the core half has queued its link
  // reset, so neither port moves while the core half is still in reset.
  ibr_flit_tx u_flit_tx (
    .clk           (walker_clk),
    .reset         (walker_half_reset),
    .scan_en       (scan_en),
    .message_valid (request_valid),
    .message_data  (request_data),
    .message_pop   (request_pop),
    .wlk_req_valid (wlk_req_valid),
    .wlk_req_ready (wlk_req_ready),
    .wlk_req_data  (wlk_req_data),
    .wlk_req_last  (wlk_req_last),
    .link_active   (link_active)
  );

  ibr_flit_rx u_flit_rx (
    .clk           (walker_clk),
    .reset         (walker_half_reset),
    .scan_en       (scan_en),
    .link_active   (link_active),
    .wlk_rsp_valid (wlk_rsp_valid),
    .wlk_rsp_ready (wlk_rsp_ready),
    .wlk_rsp_data  (wlk_rsp_data),
    .wlk_rsp_last  (wlk_rsp_last),
    .message_valid (response_valid),
    .message_data  (response_data),
    .fifo_used     (response_used)
  );

endmodule
