// ==========================================================================
// breccia_ibr.sv
// Breccia-IBR top level
// ==========================================================================

module breccia_ibr
  import ibr_pkg::*;
(
  // Clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         walker_clk,
  input  logic         walker_rst_n,

  // Request headers
  input  logic         pcie_hdr_valid,
  output logic         pcie_hdr_ready,
  input  logic [127:0] pcie_hdr_data,

  // Completions
  output logic         pcie_cpl_valid,
  input  logic         pcie_cpl_ready,
  output logic         pcie_cpl_sop,
  output logic         pcie_cpl_eop,
  output logic [95:0]  pcie_cpl_hdr,
  output logic [511:0] pcie_cpl_data,
  output logic [15:0]  pcie_cpl_dw_en,

  // Fabric line reads
  output logic         fab_req_valid,
  input  logic         fab_req_ready,
  output logic [45:0]  fab_req_addr,
  output logic [8:0]   fab_req_slot,

  // Fabric returns
  input  logic         fab_rsp_valid,
  input  logic [8:0]   fab_rsp_slot,
  input  logic [511:0] fab_rsp_data,
  input  logic         fab_rsp_err,
  output logic         fab_rsp_credit,

  // Walker link
  output logic         wlk_req_valid,
  input  logic         wlk_req_ready,
  output logic [31:0]  wlk_req_data,
  output logic         wlk_req_last,
  input  logic         wlk_rsp_valid,
  output logic         wlk_rsp_ready,
  input  logic [31:0]  wlk_rsp_data,
  input  logic         wlk_rsp_last,

  // Scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  logic core_reset;
  logic walker_reset_core;
  logic core_reset_walker;
  logic walker_reset;

  ibr_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .arst_n    (core_rst_n),
    .scan_mode (scan_mode),
    .rst       (core_reset)
  );

  ibr_reset_sync u_walker_reset_core_sync (
    .clk       (core_clk),
    .arst_n    (walker_rst_n),
    .scan_mode (scan_mode),
    .rst       (walker_reset_core)
  );

  ibr_reset_sync u_core_reset_walker_sync (
    .clk       (walker_clk),
    .arst_n    (core_rst_n),
    .scan_mode (scan_mode),
    .rst       (core_reset_walker)
  );

  ibr_reset_sync u_walker_reset_sync (
    .clk       (walker_clk),
    .arst_n    (walker_rst_n),
    .scan_mode (scan_mode),
    .rst       (walker_reset)
  );

  // --------------------------------------------------------------------------
  // Scan chains, stitched in the layout
  // --------------------------------------------------------------------------
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Intake and tracker
  // --------------------------------------------------------------------------
  logic                         alloc_req;
  logic [LINES_WIDTH-1:0]       alloc_lines;
  logic                         alloc_ok;
  logic [ID_WIDTH-1:0]          alloc_id;
  logic [SLOT_WIDTH-1:0]        alloc_base;
  logic                         alloc_take;
  logic                         slot_room;
  logic                         slot_take;

  logic                         acc_valid;
  logic [ID_WIDTH-1:0]          acc_id;
  logic [HEADER_WORD_WIDTH-1:0] acc_hdr;

  logic                         frag_valid;
  logic                         frag_ready;
  logic [SLOT_WIDTH-1:0]        frag_slot;
  logic [ID_WIDTH-1:0]          frag_req;
  logic [RID_WIDTH-1:0]         frag_rid;
  logic [63:6]                  frag_iova;
  logic                         frag_report;

  logic                         slot_free;
  logic                         id_free_valid;
  logic [ID_WIDTH-1:0]          id_free_id;

  logic [15:0] completer_id;

  ibr_intake u_intake (
    .clk            (core_clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .pcie_hdr_valid (pcie_hdr_valid),
    .pcie_hdr_ready (pcie_hdr_ready),
    .pcie_hdr_data  (pcie_hdr_data),
    .alloc_req      (alloc_req),
    .alloc_lines    (alloc_lines),
    .alloc_ok       (alloc_ok),
    .alloc_id       (alloc_id),
    .alloc_base     (alloc_base),
    .alloc_take     (alloc_take),
    .slot_room      (slot_room),
    .slot_take      (slot_take),
    .acc_valid      (acc_valid),
    .acc_id         (acc_id),
    .acc_hdr        (acc_hdr),
    .frag_valid     (frag_valid),
    .frag_ready     (frag_ready),
    .frag_slot      (frag_slot),
    .frag_req       (frag_req),
    .frag_rid       (frag_rid),
    .frag_iova      (frag_iova),
    .frag_report    (frag_report),
    .completer_id   (completer_id)
  );

  ibr_tracker u_tracker (
    .clk           (core_clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .alloc_req     (alloc_req),
    .alloc_lines   (alloc_lines),
    .alloc_ok      (alloc_ok),
    .alloc_id      (alloc_id),
    .alloc_base    (alloc_base),
    .alloc_take    (alloc_take),
    .slot_room     (slot_room),
    .slot_take     (slot_take),
    .slot_free     (slot_free),
    .id_free_valid (id_free_valid),
    .id_free_id    (id_free_id)
  );

  // --------------------------------------------------------------------------
  // Translation cache, replay queue and walker link
  // --------------------------------------------------------------------------
  logic                     hit_valid;
  logic                     hit_ready;
  logic [SLOT_WIDTH-1:0]    hit_slot;
  logic [51:6]              hit_addr;
  logic                     rpl_valid;
  logic                     rpl_ready;
  logic [SLOT_WIDTH-1:0]    rpl_slot;
  logic [51:6]              rpl_addr;
  logic                     flt_valid;
  logic [SLOT_WIDTH-1:0]    flt_slot;
  logic                     ret_valid;
  logic [SLOT_WIDTH-1:0]    ret_slot;

  logic                     fill_request;
  logic                     fill_cache;
  logic [RID_WIDTH-1:0]     fill_rid;
  logic [63:12]             fill_page;
  logic [51:12]             fill_pa;
  logic                     fill_read;
  logic                     fill_busy;
  logic [PARKED_WIDTH:0]    parked_count;
  logic [WALK_WIDTH:0]      walk_count;

  logic                     probe_miss;
  logic                     probe_fault;
  logic                     probe_invalidate;
  logic [SLOT_WIDTH-1:0]    probe_slot;
  logic [ID_WIDTH-1:0]      probe_req;
  logic [RID_WIDTH-1:0]     probe_rid;
  logic [63:6]              probe_iova;
  logic                     probe_report;

  logic                     message_valid;
  logic                     message_fill;
  logic                     message_invalidate;
  logic [WALK_WIDTH-1:0]    message_walk;
  logic                     message_fault;
  logic                     message_read;
  logic [51:12]             message_pa;
  logic [7:0]               message_tag;
  logic [RID_WIDTH-1:0]     message_rid;
  logic [63:12]             message_page;
  logic                     fill_take;
  logic                     invalidate_take;

  logic                     ack_valid;
  logic                     ack_ready;
  logic [7:0]               ack_tag;

  logic                     walk_valid;
  logic                     walk_ready;
  logic [WALK_WIDTH-1:0]    walk_id;
  logic [RID_WIDTH-1:0]     walk_rid;
  logic [63:12]             walk_page;

  logic                     fault_valid;
  logic                     fault_ready;
  logic [RID_WIDTH-1:0]     fault_rid;
  logic [63:12]             fault_page;

  ibr_xlate u_xlate (
    .clk                (core_clk),
    .core_reset         (core_reset),
    .walker_reset_core  (walker_reset_core),
    .scan_en            (scan_en),
    .frag_valid         (frag_valid),
    .frag_ready         (frag_ready),
    .frag_slot          (frag_slot),
    .frag_req           (frag_req),
    .frag_rid           (frag_rid),
    .frag_iova          (frag_iova),
    .frag_report        (frag_report),
    .hit_valid          (hit_valid),
    .hit_ready          (hit_ready),
    .hit_slot           (hit_slot),
    .hit_addr           (hit_addr),
    .rpl_valid          (rpl_valid),
    .rpl_ready          (rpl_ready),
    .rpl_slot           (rpl_slot),
    .ret_valid          (ret_valid),
    .ret_slot           (ret_slot),
    .fill_request       (fill_request),
    .fill_cache         (fill_cache),
    .fill_rid           (fill_rid),
    .fill_page          (fill_page),
    .fill_pa            (fill_pa),
    .fill_read          (fill_read),
    .fill_busy          (fill_busy),
    .parked_count       (parked_count),
    .walk_count         (walk_count),
    .probe_miss         (probe_miss),
    .probe_fault        (probe_fault),
    .probe_invalidate   (probe_invalidate),
    .probe_slot         (probe_slot),
    .probe_req          (probe_req),
    .probe_rid          (probe_rid),
    .probe_iova         (probe_iova),
    .probe_report       (probe_report),
    .message_valid      (message_valid),
    .message_invalidate (message_invalidate),
    .message_tag        (message_tag),
    .message_rid        (message_rid),
    .message_page       (message_page),
    .invalidate_take    (invalidate_take),
    .ack_valid          (ack_valid),
    .ack_ready          (ack_ready),
    .ack_tag            (ack_tag)
  );

  ibr_replay u_replay (
    .clk               (core_clk),
    .core_reset        (core_reset),
    .walker_reset_core (walker_reset_core),
    .scan_en           (scan_en),
    .probe_miss        (probe_miss),
    .probe_fault       (probe_fault),
    .probe_invalidate  (probe_invalidate),
    .probe_slot        (probe_slot),
    .probe_req         (probe_req),
    .probe_rid         (probe_rid),
    .probe_iova        (probe_iova),
    .probe_report      (probe_report),
    .parked_count      (parked_count),
    .walk_count        (walk_count),
    .fill_request      (fill_request),
    .fill_cache        (fill_cache),
    .fill_rid          (fill_rid),
    .fill_page         (fill_page),
    .fill_pa           (fill_pa),
    .fill_read         (fill_read),
    .fill_busy         (fill_busy),
    .message_valid     (message_valid),
    .message_fill      (message_fill),
    .message_walk      (message_walk),
    .message_fault     (message_fault),
    .message_read      (message_read),
    .message_pa        (message_pa),
    .fill_take         (fill_take),
    .rpl_valid         (rpl_valid),
    .rpl_ready         (rpl_ready),
    .rpl_slot          (rpl_slot),
    .rpl_addr          (rpl_addr),
    .flt_valid         (flt_valid),
    .flt_slot          (flt_slot),
    .acc_valid         (acc_valid),
    .acc_id            (acc_id),
    .walk_valid        (walk_valid),
    .walk_ready        (walk_ready),
    .walk_id           (walk_id),
    .walk_rid          (walk_rid),
    .walk_page         (walk_page),
    .fault_valid       (fault_valid),
    .fault_ready       (fault_ready),
    .fault_rid         (fault_rid),
    .fault_page        (fault_page)
  );

  ibr_walker_link u_walker_link (
    .core_clk           (core_clk),
    .walker_clk         (walker_clk),
    .core_reset         (core_reset),
    .walker_reset_core  (walker_reset_core),
    .core_reset_walker  (core_reset_walker),
    .walker_reset       (walker_reset),
    .scan_en            (scan_en),
    .wlk_req_valid      (wlk_req_valid),
    .wlk_req_ready      (wlk_req_ready),
    .wlk_req_data       (wlk_req_data),
    .wlk_req_last       (wlk_req_last),
    .wlk_rsp_valid      (wlk_rsp_valid),
    .wlk_rsp_ready      (wlk_rsp_ready),
    .wlk_rsp_data       (wlk_rsp_data),
    .wlk_rsp_last       (wlk_rsp_last),
    .ack_valid          (ack_valid),
    .ack_ready          (ack_ready),
    .ack_tag            (ack_tag),
    .walk_valid         (walk_valid),
    .walk_ready         (walk_ready),
    .walk_id            (walk_id),
    .walk_rid           (walk_rid),
    .walk_page          (walk_page),
    .fault_valid        (fault_valid),
    .fault_ready        (fault_ready),
    .fault_rid          (fault_rid),
    .fault_page         (fault_page),
    .message_valid      (message_valid),
    .message_fill       (message_fill),
    .message_invalidate (message_invalidate),
    .message_walk       (message_walk),
    .message_fault      (message_fault),
    .message_read       (message_read),
    .message_pa         (message_pa),
    .message_tag        (message_tag),
    .message_rid        (message_rid),
    .message_page       (message_page),
    .fill_take          (fill_take),
    .invalidate_take    (invalidate_take)
  );

  // --------------------------------------------------------------------------
  // Fabric issue
  // --------------------------------------------------------------------------
  ibr_issue u_issue (
    .clk           (core_clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .rpl_valid     (rpl_valid),
    .rpl_ready     (rpl_ready),
    .rpl_slot      (rpl_slot),
    .rpl_addr      (rpl_addr),
    .hit_valid     (hit_valid),
    .hit_ready     (hit_ready),
    .hit_slot      (hit_slot),
    .hit_addr      (hit_addr),
    .fab_req_valid (fab_req_valid),
    .fab_req_ready (fab_req_ready),
    .fab_req_addr  (fab_req_addr),
    .fab_req_slot  (fab_req_slot)
  );

  // --------------------------------------------------------------------------
  // Reassembly buffer and completion builder
  // --------------------------------------------------------------------------
  logic [SLOT_WIDTH-1:0] state_slot;
  logic                  state_filled;
  logic                  state_faulted;
  logic                  state_error;
  logic                  release_valid;
  logic [SLOT_WIDTH-1:0] release_slot;
  logic                  read_request;
  logic [SLOT_WIDTH-1:0] read_slot;
  logic                  read_grant;
  logic                  read_enable;
  logic [7:0][511:0]     bank_data;

  ibr_reasm u_reasm (
    .clk            (core_clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .fab_rsp_valid  (fab_rsp_valid),
    .fab_rsp_slot   (fab_rsp_slot),
    .fab_rsp_data   (fab_rsp_data),
    .fab_rsp_err    (fab_rsp_err),
    .fab_rsp_credit (fab_rsp_credit),
    .flt_valid      (flt_valid),
    .flt_slot       (flt_slot),
    .ret_valid      (ret_valid),
    .ret_slot       (ret_slot),
    .state_slot     (state_slot),
    .state_filled   (state_filled),
    .state_faulted  (state_faulted),
    .state_error    (state_error),
    .release_valid  (release_valid),
    .release_slot   (release_slot),
    .read_request   (read_request),
    .read_slot      (read_slot),
    .read_grant     (read_grant),
    .read_enable    (read_enable),
    .bank_data      (bank_data)
  );

  ibr_cpl u_cpl (
    .clk            (core_clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .acc_valid      (acc_valid),
    .acc_id         (acc_id),
    .acc_hdr        (acc_hdr),
    .completer_id   (completer_id),
    .slot_free      (slot_free),
    .id_free_valid  (id_free_valid),
    .id_free_id     (id_free_id),
    .state_slot     (state_slot),
    .state_filled   (state_filled),
    .state_faulted  (state_faulted),
    .state_error    (state_error),
    .release_valid  (release_valid),
    .release_slot   (release_slot),
    .read_request   (read_request),
    .read_slot      (read_slot),
    .read_grant     (read_grant),
    .read_enable    (read_enable),
    .bank_data      (bank_data),
    .pcie_cpl_valid (pcie_cpl_valid),
    .pcie_cpl_ready (pcie_cpl_ready),
    .pcie_cpl_sop   (pcie_cpl_sop),
    .pcie_cpl_eop   (pcie_cpl_eop),
    .pcie_cpl_hdr   (pcie_cpl_hdr),
    .pcie_cpl_data  (pcie_cpl_data),
    .pcie_cpl_dw_en (pcie_cpl_dw_en)
  );

endmodule
