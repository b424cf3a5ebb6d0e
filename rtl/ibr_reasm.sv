// ==========================================================================
// ibr_reasm.sv
// Reassembly buffer line banks and slot state
// ==========================================================================

module ibr_reasm
  import ibr_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_reset,
  input  logic                  scan_en,

  // Fabric returns
  input  logic                  fab_rsp_valid,
  input  logic [SLOT_WIDTH-1:0] fab_rsp_slot,
  input  logic [511:0]          fab_rsp_data,
  input  logic                  fab_rsp_err,
  output logic                  fab_rsp_credit,

  // Faulted fragments
  input  logic                  flt_valid,
  input  logic [SLOT_WIDTH-1:0] flt_slot,

  // Return arrival
  output logic                  ret_valid,
  output logic [SLOT_WIDTH-1:0] ret_slot,

  // Slot state for the scanner
  input  logic [SLOT_WIDTH-1:0] state_slot,
  output logic                  state_filled,
  output logic                  state_faulted,
  output logic                  state_error,

  // Slot release
  input  logic                  release_valid,
  input  logic [SLOT_WIDTH-1:0] release_slot,

  // Gather read port
  input  logic                  read_request,
  input  logic [SLOT_WIDTH-1:0] read_slot,
  output logic                  read_grant,
  input  logic                  read_enable,
  output logic [7:0][511:0]     bank_data
);

  // --------------------------------------------------------------------------
  // Return input register
  // --------------------------------------------------------------------------
  // The pins go straight into flops with no reset or enable in front. The
  // fabric holds no credit during reset, so nothing arrives then.
  logic                  input_valid_q;
  logic [SLOT_WIDTH-1:0] input_slot_q;
  logic [511:0]          input_data_q;
  logic                  input_error_q;

  always_ff @(posedge clk) begin
    input_valid_q <= fab_rsp_valid;
    input_slot_q  <= fab_rsp_slot;
    input_data_q  <= fab_rsp_data;
    input_error_q <= fab_rsp_err;
  end

  assign ret_valid = input_valid_q;
  assign ret_slot  = input_slot_q;

  // --------------------------------------------------------------------------
  // Return buffer
  // --------------------------------------------------------------------------
  logic [1:0]                 buffer_valid_q;
  logic [1:0][SLOT_WIDTH-1:0] buffer_slot_q;
  logic [1:0][511:0]          buffer_data_q;
  logic [1:0]                 buffer_error_q;
  logic [1:0]                 buffer_load;
  logic [1:0]                 buffer_gclk;

  // --------------------------------------------------------------------------
  // Bank write arbitration
  // --------------------------------------------------------------------------
  // Any return whose bank is not being read may write. When every candidate
  // collides and the buffer is full, entry 0 takes its bank and the gather
  // waits a cycle.
  logic                  input_free;
  logic [1:0]            buffer_free;
  logic                  force_write;
  logic                  select_buffer0;
  logic                  select_buffer1;
  logic                  select_input;
  logic                  write_valid;
  logic [SLOT_WIDTH-1:0] write_slot;
  logic [511:0]          write_data;
  logic                  write_error;
  logic                  input_stays;

  assign input_free     = input_valid_q
                        & ~(read_request & input_slot_q[2:0] == read_slot[2:0]);
  assign buffer_free[0] = buffer_valid_q[0]
                        & ~(read_request & buffer_slot_q[0][2:0] == read_slot[2:0]);
  assign buffer_free[1] = buffer_valid_q[1]
                        & ~(read_request & buffer_slot_q[1][2:0] == read_slot[2:0]);

  assign force_write    = &buffer_valid_q & input_valid_q
                        & ~input_free & ~|buffer_free;
  assign select_buffer0 = buffer_free[0] | force_write;
  assign select_buffer1 = ~select_buffer0 & buffer_free[1];
  assign select_input   = ~select_buffer0 & ~select_buffer1 & input_free;
  assign write_valid    = select_buffer0 | select_buffer1 | select_input;
  assign read_grant     = ~force_write;

  always_comb begin
    write_slot  = input_slot_q;
    write_data  = input_data_q;
    write_error = input_error_q;
    if (select_buffer0) begin
      write_slot  = buffer_slot_q[0];
      write_data  = buffer_data_q[0];
      write_error = buffer_error_q[0];
    end
    else if (select_buffer1) begin
      write_slot  = buffer_slot_q[1];
      write_data  = buffer_data_q[1];
      write_error = buffer_error_q[1];
    end
  end

  // Parking of a return that could not write
  assign input_stays    = input_valid_q & ~select_input;
  assign buffer_load[0] = input_stays & (~buffer_valid_q[0] | select_buffer0);
  assign buffer_load[1] = input_stays & ~buffer_load[0];

  for (genvar entry = 0; entry < 2; entry++) begin : g_buffer
    ibr_clock_gate u_gate (
      .clk      (clk),
      .enable   (buffer_load[entry]),
      .force_on (core_reset),
      .scan_en  (scan_en),
      .gclk     (buffer_gclk[entry])
    );

    logic [SLOT_WIDTH-1:0] slot_q;
    logic [511:0]          data_q;
    logic                  error_q;

    always_ff @(posedge buffer_gclk[entry]) begin
      slot_q  <= input_slot_q;
      data_q  <= input_data_q;
      error_q <= input_error_q;
    end

    assign buffer_slot_q[entry]  = slot_q;
    assign buffer_data_q[entry]  = data_q;
    assign buffer_error_q[entry] = error_q;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      buffer_valid_q <= '0;
    end
    else begin
      buffer_valid_q[0] <= buffer_load[0] | (buffer_valid_q[0] & ~select_buffer0);
      buffer_valid_q[1] <= buffer_load[1] | (buffer_valid_q[1] & ~select_buffer1);
    end
  end

  // --------------------------------------------------------------------------
  // Return credits
  // --------------------------------------------------------------------------
  logic [2:0] credits_owed_q;
  logic [2:0] credits_due;
  logic       credit_q;

  assign credits_due = credits_owed_q + 3'(write_valid);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      credits_owed_q <= 3'(RET_CREDITS);
      credit_q       <= 1'b0;
    end
    else begin
      credits_owed_q <= credits_due - 3'(credits_due != '0);
      credit_q       <= credits_due != '0;
    end
  end

  assign fab_rsp_credit = credit_q;

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------
  // Slot s lies in bank s mod 8 at row s / 8. Arbitration keeps a write and
  // the gather read out of one bank in the same cycle.
  logic [7:0]      bank_ce;
  logic [7:0]      bank_we;
  logic [7:0][5:0] bank_addr;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_we[bank]   = write_valid & write_slot[2:0] == 3'(bank);
      bank_ce[bank]   = bank_we[bank] | (read_enable & read_slot[2:0] == 3'(bank));
      bank_addr[bank] = bank_we[bank] ? write_slot[8:3] : read_slot[8:3];
    end
  end

  ibr_sram_64x256 u_bank0_lo (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (write_data[255:0]),
    .rdata (bank_data[0][255:0])
  );

  ibr_sram_64x256 u_bank0_hi (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (write_data[511:256]),
    .rdata (bank_data[0][511:256])
  );

  ibr_sram_64x256 u_bank1_lo (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (write_data[255:0]),
    .rdata (bank_data[1][255:0])
  );

  ibr_sram_64x256 u_bank1_hi (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (write_data[511:256]),
    .rdata (bank_data[1][511:256])
  );

  ibr_sram_64x256 u_bank2_lo (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (write_data[255:0]),
    .rdata (bank_data[2][255:0])
  );

  ibr_sram_64x256 u_bank2_hi (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (write_data[511:256]),
    .rdata (bank_data[2][511:256])
  );

  ibr_sram_64x256 u_bank3_lo (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (write_data[255:0]),
    .rdata (bank_data[3][255:0])
  );

  ibr_sram_64x256 u_bank3_hi (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (write_data[511:256]),
    .rdata (bank_data[3][511:256])
  );

  ibr_sram_64x256 u_bank4_lo (
    .clk   (clk),
    .ce    (bank_ce[4]),
    .we    (bank_we[4]),
    .addr  (bank_addr[4]),
    .wdata (write_data[255:0]),
    .rdata (bank_data[4][255:0])
  );

  ibr_sram_64x256 u_bank4_hi (
    .clk   (clk),
    .ce    (bank_ce[4]),
    .we    (bank_we[4]),
    .addr  (bank_addr[4]),
    .wdata (write_data[511:256]),
    .rdata (bank_data[4][511:256])
  );

  ibr_sram_64x256 u_bank5_lo (
    .clk   (clk),
    .ce    (bank_ce[5]),
    .we    (bank_we[5]),
    .addr  (bank_addr[5]),
    .wdata (write_data[255:0]),
    .rdata (bank_data[5][255:0])
  );

  ibr_sram_64x256 u_bank5_hi (
    .clk   (clk),
    .ce    (bank_ce[5]),
    .we    (bank_we[5]),
    .addr  (bank_addr[5]),
    .wdata (write_data[511:256]),
    .rdata (bank_data[5][511:256])
  );

  ibr_sram_64x256 u_bank6_lo (
    .clk   (clk),
    .ce    (bank_ce[6]),
    .we    (bank_we[6]),
    .addr  (bank_addr[6]),
    .wdata (write_data[255:0]),
    .rdata (bank_data[6][255:0])
  );

  ibr_sram_64x256 u_bank6_hi (
    .clk   (clk),
    .ce    (bank_ce[6]),
    .we    (bank_we[6]),
    .addr  (bank_addr[6]),
    .wdata (write_data[511:256]),
    .rdata (bank_data[6][511:256])
  );

  ibr_sram_64x256 u_bank7_lo (
    .clk   (clk),
    .ce    (bank_ce[7]),
    .we    (bank_we[7]),
    .addr  (bank_addr[7]),
    .wdata (write_data[255:0]),
    .rdata (bank_data[7][255:0])
  );

  ibr_sram_64x256 u_bank7_hi (
    .clk   (clk),
    .ce    (bank_ce[7]),
    .we    (bank_we[7]),
    .addr  (bank_addr[7]),
    .wdata (write_data[511:256]),
    .rdata (bank_data[7][511:256])
  );

  // --------------------------------------------------------------------------
  // Slot state
  // --------------------------------------------------------------------------
  // Each slot holds two bits, 00 unresolved, 01 filled, 11 filled with an
  // error and 10 faulted. A return and a fault never name one slot together.
  logic                  fault_valid_q;
  logic [SLOT_WIDTH-1:0] fault_slot_q;
  logic [NUM_SLOTS-1:0]  resolved_q;
  logic [NUM_SLOTS-1:0]  marked_q;
  logic [NUM_SLOTS-1:0]  fill_mask;
  logic [NUM_SLOTS-1:0]  fault_mask;
  logic [NUM_SLOTS-1:0]  release_mask;

  always_ff @(posedge clk) begin
    fault_slot_q <= flt_slot;
    if (core_reset) begin
      fault_valid_q <= 1'b0;
    end
    else begin
      fault_valid_q <= flt_valid;
    end
  end

  always_comb begin
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      fill_mask[slot]    = write_valid & write_slot == SLOT_WIDTH'(slot);
      fault_mask[slot]   = fault_valid_q & fault_slot_q == SLOT_WIDTH'(slot);
      release_mask[slot] = release_valid & release_slot == SLOT_WIDTH'(slot);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      resolved_q <= '0;
      marked_q   <= '0;
    end
    else begin
      resolved_q <= ~release_mask & (resolved_q | fill_mask);
      marked_q   <= ~release_mask & ((fill_mask & {NUM_SLOTS{write_error}})
                                   | (~fill_mask & (marked_q | fault_mask)));
    end
  end

  assign state_filled  = resolved_q[state_slot];
  assign state_error   = marked_q[state_slot];
  assign state_faulted = state_error & ~state_filled;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert (!(write_valid && read_enable && write_slot[2:0] == read_slot[2:0]))
        else $error("ibr_reasm: write and gather read in one bank");
      assert (!(input_valid_q && (resolved_q[input_slot_q] || marked_q[input_slot_q])))
        else $error("ibr_reasm: return to resolved slot %0d", input_slot_q);
      assert (!(fault_valid_q && (resolved_q[fault_slot_q] || marked_q[fault_slot_q])))
        else $error("ibr_reasm: fault of resolved slot %0d", fault_slot_q);
    end
  end

endmodule
