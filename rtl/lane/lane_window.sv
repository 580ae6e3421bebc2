module lane_window (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,
  input  logic [31:0]             read_even,
  input  logic [31:0]             read_odd,
  input  logic                    access_parity,
  input  lane_pkg::window_mode_t  access_mode,
  input  logic                    access_prefetch,
  input  logic                    access_side,
  input  lane_pkg::index_flags_t  access_flags,
  input  logic [15:0]             access_fraction,
  output logic [1:0][3:0][11:0]   window,
  output logic [6:0]              window_tag,
  output logic [15:0]             window_fraction,
  output lane_pkg::index_flags_t  window_flags
);

  import lane_pkg::*;

  // capture register, no logic after the macro
  // the marker bit (7) is part of the word format but is not read back
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] even_q;
  logic [31:0] odd_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic parity_q;
  window_mode_t mode_q;
  logic prefetch_q;
  logic side_q;
  index_flags_t flags_q;
  logic [15:0] fraction_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_q <= '0;
      odd_q <= '0;
      parity_q <= 1'b0;
      mode_q <= MODE_HOLD;
      prefetch_q <= 1'b0;
      side_q <= 1'b0;
      flags_q <= '0;
      fraction_q <= '0;
    end else begin
      even_q <= read_even;
      odd_q <= read_odd;
      parity_q <= access_parity;
      mode_q <= access_mode;
      prefetch_q <= access_prefetch;
      side_q <= access_side;
      flags_q <= access_flags;
      fraction_q <= access_fraction;
    end
  end

  // bank mux, low is sample p and high is sample p + 1
  logic [30:0] low_word;
  logic [30:0] high_word;
  logic [1:0][11:0] low;
  logic [1:0][11:0] high;

  assign low_word = parity_q ? {odd_q[31:8], odd_q[6:0]} : {even_q[31:8], even_q[6:0]};
  assign high_word = parity_q ? {even_q[31:8], even_q[6:0]} : {odd_q[31:8], odd_q[6:0]};
  assign low = {low_word[18:7], low_word[30:19]};
  assign high = {high_word[18:7], high_word[30:19]};

  // window x[m-1] to x[m+2], tags kept for the slots that can reach x[m]
  logic [1:0][3:0][11:0] window_q;
  logic [3:1][6:0] tag_q;
  logic [1:0][1:0][11:0] side_sample_q;
  logic [6:0] side_tag_q;
  logic [1:0][3:0][11:0] window_next;
  logic [3:1][6:0] tag_next;

  always_comb begin
    window_next = window_q;
    tag_next = tag_q;
    for (int part = 0; part < 2; part++) begin
      unique case (mode_q)
        MODE_STEP: begin
          window_next[part] = {high[part], window_q[part][3], window_q[part][2], window_q[part][1]};
        end
        MODE_ADVANCE: begin
          window_next[part] = {high[part], low[part], window_q[part][3], window_q[part][2]};
        end
        MODE_PARK_LOW: begin
          window_next[part] = {window_q[part][3], window_q[part][2], high[part], low[part]};
        end
        MODE_PARK_HIGH: begin
          window_next[part] = {high[part], low[part], window_q[part][1], window_q[part][0]};
        end
        MODE_JUMP: begin
          window_next[part] = {high[part], low[part], side_sample_q[part][1], side_sample_q[part][0]};
        end
        default: begin
          window_next[part] = window_q[part];
        end
      endcase
    end
    unique case (mode_q)
      MODE_STEP: begin
        tag_next = {high_word[6:0], tag_q[3], tag_q[2]};
      end
      MODE_ADVANCE: begin
        tag_next = {high_word[6:0], low_word[6:0], tag_q[3]};
      end
      MODE_PARK_LOW: begin
        tag_next = {tag_q[3], tag_q[2], high_word[6:0]};
      end
      MODE_PARK_HIGH: begin
        tag_next = {high_word[6:0], low_word[6:0], tag_q[1]};
      end
      MODE_JUMP: begin
        tag_next = {high_word[6:0], low_word[6:0], side_tag_q};
      end
      default: begin
        tag_next = tag_q;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_q <= '0;
      tag_q <= '0;
      window_flags <= '0;
      window_fraction <= '0;
    end else begin
      window_q <= window_next;
      tag_q <= tag_next;
      window_flags <= flags_q;
      window_fraction <= fraction_q;
    end
  end

  // prefetch of x[m'-1] and x[m'] ahead of the search move, on a clock gated
  // by the prefetch, which comes once per search step
  logic side_clk;

  rsmp_clock_gate u_side_gate (
    .clk         (clk),
    .enable      (prefetch_q),
    .test_enable (test_enable),
    .gclk        (side_clk)
  );

  always_ff @(posedge side_clk or negedge rst_n) begin
    if (!rst_n) begin
      side_sample_q <= '0;
      side_tag_q <= '0;
    end else begin
      side_sample_q[0][side_q] <= low[0];
      side_sample_q[1][side_q] <= low[1];
      if (side_q) begin
        side_tag_q <= low_word[6:0];
      end
    end
  end

  assign window = window_q;
  assign window_tag = tag_q[1];

endmodule
