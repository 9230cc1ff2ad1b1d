// ----------------------------------------------------------------------------
// stream_buf.sv -- link word buffer, 2730 words in one SRAM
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
  localparam int ENTRY   = 64;
  localparam int STAGE   = 76;
  localparam int QUEUE   = 128;

  // --------------------------------------------------------------------------
  // Control state
  // --------------------------------------------------------------------------

  // The words pass as one bit stream through the stage (newest), the SRAM
  // (64 bits an entry, no bit wasted) and the output queue (oldest). The
  // stage goes straight to the queue only while the SRAM holds nothing,
  // reads in flight included, so the order is kept. The SRAM has one port:
  // a full entry is written first, and reads take the other cycles.
  logic [STAGE-1:0] stage;
  logic [6:0]       stage_count;
  logic [9:0]       stored;
  logic             read_access;
  logic             read_landing;
  logic [8:0]       write_addr;
  logic [8:0]       read_addr;
  logic [QUEUE-1:0] queue;
  logic [7:0]       queue_count;

  logic             in_flight;
  logic             sram_empty;
  logic             sram_room;
  logic             bypass;
  logic             entry_write;
  logic             read_issue;
  logic [6:0]       stage_left;
  logic             take;

  assign in_flight   = read_access | read_landing;
  assign sram_empty  = (stored == 10'd0) & ~in_flight;
  assign sram_room   = (stored + {9'd0, read_access} + {9'd0, read_landing}) < 10'(ENTRIES);
  assign bypass      = sram_empty & (stage_count != 7'd0)
                     & (({1'b0, queue_count} + {2'd0, stage_count}) <= 9'(QUEUE));
  assign entry_write = ~bypass & (stage_count >= 7'(ENTRY)) & sram_room;
  assign read_issue  = ~entry_write & (stored != 10'd0)
                     & (({1'b0, queue_count} + (read_access ? 9'd64 : 9'd0)
                        + (read_landing ? 9'd64 : 9'd0)) <= 9'(QUEUE - ENTRY));
  assign stage_left  = bypass ? 7'd0 : (entry_write ? stage_count - 7'(ENTRY) : stage_count);
  assign take        = in_valid & (stage_left <= 7'(STAGE - 12));
  assign in_pop      = take;

  // --------------------------------------------------------------------------
  // Stage
  // --------------------------------------------------------------------------

  // The newest bit is bit 0, so an entry is the oldest 64 bits below
  // stage_count and what is left stays in place.
  logic        stage_clk;
  logic [6:0]  entry_top;
  logic [63:0] entry_data;

  assign entry_top  = (stage_count >= 7'(ENTRY)) ? stage_count - 7'd1 : 7'(ENTRY - 1);
  assign entry_data = stage[entry_top -: ENTRY];

  clk_gate u_stage_gate (
    .clk         (core_clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage <= {stage[STAGE-13:0], in_data};
  end

  // --------------------------------------------------------------------------
  // SRAM pointers
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk or negedge rst_core_stream_n) begin
    if (!rst_core_stream_n) begin
      stage_count  <= 7'd0;
      write_addr   <= 9'd0;
      read_addr    <= 9'd0;
      stored       <= 10'd0;
      read_access  <= 1'b0;
      read_landing <= 1'b0;
    end else begin
      stage_count <= stage_left + (take ? 7'd12 : 7'd0);
      if (entry_write) begin
        write_addr <= write_addr + 9'd1;
        stored     <= stored + 10'd1;
      end
      if (read_issue) begin
        read_addr <= read_addr + 9'd1;
        stored    <= stored - 10'd1;
      end
      read_access  <= read_issue;
      read_landing <= read_access;
    end
  end

  // --------------------------------------------------------------------------
  // SRAM
  // --------------------------------------------------------------------------

  // The read data are registered at the SRAM pins, because the access time
  // leaves no room for the queue's shifter in the same cycle. An address is
  // never written while its read is in flight.
  logic [63:0] read_data;
  logic [63:0] read_held;
  logic        held_clk;

  sram_1p_wide u_sram (
    .clk    (core_clk),
    .enable (entry_write | read_issue),
    .write  (entry_write),
    .addr   (entry_write ? write_addr : read_addr),
    .wdata  (entry_data),
    .wmask  ({ENTRY{1'b1}}),
    .rdata  (read_data)
  );

  clk_gate u_held_gate (
    .clk         (core_clk),
    .enable      (read_access),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    read_held <= read_data;
  end

  // --------------------------------------------------------------------------
  // Output queue
  // --------------------------------------------------------------------------

  // The oldest bit is the top bit, so the two words for the unpacker come
  // straight from flops. New bits are placed below the queue's bits by its
  // registered count, and the late pop count only selects the final shift.
  logic [QUEUE-1:0] arrival;
  logic [QUEUE-1:0] merged;
  logic [7:0]       arrival_count;
  logic [7:0]       popped;
  logic             queue_load;
  logic             queue_clk;

  always_comb begin
    if (read_landing) begin
      arrival       = {read_held, {(QUEUE - ENTRY){1'b0}}};
      arrival_count = 8'(ENTRY);
    end else if (bypass) begin
      arrival       = {stage, {(QUEUE - STAGE){1'b0}}} << (8'(STAGE) - {1'b0, stage_count});
      arrival_count = {1'b0, stage_count};
    end else begin
      arrival       = '0;
      arrival_count = 8'd0;
    end
  end

  assign merged = queue | (arrival >> queue_count);

  always_comb begin
    case (out_pop)
      2'd1:    popped = 8'd12;
      2'd2:    popped = 8'd24;
      default: popped = 8'd0;
    endcase
  end

  assign queue_load = (out_pop != 2'd0) | read_landing | bypass;

  clk_gate u_queue_gate (
    .clk         (core_clk),
    .enable      (queue_load),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  // Bits below the count are kept at zero, so the merge needs no mask.
  always_ff @(posedge queue_clk or negedge rst_core_stream_n) begin
    if (!rst_core_stream_n) begin
      queue <= '0;
    end else begin
      case (out_pop)
        2'd1:    queue <= merged << 12;
        2'd2:    queue <= merged << 24;
        default: queue <= merged;
      endcase
    end
  end

  always_ff @(posedge core_clk or negedge rst_core_stream_n) begin
    if (!rst_core_stream_n) begin
      queue_count <= 8'd0;
    end else begin
      queue_count <= queue_count + arrival_count - popped;
    end
  end

  assign out_count  = (queue_count >= 8'd24) ? 2'd2 : ((queue_count >= 8'd12) ? 2'd1 : 2'd0);
  assign out_first  = queue[QUEUE-1 -: 12];
  assign out_second = queue[QUEUE-13 -: 12];

endmodule
