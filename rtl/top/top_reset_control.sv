module top_reset_control (
  input  logic core_clk,
  input  logic hclk,
  input  logic core_rst_n,
  input  logic hresetn,
  input  logic test_mode,
  output logic core_reset_n,
  output logic core_crossing_reset_n,
  output logic ahb_reset_n,
  output logic ahb_crossing_reset_n
);

  logic both_reset_n;

  // the crossing's toggles and held values clear only while both resets are asserted, so neither
  // reset alone changes a value that the other domain samples
  assign both_reset_n = core_rst_n | hresetn;

  // core domain
  rsmp_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  rsmp_reset_sync u_core_crossing_reset (
    .clk       (core_clk),
    .rst_n_in  (both_reset_n),
    .test_mode (test_mode),
    .rst_n_out (core_crossing_reset_n)
  );

  // ahb domain: the fabric releases hresetn on an hclk edge, as AHB-Lite
  // requires, so the bus logic takes it without a synchronizer and a transfer
  // in the first cycle after it is answered
  assign ahb_reset_n = hresetn;

  rsmp_reset_sync u_ahb_crossing_reset (
    .clk       (hclk),
    .rst_n_in  (both_reset_n),
    .test_mode (test_mode),
    .rst_n_out (ahb_crossing_reset_n)
  );

endmodule
