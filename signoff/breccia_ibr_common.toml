# ==============================================================================
# breccia_ibr_common.toml : modes, ports, scan and crossings of both builds
# ==============================================================================

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/breccia_ibr_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/breccia_ibr_shift.sdc"]

# ------------------------------------------------------------------------------
# Ports beyond the specification's budgets
# ------------------------------------------------------------------------------

# Neighbour blocks drive and load every port alike
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

# Tester budgets in scan shift
# Scan ports are idle in the functional mode and are given 40% of the
# core_clk period on each side. scan_in[15] is timed against walker_clk with
# 40% of its period, which is longer.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.444]
output_ns = [0.0, 0.444]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# ------------------------------------------------------------------------------
# Macros without a kit model
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["sim/macros/fakeram7_64x28.sv"]

[[macro]]
name  = "fakeram_32x46"
model = ["sim/macros/fakeram_32x46.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted in the layout, after synthesis"

# ------------------------------------------------------------------------------
# Latches
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["pcie_hdr_data[10]", "pcie_hdr_data[11]", "pcie_hdr_data[14]", "pcie_hdr_data[15]",
          "pcie_hdr_data[16]", "pcie_hdr_data[17]", "pcie_hdr_data[19]", "pcie_hdr_data[23]",
          "pcie_hdr_data[96]", "pcie_hdr_data[97]"]
reason = "header bits that the block does not use: the T9, T8, LN, TH, TD, EP and AT fields of DW0 and the reserved low address bits of a 4DW header (Interface Specification, section 4.1)"

[[allow]]
what   = "latch"
names  = ["scan_chain15_lockup_latch"]
reason = "lockup latch where scan chain 15 passes from the walker_clk flops to the core_clk flops"

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_walker_link.u_request_fifo.write_gray_q", "u_walker_link.u_request_fifo.read_gray_q",
          "u_walker_link.u_response_fifo.write_gray_q", "u_walker_link.u_response_fifo.read_gray_q"]
reason = "Gray-coded pointers of the walker link FIFOs, each bit into a two-stage ibr_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_walker_link.u_request_fifo.g_entry*", "u_walker_link.u_response_fifo.g_entry*"]
reason = "FIFO words, copied to the read side's head register only after their write pointer has passed the synchroniser"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "walker_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each into a reset synchronizer in both clock domains"
