// ----------------------------------------------------------------------------
// models.sv -- behavioral models of the kit cells that the RTL instantiates,
// for the synchronizer reset probe's Verilator build (tests/sync_probe/run.sh)
// ----------------------------------------------------------------------------
// Written from the kit's cell list: pads pass their signal, the supply pads
// are empty, the clock mux selects A1 when S is 1, and the clock gate's latch
// is open while CLK is low and takes GATE or SCE.

module sg13g2_IOPadIn (output wire p2c, input wire pad);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (output wire pad, input wire c2p);
  assign pad = c2p;
endmodule

module sg13g2_IOPadVdd ();
endmodule

module sg13g2_IOPadVss ();
endmodule

module sg13g2_IOPadIOVdd ();
endmodule

module sg13g2_IOPadIOVss ();
endmodule

module sg13g2_mux2_2 (output wire X, input wire A0, input wire A1, input wire S);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_slgcp_1 (output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
  logic enable;
  always_latch begin
    if (!CLK) enable = GATE | SCE;
  end
  assign GCLK = CLK & enable;
endmodule
