// ==========================================================================
// ibr_async_fifo.sv
// Gray-pointer FIFO between two clocks
// ==========================================================================

module ibr_async_fifo #(
  parameter int WIDTH = 8,
  parameter int ADDR  = 2
) (
  input  logic             scan_en,

  // Write side
  input  logic             write_clk,
  input  logic             write_reset,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic [ADDR:0]    write_used,

  // Read side
  input  logic             read_clk,
  input  logic             read_reset,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic             read_pop
);

  localparam int DEPTH = 2 ** ADDR;

  logic [ADDR:0] write_gray_q;
  logic [ADDR:0] read_gray_q;

  function automatic logic [ADDR:0] to_gray(logic [ADDR:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [ADDR:0] from_gray(logic [ADDR:0] gray);
    logic [ADDR:0] binary;
    binary[ADDR] = gray[ADDR];
    for (int index = ADDR - 1; index >= 0; index--) begin
      binary[index] = binary[index + 1] ^ gray[index];
    end
    return binary;
  endfunction

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------
  logic [ADDR:0]    write_binary_q;
  logic [ADDR:0]    read_gray_synced;
  logic [ADDR:0]    write_binary_next;
  logic             push;
  logic [WIDTH-1:0] entry [DEPTH];

  assign push              = write_valid & (write_used != (ADDR + 1)'(DEPTH));
  assign write_binary_next = write_binary_q + (ADDR + 1)'(push);
  assign write_used        = write_binary_q - from_gray(read_gray_synced);

  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      write_binary_q <= '0;
      write_gray_q   <= '0;
    end
    else begin
      write_binary_q <= write_binary_next;
      write_gray_q   <= to_gray(write_binary_next);
    end
  end

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             entry_gclk;
    logic [WIDTH-1:0] entry_q;

    ibr_clock_gate u_gate (
      .clk      (write_clk),
      .enable   (push & (write_binary_q[ADDR-1:0] == ADDR'(index))),
      .force_on (write_reset),
      .scan_en  (scan_en),
      .gclk     (entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      entry_q <= write_data;
    end

    assign entry[index] = entry_q;
  end

  ibr_sync #(.WIDTH(ADDR + 1)) u_read_sync (
    .clk (write_clk),
    .d   (read_gray_q),
    .q   (read_gray_synced)
  );

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------
  // The head is copied into a register of the read clock, so the entries
  // reach read logic only through that one crossing path.
  logic [ADDR:0] read_binary_q;
  logic [ADDR:0] write_gray_synced;
  logic [ADDR:0] read_binary_next;
  logic          load;
  logic          head_gclk;

  assign load             = (read_gray_q != write_gray_synced) & (~read_valid | read_pop);
  assign read_binary_next = read_binary_q + (ADDR + 1)'(load);

  ibr_sync #(.WIDTH(ADDR + 1)) u_write_sync (
    .clk (read_clk),
    .d   (write_gray_q),
    .q   (write_gray_synced)
  );

  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      read_binary_q <= '0;
      read_gray_q   <= '0;
      read_valid    <= 1'b0;
    end
    else begin
      read_binary_q <= read_binary_next;
      read_gray_q   <= to_gray(read_binary_next);
      read_valid    <= load | (read_valid & ~read_pop);
    end
  end

  ibr_clock_gate u_head_gate (
    .clk      (read_clk),
    .enable   (load),
    .force_on (read_reset),
    .scan_en  (scan_en),
    .gclk     (head_gclk)
  );

  always_ff @(posedge head_gclk) begin
    read_data <= entry[read_binary_q[ADDR-1:0]];
  end

endmodule
