// ==========================================================================
// reset_x_tb.sv
// Four-state reset run from power-up
// ==========================================================================

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD   = 1.1111;
  localparam real WALKER_PERIOD = 1.6667;
  localparam int  RESET_CYCLES  = 8;
  localparam int  FIRST_CHECKED = 16;
  localparam int  RUN_CYCLES    = 40;

  // ========================================================================
  // Clocks and resets
  // ========================================================================

  logic core_clk     = 1'b0;
  logic walker_clk   = 1'b0;
  logic core_rst_n   = 1'b0;
  logic walker_rst_n = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #0.3;
    forever #(WALKER_PERIOD / 2.0) walker_clk = ~walker_clk;
  end

  // ========================================================================
  // Block with idle inputs
  // ========================================================================

  logic         pcie_hdr_ready;
  logic         pcie_cpl_valid;
  logic         pcie_cpl_sop;
  logic         pcie_cpl_eop;
  logic [95:0]  pcie_cpl_hdr;
  logic [511:0] pcie_cpl_data;
  logic [15:0]  pcie_cpl_dw_en;
  logic         fab_req_valid;
  logic [45:0]  fab_req_addr;
  logic [8:0]   fab_req_slot;
  logic         fab_rsp_credit;
  logic         wlk_req_valid;
  logic [31:0]  wlk_req_data;
  logic         wlk_req_last;
  logic         wlk_rsp_ready;
  logic [15:0]  scan_out;

  breccia_ibr dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .walker_clk     (walker_clk),
    .walker_rst_n   (walker_rst_n),
    .pcie_hdr_valid (1'b0),
    .pcie_hdr_ready (pcie_hdr_ready),
    .pcie_hdr_data  (128'd0),
    .pcie_cpl_valid (pcie_cpl_valid),
    .pcie_cpl_ready (1'b1),
    .pcie_cpl_sop   (pcie_cpl_sop),
    .pcie_cpl_eop   (pcie_cpl_eop),
    .pcie_cpl_hdr   (pcie_cpl_hdr),
    .pcie_cpl_data  (pcie_cpl_data),
    .pcie_cpl_dw_en (pcie_cpl_dw_en),
    .fab_req_valid  (fab_req_valid),
    .fab_req_ready  (1'b1),
    .fab_req_addr   (fab_req_addr),
    .fab_req_slot   (fab_req_slot),
    .fab_rsp_valid  (1'b0),
    .fab_rsp_slot   (9'd0),
    .fab_rsp_data   (512'd0),
    .fab_rsp_err    (1'b0),
    .fab_rsp_credit (fab_rsp_credit),
    .wlk_req_valid  (wlk_req_valid),
    .wlk_req_ready  (1'b1),
    .wlk_req_data   (wlk_req_data),
    .wlk_req_last   (wlk_req_last),
    .wlk_rsp_valid  (1'b0),
    .wlk_rsp_ready  (wlk_rsp_ready),
    .wlk_rsp_data   (32'd0),
    .wlk_rsp_last   (1'b0),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // ========================================================================
  // Edge counts from the release
  // ========================================================================

  bit released;
  int core_edges;
  int walker_edges;

  always @(posedge core_clk) begin
    if (released) core_edges++;
  end

  always @(posedge walker_clk) begin
    if (released) walker_edges++;
  end

  // ========================================================================
  // Unknown control outputs
  // ========================================================================

  // The outputs are sampled on the falling edge after each checked rising
  // edge, so a netlist without delays is seen settled.
  localparam int CORE_OUTPUTS   = 6;
  localparam int WALKER_OUTPUTS = 3;

  string core_names [CORE_OUTPUTS] = '{"pcie_hdr_ready", "pcie_cpl_valid", "pcie_cpl_sop",
                                       "pcie_cpl_eop", "fab_req_valid", "fab_rsp_credit"};
  string walker_names [WALKER_OUTPUTS] = '{"wlk_req_valid", "wlk_req_last", "wlk_rsp_ready"};

  logic [CORE_OUTPUTS-1:0]   core_outputs;
  logic [WALKER_OUTPUTS-1:0] walker_outputs;

  assign core_outputs   = {fab_rsp_credit, fab_req_valid, pcie_cpl_eop,
                           pcie_cpl_sop, pcie_cpl_valid, pcie_hdr_ready};
  assign walker_outputs = {wlk_rsp_ready, wlk_req_last, wlk_req_valid};

  real core_first_x   [CORE_OUTPUTS];
  real walker_first_x [WALKER_OUTPUTS];
  int  core_x_edge    [CORE_OUTPUTS];
  int  walker_x_edge  [WALKER_OUTPUTS];
  int  core_samples;
  int  walker_samples;

  initial begin
    foreach (core_first_x[i]) core_first_x[i] = -1.0;
    foreach (walker_first_x[i]) walker_first_x[i] = -1.0;
  end

  always @(negedge core_clk) begin
    if (released && core_edges >= FIRST_CHECKED && core_edges <= RUN_CYCLES) begin
      core_samples++;
      for (int i = 0; i < CORE_OUTPUTS; i++) begin
        if ($isunknown(core_outputs[i]) && core_first_x[i] < 0.0) begin
          core_first_x[i] = $realtime;
          core_x_edge[i]  = core_edges;
        end
      end
    end
  end

  always @(negedge walker_clk) begin
    if (released && walker_edges >= FIRST_CHECKED && walker_edges <= RUN_CYCLES) begin
      walker_samples++;
      for (int i = 0; i < WALKER_OUTPUTS; i++) begin
        if ($isunknown(walker_outputs[i]) && walker_first_x[i] < 0.0) begin
          walker_first_x[i] = $realtime;
          walker_x_edge[i]  = walker_edges;
        end
      end
    end
  end

  // ========================================================================
  // Run and result lines
  // ========================================================================

  real release_time;
  int  failures;

  task automatic report(string name, string clock, real first_x, int edge_count, logic value);
    if (first_x < 0.0) begin
      $display("RESET_X PASS %s %s known on edges %0d to %0d, %b at the end",
               name, clock, FIRST_CHECKED, RUN_CYCLES, value);
    end
    else begin
      failures++;
      $display("RESET_X FAIL %s %s unknown at %0.3f ns, edge %0d after release, %b at the end",
               name, clock, first_x, edge_count, value);
    end
  endtask


  initial begin
    @(negedge core_clk);
    $display("RESET_X POWERUP %0d of %0d core and %0d of %0d walker outputs unknown at %0.3f ns",
             $countbits(core_outputs, 'x, 'z), CORE_OUTPUTS,
             $countbits(walker_outputs, 'x, 'z), WALKER_OUTPUTS, $realtime);
    repeat (RESET_CYCLES) @(posedge walker_clk);
    repeat (RESET_CYCLES) @(posedge core_clk);

    // Release away from both clock edges
    @(negedge core_clk);
    release_time = $realtime;
    core_rst_n   = 1'b1;
    walker_rst_n = 1'b1;
    released     = 1'b1;

    wait (core_edges > RUN_CYCLES && walker_edges > RUN_CYCLES);
    #0.1;

    $display("RESET_X RELEASE %0.3f ns", release_time);
    for (int i = 0; i < CORE_OUTPUTS; i++) begin
      report(core_names[i], "core_clk", core_first_x[i], core_x_edge[i], core_outputs[i]);
    end
    for (int i = 0; i < WALKER_OUTPUTS; i++) begin
      report(walker_names[i], "walker_clk", walker_first_x[i], walker_x_edge[i], walker_outputs[i]);
    end
    $display("RESET_X END core_samples %0d walker_samples %0d", core_samples, walker_samples);
    if (failures != 0) $error("%0d control outputs unknown after reset", failures);
    $finish;
  end

  // Bound on the run, in case a clock stops
  initial begin
    #500;
    $display("RESET_X TIMEOUT at %0.3f ns", $realtime);
    $finish;
  end

endmodule
