# Registers of ECO 1, as synthesis names them
new     u_intake.completer_id_q[*]$_SDFF_PP0_
changed u_cpl.u_align.pcie_cpl_hdr[48]$_DFF_P_
changed u_cpl.u_align.pcie_cpl_hdr[49]$_DFF_P_
changed u_cpl.u_align.pcie_cpl_hdr[50]$_DFF_P_
changed u_cpl.u_align.pcie_cpl_hdr[51]$_DFF_P_
changed u_cpl.u_align.pcie_cpl_hdr[52]$_DFF_P_
changed u_cpl.u_align.pcie_cpl_hdr[53]$_DFF_P_
changed u_cpl.u_align.pcie_cpl_hdr[54]$_DFF_P_
changed u_cpl.u_align.pcie_cpl_hdr[55]$_DFF_P_
changed u_cpl.u_align.pcie_cpl_hdr[56]$_DFF_P_
changed u_cpl.u_align.pcie_cpl_hdr[57]$_DFF_P_
changed u_cpl.u_align.pcie_cpl_hdr[58]$_DFF_P_
changed u_cpl.u_align.pcie_cpl_hdr[59]$_DFF_P_
changed u_cpl.u_align.pcie_cpl_hdr[60]$_DFF_P_
changed u_cpl.u_align.pcie_cpl_hdr[61]$_DFF_P_
changed u_cpl.u_align.pcie_cpl_hdr[62]$_DFF_P_
changed u_cpl.u_align.pcie_cpl_hdr[63]$_DFF_P_
