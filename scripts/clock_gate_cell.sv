// The kit's model of this cell drives its latch from delayed inputs that only
// its timing checks assign, so the two-state simulator builds it with this one.
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);

  logic enable;

  always_latch
    if (!CLK)
      enable = GATE || SCE;

  assign GCLK = CLK && enable;

endmodule
