// ==========================================================================
// ibr_cpl_fetch.sv
// Acceptance-order queue and header store reads
// ==========================================================================

module ibr_cpl_fetch
  import ibr_pkg::*;
(
  input  logic                         clk,
  input  logic                         core_reset,
  input  logic                         scan_en,

  // Acceptance event
  input  logic                         acc_valid,
  input  logic [ID_WIDTH-1:0]          acc_id,
  input  logic [HEADER_WORD_WIDTH-1:0] acc_hdr,

  // Header store
  output logic                         store_ce,
  output logic                         store_we,
  output logic [ID_WIDTH-1:0]          store_addr,
  output logic [HEADER_WORD_WIDTH-1:0] store_wdata,
  input  logic [HEADER_WORD_WIDTH-1:0] store_rdata,

  // Next request for the scanner
  output logic                         request_valid,
  output logic [ID_WIDTH-1:0]          request_id,
  output logic [HEADER_WORD_WIDTH-1:0] request_word,
  input  logic                         request_take
);

  // --------------------------------------------------------------------------
  // Acceptance-order queue
  // --------------------------------------------------------------------------
  logic [NUM_REQ-1:0][ID_WIDTH-1:0] order_q;
  logic [ID_WIDTH-1:0]              order_write_q;
  logic [ID_WIDTH-1:0]              order_read_q;
  logic [ID_WIDTH:0]                order_count_q;
  logic                             store_read;

  always_ff @(posedge clk) begin
    if (acc_valid) begin
      order_q[order_write_q] <= acc_id;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      order_write_q <= '0;
      order_read_q  <= '0;
      order_count_q <= '0;
    end
    else begin
      order_write_q <= order_write_q + ID_WIDTH'(acc_valid);
      order_read_q  <= order_read_q + ID_WIDTH'(store_read);
      order_count_q <= order_count_q + (ID_WIDTH + 1)'(acc_valid)
                     - (ID_WIDTH + 1)'(store_read);
    end
  end

  // --------------------------------------------------------------------------
  // Header store port
  // --------------------------------------------------------------------------
  // The acceptance write goes first and a read waits for a free cycle. A read
  // starts only while the read in flight and the staging buffer together
  // hold at most one header, so its word always has a place to land.
  logic                read_pending_q;
  logic [ID_WIDTH-1:0] read_id_q;
  logic [1:0]          staged_count_q;

  assign store_read  = order_count_q != '0 & ~acc_valid
                     & (2'(read_pending_q) + staged_count_q) <= 2'd1;
  assign store_ce    = acc_valid | store_read;
  assign store_we    = acc_valid;
  assign store_addr  = acc_valid ? acc_id : order_q[order_read_q];
  assign store_wdata = acc_hdr;

  always_ff @(posedge clk) begin
    read_id_q <= order_q[order_read_q];
    if (core_reset) begin
      read_pending_q <= 1'b0;
    end
    else begin
      read_pending_q <= store_read;
    end
  end

  // --------------------------------------------------------------------------
  // Staging buffer
  // --------------------------------------------------------------------------
  logic [1:0]                        staged_gclk;
  logic [1:0][ID_WIDTH-1:0]          staged_id;
  logic [1:0][HEADER_WORD_WIDTH-1:0] staged_word;
  logic                              staged_write_q;
  logic                              staged_read_q;

  for (genvar entry = 0; entry < 2; entry++) begin : g_staged
    logic [ID_WIDTH-1:0]          id_q;
    logic [HEADER_WORD_WIDTH-1:0] word_q;

    ibr_clock_gate u_gate (
      .clk      (clk),
      .enable   (read_pending_q & staged_write_q == 1'(entry)),
      .force_on (core_reset),
      .scan_en  (scan_en),
      .gclk     (staged_gclk[entry])
    );

    always_ff @(posedge staged_gclk[entry]) begin
      id_q   <= read_id_q;
      word_q <= store_rdata;
    end

    assign staged_id[entry]   = id_q;
    assign staged_word[entry] = word_q;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      staged_write_q <= 1'b0;
      staged_read_q  <= 1'b0;
      staged_count_q <= '0;
    end
    else begin
      staged_write_q <= staged_write_q ^ read_pending_q;
      staged_read_q  <= staged_read_q ^ request_take;
      staged_count_q <= staged_count_q + 2'(read_pending_q) - 2'(request_take);
    end
  end

  assign request_valid = staged_count_q != '0;
  assign request_id    = staged_id[staged_read_q];
  assign request_word  = staged_word[staged_read_q];

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert (!(acc_valid && order_count_q == (ID_WIDTH + 1)'(NUM_REQ)))
        else $error("ibr_cpl_fetch: acceptance queue overflow");
      assert (!(request_take && !request_valid))
        else $error("ibr_cpl_fetch: take without a staged request");
    end
  end

endmodule
