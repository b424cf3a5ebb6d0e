// ==========================================================================
// scan_shift_two_flop_chains.v
// Netlist with sixteen short scan chains
// ==========================================================================

// Sixteen two-flop chains, as the stitched block has them with QN-only
// scan flops. Chains 8 to 15 have an inverter between their flops, chain 3 a
// buffer at its input, and chains 12 to 15 run on walker_clk.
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
 wire chain0_in;
 wire chain0_link;
 wire chain0_middle;
 wire chain1_in;
 wire chain1_link;
 wire chain1_middle;
 wire chain2_in;
 wire chain2_link;
 wire chain2_middle;
 wire chain3_in;
 wire chain3_link;
 wire chain3_middle;
 wire chain4_in;
 wire chain4_link;
 wire chain4_middle;
 wire chain5_in;
 wire chain5_link;
 wire chain5_middle;
 wire chain6_in;
 wire chain6_link;
 wire chain6_middle;
 wire chain7_in;
 wire chain7_link;
 wire chain7_middle;
 wire chain8_in;
 wire chain8_link;
 wire chain8_middle;
 wire chain9_in;
 wire chain9_link;
 wire chain9_middle;
 wire chain10_in;
 wire chain10_link;
 wire chain10_middle;
 wire chain11_in;
 wire chain11_link;
 wire chain11_middle;
 wire chain12_in;
 wire chain12_link;
 wire chain12_middle;
 wire chain13_in;
 wire chain13_link;
 wire chain13_middle;
 wire chain14_in;
 wire chain14_link;
 wire chain14_middle;
 wire chain15_in;
 wire chain15_link;
 wire chain15_middle;

 TIELOx1_ASAP7_75t_L tie_low (.L(low));
 assign chain0_in = scan_in[0];
 SDFHx1_ASAP7_75t_R chain0_first (.CLK(core_clk), .D(low), .SE(scan_en), .SI(chain0_in), .QN(chain0_link));
 assign chain0_middle = chain0_link;
 SDFHx1_ASAP7_75t_R chain0_second (.CLK(core_clk), .D(low), .SE(scan_en), .SI(chain0_middle), .QN(scan_out[0]));
 assign chain1_in = scan_in[1];
 SDFHx1_ASAP7_75t_R chain1_first (.CLK(core_clk), .D(low), .SE(scan_en), .SI(chain1_in), .QN(chain1_link));
 assign chain1_middle = chain1_link;
 SDFHx1_ASAP7_75t_R chain1_second (.CLK(core_clk), .D(low), .SE(scan_en), .SI(chain1_middle), .QN(scan_out[1]));
 assign chain2_in = scan_in[2];
 SDFHx1_ASAP7_75t_R chain2_first (.CLK(core_clk), .D(low), .SE(scan_en), .SI(chain2_in), .QN(chain2_link));
 assign chain2_middle = chain2_link;
 SDFHx1_ASAP7_75t_R chain2_second (.CLK(core_clk), .D(low), .SE(scan_en), .SI(chain2_middle), .QN(scan_out[2]));
 BUFx2_ASAP7_75t_SL chain3_input_buffer (.A(scan_in[3]), .Y(chain3_in));
 SDFHx1_ASAP7_75t_R chain3_first (.CLK(core_clk), .D(low), .SE(scan_en), .SI(chain3_in), .QN(chain3_link));
 assign chain3_middle = chain3_link;
 SDFHx1_ASAP7_75t_R chain3_second (.CLK(core_clk), .D(low), .SE(scan_en), .SI(chain3_middle), .QN(scan_out[3]));
 assign chain4_in = scan_in[4];
 SDFHx1_ASAP7_75t_R chain4_first (.CLK(core_clk), .D(low), .SE(scan_en), .SI(chain4_in), .QN(chain4_link));
 assign chain4_middle = chain4_link;
 SDFHx1_ASAP7_75t_R chain4_second (.CLK(core_clk), .D(low), .SE(scan_en), .SI(chain4_middle), .QN(scan_out[4]));
 assign chain5_in = scan_in[5];
 SDFHx1_ASAP7_75t_R chain5_first (.CLK(core_clk), .D(low), .SE(scan_en), .SI(chain5_in), .QN(chain5_link));
 assign chain5_middle = chain5_link;
 SDFHx1_ASAP7_75t_R chain5_second (.CLK(core_clk), .D(low), .SE(scan_en), .SI(chain5_middle), .QN(scan_out[5]));
 assign chain6_in = scan_in[6];
 SDFHx1_ASAP7_75t_R chain6_first (.CLK(core_clk), .D(low), .SE(scan_en), .SI(chain6_in), .QN(chain6_link));
 assign chain6_middle = chain6_link;
 SDFHx1_ASAP7_75t_R chain6_second (.CLK(core_clk), .D(low), .SE(scan_en), .SI(chain6_middle), .QN(scan_out[6]));
 assign chain7_in = scan_in[7];
 SDFHx1_ASAP7_75t_R chain7_first (.CLK(core_clk), .D(low), .SE(scan_en), .SI(chain7_in), .QN(chain7_link));
 assign chain7_middle = chain7_link;
 SDFHx1_ASAP7_75t_R chain7_second (.CLK(core_clk), .D(low), .SE(scan_en), .SI(chain7_middle), .QN(scan_out[7]));
 assign chain8_in = scan_in[8];
 SDFHx1_ASAP7_75t_R chain8_first (.CLK(core_clk), .D(low), .SE(scan_en), .SI(chain8_in), .QN(chain8_link));
 INVx1_ASAP7_75t_L chain8_inverter (.A(chain8_link), .Y(chain8_middle));
 SDFHx1_ASAP7_75t_R chain8_second (.CLK(core_clk), .D(low), .SE(scan_en), .SI(chain8_middle), .QN(scan_out[8]));
 assign chain9_in = scan_in[9];
 SDFHx1_ASAP7_75t_R chain9_first (.CLK(core_clk), .D(low), .SE(scan_en), .SI(chain9_in), .QN(chain9_link));
 INVx1_ASAP7_75t_L chain9_inverter (.A(chain9_link), .Y(chain9_middle));
 SDFHx1_ASAP7_75t_R chain9_second (.CLK(core_clk), .D(low), .SE(scan_en), .SI(chain9_middle), .QN(scan_out[9]));
 assign chain10_in = scan_in[10];
 SDFHx1_ASAP7_75t_R chain10_first (.CLK(core_clk), .D(low), .SE(scan_en), .SI(chain10_in), .QN(chain10_link));
 INVx1_ASAP7_75t_L chain10_inverter (.A(chain10_link), .Y(chain10_middle));
 SDFHx1_ASAP7_75t_R chain10_second (.CLK(core_clk), .D(low), .SE(scan_en), .SI(chain10_middle), .QN(scan_out[10]));
 assign chain11_in = scan_in[11];
 SDFHx1_ASAP7_75t_R chain11_first (.CLK(core_clk), .D(low), .SE(scan_en), .SI(chain11_in), .QN(chain11_link));
 INVx1_ASAP7_75t_L chain11_inverter (.A(chain11_link), .Y(chain11_middle));
 SDFHx1_ASAP7_75t_R chain11_second (.CLK(core_clk), .D(low), .SE(scan_en), .SI(chain11_middle), .QN(scan_out[11]));
 assign chain12_in = scan_in[12];
 SDFHx1_ASAP7_75t_R chain12_first (.CLK(walker_clk), .D(low), .SE(scan_en), .SI(chain12_in), .QN(chain12_link));
 INVx1_ASAP7_75t_L chain12_inverter (.A(chain12_link), .Y(chain12_middle));
 SDFHx1_ASAP7_75t_R chain12_second (.CLK(walker_clk), .D(low), .SE(scan_en), .SI(chain12_middle), .QN(scan_out[12]));
 assign chain13_in = scan_in[13];
 SDFHx1_ASAP7_75t_R chain13_first (.CLK(walker_clk), .D(low), .SE(scan_en), .SI(chain13_in), .QN(chain13_link));
 INVx1_ASAP7_75t_L chain13_inverter (.A(chain13_link), .Y(chain13_middle));
 SDFHx1_ASAP7_75t_R chain13_second (.CLK(walker_clk), .D(low), .SE(scan_en), .SI(chain13_middle), .QN(scan_out[13]));
 assign chain14_in = scan_in[14];
 SDFHx1_ASAP7_75t_R chain14_first (.CLK(walker_clk), .D(low), .SE(scan_en), .SI(chain14_in), .QN(chain14_link));
 INVx1_ASAP7_75t_L chain14_inverter (.A(chain14_link), .Y(chain14_middle));
 SDFHx1_ASAP7_75t_R chain14_second (.CLK(walker_clk), .D(low), .SE(scan_en), .SI(chain14_middle), .QN(scan_out[14]));
 assign chain15_in = scan_in[15];
 SDFHx1_ASAP7_75t_R chain15_first (.CLK(walker_clk), .D(low), .SE(scan_en), .SI(chain15_in), .QN(chain15_link));
 INVx1_ASAP7_75t_L chain15_inverter (.A(chain15_link), .Y(chain15_middle));
 SDFHx1_ASAP7_75t_R chain15_second (.CLK(walker_clk), .D(low), .SE(scan_en), .SI(chain15_middle), .QN(scan_out[15]));

 assign pcie_hdr_ready = low;
 assign pcie_cpl_valid = low;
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
 assign wlk_rsp_ready = low;

endmodule
