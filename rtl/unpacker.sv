// ----------------------------------------------------------------------------
// unpacker.sv -- stream words to block and column fields
// ----------------------------------------------------------------------------

module unpacker #(
  parameter int SEARCH_RANGE = 32
) (
  input  logic        core_clk,
  input  logic        rst_core_stream_n,
  input  logic        rst_core_chip_n,
  input  logic        scan_en,

  input  logic [1:0]  rd_count,
  input  logic [11:0] rd_first,
  input  logic [11:0] rd_second,
  output logic [1:0]  rd_pop,

  input  logic        frame_start,
  output logic        frame_join,
  input  logic [10:0] cfg_width,
  input  logic [10:0] cfg_height,
  input  logic [17:0] panel_done,

  output logic        up_valid,
  output logic        up_first,
  output logic        up_row_start,
  output logic [10:0] up_x,
  output logic [9:0]  up_row,
  output logic [1:0]  up_mode,
  output logic        up_dy,
  output logic [5:0]  up_dx,
  output logic [3:0]  up_q,
  output logic [3:0]  up_width,
  output logic [1:0]  up_count,
  output logic [3:0]  up_literal,
  output logic [95:0] up_entries,
  output logic [47:0] up_bits,

  input  logic        snap_req,
  output logic        snap_ack,
  output logic [31:0] snap_blocks,
  output logic [31:0] snap_busy,
  output logic [15:0] snap_frames,
  output logic [15:0] snap_errors,
  output logic [15:0] snap_short,
  output logic [15:0] snap_long,
  output logic [15:0] snap_late
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  // Three words of room above the largest first column (108 bits) let a word
  // enter in every cycle while the decoder issues a column per cycle.
  localparam int CAPACITY   = 144;
  localparam int WINDOW     = 108;
  localparam int HALF_RANGE = SEARCH_RANGE / 2;

  localparam logic [1:0] MODE_PREDICT  = 2'b00;
  localparam logic [1:0] MODE_PATTERN  = 2'b01;
  localparam logic [1:0] MODE_MIDPOINT = 2'b10;
  localparam logic [1:0] MODE_PAD      = 2'b11;

  // header and first column lengths, as tables of the header bits that
  // set them, to keep adders off the issue path
  function automatic logic [63:0][6:0] pattern_lengths();
    for (int i = 0; i < 64; i++) begin
      int count;
      int literals;
      count    = i / 16;
      literals = 0;
      for (int e = 0; e <= count; e++) begin
        literals += (i >> e) & 1;
      end
      pattern_lengths[i] = 7'(13 + 5 * count + 19 * literals + ((count == 0) ? 0 : (count == 1) ? 2 : 4));
    end
  endfunction

  function automatic logic [15:0][6:0] column_lengths(input int header, input bit rising);
    for (int i = 0; i < 16; i++) begin
      column_lengths[i] = 7'(header + 6 * (rising ? i : 8 - i));
    end
  endfunction

  localparam logic [63:0][6:0] PATTERN_LENGTH  = pattern_lengths();
  localparam logic [15:0][6:0] PREDICT_LENGTH  = column_lengths(16, 1);
  localparam logic [15:0][6:0] MIDPOINT_LENGTH = column_lengths(6, 0);

  // known bits, syntax error and length of a block from its first 16 bits
  function automatic logic [12:0] header_length(input logic [15:0] head);
    logic [4:0]        known;
    logic              error;
    logic [6:0]        length;
    logic signed [5:0] offset;
    offset = head[12:7];
    case (head[15:14])
      MODE_PREDICT: begin
        known  = 5'd16;
        length = PREDICT_LENGTH[head[3:0]];
        if (head[13]) begin
          error = (int'(offset) < -HALF_RANGE) || (int'(offset) > HALF_RANGE - 1);
        end else begin
          error = int'(head[12:7]) > SEARCH_RANGE - 1;
        end
        error = error || (head[3:0] > 4'd8);
      end
      MODE_PATTERN: begin
        known  = 5'd8;
        error  = 1'b0;
        length = PATTERN_LENGTH[{head[13:12], head[8], head[9], head[10], head[11]}];
      end
      MODE_MIDPOINT: begin
        known  = 5'd6;
        error  = head[13:10] > 4'd8;
        length = MIDPOINT_LENGTH[head[13:10]];
      end
      default: begin
        known  = 5'd2;
        error  = 1'b1;
        length = 7'd0;
      end
    endcase
    return {known, error, length};
  endfunction

  localparam logic [1:0] WORD_PAYLOAD = 2'd0;
  localparam logic [1:0] WORD_MARKER  = 2'd1;
  localparam logic [1:0] WORD_INVALID = 2'd2;

  localparam logic [1:0] ISSUE_IDLE   = 2'd0;
  localparam logic [1:0] ISSUE_DECODE = 2'd1;
  localparam logic [1:0] ISSUE_PAD    = 2'd2;

  localparam logic [1:0] STREAM_SEARCH = 2'd0;
  localparam logic [1:0] STREAM_WAIT   = 2'd1;
  localparam logic [1:0] STREAM_FEED   = 2'd2;
  localparam logic [1:0] STREAM_EXCESS = 2'd3;

  // --------------------------------------------------------------------------
  // Escape and marker removal
  // --------------------------------------------------------------------------

  // Up to two words are taken a cycle, so a block of 400 bits enters in 17
  // cycles. The word stage then holds two payload words, one payload word
  // or one marker, never a marker beside payload, so frame control sees
  // every marker on its own.
  logic        escape_pending;
  logic        word_valid;
  logic [1:0]  word_kind;
  logic        word_pair;
  logic [23:0] word_data;
  logic        word_take;
  logic        word_clk;
  logic        word_open;
  logic        first_escape;
  logic        second_escape;
  logic [1:0]  first_kind;
  logic [1:0]  second_kind;
  logic [11:0] first_word;
  logic [11:0] second_word;
  logic        second_take;
  logic        take_any;
  logic        first_emits;
  logic        second_emits;

  function automatic logic [1:0] escape_kind(input logic pending, input logic [11:0] data);
    if (!pending || data == 12'h000) begin
      return WORD_PAYLOAD;
    end else if (data == 12'h001) begin
      return WORD_MARKER;
    end
    return WORD_INVALID;
  endfunction

  assign word_open     = ~word_valid | word_take;
  assign first_escape  = ~escape_pending & (rd_first == 12'hFFF);
  assign first_kind    = escape_kind(escape_pending, rd_first);
  assign first_word    = escape_pending ? 12'hFFF : rd_first;
  assign second_escape = ~first_escape & (rd_second == 12'hFFF);
  assign second_kind   = escape_kind(first_escape, rd_second);
  assign second_word   = first_escape ? 12'hFFF : rd_second;

  // The second word goes only behind payload or an escape, so a marker is
  // never paired with payload.
  assign take_any     = word_open & (rd_count != 2'd0);
  assign second_take  = take_any & (rd_count == 2'd2) & (first_kind == WORD_PAYLOAD);
  assign first_emits  = ~first_escape;
  assign second_emits = second_take & ~second_escape;
  assign rd_pop       = take_any ? (second_take ? 2'd2 : 2'd1) : 2'd0;

  always_ff @(posedge core_clk or negedge rst_core_stream_n) begin
    if (!rst_core_stream_n) begin
      escape_pending <= 1'b0;
      word_valid     <= 1'b0;
      word_kind      <= WORD_PAYLOAD;
      word_pair      <= 1'b0;
    end else if (take_any) begin
      escape_pending <= second_take ? second_escape : first_escape;
      word_valid     <= first_emits | second_emits;
      word_kind      <= first_emits ? first_kind : second_kind;
      word_pair      <= first_emits & second_emits;
    end else if (word_take) begin
      word_valid <= 1'b0;
    end
  end

  clk_gate u_word_gate (
    .clk         (core_clk),
    .enable      (take_any),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (first_emits && second_emits) begin
      word_data <= {first_word, second_word};
    end else if (first_emits) begin
      word_data <= {12'h000, first_word};
    end else begin
      word_data <= {12'h000, second_word};
    end
  end

  // --------------------------------------------------------------------------
  // Bit buffer
  // --------------------------------------------------------------------------

  // Words enter at the bottom and the oldest unread bit is bit fill - 1, so
  // the append is a fixed shift and the read window is selected by the
  // registered fill alone.
  logic [CAPACITY-1:0]        buffer_bits;
  logic [7:0]                 fill;
  logic [7:0]                 fill_next;
  logic [7:0]                 fill_plus;
  logic [7:0]                 fill_after_plus;
  logic                       accept;
  logic                       flush;
  logic                       buffer_clk;
  logic [CAPACITY+WINDOW-1:0] extended;
  logic [WINDOW-1:0]          window;

  clk_gate u_buffer_gate (
    .clk         (core_clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    if (word_pair) begin
      buffer_bits <= {buffer_bits[CAPACITY-25:0], word_data};
    end else begin
      buffer_bits <= {buffer_bits[CAPACITY-13:0], word_data[11:0]};
    end
  end

  assign extended = {buffer_bits, {WINDOW{1'b0}}};
  assign window   = extended[fill +: WINDOW];

  // --------------------------------------------------------------------------
  // Block header
  // --------------------------------------------------------------------------

  logic [1:0]  head_mode;
  logic        head_dy;
  logic [5:0]  head_dx;
  logic [2:0]  head_predict_q;
  logic [3:0]  head_k;
  logic [1:0]  head_count;
  logic [3:0]  head_literal;
  logic [3:0]  head_midpoint_q;

  assign head_mode       = window[WINDOW-1 -: 2];
  assign head_dy         = window[WINDOW-3];
  assign head_dx         = window[WINDOW-4 -: 6];
  assign head_predict_q  = window[WINDOW-10 -: 3];
  assign head_k          = window[WINDOW-13 -: 4];
  assign head_count      = window[WINDOW-3 -: 2];
  assign head_midpoint_q = window[WINDOW-3 -: 4];

  for (genvar e = 0; e < 4; e++) begin : g_literal
    assign head_literal[e] = window[WINDOW-5-e];
  end

  // pattern entry and first column positions
  logic [3:0][2:0]        literals_before;
  logic [3:0][4:0][23:0]  entry_option;
  logic [3:0][4:0][3:0]   tail_option;
  logic [3:0][23:0]       head_entries;
  logic [3:0]             pattern_tail;
  logic [2:0]             literals_used;
  logic [1:0]             pattern_index_width;

  assign literals_before[0] = 3'd0;
  for (genvar e = 1; e < 4; e++) begin : g_before
    assign literals_before[e] = literals_before[e-1] + {2'b00, head_literal[e-1]};
  end

  for (genvar e = 0; e < 4; e++) begin : g_entry
    for (genvar c = 0; c < 5; c++) begin : g_option
      if (c <= e) begin : g_used
        assign entry_option[e][c] = window[WINDOW-1-(8+5*e+19*c) -: 24];
      end else begin : g_unused
        assign entry_option[e][c] = 24'd0;
      end
      if (c <= e + 1) begin : g_tail_used
        assign tail_option[e][c] = window[WINDOW-1-(13+5*e+19*c) -: 4];
      end else begin : g_tail_unused
        assign tail_option[e][c] = 4'd0;
      end
    end
    assign head_entries[e] = entry_option[e][literals_before[e]];
  end

  assign literals_used = literals_before[head_count] + {2'b00, head_literal[head_count]};
  assign pattern_tail  = tail_option[head_count][literals_used];

  always_comb begin
    case (head_count)
      2'd0:    pattern_index_width = 2'd0;
      2'd1:    pattern_index_width = 2'd1;
      default: pattern_index_width = 2'd2;
    endcase
  end

  // field width and column bits of a new block
  logic [3:0]  head_width;
  logic [5:0]  head_column_length;
  logic [47:0] head_bits;

  always_comb begin
    head_width = head_k;
    head_bits  = window[WINDOW-17 -: 48];
    case (head_mode)
      MODE_PATTERN: begin
        head_width = {2'b00, pattern_index_width};
        head_bits  = {pattern_tail, 44'd0};
      end
      MODE_MIDPOINT: begin
        head_width = 4'd8 - head_midpoint_q;
        head_bits  = window[WINDOW-7 -: 48];
      end
      default: begin
      end
    endcase
  end

  always_comb begin
    if (head_mode == MODE_PATTERN) begin
      head_column_length = {3'd0, pattern_index_width, 1'b0};
    end else begin
      head_column_length = {head_width, 2'b00} + {1'b0, head_width, 1'b0};
    end
  end

  // --------------------------------------------------------------------------
  // Next block length
  // --------------------------------------------------------------------------

  // The length of the next block is decoded a cycle ahead, both where the
  // window starts now and where it starts after the current column, so that
  // the fill loop carries no header decode. The first is used after a cycle
  // without issue and the second after an issue, when the window has moved
  // on by one column. A header whose length bits were not all in the buffer
  // is marked unknown and decoded again.
  logic [5:0]  column_length;
  logic [15:0] head_here;
  logic [15:0] head_after;
  logic [12:0] length_here;
  logic [12:0] length_after;
  logic [7:0]  fill_column;
  logic [6:0]  start_needed_here;
  logic [6:0]  start_needed_after;
  logic        start_error_here;
  logic        start_error_after;
  logic        start_known_here;
  logic        start_known_after;
  logic [6:0]  start_needed;
  logic        start_error;
  logic        start_known;

  assign head_here    = window[WINDOW-1 -: 16];
  assign head_after   = window[WINDOW - 1 - int'(column_length) -: 16];
  assign length_here  = header_length(head_here);
  assign length_after = header_length(head_after);
  assign fill_column  = fill - {2'b00, column_length};

  always_ff @(posedge core_clk) begin
    start_needed_here  <= length_here[6:0];
    start_error_here   <= length_here[7];
    start_known_here   <= fill >= {3'd0, length_here[12:8]};
    start_needed_after <= length_after[6:0];
    start_error_after  <= length_after[7];
    start_known_after  <= fill_column >= {3'd0, length_after[12:8]};
  end

  assign start_needed = up_valid ? start_needed_after : start_needed_here;
  assign start_error  = up_valid ? start_error_after : start_error_here;
  assign start_known  = up_valid ? start_known_after : start_known_here;

  // --------------------------------------------------------------------------
  // Frame position and slot space
  // --------------------------------------------------------------------------

  logic [10:0] position_x;
  logic [9:0]  position_row;
  logic        first_row;
  logic [17:0] chunk_need;
  logic [17:0] row_need;
  logic        position_clk;
  logic        column_first;
  logic        row_end;
  logic        frame_end;
  logic        slot_free;
  logic        join_now;
  logic        issue;

  assign column_first = position_x[2:0] == 3'd0;
  assign row_end      = position_x == cfg_width - 11'd1;
  assign frame_end    = row_end && (position_row == cfg_height[10:1] - 10'd1);
  assign slot_free    = first_row || (panel_done >= chunk_need);

  clk_gate u_position_gate (
    .clk         (core_clk),
    .enable      (issue | join_now),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk) begin
    if (join_now) begin
      position_x   <= 11'd0;
      position_row <= 10'd0;
      first_row    <= 1'b1;
      row_need     <= 18'd1;
    end else if (row_end) begin
      position_x   <= 11'd0;
      position_row <= position_row + 10'd1;
      first_row    <= 1'b0;
      chunk_need   <= row_need;
      row_need     <= row_need + {11'd0, cfg_width[10:5], 1'b0};
    end else begin
      position_x <= position_x + 11'd1;
      if (position_x[4:0] == 5'd31) begin
        chunk_need <= chunk_need + 18'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Issue
  // --------------------------------------------------------------------------

  logic [1:0] issue_state;
  logic [1:0] stream_state;
  logic [1:0] issue_state_next;
  logic [1:0] stream_state_next;
  logic       decoding;
  logic       padding;
  logic [6:0] needed;
  logic       bits_ready;
  logic       error_ready;
  logic       issue_decode;
  logic       issue_pad;
  logic       issue_error;
  logic       starved;
  logic       frame_done;
  logic       late;
  logic [7:0] fill_after;
  logic       long_flag;

  assign decoding = issue_state == ISSUE_DECODE;
  assign padding  = issue_state == ISSUE_PAD;

  assign needed      = column_first ? start_needed : {1'b0, column_length};
  assign error_ready = column_first && start_known && start_error;
  assign bits_ready  = column_first ? (start_known && !start_error && ({1'b0, start_needed} <= fill))
                                    : ({2'b00, column_length} <= fill);
  assign starved     = decoding && !bits_ready && !error_ready;

  // A panel frame start holds issue for its cycle, so a frame counts as
  // complete only when its last column left before the new panel frame.
  assign issue_decode = decoding && !frame_start && slot_free && (bits_ready || error_ready);
  assign issue_pad    = padding && !frame_start && slot_free;
  assign issue_error  = issue_decode && error_ready;
  assign issue        = issue_decode || issue_pad;
  assign frame_done   = issue && frame_end;
  assign late         = frame_start && (decoding || padding);
  assign join_now         = frame_start && (stream_state == STREAM_WAIT) && !decoding;
  assign fill_after   = fill - {1'b0, needed};

  // --------------------------------------------------------------------------
  // Frame control
  // --------------------------------------------------------------------------

  logic word_payload;
  logic word_marker;
  logic word_invalid;
  logic end_by_word;
  logic accepted;
  logic short_event;
  logic error_event;
  logic long_event;

  assign word_payload = word_valid && (word_kind == WORD_PAYLOAD);
  assign word_marker  = word_valid && (word_kind == WORD_MARKER);
  assign word_invalid = word_valid && (word_kind == WORD_INVALID);
  // The next block's length is decoded from the fill of the cycle before,
  // so a word taken in that cycle can make a block look starved for one
  // cycle. A marker ends the frame only once the decode has seen every word.
  assign end_by_word  = starved && !accepted && !frame_start && (word_marker || word_invalid);

  // A word taken in the cycle of a flush is lost with the buffer, which is
  // only ever a word to be discarded or an excess word already counted.
  assign accept = word_payload && (fill <= (word_pair ? 8'(CAPACITY - 24) : 8'(CAPACITY - 12)))
               && ((stream_state == STREAM_WAIT) || (stream_state == STREAM_FEED));

  always_comb begin
    issue_state_next  = issue_state;
    stream_state_next = stream_state;
    flush             = 1'b0;
    word_take         = accept;
    short_event       = 1'b0;
    error_event       = issue_error;
    long_event        = 1'b0;

    case (stream_state)
      STREAM_SEARCH, STREAM_EXCESS: begin
        word_take = word_valid;
        if (word_marker) begin
          stream_state_next = STREAM_WAIT;
        end else if (word_invalid) begin
          stream_state_next = STREAM_SEARCH;
          error_event       = 1'b1;
        end else if (word_payload && stream_state == STREAM_EXCESS) begin
          long_event = !long_flag;
        end
      end
      STREAM_WAIT: begin
        if (join_now) begin
          stream_state_next = STREAM_FEED;
        end else if (word_marker) begin
          word_take   = 1'b1;
          flush       = 1'b1;
          short_event = 1'b1;
        end else if (word_invalid) begin
          word_take         = 1'b1;
          flush             = 1'b1;
          error_event       = 1'b1;
          stream_state_next = STREAM_SEARCH;
        end
      end
      default: begin
        if (late || issue_error) begin
          flush             = 1'b1;
          stream_state_next = STREAM_SEARCH;
        end else if (end_by_word) begin
          word_take   = 1'b1;
          flush       = 1'b1;
          short_event = word_marker;
          error_event = word_invalid;
          stream_state_next = word_marker ? STREAM_WAIT : STREAM_SEARCH;
        end else if (frame_done) begin
          flush             = 1'b1;
          long_event        = (fill_after >= 8'd12) || accept;
          stream_state_next = STREAM_EXCESS;
        end
      end
    endcase

    case (issue_state)
      ISSUE_IDLE: begin
        if (join_now) begin
          issue_state_next = ISSUE_DECODE;
        end
      end
      ISSUE_DECODE: begin
        if (late || frame_done) begin
          issue_state_next = ISSUE_IDLE;
        end else if (issue_error || end_by_word) begin
          issue_state_next = ISSUE_PAD;
        end
      end
      default: begin
        if (join_now) begin
          issue_state_next = ISSUE_DECODE;
        end else if (late || frame_done) begin
          issue_state_next = ISSUE_IDLE;
        end
      end
    endcase
  end

  assign fill_plus       = fill + (word_pair ? 8'd24 : 8'd12);
  assign fill_after_plus = fill_plus - {1'b0, needed};

  always_comb begin
    if (flush) begin
      fill_next = 8'd0;
    end else if (issue_decode) begin
      fill_next = accept ? fill_after_plus : fill_after;
    end else begin
      fill_next = accept ? fill_plus : fill;
    end
  end

  always_ff @(posedge core_clk or negedge rst_core_stream_n) begin
    if (!rst_core_stream_n) begin
      issue_state  <= ISSUE_IDLE;
      stream_state <= STREAM_SEARCH;
      fill         <= 8'd0;
      long_flag    <= 1'b0;
      accepted     <= 1'b0;
      frame_join   <= 1'b0;
      up_valid     <= 1'b0;
    end else begin
      issue_state  <= issue_state_next;
      stream_state <= stream_state_next;
      fill         <= fill_next;
      accepted     <= accept;
      frame_join   <= join_now;
      up_valid     <= issue;
      if (frame_done) begin
        long_flag <= long_event;
      end else if (long_event) begin
        long_flag <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Column fields
  // --------------------------------------------------------------------------

  logic block_load;
  logic block_clk;
  logic column_clk;

  assign block_load = issue && (column_first || padding);

  clk_gate u_block_gate (
    .clk         (core_clk),
    .enable      (block_load),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    up_mode       <= (padding || issue_error) ? MODE_PAD : head_mode;
    up_dy         <= head_dy;
    up_dx         <= head_dx;
    up_q          <= (head_mode == MODE_PREDICT) ? {1'b0, head_predict_q} : head_midpoint_q;
    up_width      <= head_width;
    up_count      <= head_count;
    up_literal    <= head_literal;
    up_entries    <= head_entries;
    column_length <= head_column_length;
  end

  clk_gate u_column_gate (
    .clk         (core_clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  always_ff @(posedge column_clk) begin
    up_x         <= position_x;
    up_row       <= position_row;
    up_first     <= column_first;
    up_row_start <= position_x == 11'd0;
    up_bits      <= column_first ? head_bits : window[WINDOW-1 -: 48];
  end

  // --------------------------------------------------------------------------
  // Status counters and snapshot
  // --------------------------------------------------------------------------

  logic [1:0]       wide_event;
  logic [1:0][31:0] wide_count;
  logic [4:0]       narrow_event;
  logic [4:0][15:0] narrow_count;

  assign wide_event[0]   = issue && (position_x[2:0] == 3'd7);
  assign wide_event[1]   = issue;
  assign narrow_event[0] = frame_done;
  assign narrow_event[1] = error_event;
  assign narrow_event[2] = short_event;
  assign narrow_event[3] = long_event;
  assign narrow_event[4] = late;

  for (genvar i = 0; i < 2; i++) begin : g_wide
    logic counter_clk;

    // Gates with reset flops behind them open during reset, because an event
    // simulator applies an asynchronous reset only on a reset or clock edge.
    clk_gate u_gate (
      .clk         (core_clk),
      .enable      (wide_event[i] | ~rst_core_chip_n),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_core_chip_n) begin
      if (!rst_core_chip_n) begin
        wide_count[i] <= 32'd0;
      end else begin
        wide_count[i] <= wide_count[i] + 32'd1;
      end
    end
  end

  for (genvar i = 0; i < 5; i++) begin : g_narrow
    logic counter_clk;

    clk_gate u_gate (
      .clk         (core_clk),
      .enable      (narrow_event[i] | ~rst_core_chip_n),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_core_chip_n) begin
      if (!rst_core_chip_n) begin
        narrow_count[i] <= 16'd0;
      end else begin
        narrow_count[i] <= narrow_count[i] + 16'd1;
      end
    end
  end

  logic snap_request;
  logic snap_copy;
  logic snap_clk;

  sync_2ff u_snap_sync (
    .clk   (core_clk),
    .rst_n (rst_core_chip_n),
    .d     (snap_req),
    .q     (snap_request)
  );

  assign snap_copy = snap_request ^ snap_ack;

  always_ff @(posedge core_clk or negedge rst_core_chip_n) begin
    if (!rst_core_chip_n) begin
      snap_ack <= 1'b0;
    end else begin
      snap_ack <= snap_request;
    end
  end

  clk_gate u_snap_gate (
    .clk         (core_clk),
    .enable      (snap_copy | ~rst_core_chip_n),
    .test_enable (scan_en),
    .gated_clk   (snap_clk)
  );

  always_ff @(posedge snap_clk or negedge rst_core_chip_n) begin
    if (!rst_core_chip_n) begin
      snap_blocks <= 32'd0;
      snap_busy   <= 32'd0;
      snap_frames <= 16'd0;
      snap_errors <= 16'd0;
      snap_short  <= 16'd0;
      snap_long   <= 16'd0;
      snap_late   <= 16'd0;
    end else begin
      snap_blocks <= wide_count[0];
      snap_busy   <= wide_count[1];
      snap_frames <= narrow_count[0];
      snap_errors <= narrow_count[1];
      snap_short  <= narrow_count[2];
      snap_long   <= narrow_count[3];
      snap_late   <= narrow_count[4];
    end
  end

endmodule
