// ==========================================================================
// ibr_intake.sv
// Header intake, configuration and fragment generator
// ==========================================================================

module ibr_intake
  import ibr_pkg::*;
(
  input  logic                         clk,
  input  logic                         core_reset,
  input  logic                         scan_en,

  // Request headers
  input  logic                         pcie_hdr_valid,
  output logic                         pcie_hdr_ready,
  input  logic [127:0]                 pcie_hdr_data,

  // Allocation
  output logic                         alloc_req,
  output logic [LINES_WIDTH-1:0]       alloc_lines,
  input  logic                         alloc_ok,
  input  logic [ID_WIDTH-1:0]          alloc_id,
  input  logic [SLOT_WIDTH-1:0]        alloc_base,
  output logic                         alloc_take,

  // Fragment slots
  input  logic                         slot_room,
  output logic                         slot_take,

  // Acceptance event
  output logic                         acc_valid,
  output logic [ID_WIDTH-1:0]          acc_id,
  output logic [HEADER_WORD_WIDTH-1:0] acc_hdr,

  // Fragments
  output logic                         frag_valid,
  input  logic                         frag_ready,
  output logic [SLOT_WIDTH-1:0]        frag_slot,
  output logic [ID_WIDTH-1:0]          frag_req,
  output logic [RID_WIDTH-1:0]         frag_rid,
  output logic [63:6]                  frag_iova,
  output logic                         frag_report,

  // Completer ID
  output logic [15:0]                  completer_id
);

  // --------------------------------------------------------------------------
  // Queue entry
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic                   config_packet;
    logic [2:0]             traffic_class;
    logic [2:0]             attributes;
    logic [9:0]             length;
    logic [31:0]            dword1;
    logic [63:2]            address;
    logic [LINES_WIDTH-1:0] lines;
  } entry_t;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------
  logic         beat_valid_q;
  logic [127:0] beat_q;
  logic         ready_q;
  logic         ready_seen_q;

  always_ff @(posedge clk) begin
    beat_valid_q <= pcie_hdr_valid;
    beat_q       <= pcie_hdr_data;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ready_seen_q <= 1'b0;
    end
    else begin
      ready_seen_q <= ready_q;
    end
  end

  assign pcie_hdr_ready = ready_q;

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------
  logic [31:0]            dword0;
  logic [7:0]             kind;
  logic                   read_3dw;
  logic                   read_4dw;
  logic                   config_packet;
  logic                   four_dwords;
  logic [10:0]            length_dwords;
  logic [63:2]            address_3dw;
  logic [63:2]            address_4dw;
  logic [LINES_WIDTH-1:0] lines_3dw;
  logic [LINES_WIDTH-1:0] lines_4dw;
  logic [63:6]            line_plus_3dw;
  logic [63:6]            line_plus_4dw;
  logic [63:6]            incoming_line_plus;
  logic                   too_long;
  logic                   incoming_valid;
  entry_t                 incoming;

  assign dword0        = beat_q[31:0];
  assign kind          = dword0[31:24];
  assign read_3dw      = kind == KIND_READ_3DW;
  assign read_4dw      = kind == KIND_READ_4DW;
  assign config_packet = kind == KIND_CONFIG;

  // Both header sizes are worked out in parallel. Fmt[0] alone picks one,
  // because the choice matters only for a read.
  assign four_dwords   = dword0[29];
  assign length_dwords = {dword0[9:0] == 10'd0, dword0[9:0]};
  assign address_3dw   = {32'd0, beat_q[95:66]};
  assign address_4dw   = {beat_q[95:64], beat_q[127:98]};
  assign line_plus_3dw = address_3dw[63:6] + 1'b1;
  assign line_plus_4dw = address_4dw[63:6] + 1'b1;

  // Line count, rounding the DW span up to whole lines
  assign lines_3dw = LINES_WIDTH'((length_dwords + {7'd0, address_3dw[5:2]} + 11'd15) >> 4);
  assign lines_4dw = LINES_WIDTH'((length_dwords + {7'd0, address_4dw[5:2]} + 11'd15) >> 4);

  assign incoming.config_packet = config_packet;
  assign incoming.traffic_class = dword0[22:20];
  assign incoming.attributes    = {dword0[18], dword0[13:12]};
  assign incoming.length        = dword0[9:0];
  assign incoming.dword1        = beat_q[63:32];
  assign incoming.address       = four_dwords ? address_4dw : address_3dw;
  assign incoming.lines         = four_dwords ? lines_4dw   : lines_3dw;
  assign incoming_line_plus     = four_dwords ? line_plus_4dw : line_plus_3dw;
  assign too_long               = incoming.lines > LINES_WIDTH'(MAX_LINES);

  // Dropped headers never enter the queue
  assign incoming_valid = beat_valid_q & ready_seen_q & (config_packet | ((read_3dw | read_4dw) & ~too_long));

  // --------------------------------------------------------------------------
  // Skid buffer
  // --------------------------------------------------------------------------
  entry_t       skid [2];
  logic         write_pointer_q;
  logic         read_pointer_q;
  logic [1:0]   count_q;
  logic [1:0]   count_next;
  logic         head_valid;
  entry_t       head;
  logic [63:6]  head_line_plus;
  logic         pop;
  logic         push;
  logic [1:0]   skid_gclk;

  assign head_valid     = (count_q != 2'd0) | incoming_valid;
  assign head           = (count_q != 2'd0) ? skid[read_pointer_q] : incoming;
  assign head_line_plus = (count_q != 2'd0) ? skid[read_pointer_q].address[63:6] + 1'b1 : incoming_line_plus;

  assign push       = incoming_valid & ~(pop & (count_q == 2'd0));
  assign count_next = count_q + {1'b0, push} - {1'b0, pop & (count_q != 2'd0)};

  for (genvar index = 0; index < 2; index++) begin : g_skid
    ibr_clock_gate u_gate (
      .clk      (clk),
      .enable   (push & (write_pointer_q == 1'(index))),
      .force_on (core_reset),
      .scan_en  (scan_en),
      .gclk     (skid_gclk[index])
    );

    entry_t entry_q;

    always_ff @(posedge skid_gclk[index]) begin
      entry_q <= incoming;
    end

    assign skid[index] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_pointer_q <= 1'b0;
      read_pointer_q  <= 1'b0;
      count_q         <= 2'd0;
    end
    else begin
      write_pointer_q <= write_pointer_q ^ push;
      read_pointer_q  <= read_pointer_q ^ (pop & (count_q != 2'd0));
      count_q         <= count_next;
    end
  end

  // Ready leaves room for the beat that may already be on the link
  always_ff @(posedge clk) begin
    if (core_reset) begin
      ready_q <= 1'b0;
    end
    else begin
      ready_q <= ({1'b0, count_next} + {2'd0, ready_q}) <= 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------
  logic       config_write;
  logic       config_gclk;
  logic [1:0] max_payload_q;
  logic       completion_boundary_q;
  logic       fault_report_q;
  logic [15:0] completer_id_q;

  assign config_write = head_valid & head.config_packet;

  ibr_clock_gate u_config_gate (
    .clk      (clk),
    .enable   (config_write),
    .force_on (core_reset),
    .scan_en  (scan_en),
    .gclk     (config_gclk)
  );

  always_ff @(posedge config_gclk) begin
    if (core_reset) begin
      max_payload_q         <= 2'd0;
      completion_boundary_q <= 1'b0;
      fault_report_q        <= 1'b0;
      completer_id_q        <= 16'd0;
    end
    else begin
      max_payload_q         <= head.dword1[1:0];
      completion_boundary_q <= head.dword1[4];
      fault_report_q        <= head.dword1[8];
      completer_id_q        <= head.dword1[31:16];
    end
  end

  assign completer_id = completer_id_q;

  // --------------------------------------------------------------------------
  // Acceptance
  // --------------------------------------------------------------------------
  logic generator_busy_q;
  logic accept;

  assign alloc_req   = head_valid & ~head.config_packet & ~generator_busy_q;
  assign alloc_lines = head.lines;
  assign accept      = alloc_req & alloc_ok;
  assign alloc_take  = accept;
  assign pop         = accept | config_write;

  assign acc_valid = accept;
  assign acc_id    = alloc_id;
  assign acc_hdr   = {head.dword1[31:16],
                      head.dword1[15:8],
                      head.traffic_class,
                      head.attributes,
                      head.dword1[3:0],
                      head.dword1[7:4],
                      head.length,
                      max_payload_q,
                      completion_boundary_q,
                      head.address[6:2]};

  // --------------------------------------------------------------------------
  // Fragment generator
  // --------------------------------------------------------------------------
  // Fragment 0 leaves straight from the queue head in the acceptance cycle
  // when the ring has a free slot, and from the position registers after a
  // wait. Fragment 1 is loaded beside it, so that the late frag_ready steers
  // only a clock gate and two flops instead of every position bit.
  logic                  request_gclk;
  logic                  position_gclk;
  logic [ID_WIDTH-1:0]   id_q;
  logic [RID_WIDTH-1:0]  rid_q;
  logic                  report_q;
  logic [5:0]            final_q;
  logic [63:6]           second_line_q;
  logic [SLOT_WIDTH-1:0] second_slot_q;
  logic [63:6]           line_q;
  logic [SLOT_WIDTH-1:0] slot_q;
  logic [5:0]            index_q;
  logic                  second_q;
  logic [63:6]           busy_line;
  logic [SLOT_WIDTH-1:0] busy_slot;
  logic [5:0]            busy_index;
  logic [5:0]            index;
  logic [5:0]            final_index;
  logic                  last;
  logic                  pending;
  logic                  advance;

  // Position while busy
  assign busy_line  = second_q ? second_line_q : line_q;
  assign busy_slot  = second_q ? second_slot_q : slot_q;
  assign busy_index = second_q ? 6'd1          : index_q;

  assign index       = generator_busy_q ? busy_index : 6'd0;
  assign final_index = generator_busy_q ? final_q    : 6'(head.lines - 1'b1);
  assign last        = index == final_index;

  // Fragment link
  assign pending     = generator_busy_q | accept;
  assign advance     = frag_ready & slot_room;
  assign frag_valid  = pending & slot_room;
  assign slot_take   = frag_valid & frag_ready;
  assign frag_iova   = generator_busy_q ? busy_line : head.address[63:6];
  assign frag_slot   = generator_busy_q ? busy_slot : alloc_base;
  assign frag_req    = generator_busy_q ? id_q      : alloc_id;
  assign frag_rid    = generator_busy_q ? rid_q     : head.dword1[31:16];
  assign frag_report = generator_busy_q ? report_q  : fault_report_q;

  // Request registers
  ibr_clock_gate u_request_gate (
    .clk      (clk),
    .enable   (accept),
    .force_on (core_reset),
    .scan_en  (scan_en),
    .gclk     (request_gclk)
  );

  always_ff @(posedge request_gclk) begin
    id_q          <= alloc_id;
    rid_q         <= head.dword1[31:16];
    report_q      <= fault_report_q;
    final_q       <= final_index;
    second_line_q <= head_line_plus;
    second_slot_q <= alloc_base + 1'b1;
  end

  // Position registers
  ibr_clock_gate u_position_gate (
    .clk      (clk),
    .enable   (accept | (generator_busy_q & advance)),
    .force_on (core_reset),
    .scan_en  (scan_en),
    .gclk     (position_gclk)
  );

  always_ff @(posedge position_gclk) begin
    if (generator_busy_q) begin
      line_q  <= busy_line + 1'b1;
      slot_q  <= busy_slot + 1'b1;
      index_q <= busy_index + 1'b1;
    end
    else begin
      line_q  <= head.address[63:6];
      slot_q  <= alloc_base;
      index_q <= 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    second_q <= generator_busy_q ? (second_q & ~advance) : advance;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      generator_busy_q <= 1'b0;
    end
    else begin
      generator_busy_q <= pending & ~(advance & last);
    end
  end

endmodule
