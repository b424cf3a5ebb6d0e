rtl/ibr_pkg.sv
rtl/ibr_clock_gate.sv
rtl/ibr_sync.sv
rtl/ibr_reset_sync.sv
rtl/ibr_sram_64x256.sv
rtl/ibr_sram_64x28.sv
rtl/ibr_sram_32x46.sv
rtl/ibr_intake.sv
rtl/ibr_tracker.sv
rtl/ibr_xlate.sv
rtl/ibr_replay.sv
rtl/ibr_async_fifo.sv
rtl/ibr_flit_tx.sv
rtl/ibr_flit_rx.sv
rtl/ibr_walker_link.sv
rtl/ibr_issue.sv
rtl/ibr_reasm.sv
rtl/ibr_bank_mux.sv
rtl/ibr_cpl_fetch.sv
rtl/ibr_cpl_scan.sv
rtl/ibr_cpl_gather.sv
rtl/ibr_cpl_align.sv
rtl/ibr_cpl.sv
rtl/breccia_ibr.sv
