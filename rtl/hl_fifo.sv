// ----------------------------------------------------------------------------
// hl_fifo.sv -- host link FIFO, 32 x 12 flops, Gray pointers
// ----------------------------------------------------------------------------

module hl_fifo (
  input  logic        hl_clk,
  input  logic        rst_hl_link_n,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [11:0] wr_data,
  output logic [5:0]  rd_count_hl,
  output logic        rd_ready_hl,
  input  logic        core_clk,
  input  logic        rst_core_stream_n,
  output logic        rd_valid,
  output logic [11:0] rd_data,
  input  logic        rd_pop
);

  localparam int DEPTH = 32;

  // Gray code conversion
  function automatic logic [5:0] gray_to_binary(input logic [5:0] gray);
    logic [5:0] binary;
    binary[5] = gray[5];
    for (int i = 4; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  function automatic logic [5:0] binary_to_gray(input logic [5:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  // --------------------------------------------------------------------------
  // Write pointer
  // --------------------------------------------------------------------------

  // The credit return never grants more words than free entries, so the
  // write side has no full check.
  logic [5:0] wr_gray;
  logic [5:0] wr_binary;
  logic [5:0] wr_binary_next;

  assign wr_binary      = gray_to_binary(wr_gray);
  assign wr_binary_next = wr_binary + 6'd1;

  always_ff @(posedge hl_clk or negedge rst_hl_link_n) begin
    if (!rst_hl_link_n) begin
      wr_gray <= 6'd0;
    end else if (wr_en) begin
      wr_gray <= binary_to_gray(wr_binary_next);
    end
  end

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  logic [11:0]      entry [DEPTH];
  logic [DEPTH-1:0] entry_write;
  logic [DEPTH-1:0] entry_clk;

  assign entry_write = wr_en ? (DEPTH'(1) << wr_binary[4:0]) : '0;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    clk_gate u_entry_gate (
      .clk         (hl_clk),
      .enable      (entry_write[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [11:0] word;

    always_ff @(posedge entry_clk[i]) begin
      word <= wr_data;
    end

    assign entry[i] = word;
  end

  // --------------------------------------------------------------------------
  // Pointer crossings
  // --------------------------------------------------------------------------

  logic [5:0] wr_gray_core;
  logic [5:0] rd_gray;
  logic [5:0] rd_gray_sync;
  logic [5:0] rd_gray_hl;

  for (genvar i = 0; i < 6; i++) begin : g_pointer_sync
    sync_2ff u_wr_sync (
      .clk   (core_clk),
      .rst_n (rst_core_stream_n),
      .d     (wr_gray[i]),
      .q     (wr_gray_core[i])
    );

    sync_2ff u_rd_sync (
      .clk   (hl_clk),
      .rst_n (rst_hl_link_n),
      .d     (rd_gray[i]),
      .q     (rd_gray_sync[i])
    );
  end

  // The stream reset clears rd_gray and read_ready at the same edge, and the
  // link side runs on until its own reset follows. The pointer therefore
  // takes one stage more than the ready bit, so a cleared or torn pointer
  // reaches the credit return only once ready has stopped it.
  always_ff @(posedge hl_clk or negedge rst_hl_link_n) begin
    if (!rst_hl_link_n) begin
      rd_gray_hl <= 6'd0;
    end else begin
      rd_gray_hl <= rd_gray_sync;
    end
  end

  assign rd_count_hl = gray_to_binary(rd_gray_hl);

  // --------------------------------------------------------------------------
  // Read side ready
  // --------------------------------------------------------------------------

  logic read_ready;

  always_ff @(posedge core_clk or negedge rst_core_stream_n) begin
    if (!rst_core_stream_n) begin
      read_ready <= 1'b0;
    end else begin
      read_ready <= 1'b1;
    end
  end

  sync_2ff u_ready_sync (
    .clk   (hl_clk),
    .rst_n (rst_hl_link_n),
    .d     (read_ready),
    .q     (rd_ready_hl)
  );

  // --------------------------------------------------------------------------
  // Read pointer
  // --------------------------------------------------------------------------

  // rd_gray counts words popped, so the head entry stays allocated while it
  // is shown in rd_data and the FIFO holds exactly 32 words.
  logic       take;
  logic [5:0] rd_binary;
  logic [5:0] rd_binary_next;
  logic [5:0] rd_gray_next;

  assign take           = rd_valid & rd_pop;
  assign rd_binary      = gray_to_binary(rd_gray);
  assign rd_binary_next = rd_binary + 6'd1;
  assign rd_gray_next   = binary_to_gray(rd_binary_next);

  always_ff @(posedge core_clk or negedge rst_core_stream_n) begin
    if (!rst_core_stream_n) begin
      rd_gray <= 6'd0;
    end else if (take) begin
      rd_gray <= rd_gray_next;
    end
  end

  // --------------------------------------------------------------------------
  // Show-ahead head register
  // --------------------------------------------------------------------------

  // Both candidate pointers settle before rd_pop arrives, which only selects
  // one of them.
  logic        current_written;
  logic        next_written;
  logic        head_written;
  logic [4:0]  head_address;
  logic        head_load;
  logic        head_clk;

  assign current_written = rd_gray != wr_gray_core;
  assign next_written    = rd_gray_next != wr_gray_core;
  assign head_written    = take ? next_written : current_written;
  assign head_address    = take ? rd_binary_next[4:0] : rd_binary[4:0];
  assign head_load       = head_written & (take | ~rd_valid);

  always_ff @(posedge core_clk or negedge rst_core_stream_n) begin
    if (!rst_core_stream_n) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= head_written;
    end
  end

  clk_gate u_head_gate (
    .clk         (core_clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    rd_data <= entry[head_address];
  end

endmodule
