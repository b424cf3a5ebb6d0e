// ==========================================================================
// reset_x_gate_latches_x.v
// Netlist whose clock gate latches an unknown enable
// ==========================================================================

// The valid flop is clocked through a gate whose enable is the flop's own
// state and which the reset does not force open. From power-up the gate
// latches X, the flop never takes its reset and pcie_cpl_valid stays unknown.
// Every other control output is tied.
module breccia_ibr (core_clk, core_rst_n, walker_clk, walker_rst_n,
    pcie_hdr_valid, pcie_hdr_ready, pcie_hdr_data,
    pcie_cpl_valid, pcie_cpl_ready, pcie_cpl_sop, pcie_cpl_eop,
    pcie_cpl_hdr, pcie_cpl_data, pcie_cpl_dw_en,
    fab_req_valid, fab_req_ready, fab_req_addr, fab_req_slot,
    fab_rsp_valid, fab_rsp_slot, fab_rsp_data, fab_rsp_err, fab_rsp_credit,
    wlk_req_valid, wlk_req_ready, wlk_req_data, wlk_req_last,
    wlk_rsp_valid, wlk_rsp_ready, wlk_rsp_data, wlk_rsp_last,
    scan_en, scan_mode, scan_in, scan_out);
 input core_clk;
 input core_rst_n;
 input walker_clk;
 input walker_rst_n;
 input pcie_hdr_valid;
 output pcie_hdr_ready;
 input [127:0] pcie_hdr_data;
 output pcie_cpl_valid;
 input pcie_cpl_ready;
 output pcie_cpl_sop;
 output pcie_cpl_eop;
 output [95:0] pcie_cpl_hdr;
 output [511:0] pcie_cpl_data;
 output [15:0] pcie_cpl_dw_en;
 output fab_req_valid;
 input fab_req_ready;
 output [45:0] fab_req_addr;
 output [8:0] fab_req_slot;
 input fab_rsp_valid;
 input [8:0] fab_rsp_slot;
 input [511:0] fab_rsp_data;
 input fab_rsp_err;
 output fab_rsp_credit;
 output wlk_req_valid;
 input wlk_req_ready;
 output [31:0] wlk_req_data;
 output wlk_req_last;
 input wlk_rsp_valid;
 output wlk_rsp_ready;
 input [31:0] wlk_rsp_data;
 input wlk_rsp_last;
 input scan_en;
 input scan_mode;
 input [15:0] scan_in;
 output [15:0] scan_out;

 wire low;
 wire high;
 wire valid_n;
 wire valid_next;
 wire gated_clk;

 TIELOx1_ASAP7_75t_L tie_low (.L(low));
 TIEHIx1_ASAP7_75t_L tie_high (.H(high));
 ICGx1_ASAP7_75t_R valid_gate (.CLK(core_clk), .ENA(pcie_cpl_valid), .SE(scan_en), .GCLK(gated_clk));
 AND2x2_ASAP7_75t_SL valid_clear (.A(core_rst_n), .B(pcie_cpl_valid), .Y(valid_next));
 DFFHQNx1_ASAP7_75t_R valid_reg (.CLK(gated_clk), .D(valid_next), .QN(valid_n));
 INVx1_ASAP7_75t_R valid_out (.A(valid_n), .Y(pcie_cpl_valid));
 TAPCELL_ASAP7_75t_R tap ();

 assign pcie_hdr_ready = high;
 assign pcie_cpl_sop = low;
 assign pcie_cpl_eop = low;
 assign pcie_cpl_hdr = {96{low}};
 assign pcie_cpl_data = {512{low}};
 assign pcie_cpl_dw_en = {16{low}};
 assign fab_req_valid = low;
 assign fab_req_addr = {46{low}};
 assign fab_req_slot = {9{low}};
 assign fab_rsp_credit = low;
 assign wlk_req_valid = low;
 assign wlk_req_data = {32{low}};
 assign wlk_req_last = low;
 assign wlk_rsp_ready = high;
 assign scan_out = {16{low}};

endmodule
