// ==========================================================================
// ibr_cpl_gather.sv
// Descriptor queue, gather reads and slot release
// ==========================================================================

module ibr_cpl_gather
  import ibr_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_reset,
  input  logic                  scan_en,

  // Completion descriptors
  input  logic                  descriptor_push,
  input  logic [74:0]           descriptor_word,
  output logic                  descriptor_room,

  // Bank read port
  output logic                  read_request,
  output logic [SLOT_WIDTH-1:0] read_slot,
  input  logic                  read_grant,
  output logic                  read_enable,

  // Slot release
  output logic                  release_valid,
  output logic [SLOT_WIDTH-1:0] release_slot,

  // Beat operation to the aligner
  input  logic                  op_accept,
  output logic                  op_valid,
  output logic                  op_read,
  output logic [2:0]            op_bank,
  output logic                  op_beat,
  output logic                  op_sop,
  output logic                  op_eop,
  output logic                  op_abort,
  output logic                  op_merge,
  output logic                  op_flush,
  output logic                  op_carry,
  output logic [3:0]            op_shift,
  output logic [3:0]            op_lanes,
  output logic [58:0]           op_header
);

  // --------------------------------------------------------------------------
  // Descriptor queue
  // --------------------------------------------------------------------------
  localparam int QUEUE_DEPTH = 4;

  logic [QUEUE_DEPTH-1:0]       queue_gclk;
  logic [QUEUE_DEPTH-1:0][74:0] queue_word;
  logic [1:0]                   queue_write_q;
  logic [1:0]                   queue_read_q;
  logic [2:0]                   queue_count_q;
  logic                         pop;

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic [74:0] word_q;

    ibr_clock_gate u_gate (
      .clk      (clk),
      .enable   (descriptor_push & queue_write_q == 2'(entry)),
      .force_on (core_reset),
      .scan_en  (scan_en),
      .gclk     (queue_gclk[entry])
    );

    always_ff @(posedge queue_gclk[entry]) begin
      word_q <= descriptor_word;
    end

    assign queue_word[entry] = word_q;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      queue_write_q <= '0;
      queue_read_q  <= '0;
      queue_count_q <= '0;
    end
    else begin
      queue_write_q <= queue_write_q + 2'(descriptor_push);
      queue_read_q  <= queue_read_q + 2'(pop);
      queue_count_q <= queue_count_q + 3'(descriptor_push) - 3'(pop);
    end
  end

  // The scanner runs ahead by up to four completions, so that the next
  // descriptor is in place when a completion's last beat reads ahead.
  assign descriptor_room = queue_count_q != 3'(QUEUE_DEPTH);

  // --------------------------------------------------------------------------
  // Head descriptor
  // --------------------------------------------------------------------------
  logic        head_valid;
  logic [58:0] head_header;
  logic        head_abort;
  logic [3:0]  head_lanes;
  logic [3:0]  head_shift;
  logic [3:0]  head_lines;
  logic        head_flush;
  logic [6:0]  head_release;

  assign head_valid   = queue_count_q != '0;
  assign head_header  = queue_word[queue_read_q][74:16];
  assign head_abort   = queue_word[queue_read_q][74];
  assign head_lanes   = queue_word[queue_read_q][68:65];
  assign head_shift   = queue_word[queue_read_q][15:12];
  assign head_lines   = queue_word[queue_read_q][11:8];
  assign head_flush   = queue_word[queue_read_q][7];
  assign head_release = queue_word[queue_read_q][6:0];

  // --------------------------------------------------------------------------
  // Next descriptor
  // --------------------------------------------------------------------------
  logic       next_valid;
  logic       next_abort;
  logic [3:0] next_shift;

  assign next_valid = queue_count_q > 3'd1;
  assign next_abort = queue_word[queue_read_q + 2'd1][74];
  assign next_shift = queue_word[queue_read_q + 2'd1][15:12];

  // --------------------------------------------------------------------------
  // Operations
  // --------------------------------------------------------------------------
  // A carried completion passes its lines through the carry register, one
  // operation behind the reads: a shifted one of two lines or more, and any
  // completion whose first line was read ahead. Its last beat comes from the
  // carry register alone when the last line holds no data for a beat of its
  // own. That beat goes out with the first read of the next descriptor, so
  // the stream loses no cycle, and the next descriptor is then carried too.
  logic [3:0]            index_q;
  logic                  ahead_q;
  logic [SLOT_WIDTH-1:0] gather_slot_q;
  logic                  shifted;
  logic                  carried;
  logic                  flush;
  logic                  want_read;
  logic                  want_beat;
  logic                  want_sop;
  logic                  want_last;
  logic                  read_ahead;
  logic                  read;
  logic [3:0]            op_count;
  logic                  issue;

  assign shifted    = head_shift != '0;
  assign carried    = ~head_abort & (ahead_q | (shifted & head_lines != 4'd1));
  assign flush      = carried & (head_flush | ~shifted);
  assign op_count   = head_lines + 4'(flush) + 4'(head_abort);
  assign want_read  = head_valid & index_q < head_lines;
  assign want_beat  = head_abort | ~carried | index_q != '0;
  assign want_sop   = head_abort | (carried ? index_q == 4'd1 : index_q == '0);
  assign want_last  = index_q == op_count - 4'd1;
  assign read_ahead = flush & want_last & next_valid & ~next_abort;
  assign read       = want_read | read_ahead;

  // The request to the reassembly buffer comes from flops alone and may claim
  // a bank that is not read after all, which only delays a return a cycle.
  assign issue        = head_valid & op_accept & (~read | read_grant);
  assign pop          = issue & want_last;
  assign read_request = head_valid;
  assign read_slot    = gather_slot_q;
  assign read_enable  = issue & read;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      index_q       <= '0;
      ahead_q       <= 1'b0;
      gather_slot_q <= '0;
    end
    else if (issue) begin
      index_q <= want_last ? 4'(read_ahead) : index_q + 4'd1;
      if (want_last) begin
        ahead_q <= read_ahead;
      end
      if (read) begin
        gather_slot_q <= gather_slot_q + SLOT_WIDTH'(1);
      end
      else if (head_abort) begin
        gather_slot_q <= gather_slot_q + SLOT_WIDTH'(head_release);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Operation register
  // --------------------------------------------------------------------------
  logic header_gclk;

  ibr_clock_gate u_header_gate (
    .clk      (clk),
    .enable   (issue & want_sop),
    .force_on (core_reset),
    .scan_en  (scan_en),
    .gclk     (header_gclk)
  );

  always_ff @(posedge header_gclk) begin
    op_header <= head_header;
  end

  always_ff @(posedge clk) begin
    op_read  <= read;
    op_bank  <= gather_slot_q[2:0];
    op_beat  <= want_beat;
    op_sop   <= want_sop;
    op_eop   <= want_last;
    op_abort <= head_abort;
    op_merge <= carried & shifted & want_read & index_q != '0;
    op_flush <= (~want_read & ~head_abort) | (carried & ~shifted);
    op_carry <= (carried & want_read) | read_ahead;
    op_shift <= read_ahead ? next_shift : head_shift;
    op_lanes <= head_lanes;
    if (core_reset) begin
      op_valid <= 1'b0;
    end
    else begin
      op_valid <= issue;
    end
  end

  // --------------------------------------------------------------------------
  // Slot release
  // --------------------------------------------------------------------------
  // Slots leave one per cycle in ring order, a read slot in the cycle of its
  // read. A Completer Abort hands over the slots after its fault point in one
  // step, and they drain from the count.
  logic [7:0]            release_owed_q;
  logic [7:0]            release_due;
  logic [SLOT_WIDTH-1:0] release_slot_q;

  always_comb begin
    release_due = release_owed_q;
    if (issue & read) begin
      release_due = release_owed_q + 8'd1;
    end
    else if (issue & head_abort) begin
      release_due = release_owed_q + 8'(head_release);
    end
  end

  assign release_valid = release_owed_q != '0 | (issue & (read | head_abort));
  assign release_slot  = release_slot_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      release_owed_q <= '0;
      release_slot_q <= '0;
    end
    else begin
      release_owed_q <= release_due - 8'(release_valid);
      release_slot_q <= release_slot_q + SLOT_WIDTH'(release_valid);
    end
  end

endmodule
