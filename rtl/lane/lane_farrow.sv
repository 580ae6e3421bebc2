module lane_farrow #(
  parameter int CORRELATOR_COPIES = 1
) (
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic [1:0][3:0][11:0]                     window,
  input  logic [6:0]                                window_tag,
  input  logic [15:0]                               window_fraction,
  input  lane_pkg::index_flags_t                    window_flags,
  output logic [1:0][11:0]                          sample,
  output logic [6:0]                                sample_tag,
  output logic [CORRELATOR_COPIES-1:0][1:0][11:0]   correlator_sample,
  output lane_pkg::index_flags_t                    final_flags
);

  import lane_pkg::*;

  // index side band, one register per stage
  logic [15:0] fraction_k_q;
  logic [15:0] fraction_s1_q;
  logic [15:0] fraction_h1_q;
  logic [15:0] fraction_s2_q;
  logic [15:0] fraction_h2_q;
  logic [6:0] tag_k_q;
  logic [6:0] tag_s1_q;
  logic [6:0] tag_h1_q;
  logic [6:0] tag_s2_q;
  logic [6:0] tag_h2_q;
  logic [6:0] tag_s3_q;
  logic [6:0] tag_h3_q;
  index_flags_t flags_k_q;
  index_flags_t flags_s1_q;
  index_flags_t flags_h1_q;
  index_flags_t flags_s2_q;
  index_flags_t flags_h2_q;
  index_flags_t flags_s3_q;
  index_flags_t flags_h3_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fraction_k_q <= '0;
      fraction_s1_q <= '0;
      fraction_h1_q <= '0;
      fraction_s2_q <= '0;
      fraction_h2_q <= '0;
      tag_k_q <= '0;
      tag_s1_q <= '0;
      tag_h1_q <= '0;
      tag_s2_q <= '0;
      tag_h2_q <= '0;
      tag_s3_q <= '0;
      tag_h3_q <= '0;
      flags_k_q <= '0;
      flags_s1_q <= '0;
      flags_h1_q <= '0;
      flags_s2_q <= '0;
      flags_h2_q <= '0;
      flags_s3_q <= '0;
      flags_h3_q <= '0;
    end else begin
      fraction_k_q <= window_fraction;
      fraction_s1_q <= fraction_k_q;
      fraction_h1_q <= fraction_s1_q;
      fraction_s2_q <= fraction_h1_q;
      fraction_h2_q <= fraction_s2_q;
      tag_k_q <= window_tag;
      tag_s1_q <= tag_k_q;
      tag_h1_q <= tag_s1_q;
      tag_s2_q <= tag_h1_q;
      tag_h2_q <= tag_s2_q;
      tag_s3_q <= tag_h2_q;
      tag_h3_q <= tag_s3_q;
      flags_k_q <= window_flags;
      flags_s1_q <= flags_k_q;
      flags_h1_q <= flags_s1_q;
      flags_s2_q <= flags_h1_q;
      flags_h2_q <= flags_s2_q;
      flags_s3_q <= flags_h2_q;
      flags_h3_q <= flags_s3_q;
    end
  end

  assign final_flags = flags_h3_q;

  // I and Q
  for (genvar part = 0; part < 2; part++) begin : g_part
    logic signed [11:0] a;
    logic signed [11:0] b;
    logic signed [11:0] c1;
    logic signed [11:0] d;
    logic signed [12:0] da;
    logic signed [12:0] bc;
    logic signed [15:0] k3;
    logic signed [17:0] k2;
    logic signed [12:0] k1;

    assign a = window[part][0];
    assign b = window[part][1];
    assign c1 = window[part][2];
    assign d = window[part][3];

    // branch filters
    assign da = 13'(d) - 13'(a);
    assign bc = 13'(b) - 13'(c1);
    assign k3 = 16'(da) + (16'(bc) <<< 1) + 16'(bc);
    assign k2 = (18'(a) <<< 1) - (18'(b) <<< 2) - 18'(b) + (18'(c1) <<< 2) - 18'(d);
    assign k1 = 13'(c1) - 13'(a);

    logic [1:0][15:0] k3_q;
    logic [17:0] addend1_q;
    logic [12:0] k1_k_q;
    logic [11:0] b_k_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        k3_q <= '0;
        addend1_q <= '0;
        k1_k_q <= '0;
        b_k_q <= '0;
      end else begin
        k3_q[0] <= k3;
        k3_q[1] <= k3;
        addend1_q <= horner_addend(k2, window_fraction[15:13]);
        k1_k_q <= k1;
        b_k_q <= b;
      end
    end

    // horner step 1
    logic [1:0][17:0] h1;

    lane_horner_step #(.COPIES(2)) u_step1 (
      .clk          (clk),
      .rst_n        (rst_n),
      .multiplicand ({{{2{k3_q[1][15]}}, k3_q[1]}, {{2{k3_q[0][15]}}, k3_q[0]}}),
      .multiplier   (fraction_k_q),
      .addend       (addend1_q),
      .result       (h1)
    );

    logic [12:0] k1_s1_q;
    logic [11:0] b_s1_q;
    logic [17:0] addend2_q;
    logic [11:0] b_h1_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        k1_s1_q <= '0;
        b_s1_q <= '0;
        addend2_q <= '0;
        b_h1_q <= '0;
      end else begin
        k1_s1_q <= k1_k_q;
        b_s1_q <= b_k_q;
        addend2_q <= horner_addend({{5{k1_s1_q[12]}}, k1_s1_q}, fraction_s1_q[15:13]);
        b_h1_q <= b_s1_q;
      end
    end

    // horner step 2
    logic [1:0][17:0] h2;

    lane_horner_step #(.COPIES(2)) u_step2 (
      .clk          (clk),
      .rst_n        (rst_n),
      .multiplicand (h1),
      .multiplier   (fraction_h1_q),
      .addend       (addend2_q),
      .result       (h2)
    );

    logic [11:0] b_s2_q;
    logic [17:0] addend3_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        b_s2_q <= '0;
        addend3_q <= '0;
      end else begin
        b_s2_q <= b_h1_q;
        addend3_q <= horner_addend({{5{b_s2_q[11]}}, b_s2_q, 1'b0}, fraction_s2_q[15:13]);
      end
    end

    // horner step 3
    logic [0:0][17:0] h3;

    lane_horner_step #(.COPIES(1)) u_step3 (
      .clk          (clk),
      .rst_n        (rst_n),
      .multiplicand (h2),
      .multiplier   (fraction_h2_q),
      .addend       (addend3_q),
      .result       (h3)
    );

    // round half up and saturate
    logic signed [18:0] rounded;
    logic signed [17:0] halved;
    logic signed [11:0] y;

    assign rounded = 19'(signed'(h3[0])) + 19'sd1;
    assign halved = 18'(rounded >>> 1);
    assign y = (halved > 18'sd2047) ? 12'sd2047 : (halved < -18'sd2048) ? -12'sd2048 : 12'(halved);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sample[part] <= '0;
      end else begin
        sample[part] <= y;
      end
    end

    // correlator copies, zero for a sample that is not accumulated
    for (genvar copy = 0; copy < CORRELATOR_COPIES; copy++) begin : g_copy
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          correlator_sample[copy][part] <= '0;
        end else begin
          correlator_sample[copy][part] <= flags_h3_q.accumulate ? y : 12'd0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_tag <= '0;
    end else begin
      sample_tag <= tag_h3_q;
    end
  end

endmodule
