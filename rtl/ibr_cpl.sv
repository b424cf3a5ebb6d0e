// ==========================================================================
// ibr_cpl.sv
// Completion builder
// ==========================================================================

module ibr_cpl
  import ibr_pkg::*;
(
  input  logic                         clk,
  input  logic                         core_reset,
  input  logic                         scan_en,

  // Acceptance event
  input  logic                         acc_valid,
  input  logic [ID_WIDTH-1:0]          acc_id,
  input  logic [HEADER_WORD_WIDTH-1:0] acc_hdr,
  input  logic [15:0]                  completer_id,

  // Releases to the tracker
  output logic                         slot_free,
  output logic                         id_free_valid,
  output logic [ID_WIDTH-1:0]          id_free_id,

  // Reassembly buffer
  output logic [SLOT_WIDTH-1:0]        state_slot,
  input  logic                         state_filled,
  input  logic                         state_faulted,
  input  logic                         state_error,
  output logic                         release_valid,
  output logic [SLOT_WIDTH-1:0]        release_slot,
  output logic                         read_request,
  output logic [SLOT_WIDTH-1:0]        read_slot,
  input  logic                         read_grant,
  output logic                         read_enable,
  input  logic [7:0][511:0]            bank_data,

  // Completion port
  output logic                         pcie_cpl_valid,
  input  logic                         pcie_cpl_ready,
  output logic                         pcie_cpl_sop,
  output logic                         pcie_cpl_eop,
  output logic [95:0]                  pcie_cpl_hdr,
  output logic [511:0]                 pcie_cpl_data,
  output logic [15:0]                  pcie_cpl_dw_en
);

  // --------------------------------------------------------------------------
  // Header store
  // --------------------------------------------------------------------------
  logic                         store_ce;
  logic                         store_we;
  logic [ID_WIDTH-1:0]          store_addr;
  logic [HEADER_WORD_WIDTH-1:0] store_wdata;
  logic [HEADER_WORD_WIDTH-1:0] store_rdata;

  ibr_sram_64x28 u_hdr_store0 (
    .clk   (clk),
    .ce    (store_ce),
    .we    (store_we),
    .addr  (store_addr),
    .wdata (store_wdata[27:0]),
    .rdata (store_rdata[27:0])
  );

  ibr_sram_64x28 u_hdr_store1 (
    .clk   (clk),
    .ce    (store_ce),
    .we    (store_we),
    .addr  (store_addr),
    .wdata (store_wdata[55:28]),
    .rdata (store_rdata[55:28])
  );

  // --------------------------------------------------------------------------
  // Request fetch
  // --------------------------------------------------------------------------
  logic                         request_valid;
  logic [ID_WIDTH-1:0]          request_id;
  logic [HEADER_WORD_WIDTH-1:0] request_word;
  logic                         request_take;

  ibr_cpl_fetch u_fetch (
    .clk           (clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .acc_valid     (acc_valid),
    .acc_id        (acc_id),
    .acc_hdr       (acc_hdr),
    .store_ce      (store_ce),
    .store_we      (store_we),
    .store_addr    (store_addr),
    .store_wdata   (store_wdata),
    .store_rdata   (store_rdata),
    .request_valid (request_valid),
    .request_id    (request_id),
    .request_word  (request_word),
    .request_take  (request_take)
  );

  // --------------------------------------------------------------------------
  // Scanner
  // --------------------------------------------------------------------------
  logic        descriptor_room;
  logic        descriptor_push;
  logic [74:0] descriptor_word;

  ibr_cpl_scan u_scan (
    .clk             (clk),
    .core_reset      (core_reset),
    .request_valid   (request_valid),
    .request_id      (request_id),
    .request_word    (request_word),
    .request_take    (request_take),
    .state_slot      (state_slot),
    .state_filled    (state_filled),
    .state_faulted   (state_faulted),
    .state_error     (state_error),
    .descriptor_room (descriptor_room),
    .descriptor_push (descriptor_push),
    .descriptor_word (descriptor_word),
    .id_free_valid   (id_free_valid),
    .id_free_id      (id_free_id)
  );

  // --------------------------------------------------------------------------
  // Gather
  // --------------------------------------------------------------------------
  logic        op_accept;
  logic        op_valid;
  logic        op_read;
  logic [2:0]  op_bank;
  logic        op_beat;
  logic        op_sop;
  logic        op_eop;
  logic        op_abort;
  logic        op_merge;
  logic        op_flush;
  logic        op_carry;
  logic [3:0]  op_shift;
  logic [3:0]  op_lanes;
  logic [58:0] op_header;

  ibr_cpl_gather u_gather (
    .clk             (clk),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .descriptor_push (descriptor_push),
    .descriptor_word (descriptor_word),
    .descriptor_room (descriptor_room),
    .read_request    (read_request),
    .read_slot       (read_slot),
    .read_grant      (read_grant),
    .read_enable     (read_enable),
    .release_valid   (release_valid),
    .release_slot    (release_slot),
    .op_accept       (op_accept),
    .op_valid        (op_valid),
    .op_read         (op_read),
    .op_bank         (op_bank),
    .op_beat         (op_beat),
    .op_sop          (op_sop),
    .op_eop          (op_eop),
    .op_abort        (op_abort),
    .op_merge        (op_merge),
    .op_flush        (op_flush),
    .op_carry        (op_carry),
    .op_shift        (op_shift),
    .op_lanes        (op_lanes),
    .op_header       (op_header)
  );

  assign slot_free = release_valid;

  // --------------------------------------------------------------------------
  // Bank mux
  // --------------------------------------------------------------------------
  logic [511:0] line;

  ibr_bank_mux u_bank_mux (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .load       (op_valid & op_read),
    .select     (op_bank),
    .bank_data  (bank_data),
    .line       (line)
  );

  // --------------------------------------------------------------------------
  // Aligner and output
  // --------------------------------------------------------------------------
  ibr_cpl_align u_align (
    .clk            (clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .op_accept      (op_accept),
    .op_valid       (op_valid),
    .op_beat        (op_beat),
    .op_sop         (op_sop),
    .op_eop         (op_eop),
    .op_abort       (op_abort),
    .op_merge       (op_merge),
    .op_flush       (op_flush),
    .op_carry       (op_carry),
    .op_shift       (op_shift),
    .op_lanes       (op_lanes),
    .op_header      (op_header),
    .line           (line),
    .completer_id   (completer_id),
    .pcie_cpl_valid (pcie_cpl_valid),
    .pcie_cpl_ready (pcie_cpl_ready),
    .pcie_cpl_sop   (pcie_cpl_sop),
    .pcie_cpl_eop   (pcie_cpl_eop),
    .pcie_cpl_hdr   (pcie_cpl_hdr),
    .pcie_cpl_data  (pcie_cpl_data),
    .pcie_cpl_dw_en (pcie_cpl_dw_en)
  );

endmodule
