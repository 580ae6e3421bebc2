module lane_pilot #(
  parameter int NUM_LAGS = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       present,
  input  logic                       epoch,
  output logic [NUM_LAGS-1:0][3:0]   chip
);

  localparam int CENTRE = NUM_LAGS / 2;

  function automatic logic [14:0] pilot_state(input int steps);
    logic [14:0] state;
    state = 15'h7FFF;
    for (int k = 0; k < steps; k++) begin
      state = {state[13:0], state[14] ^ state[13]};
    end
    return state;
  endfunction

  // the generator runs one chip ahead of the newest tap
  localparam logic [14:0] NEWEST_STATE = pilot_state(NUM_LAGS - 1 - CENTRE);
  localparam logic [14:0] LOAD_STATE = pilot_state(NUM_LAGS - CENTRE);
  localparam logic NEWEST_CHIP = NEWEST_STATE[14];
  localparam logic [NUM_LAGS-1:0][3:0] RESET_CHIPS = {{4{NEWEST_CHIP}}, {(NUM_LAGS - 1) * 4{1'b0}}};

  logic [14:0] generator_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      generator_q <= LOAD_STATE;
    end else if (present) begin
      if (epoch) begin
        generator_q <= LOAD_STATE;
      end else begin
        generator_q <= {generator_q[13:0], generator_q[14] ^ generator_q[13]};
      end
    end
  end

  // delay line, four copies of every tap for the 26 adder inputs it drives
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip <= RESET_CHIPS;
    end else if (present) begin
      for (int lag = 0; lag < NUM_LAGS - 1; lag++) begin
        chip[lag] <= chip[lag+1];
      end
      chip[NUM_LAGS-1] <= epoch ? {4{NEWEST_CHIP}} : {4{generator_q[14]}};
    end
  end

endmodule
