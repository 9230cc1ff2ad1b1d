// ----------------------------------------------------------------------------
// clk_rst.sv -- scan clock muxes and reset synchronizers
// ----------------------------------------------------------------------------

module clk_rst (
  input  logic core_clk,
  input  logic hl_clk_pad,
  input  logic pix_clk_pad,
  input  logic rr_clk_pad,
  input  logic rst_n,
  input  logic test_mode,
  input  logic ctrl_link_rst,
  input  logic ctrl_dec_rst,
  input  logic ctrl_pix_rst,
  output logic hl_clk,
  output logic pix_clk,
  output logic rr_clk,
  output logic rst_rr_n,
  output logic rst_hl_chip_n,
  output logic rst_hl_link_n,
  output logic rst_core_chip_n,
  output logic rst_core_stream_n,
  output logic rst_core_dec_n,
  output logic rst_pix_chip_n,
  output logic rst_pix_n
);

  // --------------------------------------------------------------------------
  // Scan clock muxes
  // --------------------------------------------------------------------------

  clk_mux u_hl_clk_mux (
    .clk_func    (hl_clk_pad),
    .clk_test    (core_clk),
    .select_test (test_mode),
    .clk_out     (hl_clk)
  );

  clk_mux u_pix_clk_mux (
    .clk_func    (pix_clk_pad),
    .clk_test    (core_clk),
    .select_test (test_mode),
    .clk_out     (pix_clk)
  );

  clk_mux u_rr_clk_mux (
    .clk_func    (rr_clk_pad),
    .clk_test    (core_clk),
    .select_test (test_mode),
    .clk_out     (rr_clk)
  );

  // --------------------------------------------------------------------------
  // Soft reset requests
  // --------------------------------------------------------------------------

  // Each run bit is 0 while its CTRL bit is set. test_mode holds them at 1,
  // so the soft resets act on nothing in test mode and leave no reset pulse
  // behind when test mode ends.
  logic link_run;
  logic dec_run;
  logic pix_run;

  assign link_run = test_mode | ~ctrl_link_rst;
  assign dec_run  = test_mode | ~ctrl_dec_rst;
  assign pix_run  = test_mode | ~ctrl_pix_rst;

  // --------------------------------------------------------------------------
  // Register ring
  // --------------------------------------------------------------------------

  logic rr_release_n;

  sync_2ff u_rr_sync (
    .clk   (rr_clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (rr_release_n)
  );

  // --------------------------------------------------------------------------
  // Core domain
  // --------------------------------------------------------------------------

  logic core_chip_release_n;
  logic core_link_run;
  logic core_dec_run;
  logic core_stream_release_n;
  logic core_dec_release_n;

  sync_2ff u_core_chip_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (core_chip_release_n)
  );

  sync_2ff u_core_link_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (link_run),
    .q     (core_link_run)
  );

  sync_2ff u_core_dec_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (dec_run),
    .q     (core_dec_run)
  );

  // Both resets of DEC_RST come from the one synchronized bit, so they
  // assert and release at the same core_clk edge. The two flops are reset by
  // the core domain's synchronized chip reset, so that rst_n itself reaches
  // only the first and second flops of synchronizers.
  always_ff @(posedge core_clk or negedge rst_core_chip_n) begin
    if (!rst_core_chip_n) begin
      core_stream_release_n <= 1'b0;
      core_dec_release_n    <= 1'b0;
    end else begin
      core_stream_release_n <= core_link_run & core_dec_run;
      core_dec_release_n    <= core_dec_run;
    end
  end

  // --------------------------------------------------------------------------
  // Link domain
  // --------------------------------------------------------------------------

  logic hl_chip_release_n;
  logic hl_link_release_n;

  sync_2ff u_hl_chip_sync (
    .clk   (hl_clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (hl_chip_release_n)
  );

  // The link side follows the core stream reset through a synchronizer, so
  // the FIFO read side is always in reset before the write pointer clears
  // and never sees that pointer jump. The read pointer's extra stage in the
  // FIFO covers the other direction.
  sync_2ff u_hl_link_sync (
    .clk   (hl_clk),
    .rst_n (rst_n),
    .d     (core_stream_release_n),
    .q     (hl_link_release_n)
  );

  // --------------------------------------------------------------------------
  // Pixel domain
  // --------------------------------------------------------------------------

  logic pix_chip_release_n;
  logic pix_release_n;

  sync_2ff u_pix_chip_sync (
    .clk   (pix_clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (pix_chip_release_n)
  );

  sync_2ff u_pix_sync (
    .clk   (pix_clk),
    .rst_n (rst_n),
    .d     (pix_run),
    .q     (pix_release_n)
  );

  // --------------------------------------------------------------------------
  // Test mode bypass
  // --------------------------------------------------------------------------

  assign rst_rr_n          = test_mode ? rst_n : rr_release_n;
  assign rst_hl_chip_n     = test_mode ? rst_n : hl_chip_release_n;
  assign rst_hl_link_n     = test_mode ? rst_n : hl_link_release_n;
  assign rst_core_chip_n   = test_mode ? rst_n : core_chip_release_n;
  assign rst_core_stream_n = test_mode ? rst_n : core_stream_release_n;
  assign rst_core_dec_n    = test_mode ? rst_n : core_dec_release_n;
  assign rst_pix_chip_n    = test_mode ? rst_n : pix_chip_release_n;
  assign rst_pix_n         = test_mode ? rst_n : pix_release_n;

endmodule
