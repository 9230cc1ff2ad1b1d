// ----------------------------------------------------------------------------
// stream_buf.sv -- 1024-word link stream buffer in one SRAM
// ----------------------------------------------------------------------------

module stream_buf (
  input  logic        core_clk,
  input  logic        rst_core_stream_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [11:0] in_data,
  output logic        in_pop,
  output logic [1:0]  out_count,
  output logic [11:0] out_first,
  output logic [11:0] out_second,
  input  logic [1:0]  out_pop
);

  localparam int ENTRIES = 512;
  localparam int QUEUE   = 6;

  // --------------------------------------------------------------------------
  // Control state
  // --------------------------------------------------------------------------

  // Words flow in order through the output queue, the SRAM (two words an
  // entry, older word high) and the pending word. A lone pending word goes
  // straight to the queue only while the SRAM holds nothing, read data in
  // flight included, so the order is kept.
  logic        pending_valid;
  logic [11:0] pending_data;
  logic [9:0]  stored;
  logic        read_in_flight;
  logic [8:0]  write_addr;
  logic [8:0]  read_addr;
  logic [2:0]  queue_count;
  logic [11:0] queue [QUEUE];

  logic        sram_empty;
  logic        sram_room;
  logic        flush;
  logic        take;
  logic        pair_write;
  logic        read_issue;

  assign sram_empty = (stored == 10'd0) & ~read_in_flight;
  assign sram_room  = ({1'b0, stored} + {10'd0, read_in_flight}) < 11'(ENTRIES);
  assign flush      = pending_valid & sram_empty & (queue_count < 3'(QUEUE));
  assign take       = in_valid & (~pending_valid | flush | sram_room);
  assign pair_write = take & pending_valid & ~flush;
  assign read_issue = (stored != 10'd0)
                    & ((queue_count + (read_in_flight ? 3'd2 : 3'd0)) <= 3'(QUEUE - 2));
  assign in_pop     = take;

  // --------------------------------------------------------------------------
  // Pending word
  // --------------------------------------------------------------------------

  logic pending_load;
  logic pending_clk;

  assign pending_load = take & (~pending_valid | flush);

  always_ff @(posedge core_clk or negedge rst_core_stream_n) begin
    if (!rst_core_stream_n) begin
      pending_valid <= 1'b0;
    end else if (take) begin
      pending_valid <= ~pending_valid | flush;
    end else if (flush) begin
      pending_valid <= 1'b0;
    end
  end

  clk_gate u_pending_gate (
    .clk         (core_clk),
    .enable      (pending_load),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_data <= in_data;
  end

  // --------------------------------------------------------------------------
  // SRAM pointers
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk or negedge rst_core_stream_n) begin
    if (!rst_core_stream_n) begin
      write_addr     <= 9'd0;
      read_addr      <= 9'd0;
      stored         <= 10'd0;
      read_in_flight <= 1'b0;
    end else begin
      if (pair_write) begin
        write_addr <= write_addr + 9'd1;
      end
      if (read_issue) begin
        read_addr <= read_addr + 9'd1;
      end
      if (pair_write && !read_issue) begin
        stored <= stored + 10'd1;
      end else if (read_issue && !pair_write) begin
        stored <= stored - 10'd1;
      end
      read_in_flight <= read_issue;
    end
  end

  // --------------------------------------------------------------------------
  // SRAM
  // --------------------------------------------------------------------------

  // An entry is written at one edge and read at a later one, so the two
  // ports never meet on an address in one cycle.
  logic [31:0] read_data;

  sram_2p u_sram (
    .write_clk    (core_clk),
    .write_enable (pair_write),
    .write_addr   (write_addr),
    .write_data   ({8'd0, pending_data, in_data}),
    .write_mask   (32'hFFFF_FFFF),
    .read_clk     (core_clk),
    .read_enable  (read_issue),
    .read_addr    (read_addr),
    .read_data    (read_data)
  );

  // --------------------------------------------------------------------------
  // Output queue
  // --------------------------------------------------------------------------

  // Entries 0 and 1 are the two oldest words, so both outputs come straight
  // from flops and the unpacker can take two words a cycle. Read data land
  // two words at a time, a flushed pending word one at a time, and never
  // both in one cycle. The SRAM can then be read in every cycle.
  logic [2:0]  kept;
  logic [11:0] queue_next [QUEUE];
  logic        queue_load;
  logic        queue_clk;

  assign kept = queue_count - {1'b0, out_pop};

  always_comb begin
    for (int i = 0; i < QUEUE; i++) begin
      if (3'(i) < kept) begin
        case (out_pop)
          2'd1:    queue_next[i] = queue[(i + 1) % QUEUE];
          2'd2:    queue_next[i] = queue[(i + 2) % QUEUE];
          default: queue_next[i] = queue[i];
        endcase
      end else if (read_in_flight && 3'(i) == kept) begin
        queue_next[i] = read_data[23:12];
      end else if (read_in_flight && 3'(i) == kept + 3'd1) begin
        queue_next[i] = read_data[11:0];
      end else if (flush && 3'(i) == kept) begin
        queue_next[i] = pending_data;
      end else begin
        queue_next[i] = queue[i];
      end
    end
  end

  assign queue_load = (out_pop != 2'd0) | read_in_flight | flush;

  clk_gate u_queue_gate (
    .clk         (core_clk),
    .enable      (queue_load),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    for (int i = 0; i < QUEUE; i++) begin
      queue[i] <= queue_next[i];
    end
  end

  always_ff @(posedge core_clk or negedge rst_core_stream_n) begin
    if (!rst_core_stream_n) begin
      queue_count <= 3'd0;
    end else begin
      queue_count <= kept + (read_in_flight ? 3'd2 : 3'd0) + (flush ? 3'd1 : 3'd0);
    end
  end

  assign out_count  = (queue_count >= 3'd2) ? 2'd2 : queue_count[1:0];
  assign out_first  = queue[0];
  assign out_second = queue[1];

endmodule
