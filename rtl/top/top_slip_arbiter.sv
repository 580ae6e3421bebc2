module top_slip_arbiter (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            window_open,
  input  logic            epoch_hold,
  input  logic [3:0]      slip_req,
  input  logic [3:0]      slip_dir,
  input  logic [3:0][1:0] delay_state,
  output logic [3:0]      grant,
  output logic            grant_advance,
  output logic [3:0]      acknowledge
);

  localparam logic [1:0] TRACK = 2'd2;

  logic [3:0] eligible;
  logic [3:0] grant_next;
  logic       advance_next;
  logic [1:0] pointer_q;
  logic [1:0] pointer_next;
  logic [1:0] candidate;

  // no new grant to a lane that still holds its acknowledge
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      eligible[lane] = slip_req[lane] && delay_state[lane] == TRACK && !acknowledge[lane];
    end
  end

  // round robin from the lane after the last grant, nothing in the cycle before the zero count
  always_comb begin
    grant_next = '0;
    advance_next = 1'b0;
    pointer_next = pointer_q;
    candidate = pointer_q;
    for (int offset = 3; offset >= 0; offset--) begin
      candidate = pointer_q + 2'(offset);
      if (eligible[candidate]) begin
        grant_next = '0;
        grant_next[candidate] = 1'b1;
        advance_next = slip_dir[candidate];
        pointer_next = candidate + 2'd1;
      end
    end
    if (!window_open || epoch_hold) begin
      grant_next = '0;
      pointer_next = pointer_q;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      grant <= '0;
      grant_advance <= 1'b0;
      acknowledge <= '0;
      pointer_q <= '0;
    end else begin
      grant <= grant_next;
      grant_advance <= advance_next;
      acknowledge <= grant_next | (acknowledge & slip_req);
      pointer_q <= pointer_next;
    end
  end

endmodule
