// ----------------------------------------------------------------------------
// sync_2ff_probe.sv -- rtl/sync_2ff.sv with a switch that takes the reset off
// its second flop, for the synchronizer reset probe (tests/sync_probe/run.sh)
// ----------------------------------------------------------------------------
// +probe_sync=PATH selects the one instance whose second flop has no reset;
// +probe_list prints every instance's path. The first flop and every other
// instance behave as rtl/sync_2ff.sv.

module sync_2ff #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic  stage1;
  logic  q_reset;
  logic  q_free;
  bit    probed;
  string target;

  initial begin
    probed = 1'b0;
    if ($value$plusargs("probe_sync=%s", target)) probed = (target == $sformatf("%m"));
    if ($test$plusargs("probe_list")) $display("PROBE SYNC %m");
    if (probed) $display("PROBE %m: second flop without reset");
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1  <= RESET_VALUE;
      q_reset <= RESET_VALUE;
    end else begin
      stage1  <= d;
      q_reset <= stage1;
    end
  end

  always_ff @(posedge clk) begin
    q_free <= stage1;
  end

  assign q = probed ? q_free : q_reset;

endmodule
