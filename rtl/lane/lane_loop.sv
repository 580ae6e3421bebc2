module lane_loop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [20:0] early_magnitude,
  input  logic [20:0] late_magnitude,
  input  logic [3:0]  kp,
  input  logic [4:0]  ki,
  input  logic        track,
  input  logic        zero,
  input  logic        update,
  input  logic        advance,
  input  logic        retard,
  output logic [15:0] fraction,
  output logic [23:0] freq,
  output logic [15:0] delay_frac,
  output logic        mu_at_least_one,
  output logic        mu_negative
);

  localparam logic signed [31:0] ONE = 32'sd16777216;
  localparam logic signed [31:0] MU_LOW = -32'sd4194304;
  localparam logic signed [31:0] MU_HIGH = 32'sd20971519;
  localparam logic signed [30:0] FREQ_LOW = -31'sd8388608;
  localparam logic signed [30:0] FREQ_HIGH = 31'sd8388607;

  // loop filter terms, settled well before the update index
  logic signed [21:0] error_q;
  logic signed [29:0] scaled;
  logic signed [29:0] proportional_q;
  logic signed [29:0] integral_q;
  logic signed [30:0] freq_sum;
  logic signed [23:0] freq_clamped;
  logic signed [23:0] freq_update_q;
  logic signed [30:0] step_update_q;
  logic signed [23:0] freq_q;

  assign scaled = 30'(error_q) <<< 8;
  assign freq_sum = 31'(freq_q) + 31'(integral_q);

  always_comb begin
    if (freq_sum > FREQ_HIGH) begin
      freq_clamped = FREQ_HIGH[23:0];
    end else if (freq_sum < FREQ_LOW) begin
      freq_clamped = FREQ_LOW[23:0];
    end else begin
      freq_clamped = freq_sum[23:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_q <= '0;
      proportional_q <= '0;
      integral_q <= '0;
      freq_update_q <= '0;
      step_update_q <= '0;
    end else begin
      error_q <= signed'({1'b0, early_magnitude}) - signed'({1'b0, late_magnitude});
      proportional_q <= scaled >>> kp;
      integral_q <= scaled >>> ki;
      // both terms of an update from one register of the gains, so a LOOP write between them
      // cannot give mu and freq different gains
      freq_update_q <= freq_clamped;
      step_update_q <= 31'(freq_clamped) + 31'(proportional_q);
    end
  end

  // mu at index n
  logic signed [25:0] mu_q;
  logic signed [31:0] increment;
  logic signed [31:0] slip;
  logic signed [31:0] total;
  logic signed [25:0] clamped;
  logic signed [25:0] mu_next;
  logic signed [23:0] freq_next;

  assign increment = update ? 32'(step_update_q) : 32'(freq_q);
  assign slip = advance ? -ONE : (retard ? ONE : 32'sd0);
  assign total = 32'(mu_q) + increment + slip;
  assign clamped = (total < MU_LOW) ? MU_LOW[25:0] : ((total > MU_HIGH) ? MU_HIGH[25:0] : total[25:0]);

  always_comb begin
    if (zero) begin
      mu_next = '0;
      freq_next = '0;
    end else if (track) begin
      mu_next = clamped;
      freq_next = update ? freq_update_q : freq_q;
    end else begin
      mu_next = mu_q;
      freq_next = freq_q;
    end
  end

  // the clamp keeps the sign and the side of 1.0
  assign mu_at_least_one = track && !zero && (total >= ONE);
  assign mu_negative = track && !zero && (total < 32'sd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mu_q <= '0;
      delay_frac <= '0;
    end else begin
      mu_q <= mu_next;
      delay_frac <= mu_next[25:10];
    end
  end

  // the frequency moves only at an update index or a zero
  logic freq_clk;

  rsmp_clock_gate u_freq_gate (
    .clk         (clk),
    .enable      (zero || (track && update)),
    .test_enable (test_enable),
    .gclk        (freq_clk)
  );

  always_ff @(posedge freq_clk or negedge rst_n) begin
    if (!rst_n) begin
      freq_q <= '0;
    end else begin
      freq_q <= freq_next;
    end
  end

  assign fraction = mu_q[25:10];
  assign freq = freq_q;

endmodule
