module top_skew_monitor (
  input  logic             clk,
  input  logic             gated_clk,
  input  logic             reset_n,
  input  logic [11:0]      epoch_len,
  input  logic [3:0][11:0] net,
  input  logic [3:0]       tracking,
  input  logic [3:0]       tracking_now,
  input  logic [3:0][15:0] delay_frac,
  input  logic [3:0]       grant,
  input  logic             grant_advance,
  output logic [17:0]      skew_now
);

  // net counts a slip from the cycle after its grant, delay_frac from the fifth (apply index
  // and the partition's output register). stage 1 takes the last three grants back out of net,
  // so a slip in flight does not show as a jump of one sample.
  // a lane reset clears delay_frac at once, and the boundary register may take it half cleared,
  // so a value enters stage 3 only if its lane tracks in the value's cycle and in the next.
  localparam int PENDING = 3;

  logic [PENDING-1:0][3:0]     pending_grant_q;
  logic [PENDING-1:0]          pending_advance_q;
  logic signed [11:0]          signed_net [4];
  logic [3:0][1:0]             correction;
  logic [3:0]                  tracking_s1_q;
  logic [3:0]                  tracking_s2_q;
  logic signed [11:0]          net_s1_q [4];
  logic [3:0][1:0]             correction_s1_q;
  logic signed [26:0]          delay_s2_q [4];
  logic signed [26:0]          pair_max_s3_q [2];
  logic signed [26:0]          pair_min_s3_q [2];
  logic [1:0]                  pair_valid_s3_q;
  logic                        several_s3_q;
  logic signed [26:0]          max_s4_q;
  logic signed [26:0]          min_s4_q;
  logic                        several_s4_q;
  logic [26:0]                 spread;
  logic                        several_now;

  // stage 1: net as a signed count, minus slips the lane has not applied yet
  for (genvar lane = 0; lane < 4; lane++) begin : g_net
    logic pending;
    logic pending_advance;

    assign signed_net[lane] = {net[lane], 1'b0} > {1'b0, epoch_len} ? net[lane] + ~epoch_len : net[lane];

    always_comb begin
      pending = 1'b0;
      pending_advance = 1'b0;
      for (int stage = 0; stage < PENDING; stage++) begin
        if (pending_grant_q[stage][lane]) begin
          pending = 1'b1;
          pending_advance = pending_advance_q[stage];
        end
      end
      if (!pending) begin
        correction[lane] = 2'b00;
      end else if (pending_advance) begin
        correction[lane] = 2'b11;
      end else begin
        correction[lane] = 2'b01;
      end
    end
  end

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      pending_grant_q <= '0;
      pending_advance_q <= '0;
      for (int lane = 0; lane < 4; lane++) begin
        net_s1_q[lane] <= '0;
      end
      correction_s1_q <= '0;
      tracking_s1_q <= '0;
    end else begin
      pending_grant_q <= {pending_grant_q[PENDING-2:0], grant};
      pending_advance_q <= {pending_advance_q[PENDING-2:0], grant_advance};
      for (int lane = 0; lane < 4; lane++) begin
        net_s1_q[lane] <= signed_net[lane];
      end
      correction_s1_q <= correction;
      tracking_s1_q <= tracking;
    end
  end

  // stage 2: delay in units of 2**-14 samples
  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        delay_s2_q[lane] <= '0;
      end
      tracking_s2_q <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        delay_s2_q[lane][13:0] <= delay_frac[lane][13:0];
        delay_s2_q[lane][26:14] <= 13'(net_s1_q[lane]) + 13'(signed'(delay_frac[lane][15:14])) + 13'(signed'(correction_s1_q[lane]));
      end
      tracking_s2_q <= tracking_s1_q & tracking_now;
    end
  end

  // stage 3: largest and smallest of lanes 0 and 1, and of lanes 2 and 3
  logic [3:0] counted;

  assign counted = tracking_s2_q & tracking_now;

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int pair = 0; pair < 2; pair++) begin
        pair_max_s3_q[pair] <= '0;
        pair_min_s3_q[pair] <= '0;
      end
      pair_valid_s3_q <= '0;
      several_s3_q <= 1'b0;
    end else begin
      for (int pair = 0; pair < 2; pair++) begin
        if (counted[2*pair] && (!counted[2*pair+1] || delay_s2_q[2*pair] > delay_s2_q[2*pair+1])) begin
          pair_max_s3_q[pair] <= delay_s2_q[2*pair];
        end else begin
          pair_max_s3_q[pair] <= delay_s2_q[2*pair+1];
        end
        if (counted[2*pair] && (!counted[2*pair+1] || delay_s2_q[2*pair] < delay_s2_q[2*pair+1])) begin
          pair_min_s3_q[pair] <= delay_s2_q[2*pair];
        end else begin
          pair_min_s3_q[pair] <= delay_s2_q[2*pair+1];
        end
        pair_valid_s3_q[pair] <= counted[2*pair] || counted[2*pair+1];
      end
      several_s3_q <= (counted[0] && counted[1]) || (counted[2] && counted[3]) ||
                      ((counted[0] || counted[1]) && (counted[2] || counted[3]));
    end
  end

  // stage 4: largest and smallest of all tracking lanes
  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      max_s4_q <= '0;
      min_s4_q <= '0;
      several_s4_q <= 1'b0;
    end else begin
      if (pair_valid_s3_q[0] && (!pair_valid_s3_q[1] || pair_max_s3_q[0] > pair_max_s3_q[1])) begin
        max_s4_q <= pair_max_s3_q[0];
      end else begin
        max_s4_q <= pair_max_s3_q[1];
      end
      if (pair_valid_s3_q[0] && (!pair_valid_s3_q[1] || pair_min_s3_q[0] < pair_min_s3_q[1])) begin
        min_s4_q <= pair_min_s3_q[0];
      end else begin
        min_s4_q <= pair_min_s3_q[1];
      end
      several_s4_q <= several_s3_q;
    end
  end

  // stage 5 on the free-running clock, so the result clears while the gate is closed
  assign spread = max_s4_q - min_s4_q;
  assign several_now = (tracking[0] && tracking[1]) || (tracking[2] && tracking[3]) ||
                       ((tracking[0] || tracking[1]) && (tracking[2] || tracking[3]));

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      skew_now <= '0;
    end else if (!several_now || !several_s4_q) begin
      skew_now <= '0;
    end else if (spread[26:18] != '0) begin
      skew_now <= '1;
    end else begin
      skew_now <= spread[17:0];
    end
  end

endmodule
