// ----------------------------------------------------------------------------
// rift_tcon_tb.sv -- self-checking testbench of the rift_tcon chip
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module rift_tcon_tb;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam real HL_PERIOD      = 10.0;
  localparam real PIX_PERIOD     = 12.987;
  localparam real RR_PERIOD      = 100.0;
  localparam real CHIP_RESET_NS  = 100.0;
  localparam real LINK_RESET_NS  = 63.3;

  localparam int  FIFO_WORDS     = 32;
  localparam int  BUFFER_WORDS   = 2730;
  localparam int  BUFFER_BITS    = 512 * 64 + 76 + 128;   // SRAM, stage and queue
  localparam int  UNPACKER_WORDS = 2 + 12 + 2;            // marker, payload, word stage
  localparam int  PIX_RST_CLEAR  = 24;

  localparam int  STREAM_WORDS   = 1 << 17;
  localparam int  PIXEL_WORDS    = 1 << 18;
  localparam int  CASE_SLOTS     = 2;
  localparam int  MAX_FRAMES     = 64;
  localparam int  ERROR_PRINTS   = 40;

  // register map
  localparam logic [6:0] REG_ID          = 7'h00;
  localparam logic [6:0] REG_CTRL        = 7'h01;
  localparam logic [6:0] REG_COMMIT      = 7'h02;
  localparam logic [6:0] REG_STATUS      = 7'h03;
  localparam logic [6:0] REG_FLAGS       = 7'h04;
  localparam logic [6:0] REG_SNAP        = 7'h05;
  localparam logic [6:0] REG_H_ACTIVE    = 7'h08;
  localparam logic [6:0] REG_H_FRONT     = 7'h09;
  localparam logic [6:0] REG_H_SYNC      = 7'h0A;
  localparam logic [6:0] REG_H_BACK      = 7'h0B;
  localparam logic [6:0] REG_V_ACTIVE    = 7'h0C;
  localparam logic [6:0] REG_V_FRONT     = 7'h0D;
  localparam logic [6:0] REG_V_SYNC      = 7'h0E;
  localparam logic [6:0] REG_V_BACK      = 7'h0F;
  localparam logic [6:0] REG_SYNC_POL    = 7'h10;
  localparam logic [6:0] REG_STAT_FIRST  = 7'h20;

  localparam logic [15:0] ID_VALUE       = 16'h7C10;

  // CTRL bits
  localparam int CTRL_LINK = 1;
  localparam int CTRL_DEC  = 2;
  localparam int CTRL_PIX  = 4;

  // status counters, in register order from STAT_BLOCKS_LO
  localparam int STAT_BLOCKS_LO = 0;
  localparam int STAT_BLOCKS_HI = 1;
  localparam int STAT_BUSY_LO   = 2;
  localparam int STAT_BUSY_HI   = 3;
  localparam int STAT_FRAMES    = 4;
  localparam int STAT_ERRORS    = 5;
  localparam int STAT_SHORT     = 6;
  localparam int STAT_LONG      = 7;
  localparam int STAT_LATE      = 8;
  localparam int STAT_UNDERRUN  = 9;
  localparam int STAT_DROPPED   = 10;
  localparam int STAT_COUNT     = 11;

  // fields of NAME.info.hex
  localparam int INFO_WIDTH     = 0;
  localparam int INFO_HEIGHT    = 1;
  localparam int INFO_FRAMES    = 2;
  localparam int INFO_WORDS     = 3;
  localparam int INFO_BLOCKS    = 4;
  localparam int INFO_DONE      = 5;
  localparam int INFO_ERRORS    = 6;
  localparam int INFO_SHORT     = 7;
  localparam int INFO_LONG      = 8;
  localparam int INFO_ROW_WORDS = 9;

  typedef struct packed {
    logic [15:0] h_active;
    logic [15:0] h_front;
    logic [15:0] h_sync;
    logic [15:0] h_back;
    logic [15:0] v_active;
    logic [15:0] v_front;
    logic [15:0] v_sync;
    logic [15:0] v_back;
    logic [15:0] sync_pol;
  } timing_t;

  localparam timing_t TIMING_RESET = '{
    h_active: 16'd1920, h_front: 16'd24, h_sync: 16'd16, h_back: 16'd40,
    v_active: 16'd1200, v_front: 16'd3,  v_sync: 16'd6,  v_back: 16'd26,
    sync_pol: 16'h0001};

  // ---------------------------------------------------------------------------
  // Chip pins
  // ---------------------------------------------------------------------------

  logic        core_clk;
  logic        pix_clk;
  logic        hl_clk;
  logic        rr_clk;
  logic        rst_n;

  logic        hl_valid;
  logic [11:0] hl_data;
  wire         hl_credit;

  wire         pnl_clk;
  wire  [47:0] pnl_data;
  wire         pnl_hs;
  wire         pnl_vs;
  wire         pnl_de;

  logic        rr_din;
  wire         rr_dout;

  logic        test_mode;
  logic        scan_en;
  logic [1:0]  scan_in;
  wire  [1:0]  scan_out;

  rift_tcon dut (
    .core_clk  (core_clk),
    .pix_clk   (pix_clk),
    .rst_n     (rst_n),
    .hl_clk    (hl_clk),
    .hl_valid  (hl_valid),
    .hl_data   (hl_data),
    .hl_credit (hl_credit),
    .pnl_clk   (pnl_clk),
    .pnl_data  (pnl_data),
    .pnl_hs    (pnl_hs),
    .pnl_vs    (pnl_vs),
    .pnl_de    (pnl_de),
    .rr_clk    (rr_clk),
    .rr_din    (rr_din),
    .rr_dout   (rr_dout),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Run state and error reporting
  // ---------------------------------------------------------------------------

  string test_name;
  int    seed;
  real   core_period;
  real   watchdog_ns;
  string stage;
  int    error_count;
  bit    checks_armed;

  task automatic fail(input string message);
    error_count++;
    if (error_count <= ERROR_PRINTS) begin
      $display("ERROR %0.3f ns [%s] %s", $realtime, stage, message);
    end
  endtask

  task automatic check_equal(input string what, input int seen, input int expected);
    if (seen != expected) begin
      fail($sformatf("%s: expected %0d (0x%0h), seen %0d (0x%0h)", what, expected, expected, seen, seen));
    end
  endtask

  task automatic check_range(input string what, input int seen, input int low, input int high);
    if (seen < low || seen > high) begin
      fail($sformatf("%s: expected %0d to %0d, seen %0d", what, low, high, seen));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  initial begin
    string text;
    test_name   = "workload";
    seed        = 1;
    core_period = 8.333;
    if ($value$plusargs("test=%s", text)) test_name = text;
    void'($value$plusargs("period_ns=%f", core_period));

    // without +seed the simulator's own seed stands, so gate runs vary it
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
  end

  // While clocks_held is 1 each clock ends its high phase and then stays
  // low; it runs on in its own phase once clocks_held is 0 again.
  bit clocks_held = 1'b0;

  task automatic clocks_stop();
    clocks_held = 1'b1;
    wait (core_clk === 1'b0 && hl_clk === 1'b0 && pix_clk === 1'b0 && rr_clk === 1'b0);
  endtask

  task automatic clocks_run();
    clocks_held = 1'b0;
  endtask

  initial begin
    core_clk = 1'b0;
    #(1.0 + ($urandom % 4000) / 1000.0);
    forever begin
      #(core_period / 2.0);
      if (!clocks_held || core_clk) core_clk = ~core_clk;
    end
  end

  initial begin
    hl_clk = 1'b0;
    #(1.0 + ($urandom % 5000) / 1000.0);
    forever begin
      #(HL_PERIOD / 2.0);
      if (!clocks_held || hl_clk) hl_clk = ~hl_clk;
    end
  end

  initial begin
    pix_clk = 1'b0;
    #(1.0 + ($urandom % 6000) / 1000.0);
    forever begin
      #(PIX_PERIOD / 2.0);
      if (!clocks_held || pix_clk) pix_clk = ~pix_clk;
    end
  end

  initial begin
    rr_clk = 1'b0;
    #(1.0 + ($urandom % 50000) / 1000.0);
    forever begin
      #(RR_PERIOD / 2.0);
      if (!clocks_held || rr_clk) rr_clk = ~rr_clk;
    end
  end

  // ---------------------------------------------------------------------------
  // Test pins
  // ---------------------------------------------------------------------------

  initial begin
    test_mode = 1'b0;
    scan_en   = 1'b0;
    scan_in   = 2'b00;
  end

  // In test mode core_clk clocks the link and the ring, so the host and the
  // ring master follow it there.
  wire link_clk;
  wire ring_clk;

  assign link_clk = test_mode ? core_clk : hl_clk;
  assign ring_clk = test_mode ? core_clk : rr_clk;

  function automatic real ring_period();
    return test_mode ? core_period : RR_PERIOD;
  endfunction

  // scan_out stays 0 in functional mode whatever scan_in does. In test mode
  // a scan-stitched netlist drives the chain on it, so it is not checked.
  always @(posedge core_clk) begin
    #(1.0);
    if (checks_armed && !test_mode && scan_out !== 2'b00) begin
      fail($sformatf("scan_out is %b with test_mode 0", scan_out));
    end
    scan_in = 2'($urandom);
  end

  // ---------------------------------------------------------------------------
  // Test cases
  // ---------------------------------------------------------------------------

  // Bit 12 of a stream word and bit 24 of a pixel mark an entry that no file
  // loaded, because a missing or short file only warns in $readmemh.
  logic [12:0] stream_mem [STREAM_WORDS];
  logic [24:0] pixel_mem  [PIXEL_WORDS];
  logic [31:0] info_load  [16];

  string case_name         [CASE_SLOTS];
  int    case_info         [CASE_SLOTS][16];
  int    case_stream_base  [CASE_SLOTS];
  int    case_pixel_base   [CASE_SLOTS];
  int    case_markers      [CASE_SLOTS];
  int    case_frame_offset [CASE_SLOTS][MAX_FRAMES];
  int    cases_stream_end;
  int    cases_pixel_end;

  initial begin
    for (int i = 0; i < STREAM_WORDS; i++) begin
      stream_mem[i] = 13'h1000;
    end
    for (int i = 0; i < PIXEL_WORDS; i++) begin
      pixel_mem[i] = 25'h100_0000;
    end
    cases_stream_end = 0;
    cases_pixel_end  = 0;
  end

  task automatic load_case(input int slot, input string name);
    string path;
    int    words;
    int    pixels;
    int    index;
    int    markers;

    case_name[slot] = name;

    // info
    for (int i = 0; i < 16; i++) begin
      info_load[i] = 32'hFFFF_FFFF;
    end
    path = {"tests/cases/", name, ".info.hex"};
    $readmemh(path, info_load);
    for (int i = 0; i < 16; i++) begin
      case_info[slot][i] = int'(info_load[i]);
    end
    if (info_load[15] == 32'hFFFF_FFFF) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
    if (case_info[slot][INFO_WIDTH] < 32 || case_info[slot][INFO_WIDTH] > 1920 ||
        case_info[slot][INFO_WIDTH] % 32 != 0 ||
        case_info[slot][INFO_HEIGHT] < 2 || case_info[slot][INFO_HEIGHT] > 1200 ||
        case_info[slot][INFO_HEIGHT] % 2 != 0 ||
        case_info[slot][INFO_FRAMES] < 1 || case_info[slot][INFO_WORDS] < 2) begin
      fail($sformatf("%s holds a picture that the chip cannot take", path));
      return;
    end

    words  = case_info[slot][INFO_WORDS];
    pixels = case_info[slot][INFO_FRAMES] * case_info[slot][INFO_WIDTH] * case_info[slot][INFO_HEIGHT];
    if (cases_stream_end + words > STREAM_WORDS || cases_pixel_end + pixels > PIXEL_WORDS) begin
      fail($sformatf("case %s does not fit the testbench memories", name));
      return;
    end
    case_stream_base[slot] = cases_stream_end;
    case_pixel_base[slot]  = cases_pixel_end;
    cases_stream_end += words;
    cases_pixel_end  += pixels;

    // stream and pixels
    path = {"tests/cases/", name, ".stream.hex"};
    $readmemh(path, stream_mem, case_stream_base[slot], case_stream_base[slot] + words - 1);
    for (int i = 0; i < words; i++) begin
      if (stream_mem[case_stream_base[slot] + i][12]) begin
        fail($sformatf("%s holds fewer than %0d words", path, words));
        return;
      end
    end
    path = {"tests/cases/", name, ".pixels.hex"};
    $readmemh(path, pixel_mem, case_pixel_base[slot], case_pixel_base[slot] + pixels - 1);
    for (int i = 0; i < pixels; i++) begin
      if (pixel_mem[case_pixel_base[slot] + i][24]) begin
        fail($sformatf("%s holds fewer than %0d pixels", path, pixels));
        return;
      end
    end

    // frame start markers, escape pairs skipped whole
    markers = 0;
    index   = 0;
    while (index < words - 1) begin
      if (stream_mem[case_stream_base[slot] + index][11:0] == 12'hFFF) begin
        if (stream_mem[case_stream_base[slot] + index + 1][11:0] == 12'h001 && markers < MAX_FRAMES) begin
          case_frame_offset[slot][markers] = index;
          markers++;
        end
        index += 2;
      end else begin
        index++;
      end
    end
    case_markers[slot] = markers;
    if (markers == 0 || case_frame_offset[slot][0] != 0) begin
      fail($sformatf("%s does not begin with a frame start marker", name));
    end

    $display("case %s: %0d x %0d, %0d frames, %0d words, largest block row %0d words",
             name, case_info[slot][INFO_WIDTH], case_info[slot][INFO_HEIGHT],
             case_info[slot][INFO_FRAMES], words, case_info[slot][INFO_ROW_WORDS]);
  endtask

  // Blanking is sized so that one line time covers the largest block row at
  // 80% of the link rate, which keeps every case clear of underruns.
  function automatic timing_t case_timing(input int slot, input int min_line_pairs);
    timing_t timing;
    int      line_pairs;
    int      blank;
    timing          = TIMING_RESET;
    timing.h_active = 16'(case_info[slot][INFO_WIDTH]);
    timing.v_active = 16'(case_info[slot][INFO_HEIGHT]);
    line_pairs      = int'($ceil(case_info[slot][INFO_ROW_WORDS] * HL_PERIOD * 1.25 / PIX_PERIOD));
    if (line_pairs < min_line_pairs) line_pairs = min_line_pairs;
    if (line_pairs < case_info[slot][INFO_WIDTH] / 2 + 24) line_pairs = case_info[slot][INFO_WIDTH] / 2 + 24;
    blank           = line_pairs - case_info[slot][INFO_WIDTH] / 2;
    timing.h_front  = 16'(blank / 4);
    timing.h_sync   = 16'(blank / 4);
    timing.h_back   = 16'(blank - 2 * (blank / 4));
    timing.v_front  = 16'd1;
    timing.v_sync   = 16'd1;
    timing.v_back   = 16'd2;
    return timing;
  endfunction

  // ---------------------------------------------------------------------------
  // Host link model
  // ---------------------------------------------------------------------------

  bit host_enable;
  bit host_junk;
  int host_credits;
  bit credit_pending;
  int stream_first;
  int stream_pos;
  int stream_end;
  int stream_passes_left;
  int words_sent;
  int junk_sent;
  int uncredited_left;
  int uncredited_sent;
  int credits_seen;
  int cycles_since_credit;
  bit link_in_reset;
  bit expect_burst;
  int burst_count;
  int junk_phase;

  initial begin
    host_enable         = 1'b0;
    host_junk           = 1'b0;
    host_credits        = 0;
    credit_pending      = 1'b0;
    stream_first        = 0;
    stream_pos          = 0;
    stream_end          = 0;
    stream_passes_left  = 0;
    words_sent          = 0;
    junk_sent           = 0;
    uncredited_left     = 0;
    uncredited_sent     = 0;
    credits_seen        = 0;
    cycles_since_credit = 0;
    link_in_reset       = 1'b1;
    expect_burst        = 1'b1;
    burst_count         = 0;
    junk_phase          = 0;
  end

  function automatic logic [11:0] junk_word();
    logic [11:0] word;
    case (junk_phase % 5)
      0:       word = 12'hFFF;
      1:       word = 12'h001;
      2:       word = 12'hFFF;
      3:       word = 12'h002;
      default: word = 12'($urandom);
    endcase
    junk_phase++;
    return word;
  endfunction

  task automatic drive_word();
    if (host_junk) return;
    if (host_enable && host_credits > 0 && stream_pos < stream_end) begin
      hl_valid = 1'b1;
      hl_data  = stream_mem[stream_pos][11:0];
      stream_pos++;
      host_credits--;
      words_sent++;
      if (stream_pos == stream_end && stream_passes_left > 0) begin
        stream_pos = stream_first;
        stream_passes_left--;
      end
    end else if (uncredited_left > 0 && host_credits == 0 && ($urandom % 3) != 0) begin
      hl_valid = 1'b1;
      hl_data  = junk_word();
      uncredited_left--;
      uncredited_sent++;
    end else begin
      hl_valid = 1'b0;
      hl_data  = 12'($urandom);
    end
  endtask

  // The credit is read 3 ns after the edge, when it already holds its value
  // for the next edge, so a junk word can stop just before the first credit.
  task automatic sample_credit();
    bit credit;
    if (checks_armed && hl_credit !== 1'b0 && hl_credit !== 1'b1) begin
      fail("hl_credit is unknown");
    end
    credit = (hl_credit === 1'b1);
    if (credit && link_in_reset) begin
      fail("hl_credit is 1 while the link is in reset");
    end
    if (credit) begin
      credit_pending = 1'b1;
      credits_seen++;
      cycles_since_credit = 0;
    end else begin
      cycles_since_credit++;
    end

    // first credits after a reset
    if (expect_burst) begin
      if (credit) begin
        burst_count++;
      end else if (burst_count > 0) begin
        fail($sformatf("the first credits after reset came as a run of %0d, not 32", burst_count));
        expect_burst = 1'b0;
      end
      if (burst_count == 32) expect_burst = 1'b0;
    end

    // junk words until the first credit
    if (host_junk) begin
      if (credit) begin
        host_junk = 1'b0;
        hl_valid  = 1'b0;
      end else begin
        hl_valid  = 1'b1;
        hl_data   = junk_word();
        junk_sent++;
      end
    end
  endtask

  initial begin
    real drive_delay;
    hl_valid = 1'b0;
    hl_data  = 12'h000;
    forever begin
      @(posedge link_clk);
      if (credit_pending) host_credits++;
      credit_pending = 1'b0;
      if (host_credits > 32) begin
        fail($sformatf("the host holds %0d credits, more than the 32 FIFO entries", host_credits));
        host_credits = 32;
      end

      // data change inside the input window, 1.0 to 4.5 ns after the edge
      drive_delay = 1.0 + 0.5 * ($urandom % 8);
      if (drive_delay < 3.0) begin
        #(drive_delay);
        drive_word();
        #(3.0 - drive_delay);
        sample_credit();
      end else begin
        #(3.0);
        sample_credit();
        #(drive_delay - 3.0);
        drive_word();
      end
    end
  end

  // words FIRST up to LAST of the stream memory, PASSES times over
  task automatic host_queue(input int first, input int last, input int passes);
    stream_first       = first;
    stream_pos         = first;
    stream_end         = last;
    stream_passes_left = passes - 1;
    host_enable        = 1'b1;
  endtask

  // Credits seen before a reset starts are void.
  task automatic host_reset_start();
    host_enable    = 1'b0;
    host_credits   = 0;
    credit_pending = 1'b0;
    expect_burst   = 1'b1;
    burst_count    = 0;
    credits_seen   = 0;
    link_in_reset  = 1'b1;
  endtask

  task automatic wait_credits_settled(input int expected);
    real limit;
    limit = $realtime + 50000.0;
    while ((host_credits != expected || stream_pos < stream_end) && $realtime < limit) begin
      @(posedge hl_clk);
    end
    repeat (100) @(posedge hl_clk);
    check_equal("credits held by the host once every word is read", host_credits, expected);
  endtask

  // ---------------------------------------------------------------------------
  // Register ring master
  // ---------------------------------------------------------------------------

  real ring_free_time;
  real ring_last_edge;
  bit  ring_in_frame;
  bit  ring_checks;
  bit  ring_junk_at_end;

  initial begin
    rr_din           = 1'b0;
    ring_free_time   = -1.0;
    ring_last_edge   = 0.0;
    ring_in_frame    = 1'b0;
    ring_checks      = 1'b0;
    ring_junk_at_end = 1'b0;
  end

  // Bits are driven 20 ns after the rising edge and rr_dout is read 60 ns
  // after it, or at the same fractions of core_clk in test mode. A frame that
  // follows at once starts in the next cycle.
  task automatic ring_frame(input bit write, input logic [6:0] address, input logic [15:0] data_in,
                            output logic [15:0] data_out);
    logic [24:0] frame_bits;
    frame_bits = {1'b1, write, address, data_in};
    data_out   = 16'h0000;
    for (int b = 0; b < 25; b++) begin
      if (!(b == 0 && $realtime == ring_free_time)) begin
        @(posedge ring_clk);
        #(0.2 * ring_period());
      end
      rr_din        = frame_bits[24 - b];
      ring_in_frame = 1'b1;
      if (b == 24 && ring_junk_at_end) begin
        host_junk = 1'b1;
      end
      #(0.4 * ring_period());
      if (!write && b >= 9) begin
        data_out[24 - b] = rr_dout;
        if (rr_dout !== 1'b0 && rr_dout !== 1'b1) begin
          fail($sformatf("rr_dout unknown in read of 0x%02h", address));
        end
      end else if (ring_checks && rr_dout !== 1'b0) begin
        fail($sformatf("rr_dout is 1 outside read data, frame bit %0d of 0x%02h", b, address));
      end
    end

    // the edge that samples the last data bit
    @(posedge ring_clk);
    ring_last_edge = $realtime;
    #(0.2 * ring_period());
    rr_din           = 1'b0;
    ring_in_frame    = 1'b0;
    ring_junk_at_end = 1'b0;
    ring_free_time   = $realtime;
  endtask

  always @(posedge ring_clk) begin
    #(0.6 * ring_period());
    if (ring_checks && !ring_in_frame && rr_dout !== 1'b0) begin
      fail("rr_dout is not 0 between frames");
    end
  end

  task automatic ring_write(input logic [6:0] address, input logic [15:0] data);
    logic [15:0] unused;
    ring_frame(1'b1, address, data, unused);
  endtask

  task automatic ring_read(input logic [6:0] address, output logic [15:0] data);
    ring_frame(1'b0, address, 16'h0000, data);
  endtask

  task automatic ring_expect(input logic [6:0] address, input logic [15:0] expected, input string what);
    logic [15:0] data;
    ring_read(address, data);
    if (data !== expected) begin
      fail($sformatf("read of %s (0x%02h): expected 0x%04h, seen 0x%04h", what, address, expected, data));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Panel monitor
  // ---------------------------------------------------------------------------

  timing_t timing_now;            // timing in the pixel domain
  timing_t timing_next;           // committed bank not yet applied
  bit      timing_next_valid;
  bit      timing_next_uncertain; // frame start of the commit not known
  bit      probing;
  bit      probe_new;
  timing_t shadow;                // shadow registers

  bit mon_armed;
  bit mon_synced;
  bit mon_prev_vs;
  int mon_line;
  int mon_pair;
  int mon_frame;
  int mon_last_done;
  int mon_release_edges;
  int raster_errors;

  // stream frames expected in panel frames
  int map_slot;
  int map_first;
  int map_count;
  int map_frame [$];              // case frame of each mapped panel frame
  int frames_expected;
  int frames_checked;
  int frame_pixel_errors;
  int frame_bad_lines;
  int frame_first_bad_line;
  int frame_last_bad_line;

  bit pix_idle_check;
  bit pix_idle_reported;
  int pix_idle_window;

  event frame_start_event;
  event probe_event;

  initial begin
    timing_now         = TIMING_RESET;
    timing_next        = TIMING_RESET;
    timing_next_valid  = 1'b0;
    timing_next_uncertain = 1'b0;
    probing            = 1'b0;
    probe_new          = 1'b0;
    shadow             = TIMING_RESET;
    mon_armed          = 1'b0;
    mon_synced         = 1'b0;
    mon_prev_vs        = 1'b0;
    mon_line           = 0;
    mon_pair           = 0;
    mon_frame          = 0;
    mon_last_done      = -1;
    mon_release_edges  = 0;
    raster_errors      = 0;
    map_slot           = 0;
    map_first          = 0;
    map_count          = 0;
    frames_expected    = 0;
    frames_checked     = 0;
    frame_pixel_errors = 0;
    frame_bad_lines    = 0;
    frame_first_bad_line = -1;
    frame_last_bad_line  = -1;
    pix_idle_check     = 1'b0;
    pix_idle_reported  = 1'b0;
    pix_idle_window    = 0;
  end

  function automatic int line_pairs(input timing_t timing);
    return int'(timing.h_active) / 2 + int'(timing.h_front) + int'(timing.h_sync) + int'(timing.h_back);
  endfunction

  function automatic int frame_lines(input timing_t timing);
    return int'(timing.v_active) + int'(timing.v_front) + int'(timing.v_sync) + int'(timing.v_back);
  endfunction

  function automatic int hsync_first(input timing_t timing);
    return int'(timing.h_active) / 2 + int'(timing.h_front);
  endfunction

  function automatic int pairs_to_frame_start();
    int lines;
    if (mon_line < int'(timing_now.v_active)) lines = int'(timing_now.v_active) - mon_line;
    else lines = frame_lines(timing_now) - mon_line + int'(timing_now.v_active);
    return lines * line_pairs(timing_now) - mon_pair;
  endfunction

  function automatic int pairs_since_frame_start();
    int lines;
    if (mon_line >= int'(timing_now.v_active)) lines = mon_line - int'(timing_now.v_active);
    else lines = mon_line + frame_lines(timing_now) - int'(timing_now.v_active);
    return lines * line_pairs(timing_now) + mon_pair;
  endfunction

  function automatic bit frame_mapped(input int frame);
    return frame >= map_first && frame < map_first + map_count;
  endfunction

  task automatic check_pixel(input int x, input logic [23:0] seen);
    int          frame;
    int          index;
    logic [23:0] expected;
    frame    = map_frame[mon_frame - map_first];
    index    = case_pixel_base[map_slot]
             + (frame * case_info[map_slot][INFO_HEIGHT] + mon_line) * case_info[map_slot][INFO_WIDTH] + x;
    expected = pixel_mem[index][23:0];
    if (seen !== expected) begin
      if (frame_last_bad_line != mon_line) frame_bad_lines++;
      if (frame_first_bad_line < 0) frame_first_bad_line = mon_line;
      frame_last_bad_line = mon_line;
      frame_pixel_errors++;
      if (frame_pixel_errors <= 8) begin
        fail($sformatf("pnl_data: case %s frame %0d line %0d column %0d: expected %06h, seen %06h",
                       case_name[map_slot], frame, mon_line, x, expected, seen));
      end
    end
  endtask

  task automatic monitor_pair();
    bit vs_active;
    bit hs_active;
    bit de_expected;
    bit hs_expected;
    bit vs_expected;
    int active_pairs;
    int sync_line;
    int hs_first;

    mon_release_edges++;
    vs_active = (pnl_vs === timing_now.sync_pol[1]);
    hs_active = (pnl_hs === timing_now.sync_pol[0]);

    // first vertical sync after a release
    if (mon_armed && !mon_synced) begin
      if (vs_active && !mon_prev_vs) begin
        sync_line = int'(timing_now.v_active) + int'(timing_now.v_front);
        check_range("pnl_clk edges from the release of the pixel reset to vertical sync",
                    mon_release_edges, int'(timing_now.v_front) * line_pairs(timing_now) - 2,
                    int'(timing_now.v_front) * line_pairs(timing_now) + 8);
        mon_synced = 1'b1;
        mon_line   = sync_line;
        mon_pair   = 0;
        mon_frame++;
        -> frame_start_event;
      end else if (pnl_de !== 1'b0) begin
        fail("pnl_de is 1 in the vertical front porch after a release");
      end
    end

    // The first horizontal sync after the frame start tells which bank the
    // panel took for a commit near that frame start.
    if (mon_synced && probing && hs_active) begin
      probing = 1'b0;
      if (mon_pair == hsync_first(timing_next)) begin
        probe_new         = 1'b1;
        timing_now        = timing_next;
        timing_next_valid = 1'b0;
        mon_line          = int'(timing_now.v_active);
      end else if (mon_pair == hsync_first(timing_now)) begin
        probe_new = 1'b0;
      end else begin
        fail($sformatf("horizontal sync at pair %0d after a commit, expected %0d or %0d",
                       mon_pair, hsync_first(timing_now), hsync_first(timing_next)));
      end
      timing_next_uncertain = 1'b0;
      -> probe_event;
    end else if (mon_synced && probing && mon_pair > hsync_first(timing_now) && mon_pair > hsync_first(timing_next)) begin
      probing = 1'b0;
      timing_next_uncertain = 1'b0;
      fail("no horizontal sync in the first line after a commit");
      -> probe_event;
    end

    if (mon_synced) begin
      active_pairs = int'(timing_now.h_active) / 2;
      hs_first     = active_pairs + int'(timing_now.h_front);
      sync_line    = int'(timing_now.v_active) + int'(timing_now.v_front);
      de_expected  = mon_line < int'(timing_now.v_active) && mon_pair < active_pairs;
      hs_expected  = mon_pair >= hs_first && mon_pair < hs_first + int'(timing_now.h_sync);
      vs_expected  = mon_line >= sync_line && mon_line < sync_line + int'(timing_now.v_sync);

      if (probing) hs_expected = hs_active;
      if (pnl_de !== de_expected || hs_active != hs_expected || vs_active != vs_expected ||
          (pnl_hs !== 1'b0 && pnl_hs !== 1'b1) || (pnl_vs !== 1'b0 && pnl_vs !== 1'b1)) begin
        raster_errors++;
        if (raster_errors <= 8) begin
          fail($sformatf("raster at line %0d pair %0d: expected de %0d hs %0d vs %0d (active), seen de %b hs %b vs %b",
                         mon_line, mon_pair, de_expected, hs_expected, vs_expected, pnl_de, pnl_hs, pnl_vs));
        end
      end

      // pixels of a mapped frame
      if (de_expected && frame_mapped(mon_frame)) begin
        check_pixel(2 * mon_pair, pnl_data[23:0]);
        check_pixel(2 * mon_pair + 1, pnl_data[47:24]);
      end

      // end of the active lines
      if (mon_line == int'(timing_now.v_active) - 1 && mon_pair == active_pairs - 1) begin
        if (frame_mapped(mon_frame)) begin
          frames_checked++;
          $display("%0.3f ns: panel frame %0d checked against case %s frame %0d", $realtime,
                   mon_frame, case_name[map_slot], map_frame[mon_frame - map_first]);
          if (frame_pixel_errors > 0) begin
            fail($sformatf("panel frame %0d (case %s frame %0d): %0d pixels differ in %0d lines from line %0d to %0d",
                           mon_frame, case_name[map_slot], map_frame[mon_frame - map_first],
                           frame_pixel_errors, frame_bad_lines, frame_first_bad_line, frame_last_bad_line));
          end
        end
        frame_pixel_errors   = 0;
        frame_bad_lines      = 0;
        frame_first_bad_line = -1;
        frame_last_bad_line  = -1;
        mon_last_done      = mon_frame;
      end

      // next pair
      mon_pair++;
      if (mon_pair == line_pairs(timing_now)) begin
        mon_pair = 0;
        mon_line++;
        if (mon_line == frame_lines(timing_now)) mon_line = 0;
        if (mon_line == int'(timing_now.v_active)) begin
          if (timing_next_valid && timing_next_uncertain) begin
            probing = 1'b1;
          end else if (timing_next_valid) begin
            timing_now        = timing_next;
            timing_next_valid = 1'b0;
            mon_line          = int'(timing_now.v_active);
          end
          mon_frame++;
          -> frame_start_event;
        end
      end
    end

    mon_prev_vs = vs_active;
  endtask

  always @(posedge pnl_clk) begin
    if (checks_armed) monitor_pair();
  end

  // idle outputs while the pixel domain is in reset
  always @(posedge pix_clk) begin
    #(1.0);
    if (!pix_idle_check) begin
      pix_idle_reported = 1'b0;
    end else if (!pix_idle_reported) begin
      if (pnl_de !== 1'b0 || pnl_data !== 48'h0 ||
          pnl_hs !== ~timing_now.sync_pol[0] || pnl_vs !== ~timing_now.sync_pol[1]) begin
        fail($sformatf("panel outputs not idle in pixel reset: de %b hs %b vs %b data %012h, SYNC_POL in effect %0d",
                       pnl_de, pnl_hs, pnl_vs, pnl_data, timing_now.sync_pol));
        pix_idle_reported = 1'b1;
      end
    end
  end

  always @(negedge pix_clk) begin
    #(1.0);
    if (pix_idle_check && !pix_idle_reported && pnl_clk !== 1'b0) begin
      fail("pnl_clk runs or is high in pixel reset");
      pix_idle_reported = 1'b1;
    end
  end

  // Panel outputs at every pix_clk edge, kept while edge_recording is 1, so
  // that a run can judge each edge against a reset whose start it learns late
  bit          edge_recording = 1'b0;
  real         edge_time  [$];
  logic [50:0] edge_value [$];    // hs, vs, de, data

  always @(posedge pix_clk) begin
    real now;
    now = $realtime;
    #(1.0);
    if (edge_recording) begin
      edge_time.push_back(now);
      edge_value.push_back({pnl_hs, pnl_vs, pnl_de, pnl_data});
    end
  end

  task automatic edges_clear();
    edge_time.delete();
    edge_value.delete();
  endtask

  // Recorded edges after START_NS, counted from 1, are idle with syncs at HS
  // and VS from edge FIRST on.
  task automatic check_idle_edges(input string what, input real start_ns, input int first, input logic hs,
                                  input logic vs, input int min_edges);
    int edge_number;
    int edges;
    int bad;
    edge_number = 0;
    edges       = 0;
    bad         = 0;
    for (int i = 0; i < edge_time.size(); i++) begin
      if (edge_time[i] <= start_ns) continue;
      edge_number++;
      if (edge_number < first) continue;
      edges++;
      if (edge_value[i] !== {hs, vs, 1'b0, 48'h0}) begin
        bad++;
        if (bad <= 4) begin
          fail($sformatf("%s: pix_clk edge %0d (%0.3f ns): hs %b vs %b de %b data %012h, expected hs %b vs %b, de and data 0",
                         what, edge_number, edge_time[i], edge_value[i][50], edge_value[i][49], edge_value[i][48],
                         edge_value[i][47:0], hs, vs));
        end
      end
    end
    if (edges < min_edges) begin
      fail($sformatf("%s: %0d pix_clk edges recorded in reset, fewer than %0d", what, edges, min_edges));
    end
    $display("%0.3f ns: %s: edges %0d to %0d checked, %0d not idle", $realtime, what, first, edge_number, bad);
  endtask

  // syncs of the last edge sampled before AT_NS
  function automatic logic [1:0] syncs_before(input real at_ns);
    logic [1:0] syncs;
    syncs = 2'bxx;
    for (int i = 0; i < edge_time.size() && edge_time[i] + 1.0 < at_ns; i++) begin
      syncs = edge_value[i][50:49];
    end
    return syncs;
  endfunction

  // Frames that have not ended are dropped from the map, because a reset
  // abandons the stream frame that they would show.
  task automatic map_truncate();
    int keep;
    keep = mon_last_done - map_first + 1;
    if (keep < 0) keep = 0;
    if (keep < map_count) begin
      $display("%0.3f ns: panel frames %0d to %0d no longer expected", $realtime,
               map_first + keep, map_first + map_count - 1);
      frames_expected -= map_count - keep;
      while (map_frame.size() > keep) void'(map_frame.pop_back());
      map_count = keep;
    end
  endtask

  // FRAMES[i] of case SLOT in panel frame FIRST_PANEL + i
  task automatic map_frame_list(input int slot, input int first_panel, input int frames [$]);
    string listed;
    if (int'(timing_next_valid ? timing_next.h_active : timing_now.h_active) != case_info[slot][INFO_WIDTH] ||
        int'(timing_next_valid ? timing_next.v_active : timing_now.v_active) != case_info[slot][INFO_HEIGHT]) begin
      fail($sformatf("case %s mapped onto a panel of another size", case_name[slot]));
    end
    listed = "";
    foreach (frames[i]) listed = {listed, (i == 0) ? "" : " ", $sformatf("%0d", frames[i])};
    $display("%0.3f ns: case %s frames %s expected in panel frames %0d to %0d",
             $realtime, case_name[slot], listed, first_panel, first_panel + frames.size() - 1);
    map_slot        = slot;
    map_first       = first_panel;
    map_frame       = frames;
    map_count       = frames.size();
    frames_expected += frames.size();
  endtask

  // COUNT frames of case SLOT from FRAME0 on, PASSES times over
  task automatic map_frames(input int slot, input int first_panel, input int frame0, input int count,
                            input int passes = 1);
    int frames [$];
    for (int pass = 0; pass < passes; pass++) begin
      for (int i = 0; i < count; i++) frames.push_back(frame0 + i);
    end
    map_frame_list(slot, first_panel, frames);
  endtask

  task automatic wait_mapped_done();
    wait (mon_last_done >= map_first + map_count - 1);
  endtask

  task automatic wait_frame_start();
    @(frame_start_event);
  endtask

  // panel frame FRAME at line LINE
  task automatic wait_panel_line(input int frame, input int line);
    while (!(mon_synced && mon_frame == frame && mon_line == line)) begin
      @(posedge pix_clk);
      if (mon_synced && mon_frame > frame) begin
        fail($sformatf("panel frame %0d line %0d passed unseen", frame, line));
        return;
      end
    end
  endtask

  // A marker sent here is read long before or after any frame start, so the
  // decoder joins the next one.
  task automatic wait_safe(input real window_ns);
    while (!(mon_synced &&
             pairs_to_frame_start() * PIX_PERIOD >= window_ns &&
             pairs_since_frame_start() * PIX_PERIOD >= 2000.0)) begin
      @(posedge pix_clk);
    end
  endtask

  function automatic bit safe_now(input real window_ns);
    return mon_synced &&
           pairs_to_frame_start() * PIX_PERIOD >= window_ns &&
           pairs_since_frame_start() * PIX_PERIOD >= 2000.0;
  endfunction

  // ---------------------------------------------------------------------------
  // Sequences
  // ---------------------------------------------------------------------------

  int ctrl_value;
  int stat [STAT_COUNT];
  int junk_since_chip_reset;
  int releases_since_chip_reset;

  initial begin
    rst_n                     = 1'b0;
    ctrl_value                = CTRL_PIX;
    checks_armed              = 1'b0;
    error_count               = 0;
    junk_since_chip_reset     = 0;
    releases_since_chip_reset = 0;
    stage                     = "start";
  end

  task automatic stream_start(input int slot, input int first_frame, input int frames, input int passes = 1);
    int first_word;
    int end_word;
    if (first_frame + frames > case_markers[slot]) begin
      fail($sformatf("case %s has only %0d frame markers", case_name[slot], case_markers[slot]));
      frames = case_markers[slot] - first_frame;
    end
    first_word = case_frame_offset[slot][first_frame];
    if (first_frame + frames < case_markers[slot]) end_word = case_frame_offset[slot][first_frame + frames];
    else end_word = case_info[slot][INFO_WORDS];
    if (passes > 1 && (first_frame != 0 || end_word != case_info[slot][INFO_WORDS])) begin
      fail("only a whole case is sent more than once");
    end
    host_queue(case_stream_base[slot] + first_word, case_stream_base[slot] + end_word, passes);
    map_frames(slot, mon_frame + 1, first_frame, frames, passes);
  endtask

  task automatic stream_send(input int slot, input int first_frame, input int frames);
    int end_word;
    if (first_frame + frames < case_markers[slot]) end_word = case_frame_offset[slot][first_frame + frames];
    else end_word = case_info[slot][INFO_WORDS];
    host_queue(case_stream_base[slot] + case_frame_offset[slot][first_frame], case_stream_base[slot] + end_word, 1);
  endtask

  task automatic stream_whole_case(input int slot);
    host_queue(case_stream_base[slot], case_stream_base[slot] + case_info[slot][INFO_WORDS], 1);
    map_frames(slot, mon_frame + 1, 0, case_info[slot][INFO_FRAMES]);
  endtask

  task automatic host_stop();
    host_enable = 1'b0;
  endtask

  // CTRL write with the side effects that the host and monitor must follow
  task automatic ctrl_write(input int value);
    int set_bits;
    int clear_bits;
    set_bits   = value & ~ctrl_value;
    clear_bits = ctrl_value & ~value;

    if ((clear_bits & (CTRL_LINK | CTRL_DEC)) != 0 && (value & (CTRL_LINK | CTRL_DEC)) == 0) begin
      link_in_reset    = 1'b0;
      ring_junk_at_end = 1'b1;
    end
    if ((clear_bits & CTRL_PIX) != 0) begin
      pix_idle_check = 1'b0;
      pix_idle_window++;
    end

    ring_write(REG_CTRL, 16'(value));
    ctrl_value = value;

    if ((set_bits & CTRL_PIX) != 0) begin
      map_truncate();
      mon_armed  = 1'b0;
      mon_synced = 1'b0;
      pix_idle_start();
    end
    if ((set_bits & (CTRL_LINK | CTRL_DEC)) != 0) begin
      link_reset_start();
      map_truncate();
    end
    if ((clear_bits & (CTRL_LINK | CTRL_DEC)) != 0 && (value & (CTRL_LINK | CTRL_DEC)) == 0) begin
      releases_since_chip_reset++;
    end
    if ((clear_bits & CTRL_PIX) != 0) begin
      monitor_release();
    end
  endtask

  // Credits can still come until the link reset asserts, at most 63.3 ns
  // after the edge that samples the last CTRL bit, and hl_credit must be 0
  // from then on. The host drops its count at the next rr_clk edge.
  task automatic link_reset_start();
    host_enable = 1'b0;
    if ($realtime < ring_last_edge + LINK_RESET_NS) #(ring_last_edge + LINK_RESET_NS - $realtime);
    link_in_reset = 1'b1;
    @(posedge rr_clk);
    host_reset_start();
  endtask

  // Idle outputs are checked from three pixel cycles after the reset starts
  // until the write that ends it begins.
  task automatic pix_idle_start();
    int window;
    window = pix_idle_window;
    fork
      begin
        #(3.0 * PIX_PERIOD);
        if (pix_idle_window == window) pix_idle_check = 1'b1;
      end
    join_none
  endtask

  task automatic monitor_release();
    if (timing_next_valid) begin
      timing_now        = timing_next;
      timing_next_valid = 1'b0;
    end
    mon_release_edges = 0;
    mon_prev_vs       = 1'b1;
    mon_synced        = 1'b0;
    mon_armed         = 1'b1;
  endtask

  task automatic program_timing(input timing_t timing);
    ring_write(REG_H_ACTIVE, timing.h_active);
    ring_write(REG_H_FRONT,  timing.h_front);
    ring_write(REG_H_SYNC,   timing.h_sync);
    ring_write(REG_H_BACK,   timing.h_back);
    ring_write(REG_V_ACTIVE, timing.v_active);
    ring_write(REG_V_FRONT,  timing.v_front);
    ring_write(REG_V_SYNC,   timing.v_sync);
    ring_write(REG_V_BACK,   timing.v_back);
    ring_write(REG_SYNC_POL, timing.sync_pol);
    shadow = timing;
  endtask

  // COMMIT, refused while one is pending
  task automatic commit(input bit expect_refused);
    ring_write(REG_COMMIT, 16'h0001);
    if (!expect_refused) begin
      timing_next       = shadow;
      timing_next_valid = 1'b1;
    end
  endtask

  task automatic snapshot();
    logic [15:0] data;
    int          polls;
    ring_write(REG_SNAP, 16'h0001);
    polls = 0;
    do begin
      ring_read(REG_STATUS, data);
      polls++;
    end while (data[1] && polls < 8);
    if (data[1]) fail("SNAP_PENDING does not clear");
    for (int i = 0; i < STAT_COUNT; i++) begin
      ring_read(7'(REG_STAT_FIRST + i), data);
      stat[i] = int'(data);
    end
  endtask

  task automatic wait_commit_done();
    logic [15:0] data;
    int          polls;
    polls = 0;
    do begin
      ring_read(REG_STATUS, data);
      polls++;
    end while (data[0] && polls < 8);
    if (data[0]) fail("COMMIT_PENDING does not clear after the frame start");
  endtask

  // rst_n from any state, then a ring access in its first cycle
  task automatic chip_reset(input real low_ns, input bit junk);
    host_enable = 1'b0;
    host_junk   = 1'b0;
    rst_n       = 1'b0;
    host_reset_start();
    map_truncate();
    mon_armed         = 1'b0;
    mon_synced        = 1'b0;
    ctrl_value        = CTRL_PIX;
    shadow            = TIMING_RESET;
    timing_now        = TIMING_RESET;
    timing_next_valid = 1'b0;
    ring_checks       = 1'b0;
    pix_idle_start();
    if (junk) begin
      #(low_ns - 30.0);
      host_junk = 1'b1;
      #(30.0);
    end else begin
      #(low_ns);
    end
    rst_n                     = 1'b1;
    link_in_reset             = 1'b0;
    junk_since_chip_reset     = 0;
    releases_since_chip_reset = 1;
    junk_sent                 = 0;
    uncredited_sent           = 0;

    // the first ring cycle after the ring domain's release
    @(posedge rr_clk);
    #(1.0);
    ring_free_time = -1.0;
    ring_expect(REG_ID, ID_VALUE, "ID in the first frame after reset");
    ring_checks = 1'b1;
  endtask

  task automatic power_up();
    stage = "power-up";
    #(150.0 + ($urandom % 100000) / 1000.0);
    chip_reset(CHIP_RESET_NS, 1'b0);
    checks_armed = 1'b1;
  endtask

  // program, commit, queue the stream, then let the panel start
  task automatic start_case(input int slot, input timing_t timing, input bit whole, input int passes = 1);
    program_timing(timing);
    commit(1'b0);
    if (whole) stream_whole_case(slot);
    else stream_start(slot, 0, case_markers[slot], passes);
    ctrl_write(0);
  endtask

  task automatic check_counters(input int slot, input string what);
    int blocks;
    blocks = (stat[STAT_BLOCKS_HI] << 16) | stat[STAT_BLOCKS_LO];
    check_equal({what, " STAT_BLOCKS"},   blocks,              case_info[slot][INFO_BLOCKS]);
    check_equal({what, " STAT_FRAMES"},   stat[STAT_FRAMES],   case_info[slot][INFO_DONE]);
    check_equal({what, " STAT_ERRORS"},   stat[STAT_ERRORS],   case_info[slot][INFO_ERRORS]);
    check_equal({what, " STAT_SHORT"},    stat[STAT_SHORT],    case_info[slot][INFO_SHORT]);
    check_equal({what, " STAT_LONG"},     stat[STAT_LONG],     case_info[slot][INFO_LONG]);
    check_equal({what, " STAT_LATE"},     stat[STAT_LATE],     0);
    check_equal({what, " STAT_UNDERRUN"}, stat[STAT_UNDERRUN], 0);
    check_equal({what, " STAT_DROPPED"},  stat[STAT_DROPPED],  0);
  endtask

  // whole case from power-up, every pixel and counter
  task automatic run_case(input string name);
    timing_t timing;
    load_case(0, name);
    if (error_count > 0) return;
    if (name == "workload") begin
      timing          = TIMING_RESET;
      timing.h_active = 16'(case_info[0][INFO_WIDTH]);
      timing.v_active = 16'(case_info[0][INFO_HEIGHT]);
      timing.v_front  = 16'd1;
      timing.v_sync   = 16'd1;
      timing.v_back   = 16'd2;
    end else if (name == "rate_mix") begin
      timing          = TIMING_RESET;
      timing.v_active = 16'(case_info[0][INFO_HEIGHT]);
      if (case_info[0][INFO_WIDTH] != int'(TIMING_RESET.h_active)) begin
        fail("case rate_mix is not as wide as the reset timing");
      end
    end else begin
      timing = case_timing(0, 0);
    end
    power_up();
    stage = {name, " stream"};
    start_case(0, timing, 1'b1);
    wait_mapped_done();

    // snapshot before the first unjoined frame reaches its active lines
    stage = {name, " counters"};
    snapshot();
    check_counters(0, name);
    stage = {name, " credits"};
    wait_credits_settled(32);
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  task automatic test_workload();
    int blocks;
    int busy;
    run_case("workload");
    blocks = (stat[STAT_BLOCKS_HI] << 16) | stat[STAT_BLOCKS_LO];
    busy   = (stat[STAT_BUSY_HI] << 16) | stat[STAT_BUSY_LO];
    if (busy <= 0 || blocks <= 0) begin
      fail($sformatf("STAT_BLOCKS %0d and STAT_BUSY %0d give no throughput", blocks, busy));
    end else begin
      $display("FIGURE decode_mpixel_s %0.3f", 16.0 * 120.0 * blocks / busy);
    end
    workload_underruns();
  endtask

  // The panel frame after the workload is not joined, so each of its chunks
  // is an underrun. The next one is four lines taller than the stream frame
  // sent into it, so the decoder stalls after eight block rows and only the
  // chunks of the last four lines are reached unwritten.
  task automatic workload_underruns();
    int chunks;
    int blocks_before;
    int frames_before;
    int unjoined;
    int expected;
    chunks        = case_info[0][INFO_WIDTH] / 32;
    blocks_before = (stat[STAT_BLOCKS_HI] << 16) | stat[STAT_BLOCKS_LO];
    frames_before = stat[STAT_FRAMES];
    unjoined      = map_first + map_count;

    stage = "underruns of a frame not joined";
    wait_safe(4.0 * 25.0 * RR_PERIOD);
    if (mon_frame != unjoined) begin
      fail($sformatf("not the case under test: panel frame %0d, expected %0d", mon_frame, unjoined));
    end
    shadow.v_active = timing_now.v_active + 16'd4;
    ring_write(REG_V_ACTIVE, shadow.v_active);
    commit(1'b0);
    stream_send(0, 0, 1);
    wait (mon_last_done >= unjoined);
    snapshot();
    expected = chunks * case_info[0][INFO_HEIGHT];
    check_equal("STAT_UNDERRUN after a frame not joined", stat[STAT_UNDERRUN], expected);

    stage = "underruns of a frame two block rows short";
    wait (mon_last_done >= unjoined + 1);
    snapshot();
    expected += chunks * 4;
    check_equal("STAT_UNDERRUN after a frame two block rows short", stat[STAT_UNDERRUN], expected);
    check_equal("STAT_LATE after a frame two block rows short", stat[STAT_LATE], 1);
    check_equal("STAT_BLOCKS after a frame two block rows short", (stat[STAT_BLOCKS_HI] << 16) | stat[STAT_BLOCKS_LO],
                blocks_before + case_info[0][INFO_BLOCKS] / case_info[0][INFO_FRAMES]);
    check_equal("STAT_FRAMES after a frame two block rows short", stat[STAT_FRAMES], frames_before);
    check_equal("STAT_ERRORS after a frame two block rows short", stat[STAT_ERRORS], 0);
    wait_credits_settled(32);
  endtask

  // Case modes, then case narrow at a width of 32, where every dy = 1 vector
  // is served from the current block row
  task automatic test_modes();
    timing_t timing;
    int      modes_last;
    int      unjoined;
    run_case("modes");
    load_case(1, "narrow");
    if (error_count > 0) return;

    stage = "narrow stream";
    modes_last = map_first + map_count - 1;
    timing     = case_timing(1, 120);
    program_timing(timing);
    wait_safe(4.0 * 25.0 * RR_PERIOD);
    commit(1'b0);
    stream_whole_case(1);
    unjoined = map_first - modes_last - 1;
    wait_mapped_done();

    // the frames between the cases are not joined, so each chunk counts
    stage = "narrow counters";
    snapshot();
    check_equal("STAT_BLOCKS", (stat[STAT_BLOCKS_HI] << 16) | stat[STAT_BLOCKS_LO],
                case_info[0][INFO_BLOCKS] + case_info[1][INFO_BLOCKS]);
    check_equal("STAT_FRAMES", stat[STAT_FRAMES], case_info[0][INFO_DONE] + case_info[1][INFO_DONE]);
    check_equal("STAT_ERRORS", stat[STAT_ERRORS], case_info[0][INFO_ERRORS] + case_info[1][INFO_ERRORS]);
    check_equal("STAT_SHORT", stat[STAT_SHORT], case_info[0][INFO_SHORT] + case_info[1][INFO_SHORT]);
    check_equal("STAT_LONG", stat[STAT_LONG], case_info[0][INFO_LONG] + case_info[1][INFO_LONG]);
    check_equal("STAT_LATE", stat[STAT_LATE], 0);
    check_equal("STAT_DROPPED", stat[STAT_DROPPED], 0);
    check_equal("STAT_UNDERRUN", stat[STAT_UNDERRUN],
                unjoined * case_info[0][INFO_WIDTH] / 32 * case_info[0][INFO_HEIGHT]);
    wait_credits_settled(32);
  endtask

  task automatic test_errors();
    run_case("errors");
  endtask

  // Standard timing, every block row within the rate bound. Case rate_mix
  // has 8 active lines with 165 small blocks next to 75 large ones in each
  // block row. Case rate_stuffed follows with 80 active lines, where 202
  // small blocks stand next to 38 large ones whose words are all stuffed.
  task automatic test_rate_mix();
    int mix_last;
    int unjoined;
    run_case("rate_mix");
    load_case(1, "rate_stuffed");
    if (error_count > 0) return;
    if (case_info[1][INFO_WIDTH] != int'(TIMING_RESET.h_active)) begin
      fail("case rate_stuffed is not as wide as the reset timing");
    end

    stage = "rate_stuffed stream";
    mix_last = map_first + map_count - 1;
    wait_safe(4.0 * 25.0 * RR_PERIOD);
    shadow.v_active = 16'(case_info[1][INFO_HEIGHT]);
    ring_write(REG_V_ACTIVE, shadow.v_active);
    commit(1'b0);
    stream_whole_case(1);
    unjoined = map_first - mix_last - 1;
    wait_mapped_done();

    // the frames between the cases are not joined, so each chunk counts
    stage = "rate_stuffed counters";
    snapshot();
    check_equal("STAT_BLOCKS", (stat[STAT_BLOCKS_HI] << 16) | stat[STAT_BLOCKS_LO],
                case_info[0][INFO_BLOCKS] + case_info[1][INFO_BLOCKS]);
    check_equal("STAT_FRAMES", stat[STAT_FRAMES], case_info[0][INFO_DONE] + case_info[1][INFO_DONE]);
    check_equal("STAT_ERRORS", stat[STAT_ERRORS], case_info[0][INFO_ERRORS] + case_info[1][INFO_ERRORS]);
    check_equal("STAT_SHORT", stat[STAT_SHORT], case_info[0][INFO_SHORT] + case_info[1][INFO_SHORT]);
    check_equal("STAT_LONG", stat[STAT_LONG], case_info[0][INFO_LONG] + case_info[1][INFO_LONG]);
    check_equal("STAT_LATE", stat[STAT_LATE], 0);
    check_equal("STAT_DROPPED", stat[STAT_DROPPED], 0);
    check_equal("STAT_UNDERRUN", stat[STAT_UNDERRUN],
                unjoined * case_info[0][INFO_WIDTH] / 32 * case_info[0][INFO_HEIGHT]);
    wait_credits_settled(32);
  endtask

  // credits after reset, words without credit, one credit per word
  task automatic test_credits();
    timing_t timing;
    int      dropped_expected;
    real     fill_limit;
    load_case(0, "frames");
    if (error_count > 0) return;
    timing = case_timing(0, 0);
    power_up();

    // 32 credits, then none while no word is sent
    stage = "credits after reset";
    wait (!expect_burst);
    repeat (300) @(posedge hl_clk);
    check_equal("credits held after reset with no word sent", host_credits, 32);
    check_equal("credit pulses after reset with no word sent", credits_seen, 32);

    // Fill the FIFO and the stream buffer while the decoder waits for the
    // panel. Beyond the 2730 words of the buffer, its stage and queue and the
    // unpacker can hold a few more, so the chip takes 2762 to 2795 words.
    stage = "credits with the panel in reset";
    program_timing(timing);
    commit(1'b0);
    stream_start(0, 0, case_markers[0], 3);
    fill_limit = $realtime + 100000.0;
    while (!(host_credits == 0 && cycles_since_credit >= 300) && $realtime < fill_limit) begin
      @(posedge hl_clk);
    end
    check_equal("credits held with the decoder waiting", host_credits, 0);
    if (cycles_since_credit < 300) fail("credits keep coming while the FIFO cannot drain");
    $display("%0.3f ns: %0d words taken with the decoder waiting", $realtime, words_sent);
    check_range("words taken with the decoder waiting", words_sent, FIFO_WORDS + BUFFER_WORDS,
                FIFO_WORDS + BUFFER_BITS / 12 + UNPACKER_WORDS);

    // words without a credit are dropped and counted
    stage = "words without credit";
    dropped_expected = 40;
    uncredited_left  = dropped_expected;
    wait (uncredited_left == 0);
    repeat (50) @(posedge hl_clk);
    snapshot();
    check_equal("STAT_DROPPED after words without credit", stat[STAT_DROPPED], dropped_expected);

    // the stream goes on intact
    stage = "credits frames";
    ctrl_write(0);
    wait_mapped_done();
    wait_credits_settled(32);
    snapshot();
    check_equal("STAT_FRAMES", stat[STAT_FRAMES], 3 * case_info[0][INFO_DONE]);
    check_equal("STAT_ERRORS", stat[STAT_ERRORS], 0);
    check_equal("STAT_DROPPED", stat[STAT_DROPPED], dropped_expected);

    // link reset: void credits, none and nothing counted in reset, 32 after
    stage = "credits across LINK_RST";
    host_stop();
    ctrl_write(CTRL_LINK);
    repeat (20) @(posedge hl_clk);
    uncredited_left = 20;
    wait (uncredited_left == 0);
    repeat (20) @(posedge hl_clk);
    snapshot();
    check_equal("STAT_DROPPED after words sent in LINK_RST", stat[STAT_DROPPED], dropped_expected);
    ctrl_write(0);
    wait (!expect_burst);
    repeat (300) @(posedge hl_clk);
    check_equal("credits held after LINK_RST", host_credits, 32);

    // decoder reset: the same grant of 32
    stage = "credits across DEC_RST";
    ctrl_write(CTRL_DEC);
    ctrl_write(0);
    wait (!expect_burst);
    repeat (300) @(posedge hl_clk);
    check_equal("credits held after DEC_RST", host_credits, 32);

    snapshot();
    check_range("STAT_DROPPED after words in LINK_RST and around its release",
                stat[STAT_DROPPED], dropped_expected + 2, dropped_expected + junk_sent);
    check_equal("STAT_ERRORS after the resets", stat[STAT_ERRORS], 0);

    // rst_n clears the snapshot registers too (interface specification,
    // register table: every status counter resets to 0). The snapshot above
    // holds nonzero blocks, busy cycles, frames and dropped words, and after
    // rst_n every counter reads 0 until the next SNAP.
    stage = "snapshot registers across rst_n";
    if (stat[STAT_BLOCKS_LO] == 0 && stat[STAT_BLOCKS_HI] == 0) fail("STAT_BLOCKS snapshot is 0 before rst_n");
    if (stat[STAT_BUSY_LO] == 0 && stat[STAT_BUSY_HI] == 0) fail("STAT_BUSY snapshot is 0 before rst_n");
    if (stat[STAT_FRAMES] == 0) fail("STAT_FRAMES snapshot is 0 before rst_n");
    if (stat[STAT_DROPPED] == 0) fail("STAT_DROPPED snapshot is 0 before rst_n");
    host_stop();
    chip_reset(CHIP_RESET_NS, 1'b0);
    for (int i = 0; i < STAT_COUNT; i++) begin
      ring_expect(7'(REG_STAT_FIRST + i), 16'h0000,
                  $sformatf("status counter 0x%02h after rst_n, before a SNAP", REG_STAT_FIRST + i));
    end
  endtask

  // register map, commit and refusal, both domains on one frame start
  task automatic test_ring();
    timing_t     timing_a;
    timing_t     timing_b;
    timing_t     timing;
    logic [15:0] data;
    logic [6:0]  unused_address [10];
    int          frames_done;
    load_case(0, "frames");
    load_case(1, "modes");
    if (error_count > 0) return;
    timing_a = case_timing(0, 320);
    timing_b = case_timing(1, 320);
    if (timing_a.h_active == timing_b.h_active && timing_a.v_active == timing_b.v_active) begin
      fail("cases frames and modes have one size, so a commit of the picture size is not seen");
    end
    power_up();

    // identifier and reset values
    stage = "reset values";
    ring_expect(REG_ID,       ID_VALUE, "ID");
    ring_expect(REG_CTRL,     16'h0004, "CTRL");
    ring_expect(REG_STATUS,   16'h0000, "STATUS");
    ring_expect(REG_FLAGS,    16'h0000, "FLAGS");
    ring_expect(REG_H_ACTIVE, 16'd1920, "H_ACTIVE");
    ring_expect(REG_H_FRONT,  16'd24,   "H_FRONT");
    ring_expect(REG_H_SYNC,   16'd16,   "H_SYNC");
    ring_expect(REG_H_BACK,   16'd40,   "H_BACK");
    ring_expect(REG_V_ACTIVE, 16'd1200, "V_ACTIVE");
    ring_expect(REG_V_FRONT,  16'd3,    "V_FRONT");
    ring_expect(REG_V_SYNC,   16'd6,    "V_SYNC");
    ring_expect(REG_V_BACK,   16'd26,   "V_BACK");
    ring_expect(REG_SYNC_POL, 16'h0001, "SYNC_POL");
    for (int i = 0; i < STAT_COUNT; i++) begin
      ring_expect(7'(REG_STAT_FIRST + i), 16'h0000, $sformatf("status counter 0x%02h", REG_STAT_FIRST + i));
    end

    // read-only registers ignore writes
    stage = "read-only registers";
    ring_write(REG_ID, 16'h0000);
    ring_expect(REG_ID, ID_VALUE, "ID after a write");
    ring_write(REG_STATUS, 16'hFFFF);
    ring_expect(REG_STATUS, 16'h0000, "STATUS after a write");
    ring_write(7'(REG_STAT_FIRST + STAT_FRAMES), 16'h1234);
    ring_expect(7'(REG_STAT_FIRST + STAT_FRAMES), 16'h0000, "STAT_FRAMES after a write");
    ring_write(7'(REG_STAT_FIRST + STAT_DROPPED), 16'hFFFF);
    ring_expect(7'(REG_STAT_FIRST + STAT_DROPPED), 16'h0000, "STAT_DROPPED after a write");

    // unused addresses
    stage = "unused addresses";
    unused_address = '{7'h06, 7'h07, 7'h11, 7'h1F, 7'h2B, 7'h3F, 7'h40, 7'h55, 7'h7F, 7'(7'h60 + $urandom % 16)};
    foreach (unused_address[i]) begin
      ring_write(unused_address[i], 16'hFFFF);
      ring_expect(unused_address[i], 16'h0000, $sformatf("unused address 0x%02h", unused_address[i]));
    end
    ring_expect(REG_ID, ID_VALUE, "ID after writes to unused addresses");

    // read back and bits above each range
    stage = "read back";
    ring_write(REG_H_ACTIVE, 16'hFFFF);
    ring_expect(REG_H_ACTIVE, 16'h07FF, "H_ACTIVE after 0xFFFF");
    ring_write(REG_V_ACTIVE, 16'hFFFF);
    ring_expect(REG_V_ACTIVE, 16'h07FF, "V_ACTIVE after 0xFFFF");
    for (int address = REG_H_FRONT; address <= REG_H_BACK; address++) begin
      ring_write(7'(address), 16'hFFFF);
      ring_expect(7'(address), 16'h03FF, $sformatf("register 0x%02h after 0xFFFF", address));
    end
    for (int address = REG_V_FRONT; address <= REG_V_BACK; address++) begin
      ring_write(7'(address), 16'hFFFF);
      ring_expect(7'(address), 16'h03FF, $sformatf("register 0x%02h after 0xFFFF", address));
    end
    ring_write(REG_SYNC_POL, 16'hFFFE);
    ring_expect(REG_SYNC_POL, 16'h0002, "SYNC_POL after 0xFFFE");
    for (int address = REG_H_ACTIVE; address <= REG_SYNC_POL; address++) begin
      data = (address == REG_SYNC_POL) ? 16'($urandom % 4) : 16'(1 + $urandom % 1023);
      ring_write(7'(address), data);
      ring_expect(7'(address), data, $sformatf("register 0x%02h after 0x%04h", address, data));
    end
    ring_write(REG_CTRL, 16'hFFF4);
    ring_expect(REG_CTRL, 16'h0004, "CTRL after 0xFFF4");

    // commit refused while one is pending; the panel is in reset, so the
    // first commit stays pending until its release
    stage = "commit refused";
    program_timing(timing_a);
    commit(1'b0);
    ring_expect(REG_STATUS, 16'h0001, "STATUS after COMMIT");
    ring_write(REG_V_SYNC, timing_a.v_sync + 16'd2);
    shadow.v_sync = timing_a.v_sync + 16'd2;
    commit(1'b1);
    ring_expect(REG_FLAGS, 16'h0001, "FLAGS after a COMMIT while pending");
    ring_expect(REG_STATUS, 16'h0001, "STATUS after a refused COMMIT");
    ring_expect(REG_V_SYNC, timing_a.v_sync + 16'd2, "V_SYNC shadow after the refused COMMIT");
    ring_write(REG_FLAGS, 16'h0000);
    ring_expect(REG_FLAGS, 16'h0001, "FLAGS after writing 0");
    ring_write(REG_FLAGS, 16'hFFFE);
    ring_expect(REG_FLAGS, 16'h0001, "FLAGS after writing 0xFFFE");
    ring_write(REG_FLAGS, 16'h0001);
    ring_expect(REG_FLAGS, 16'h0000, "FLAGS after writing 1");

    // the pending commit applies at the release
    stage = "commit at release";
    stream_start(0, 0, case_markers[0]);
    ctrl_write(0);
    ring_expect(REG_CTRL, 16'h0000, "CTRL in the frame after the release");
    wait_frame_start();
    repeat (20) @(posedge pix_clk);
    wait_commit_done();

    // a shadow write after COMMIT waits for the next commit
    stage = "shadow write after commit";
    wait_safe(7.0 * 25.0 * RR_PERIOD);
    ring_write(REG_H_FRONT, timing_a.h_front + 16'd3);
    ring_write(REG_SYNC_POL, 16'h0002);
    shadow.h_front  = timing_a.h_front + 16'd3;
    shadow.sync_pol = 16'h0002;
    commit(1'b0);
    ring_write(REG_H_FRONT, timing_a.h_front + 16'd5);
    shadow.h_front = timing_a.h_front + 16'd5;
    commit(1'b1);
    ring_expect(REG_STATUS, 16'h0001, "STATUS with a commit pending");
    ring_expect(REG_FLAGS, 16'h0001, "FLAGS after a COMMIT while pending");
    if (!timing_next_valid) fail("the commit was applied before the frame start");
    wait_frame_start();
    repeat (20) @(posedge pix_clk);
    wait_commit_done();
    ring_write(REG_FLAGS, 16'h0001);
    ring_expect(REG_FLAGS, 16'h0000, "FLAGS cleared");
    ring_expect(REG_H_FRONT, timing_a.h_front + 16'd5, "H_FRONT shadow");

    // both domains take the new picture size at one frame start
    stage = "commit of the picture size";
    wait_mapped_done();
    timing = timing_b;
    program_timing(timing);
    wait_safe(4.0 * 25.0 * RR_PERIOD);
    commit(1'b0);
    stream_start(1, 0, case_info[1][INFO_FRAMES]);
    wait_mapped_done();

    // counters come from the snapshot until the next SNAP
    stage = "snapshot";
    snapshot();
    check_equal("STAT_FRAMES", stat[STAT_FRAMES], case_info[0][INFO_DONE] + case_info[1][INFO_DONE]);
    check_equal("STAT_ERRORS", stat[STAT_ERRORS], case_info[0][INFO_ERRORS] + case_info[1][INFO_ERRORS]);
    check_equal("STAT_BLOCKS", (stat[STAT_BLOCKS_HI] << 16) | stat[STAT_BLOCKS_LO],
                case_info[0][INFO_BLOCKS] + case_info[1][INFO_BLOCKS]);
    check_equal("STAT_LATE", stat[STAT_LATE], 0);
    frames_done = stat[STAT_FRAMES];
    wait_safe(3000.0);
    stream_start(1, 0, 1);
    wait_mapped_done();
    ring_expect(7'(REG_STAT_FIRST + STAT_FRAMES), 16'(frames_done), "STAT_FRAMES without a new SNAP");
    snapshot();
    check_equal("STAT_FRAMES after SNAP", stat[STAT_FRAMES], frames_done + 1);
    ring_write(REG_CTRL, 16'hFFF8);
    ring_expect(REG_CTRL, 16'h0000, "CTRL after 0xFFF8");
    commit_sweep();
    wait_credits_settled(32);
  endtask

  // A COMMIT whose last bit lands in each cycle around a frame start, with a
  // stream of the new picture size joining that frame start. Where the panel
  // takes the bank at once, the decoder must too, and the joined frame shows
  // correctly. Otherwise both take it one frame later.
  task automatic commit_sweep();
    timing_t timing_target;
    int      slot;
    int      first_panel;
    real     frame_start_time;
    real     target_time;
    real     effect_time;
    int      offset;
    int      taken_at_once;
    int      taken_later;
    taken_at_once = 0;
    taken_later   = 0;
    for (int i = 0; i < 9; i++) begin
      stage = $sformatf("commit %0d around a frame start", i);
      wait_mapped_done();
      wait_commit_done();
      slot          = (i % 2 == 0) ? 0 : 1;
      timing_target = case_timing(slot, 0);
      if (timing_target.h_active != shadow.h_active) ring_write(REG_H_ACTIVE, timing_target.h_active);
      if (timing_target.h_front != shadow.h_front) ring_write(REG_H_FRONT, timing_target.h_front);
      if (timing_target.h_sync != shadow.h_sync) ring_write(REG_H_SYNC, timing_target.h_sync);
      if (timing_target.h_back != shadow.h_back) ring_write(REG_H_BACK, timing_target.h_back);
      if (timing_target.v_active != shadow.v_active) ring_write(REG_V_ACTIVE, timing_target.v_active);
      if (timing_target.v_front != shadow.v_front) ring_write(REG_V_FRONT, timing_target.v_front);
      if (timing_target.v_sync != shadow.v_sync) ring_write(REG_V_SYNC, timing_target.v_sync);
      if (timing_target.v_back != shadow.v_back) ring_write(REG_V_BACK, timing_target.v_back);
      if (timing_target.sync_pol != shadow.sync_pol) ring_write(REG_SYNC_POL, timing_target.sync_pol);
      shadow = timing_target;

      // marker well before the frame start, then COMMIT at the chosen offset
      wait_safe(6000.0);
      stream_send(slot, 0, 2);
      first_panel = mon_frame + 1;
      offset      = -150 + 25 * i;
      forever begin
        @(posedge rr_clk);
        #(1.0);
        frame_start_time = $realtime + pairs_to_frame_start() * PIX_PERIOD;
        target_time      = frame_start_time + offset;
        effect_time      = $realtime - 1.0 + 26.0 * RR_PERIOD;
        if (effect_time >= target_time - RR_PERIOD / 2.0) break;
      end
      // recorded before the write, because the monitor takes a frame start one
      // pair ahead and the probe finds the old bank if the write comes later
      timing_next           = shadow;
      timing_next_valid     = 1'b1;
      timing_next_uncertain = 1'b1;
      ring_write(REG_COMMIT, 16'h0001);
      $display("%0.3f ns: COMMIT %0.1f ns from the predicted frame start", $realtime,
               effect_time - frame_start_time);
      @(probe_event);
      if (probe_new) begin
        taken_at_once++;
        map_frames(slot, first_panel, 0, 2);
      end else begin
        taken_later++;
        map_frames(slot, first_panel + 1, 1, 1);
      end
    end
    wait_mapped_done();
    wait_commit_done();
    $display("commits taken at the frame start %0d, one frame later %0d", taken_at_once, taken_later);
    if (taken_at_once == 0 || taken_later == 0) begin
      fail("the commits did not fall on both sides of a frame start");
    end
  endtask

  // soft reset from mid-traffic, then the stream again
  task automatic soft_reset_and_resume(input int bits, input int slot, input int passes);
    host_stop();
    ctrl_write(bits);
    ctrl_write(0);
    if ((bits & (CTRL_LINK | CTRL_DEC)) != 0) begin
      wait (!host_junk);
      junk_since_chip_reset = junk_sent;
    end
    if (!safe_now(3000.0)) wait_safe(3000.0);
    stream_start(slot, 0, case_markers[slot], passes);
  endtask

  // The case is sent four times over, so that FIFO and stream buffer fill up
  // while the decoder follows the panel.
  task automatic test_reset_link_or_decoder(input int bits, input string name);
    timing_t timing;
    int      frames_done;
    int      line;
    int      frame;
    load_case(0, "frames");
    if (error_count > 0) return;
    if (case_markers[0] < 3) fail("case frames needs three frames");
    timing = case_timing(0, 200);
    power_up();
    start_case(0, timing, 1'b0, 4);
    frames_done = 0;

    // mid-frame, released inside the same frame
    stage = {name, " in mid-frame"};
    line = 1 + $urandom % 2;
    wait_panel_line(map_first + 1, line);
    repeat ($urandom % line_pairs(timing_now)) @(posedge pix_clk);
    frames_done += 1;
    soft_reset_and_resume(bits, 0, 4);

    // FIFO and buffer full, no credit held, panel in vertical blanking
    stage = {name, " in vertical blanking"};
    frame = map_first;
    do begin
      frame++;
      wait_panel_line(frame, int'(timing_now.v_active));
      repeat (line_pairs(timing_now)) @(posedge pix_clk);
    end while ((host_credits != 0 || cycles_since_credit < 50) && frame < map_first + 4);
    if (host_credits != 0 || cycles_since_credit < 50 || stream_pos >= stream_end) begin
      fail($sformatf("not the case under test: %0d credits held, %0d cycles since a credit, %0d words left",
                     host_credits, cycles_since_credit, stream_end - stream_pos));
    end
    $display("%0.3f ns: %0d words sent, %0d frames shown before the reset", $realtime,
             words_sent, frame - map_first);
    frames_done += frame - map_first;
    soft_reset_and_resume(bits, 0, 1);

    // the third stream runs to its end
    stage = {name, " final stream"};
    wait_mapped_done();
    frames_done += case_markers[0];
    snapshot();
    check_equal("STAT_FRAMES", stat[STAT_FRAMES], frames_done);
    check_equal("STAT_ERRORS", stat[STAT_ERRORS], 0);
    check_equal("STAT_SHORT", stat[STAT_SHORT], 0);
    check_equal("STAT_LONG", stat[STAT_LONG], 0);
    check_equal("STAT_LATE", stat[STAT_LATE], 0);
    if (stat[STAT_UNDERRUN] == 0) fail("STAT_UNDERRUN is 0 after frames abandoned by a reset");
    check_range("STAT_DROPPED, words around the releases", stat[STAT_DROPPED], 2, junk_since_chip_reset);
    wait_credits_settled(32);
  endtask

  // pixel reset in mid-frame while the host streams on
  task automatic test_reset_pixel();
    timing_t timing;
    int      frame_hit;
    int      frames;
    load_case(0, "frames");
    if (error_count > 0) return;
    frames = case_markers[0];
    if (frames < 3) fail("case frames needs three frames");
    timing = case_timing(0, 200);
    power_up();
    start_case(0, timing, 1'b0);

    // a commit pending across the reset applies at the release
    stage = "PIX_RST in mid-frame";
    timing          = timing_now;
    timing.h_back   = timing.h_back + 16'd4;
    timing.sync_pol = 16'h0003;
    ring_write(REG_H_BACK, timing.h_back);
    ring_write(REG_SYNC_POL, timing.sync_pol);
    shadow = timing;

    // The decoder leads the panel by one block row, so the reset must land
    // before the panel has read line 4 of the 8-line frame. COMMIT and CTRL
    // take two ring frames, about two lines here, after line 0 starts.
    frame_hit = 1;
    wait_panel_line(map_first + frame_hit, 0);
    repeat ($urandom % line_pairs(timing_now)) @(posedge pix_clk);
    commit(1'b0);
    ctrl_write(CTRL_PIX);
    fork
      begin
        #(2300.0);
        if (cycles_since_credit < 100) fail("credits still come while the panel is in reset");
      end
    join_none
    ring_expect(REG_STATUS, 16'h0001, "STATUS with a commit pending in PIX_RST");
    ctrl_write(0);
    if (timing_next_valid) fail("the pending commit was not applied at the release");

    // frame 1 ends late at the release; frame 2 joins the next frame start
    map_frames(0, mon_frame + 2, frame_hit + 1, frames - frame_hit - 1);
    stage = "frames after PIX_RST";
    wait_frame_start();
    repeat (20) @(posedge pix_clk);
    wait_commit_done();
    wait_mapped_done();
    wait_credits_settled(32);
    snapshot();
    check_equal("STAT_LATE", stat[STAT_LATE], 1);
    check_equal("STAT_FRAMES", stat[STAT_FRAMES], frames - 1);
    check_equal("STAT_ERRORS", stat[STAT_ERRORS], 0);
    check_equal("STAT_SHORT", stat[STAT_SHORT], 0);
    check_equal("STAT_DROPPED", stat[STAT_DROPPED], 0);

    // a reset with the decoder idle, then one stream frame
    stage = "PIX_RST between streams";
    wait_frame_start();
    repeat ($urandom % (2 * line_pairs(timing_now))) @(posedge pix_clk);
    ctrl_write(CTRL_PIX);
    ctrl_write(0);
    wait_safe(3000.0);
    stream_start(0, 0, 1);
    wait_mapped_done();
    snapshot();
    check_equal("STAT_LATE after a reset between streams", stat[STAT_LATE], 1);
    check_equal("STAT_FRAMES after a reset between streams", stat[STAT_FRAMES], frames);
    wait_credits_settled(32);
  endtask

  // minimum chip reset in mid-frame, in blanking and over soft resets, with
  // the sync levels in reset from power-up on
  task automatic test_reset_chip();
    timing_t timing;
    load_case(0, "frames");
    if (error_count > 0) return;
    timing = case_timing(0, 200);

    // power-up, until PIX_RST clears
    stage = "sync levels from power-up";
    edges_clear();
    edge_recording = 1'b1;
    power_up();
    program_timing(timing);
    commit(1'b0);
    stream_start(0, 0, case_markers[0]);
    edge_recording = 1'b0;

    // In a two-state simulator the reset synchronizers start at 0 with no
    // falling edge, so the clears behind them act only at the first pix_clk
    // edge. The check therefore starts at the second edge.
    check_idle_edges("power-up", 0.0, 2, 1'b0, 1'b1, 1000);
    ctrl_write(0);

    stage = "rst_n in mid-frame";
    wait_panel_line(map_first + 1, 1 + $urandom % (int'(timing_now.v_active) - 1));
    #(($urandom % 100000) / 10.0);
    chip_reset(CHIP_RESET_NS, 1'b1);
    start_case(0, timing, 1'b0);
    wait (!host_junk);
    junk_since_chip_reset = junk_sent;

    stage = "rst_n in vertical blanking";
    wait_panel_line(map_first + 1, int'(timing_now.v_active) + 1);
    #(($urandom % 100000) / 10.0);
    chip_reset(CHIP_RESET_NS, 1'b1);
    start_case(0, timing, 1'b0);
    wait (!host_junk);
    junk_since_chip_reset = junk_sent;

    stage = "rst_n with every soft reset set";
    wait_panel_line(map_first + 1, 2);
    host_stop();
    ctrl_write(CTRL_LINK | CTRL_DEC | CTRL_PIX);
    #(($urandom % 100000) / 10.0);
    chip_reset(CHIP_RESET_NS, 1'b1);
    ring_expect(REG_CTRL, 16'h0004, "CTRL after rst_n");
    start_case(0, timing, 1'b0);
    wait (!host_junk);
    junk_since_chip_reset = junk_sent;
    wait_mapped_done();

    snapshot();
    check_equal("STAT_FRAMES", stat[STAT_FRAMES], case_markers[0]);
    check_equal("STAT_ERRORS", stat[STAT_ERRORS], 0);
    check_equal("STAT_LATE", stat[STAT_LATE], 0);
    check_equal("STAT_UNDERRUN", stat[STAT_UNDERRUN], 0);
    check_range("STAT_DROPPED, words around the release", stat[STAT_DROPPED], 1, junk_since_chip_reset);
    wait_credits_settled(32);

    sync_levels_in_reset(timing);
  endtask

  // Minimum resets, alone and together, at random points, in two sequences
  // of six from seeds SEED and SEED + 1. The twelve kinds are every kind and
  // three more, shuffled.
  task automatic test_reset_random();
    int kinds [$];
    int pick;
    int kind;
    load_case(0, "frames");
    if (error_count > 0) return;
    for (int k = 0; k < 12; k++) kinds.push_back(k < 9 ? k : $urandom % 9);
    for (int k = 11; k > 0; k--) begin
      pick        = $urandom % (k + 1);
      kind        = kinds[k];
      kinds[k]    = kinds[pick];
      kinds[pick] = kind;
    end
    reset_random_sequence(0, kinds[0:5]);
    void'($urandom(seed + 1));
    reset_random_sequence(1, kinds[6:11]);
  endtask

  task automatic reset_random_sequence(input int run_index, input int kinds [$]);
    timing_t timing;
    int      kind;
    int      bits;
    int      delay_pairs;
    int      frames;
    frames = case_markers[0];
    timing = case_timing(0, 200);
    power_up();
    start_case(0, timing, 1'b0);

    for (int event_index = 0; event_index < kinds.size(); event_index++) begin
      // at least one whole frame after each join, then anywhere
      wait_panel_line(map_first, int'(timing_now.v_active) - 1);
      delay_pairs = $urandom % ((frames - 1) * frame_lines(timing_now) * line_pairs(timing_now) + 1);
      repeat (delay_pairs) @(posedge pix_clk);
      #(($urandom % 12987) / 1000.0);

      kind = kinds[event_index];
      stage = $sformatf("sequence %0d random reset %0d kind %0d", run_index, event_index, kind);
      $display("%0.3f ns: %s", $realtime, stage);
      bits = kind + 1;
      if (bits == CTRL_PIX) begin
        pixel_reset_alone(frames);
      end else if (kind < 7) begin
        host_stop();
        ctrl_write(bits);
        ctrl_write(0);
        if ((bits & (CTRL_LINK | CTRL_DEC)) != 0) begin
          wait (!host_junk);
          junk_since_chip_reset = junk_sent;
        end
        wait_safe(3000.0);
        stream_start(0, 0, frames);
      end else begin
        host_stop();
        if (kind == 8) begin
          ctrl_write(1 + $urandom % 7);
          #(($urandom % 200000) / 100.0);
        end
        chip_reset(CHIP_RESET_NS, 1'b1);
        start_case(0, timing, 1'b0);
        wait (!host_junk);
        junk_since_chip_reset = junk_sent;
      end
    end

    stage = $sformatf("sequence %0d last stream", run_index);
    wait_mapped_done();
    snapshot();
    check_equal("STAT_ERRORS", stat[STAT_ERRORS], 0);
    check_range("STAT_DROPPED, words around the releases", stat[STAT_DROPPED], 0, junk_since_chip_reset);
    wait_credits_settled(32);
  endtask

  // Position of the panel at AT_NS, in pairs from the start of the frame's
  // first active line, or -1 in vertical blanking
  function automatic int active_pair_at(input real at_ns);
    int pairs;
    pairs = pairs_to_frame_start() - int'((at_ns - $realtime) / PIX_PERIOD);
    pairs = ((int'(timing_now.v_active) * line_pairs(timing_now) - pairs) % (frame_lines(timing_now) * line_pairs(timing_now))
            + frame_lines(timing_now) * line_pairs(timing_now)) % (frame_lines(timing_now) * line_pairs(timing_now));
    return (pairs < int'(timing_now.v_active) * line_pairs(timing_now)) ? pairs : -1;
  endfunction

  // The decoder writes its last block row only after the panel has read the
  // last chunk of line V_ACTIVE - 4, about six pairs before the end of that
  // line's active pairs. PIX_RST alone is aimed 24 pairs clear of that read
  // and must land 18 clear, so that whether the decoder ends its frame is
  // known.
  function automatic int last_row_read_pair();
    return (int'(timing_now.v_active) - 4) * line_pairs(timing_now) + int'(timing_now.h_active) / 2 - 6;
  endfunction

  // PIX_RST alone keeps the words that the chip has taken. The host ends the
  // frame that it is sending and stops, so the chip holds whole frames up to
  // LAST_SENT. Unless the decoder has written its last block row before the
  // reset, it abandons its frame at the release and joins the next frame at
  // the frame start after. The frames held follow one per panel frame, and
  // then the stream sent after the release.
  task automatic pixel_reset_alone(input int frames);
    int base;
    int last_sent;
    int mapped_first;
    int mapped [$];
    int panel_frame;
    int reset_pair;
    int current;
    bit finished;
    int following [$];

    // end the frame being sent
    base      = case_stream_base[0];
    last_sent = -1;
    for (int k = 0; k < case_markers[0]; k++) begin
      if (base + case_frame_offset[0][k] < stream_pos) last_sent = k;
    end
    if (last_sent + 1 < case_markers[0]) stream_end = base + case_frame_offset[0][last_sent + 1];

    // CTRL takes effect 26 rr_clk edges from here
    forever begin
      @(posedge rr_clk);
      #(1.0);
      reset_pair = active_pair_at($realtime - 1.0 + 26.0 * RR_PERIOD);
      if (reset_pair < last_row_read_pair() - PIX_RST_CLEAR || reset_pair > last_row_read_pair() + PIX_RST_CLEAR) break;
    end

    mapped_first = map_first;
    mapped       = map_frame;
    ctrl_write(CTRL_PIX);
    panel_frame = mon_frame;
    reset_pair  = (mon_line < int'(timing_now.v_active)) ? mon_line * line_pairs(timing_now) + mon_pair : -1;
    ctrl_write(0);

    if (panel_frame < mapped_first || panel_frame >= mapped_first + mapped.size()) begin
      fail($sformatf("not the case under test: PIX_RST in panel frame %0d, which shows no stream frame", panel_frame));
      current = last_sent;
    end else begin
      current = mapped[panel_frame - mapped_first];
    end
    if (reset_pair >= last_row_read_pair() - (PIX_RST_CLEAR - 6) && reset_pair <= last_row_read_pair() + (PIX_RST_CLEAR - 6)) begin
      fail($sformatf("not the case under test: PIX_RST %0d pairs from the read that ends the frame",
                     reset_pair - last_row_read_pair()));
    end
    finished = reset_pair > last_row_read_pair();
    $display("%0.3f ns: PIX_RST at pair %0d of panel frame %0d, stream frame %0d %s, frames up to %0d sent",
             $realtime, reset_pair, panel_frame, current, finished ? "written" : "abandoned", last_sent);

    // held frames, then the stream again
    wait_safe(3000.0);
    if (mon_frame != panel_frame + 1) begin
      fail($sformatf("not the case under test: panel frame %0d after the release, expected %0d",
                     mon_frame, panel_frame + 1));
    end
    for (int k = current + 1; k <= last_sent; k++) following.push_back(k);
    for (int k = 0; k < frames; k++) following.push_back(k);
    host_queue(base, base + case_info[0][INFO_WORDS], 1);
    map_frame_list(0, (finished && last_sent > current) ? panel_frame + 1 : panel_frame + 2, following);
  endtask

  // first pix_clk edge at which hsync and vsync show HS and VS
  task automatic wait_syncs(input logic hs, input logic vs);
    do begin
      @(posedge pix_clk);
      #(1.0);
    end while (pnl_hs !== hs || pnl_vs !== vs);
  endtask

  // Sync levels in reset. With SYNC_POL 2 (hsync active low, vsync active
  // high) both syncs are active at 0 and 1, which are also the idle levels
  // of the reset polarity 0x0001. rst_n must show those levels from its
  // first pix_clk edge, PIX_RST the idle levels of SYNC_POL 2.
  task automatic sync_levels_in_reset(input timing_t timing);
    real reset_time;
    real target_time;
    real effect_time;
    int  pairs;
    timing.sync_pol = 16'h0002;

    // SYNC_POL 2 from the next frame start
    stage = "SYNC_POL 2";
    wait_safe(4.0 * 25.0 * RR_PERIOD);
    ring_write(REG_SYNC_POL, timing.sync_pol);
    shadow.sync_pol = timing.sync_pol;
    commit(1'b0);
    wait_frame_start();
    repeat (20) @(posedge pix_clk);
    wait_commit_done();

    // rst_n between two pix_clk edges while both syncs are active
    stage = "rst_n with both syncs active";
    edges_clear();
    edge_recording = 1'b1;
    wait_syncs(1'b0, 1'b1);
    #(0.5 + ($urandom % 10000) / 1000.0);
    reset_time = $realtime;
    chip_reset(CHIP_RESET_NS, 1'b0);
    if (syncs_before(reset_time) !== 2'b01) fail("not the case under test: syncs not both active before rst_n");

    // PIX_RST holds the outputs after the release until it clears
    program_timing(timing);
    commit(1'b0);
    stream_whole_case(0);
    edge_recording = 1'b0;
    check_idle_edges("rst_n", reset_time, 1, 1'b0, 1'b1, 1000);
    ctrl_write(0);
    wait_mapped_done();

    // PIX_RST timed to take effect in the hsync pulse of the vsync line
    stage = "PIX_RST with both syncs active";
    pairs = pairs_to_frame_start() + int'(timing_now.v_front) * line_pairs(timing_now)
          + hsync_first(timing_now) + int'(timing_now.h_sync) / 2;
    target_time = $realtime + pairs * PIX_PERIOD;
    if (target_time - $realtime < 30.0 * RR_PERIOD) begin
      target_time += frame_lines(timing_now) * line_pairs(timing_now) * PIX_PERIOD;
    end
    forever begin
      @(posedge rr_clk);
      #(1.0);
      effect_time = $realtime - 1.0 + 26.0 * RR_PERIOD;
      if (effect_time >= target_time - RR_PERIOD / 2.0) break;
    end
    edges_clear();
    edge_recording = 1'b1;
    ctrl_write(CTRL_PIX);
    repeat (200) @(posedge pix_clk);
    edge_recording = 1'b0;
    if (syncs_before(ring_last_edge) !== 2'b01) fail("not the case under test: syncs not both active before PIX_RST");

    // The pixel reset asserts at the second pix_clk edge after the write, so
    // the first edge in reset is the third.
    check_idle_edges("PIX_RST", ring_last_edge, 3, 1'b1, 1'b0, 190);

    // the raster restarts with SYNC_POL 2
    stage = "raster after PIX_RST";
    ctrl_write(0);
    wait_frame_start();
    wait_frame_start();
    snapshot();
    check_equal("STAT_ERRORS", stat[STAT_ERRORS], 0);
    check_equal("STAT_DROPPED", stat[STAT_DROPPED], 0);
  endtask

  // Test mode starts between the host's link cycles and while core_clk and
  // pix_clk are both low. Otherwise the clock mux can make a pix_clk edge at
  // the same time as the pixel domain leaves reset.
  task automatic test_mode_enter();
    do begin
      @(posedge hl_clk);
      #(5.5);
    end while (core_clk !== 1'b0 || pix_clk !== 1'b0);
    test_mode      = 1'b1;
    pix_idle_check = 1'b0;
    pix_idle_window++;
    monitor_release();
  endtask

  // Leaving 6 ns after the edge of the last CTRL write lands inside the two
  // cycles that a synchronizer cleared by the soft reset bits would take.
  task automatic test_mode_leave();
    #(ring_last_edge + 6.0 - $realtime);
    test_mode  = 1'b0;
    ctrl_value = 0;
  endtask

  // PAIRS pairs before the frame start that ends the active lines of FRAME
  task automatic wait_pairs_to_frame_start(input int frame, input int pairs);
    while (!(mon_synced && mon_frame == frame && mon_line < int'(timing_now.v_active) &&
             pairs_to_frame_start() <= pairs)) begin
      @(posedge pnl_clk);
      #(0.1);
      if (mon_synced && mon_frame > frame) begin
        fail($sformatf("the end of panel frame %0d passed unseen", frame));
        return;
      end
    end
  endtask

  // Test mode from a running chip. Every domain then runs on core_clk and
  // takes rst_n directly, and the soft reset bits are stored but act on
  // nothing, also when test mode ends.
  task automatic test_test_mode();
    timing_t timing;
    int      frames;
    load_case(0, "frames");
    if (error_count > 0) return;
    frames = case_markers[0];
    if (frames < 4) fail("case frames needs four frames");
    timing = case_timing(0, 200);
    power_up();

    // PIX_RST stays set, so the pixel domain starts with test mode
    stage = "test mode entry";
    program_timing(timing);
    commit(1'b0);
    stream_start(0, 0, frames);
    repeat (400) @(posedge hl_clk);
    test_mode_enter();

    // every soft reset bit in mid-frame, with the host streaming on
    stage = "soft resets in test mode";
    wait_panel_line(map_first + 1, 2);
    ring_write(REG_CTRL, 16'(CTRL_LINK | CTRL_DEC | CTRL_PIX));
    ring_expect(REG_CTRL, 16'(CTRL_LINK | CTRL_DEC | CTRL_PIX), "CTRL in test mode");

    // The bits clear about 20 cycles after the next frame start, while the
    // decoder works on block row 0, and test mode ends right after.
    stage = "test mode exit";
    wait_pairs_to_frame_start(map_first + 1, 6);
    ring_write(REG_CTRL, 16'h0000);
    test_mode_leave();

    stage = "frames after test mode";
    wait_mapped_done();
    snapshot();
    check_counters(0, "after test mode");
    wait_credits_settled(32);

    reset_with_clocks_stopped(timing);
  endtask

  // rst_n with every clock stopped, in test mode, where every domain takes
  // rst_n directly (design specification, section 2.2): the reset alone, with
  // no clock edge, must clear every flop. It follows a reset in functional
  // mode and 42 link words, whose Gray write pointer (63) has every bit set,
  // all taken by the decoder with the panel running. A pointer synchronizer
  // flop that kept its value would show either side a FIFO that is not empty
  // after the release, and the host would get more than its 32 credits. The
  // case in slot 0 and its timing are those of the run that calls it.
  task automatic reset_with_clocks_stopped(input timing_t timing);
    int words_before;

    stage = "rst_n before the 42 link words";
    #(($urandom % 100000) / 10.0);
    chip_reset(CHIP_RESET_NS, 1'b0);
    words_before = words_sent;

    stage = "42 link words after reset";
    program_timing(timing);
    commit(1'b0);
    host_queue(case_stream_base[0], case_stream_base[0] + 42, 1);
    ctrl_write(0);
    wait_credits_settled(32);
    check_equal("link words sent since the reset", words_sent - words_before, 42);

    stage = "test mode entry with every clock stopped";
    clocks_stop();
    #(5.0);
    test_mode      = 1'b1;
    pix_idle_check = 1'b0;
    pix_idle_window++;

    stage = "rst_n with every clock stopped";
    #(5.0);
    host_enable = 1'b0;
    rst_n       = 1'b0;
    host_reset_start();
    map_truncate();
    mon_armed         = 1'b0;
    mon_synced        = 1'b0;
    ctrl_value        = CTRL_PIX;
    shadow            = TIMING_RESET;
    timing_now        = TIMING_RESET;
    timing_next_valid = 1'b0;
    ring_checks       = 1'b0;
    #(CHIP_RESET_NS);
    rst_n                     = 1'b1;
    link_in_reset             = 1'b0;
    junk_since_chip_reset     = 0;
    releases_since_chip_reset = 1;
    junk_sent                 = 0;
    uncredited_sent           = 0;
    #(20.0);

    stage = "credits after the release in test mode";
    clocks_run();
    repeat (300) @(posedge core_clk);
    check_equal("credits held by the host after the release in test mode", host_credits, 32);
    check_equal("first credits after the release in test mode", burst_count, 32);

    stage = "test mode exit with every clock stopped";
    clocks_stop();
    #(5.0);
    test_mode = 1'b0;
    #(5.0);
    clocks_run();

    stage = "frames after rst_n";
    chip_reset(CHIP_RESET_NS, 1'b0);
    start_case(0, timing, 1'b0);
    wait_mapped_done();
    snapshot();
    check_equal("STAT_FRAMES", stat[STAT_FRAMES], case_markers[0]);
    check_equal("STAT_ERRORS", stat[STAT_ERRORS], 0);
    check_equal("STAT_LATE", stat[STAT_LATE], 0);
    check_equal("STAT_UNDERRUN", stat[STAT_UNDERRUN], 0);
    check_equal("STAT_DROPPED", stat[STAT_DROPPED], 0);
    wait_credits_settled(32);
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------

  task automatic finish_run();
    stage = "end";
    if (frames_checked != frames_expected) begin
      fail($sformatf("%0d of %0d expected panel frames checked", frames_checked, frames_expected));
    end
    if (frames_checked == 0) begin
      fail("no frame was checked");
    end
    $display("%0d panel frames checked, %0d errors, %0.3f us simulated",
             frames_checked, error_count, $realtime / 1000.0);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    #(0.001);
    $display("run %s, seed %0d, core_clk period %0.3f ns", test_name, seed, core_period);
    if (test_name == "workload") test_workload();
    else if (test_name == "modes") test_modes();
    else if (test_name == "errors") test_errors();
    else if (test_name == "rate_mix") test_rate_mix();
    else if (test_name == "credits") test_credits();
    else if (test_name == "ring") test_ring();
    else if (test_name == "reset_link") test_reset_link_or_decoder(CTRL_LINK, "LINK_RST");
    else if (test_name == "reset_dec") test_reset_link_or_decoder(CTRL_DEC, "DEC_RST");
    else if (test_name == "reset_pix") test_reset_pixel();
    else if (test_name == "reset_chip") test_reset_chip();
    else if (test_name == "reset_random") test_reset_random();
    else if (test_name == "test_mode") test_test_mode();
    else fail($sformatf("unknown run %s", test_name));
    finish_run();
  end

  // watchdog
  initial begin
    #(0.002);
    if (test_name == "workload") watchdog_ns = 3.0e6;
    else if (test_name == "rate_mix") watchdog_ns = 5.0e6;
    else if (test_name == "reset_random") watchdog_ns = 6.0e6;
    else watchdog_ns = 2.0e6;
    #(watchdog_ns);
    fail($sformatf("watchdog after %0.0f ns", watchdog_ns));
    finish_run();
  end

endmodule
