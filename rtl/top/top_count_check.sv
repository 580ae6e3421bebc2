module top_count_check (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             window_open,
  input  logic [11:0]      epoch_len,
  input  logic             rollover,
  input  logic [3:0]       grant,
  input  logic             grant_advance,
  input  logic [3:0][1:0]  delay_state,
  input  logic [3:0][5:0]  delay_move,
  input  logic [3:0]       sample_epoch,
  input  logic [3:0][6:0]  sample_tag,
  output logic [3:0][11:0] net,
  output logic [3:0]       tracking,
  output logic [3:0]       vector_tracking,
  output logic [3:0]       count_event
);

  localparam logic [1:0] TRACK = 2'd2;

  logic [3:0]       was_track_q;
  logic [3:0]       stopped_q;
  logic [3:0][6:0]  expected_q;
  logic [3:0]       in_track;
  logic [3:0]       entering;
  logic [3:0]       compare;
  logic [3:0]       match;
  logic [3:0][11:0] net_next;
  logic [3:0]       count_event_q;
  logic [3:0]       lane_reset;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [11:0] advanced;
    logic [11:0] retarded;
    logic [11:0] searched;

    assign in_track[lane] = window_open && delay_state[lane] == TRACK;
    assign entering[lane] = delay_state[lane] == TRACK && !was_track_q[lane];
    assign compare[lane] = in_track[lane] && sample_epoch[lane];
    assign match[lane] = sample_tag[lane] == expected_q[lane];

    // net base moves modulo L
    assign advanced = net[lane] >= epoch_len ? 12'd0 : net[lane] + 12'd1;
    assign retarded = net[lane] == 12'd0 ? epoch_len : net[lane] - 12'd1;
    assign searched = delay_move[lane][5] ? epoch_len + {{6{1'b1}}, delay_move[lane]} + 12'd1 : {6'd0, delay_move[lane]};

    always_comb begin
      if (entering[lane]) begin
        net_next[lane] = searched;
      end else if (grant[lane]) begin
        net_next[lane] = grant_advance ? advanced : retarded;
      end else begin
        net_next[lane] = net[lane];
      end
    end

    // the epoch vector already counts with its own tag result
    assign vector_tracking[lane] = in_track[lane] && (compare[lane] ? match[lane] && !stopped_q[lane] : tracking[lane]);
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      was_track_q <= '0;
      net <= '0;
      expected_q <= '0;
      tracking <= '0;
      stopped_q <= '0;
      count_event_q <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        was_track_q[lane] <= delay_state[lane] == TRACK;
        if (rollover) begin
          expected_q[lane] <= net[lane][6:0];
        end
      end
      net <= net_next;
      tracking <= vector_tracking;
      // a mismatch after the first match keeps the lane out until it leaves TRACK
      stopped_q <= in_track & (stopped_q | (compare & ~match & tracking));
      count_event_q <= compare & ~match;
    end
  end

  // a lane reset clears the partition's outputs at once, so the boundary registers can take a
  // half-cleared tag with the epoch flag still set. an event is dropped when the lane reads RESET
  // on the next cycle.
  for (genvar lane = 0; lane < 4; lane++) begin : g_reset
    assign lane_reset[lane] = delay_state[lane] == 2'd0;
  end

  assign count_event = count_event_q & ~lane_reset;

endmodule
