module lane_correlator #(
  parameter int NUM_LAGS = 8,
  parameter int COPIES = 1
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_enable,
  input  logic [COPIES-1:0][1:0][11:0]    sample,
  input  logic [NUM_LAGS-1:0][3:0]        chip,
  input  logic                            first,
  input  logic                            last,
  input  logic                            search_done,
  output logic [20:0]                     early_magnitude,
  output logic [20:0]                     late_magnitude,
  output logic [3:0]                      best_lag,
  output logic [3:0]                      peak_lag,
  output logic [20:0]                     peak_magnitude
);

  localparam int CENTRE = NUM_LAGS / 2;

  // output stage flags
  logic restart_q;
  logic last_q;
  logic capture_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_q <= 1'b0;
      last_q <= 1'b0;
      capture_q <= 1'b0;
    end else begin
      restart_q <= first;
      last_q <= last;
      capture_q <= last_q;
    end
  end

  // The dump magnitudes, the peak scan and the search result load a few
  // times per pilot period, so each group runs on a clock gated by its load.
  logic magnitude_clk;

  rsmp_clock_gate u_magnitude_gate (
    .clk         (clk),
    .enable      (capture_q),
    .test_enable (test_enable),
    .gclk        (magnitude_clk)
  );

  // accumulators and dump magnitudes
  logic [NUM_LAGS-1:0][20:0] magnitude_q;

  for (genvar lag = 0; lag < NUM_LAGS; lag++) begin : g_lag
    logic [1:0][20:0] accumulator_q;
    logic [1:0][20:0] absolute;

    for (genvar part = 0; part < 2; part++) begin : g_part
      logic low_chip;
      logic high_chip;
      logic [11:0] flipped;
      logic [20:0] term;

      // a chip of 1 negates the sample, copies 0 and 1 serve I, 2 and 3 serve Q
      assign low_chip = chip[lag][2*part];
      assign high_chip = chip[lag][2*part+1];
      assign flipped = {sample[lag/8][part][11:6] ^ {6{high_chip}}, sample[lag/8][part][5:0] ^ {6{low_chip}}};
      assign term = {{9{flipped[11]}}, flipped} + {20'd0, low_chip};

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          accumulator_q[part] <= '0;
        end else if (restart_q) begin
          accumulator_q[part] <= term;
        end else begin
          accumulator_q[part] <= accumulator_q[part] + term;
        end
      end

      assign absolute[part] = accumulator_q[part][20] ? -accumulator_q[part] : accumulator_q[part];
    end

    always_ff @(posedge magnitude_clk or negedge rst_n) begin
      if (!rst_n) begin
        magnitude_q[lag] <= '0;
      end else begin
        magnitude_q[lag] <= absolute[0] + absolute[1];
      end
    end
  end

  assign early_magnitude = magnitude_q[CENTRE-1];
  assign late_magnitude = magnitude_q[CENTRE+1];

  // peak scan, one lag per cycle, lowest lag on a tie
  logic scanning_q;
  logic [3:0] scan_lag_q;
  logic [20:0] best_magnitude_q;
  logic [3:0] best_lag_q;
  logic [20:0] scan_magnitude;

  logic scan_clk;
  logic result_clk;

  // the count steps past the last lag as the scan ends, and an index past it
  // reads 0 so that no read of the array leaves its range
  assign scan_magnitude = (int'(scan_lag_q) < NUM_LAGS) ? magnitude_q[scan_lag_q] : '0;

  rsmp_clock_gate u_scan_gate (
    .clk         (clk),
    .enable      (capture_q || scanning_q),
    .test_enable (test_enable),
    .gclk        (scan_clk)
  );

  rsmp_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (search_done),
    .test_enable (test_enable),
    .gclk        (result_clk)
  );

  always_ff @(posedge scan_clk or negedge rst_n) begin
    if (!rst_n) begin
      scanning_q <= 1'b0;
      scan_lag_q <= '0;
      best_magnitude_q <= '0;
      best_lag_q <= '0;
    end else if (capture_q) begin
      scanning_q <= 1'b1;
      scan_lag_q <= '0;
    end else begin
      if ((scan_lag_q == 4'd0) || (scan_magnitude > best_magnitude_q)) begin
        best_magnitude_q <= scan_magnitude;
        best_lag_q <= scan_lag_q;
      end
      if (scan_lag_q == 4'(NUM_LAGS - 1)) begin
        scanning_q <= 1'b0;
      end
      scan_lag_q <= scan_lag_q + 4'd1;
    end
  end

  assign best_lag = best_lag_q;

  // result of the last search
  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_lag <= '0;
      peak_magnitude <= '0;
    end else begin
      peak_lag <= best_lag_q;
      peak_magnitude <= best_magnitude_q;
    end
  end

endmodule
