// ==========================================================================
// ibr_completer_id_check.sv
// Completer ID check of every completion
// ==========================================================================

`timescale 1ns/1ps

module ibr_completer_id_check (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         pcie_hdr_valid,
  input  logic         pcie_hdr_ready,
  input  logic [127:0] pcie_hdr_data,
  input  logic         pcie_cpl_valid,
  input  logic         pcie_cpl_sop,
  input  logic [95:0]  pcie_cpl_hdr
);

  import ibr_model_pkg::*;
  import ibr_scoreboard_pkg::*;

  // ========================================================================
  // State
  // ========================================================================

  // Index k holds the k-th configuration packet since core reset, index 0
  // the reset value
  bit [15:0]   values[$];
  real         written_time[$];
  int          floor_index;

  ibr_request  next_request;
  bit          next_seen = 0;

  longint      sops              = 0;
  logic [15:0] last_completer_id = '0;

  // statistics
  int          exact;
  int          old_values;
  int          new_values;
  int          nonzero;
  int          nonzero_aborts;

  function automatic void reset();
    values.delete();
    written_time.delete();
    values.push_back(16'd0);
    written_time.push_back($realtime);
    floor_index = 0;
  endfunction

  function automatic int newest();
    return values.size() - 1;
  endfunction

  // Newest index written before the given time
  function automatic int index_before(int start, real limit);
    int index = start;
    while (index < newest() && written_time[index + 1] < limit) index++;
    return index;
  endfunction

  function automatic string window(int low, int high);
    string text = $sformatf("%h", values[low]);
    for (int index = low + 1; index <= high; index++) text = {text, $sformatf(" or %h", values[index])};
    return text;
  endfunction

  initial reset();

  // A core reset returns the register to 0
  always @(negedge core_rst_n) reset();

  // ========================================================================
  // Check
  // ========================================================================

  // The block accepts a configuration packet when it leaves the head of the
  // header queue, which the bench cannot see, so a packet counts as
  // accepted at any time after its transfer on pcie_hdr_. A read is
  // accepted after every packet ahead of it, and each of its completions
  // may also carry any packet transferred before the sop beat. The sop
  // beat reads one register, so the values never go back to an earlier
  // index along the completion stream.
  function automatic void check(ibr_request request, logic [95:0] header, real sop_time);
    logic [15:0] completer_id = header[63:48];
    int          first = index_before(0, request.header_time);
    int          low   = first;
    int          high  = index_before(first, sop_time);
    int          match = -1;

    if (floor_index > low) low = floor_index;
    if (high < low) high = low;
    for (int index = low; index <= high && match < 0; index++) begin
      if (completer_id === values[index]) match = index;
    end
    if (match < 0) begin
      report_error($sformatf("request %0d (rid %h tag %h addr %h): completion %0d carries completer ID %h, expected %s",
                             request.serial, request.requester_id, request.tag, request.dw_start,
                             request.seen_headers.size(), completer_id, window(low, high)));
      return;
    end

    floor_index = match;
    if (completer_id != 0) nonzero++;
    if (completer_id != 0 && header[31:29] == 3'b000) nonzero_aborts++;
    if (low == high)          exact++;
    else if (match == first)  old_values++;
    else                      new_values++;
  endfunction

  // ========================================================================
  // Cycle
  // ========================================================================

  // The request of a completion is scoreboard.pending[0] until the PCIe
  // agent takes the completion's last beat, which may be the sop beat, so at
  // that rising edge the order of the always blocks would decide what is
  // seen. pending is read at the falling edge before instead. It changes
  // only at rising edges and at a core reset, which is asserted 0.35 of a
  // period after a rising edge, and the block's outputs change only at
  // rising edges, so the falling edge sees both as the next rising edge
  // takes them.
  always @(negedge core_clk) begin
    next_seen    = 0;
    next_request = null;
    if (core_rst_n === 1'b1 && pcie_cpl_valid === 1'b1 && pcie_cpl_sop === 1'b1) begin
      next_seen = 1;
      if (scoreboard.pending.size() != 0) next_request = scoreboard.pending[0];
    end
  end

  // Transfers as the PCIe agent takes them, at rising edges out of reset
  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1) begin
      if (pcie_cpl_valid === 1'b1 && pcie_cpl_sop === 1'b1) begin
        sops++;
        last_completer_id = pcie_cpl_hdr[63:48];
        if (!next_seen) begin
          report_error("sop beat on pcie_cpl_ that was not offered at the falling edge before it");
        end
        else if (scoreboard.checking && next_request == null) begin
          report_error($sformatf("completion with completer ID %h and no request outstanding",
                                 pcie_cpl_hdr[63:48]));
        end
        else if (scoreboard.checking) begin
          check(next_request, pcie_cpl_hdr, $realtime);
        end
      end
      if (pcie_hdr_valid === 1'b1 && pcie_hdr_ready === 1'b1
          && header_kind(pcie_hdr_data) == HEADER_CONFIG) begin
        values.push_back(pcie_hdr_data[63:48]);
        written_time.push_back($realtime);
      end
    end
    next_seen = 0;
  end

endmodule
