module top_epoch_generator (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        epoch_strobe,
  input  logic [11:0] epoch_len,
  input  logic [11:0] epoch_load,
  input  logic        resync_arm,
  output logic [1:0]  sync,
  output logic        rollover,
  output logic        epoch_hold,
  output logic        resync,
  output logic        sync_event,
  output logic        noroll_event,
  output logic        mismatch_event,
  output logic [31:0] time_stamp
);

  logic        strobe_q;
  logic [11:0] count_q;
  logic [11:0] limit_q;
  logic        final_q;
  logic [19:0] epoch_q;
  logic [11:0] natural_next;
  logic [11:0] count_next;
  logic        final_next;
  logic        on_time;
  logic        new_epoch;

  assign natural_next = final_q ? 12'd0 : count_q + 12'd1;
  assign on_time = natural_next == epoch_load;
  assign resync = strobe_q && resync_arm;
  assign count_next = resync ? epoch_load : natural_next;

  // the epoch number counts the cycles in which the counter comes to 0
  assign new_epoch = resync ? epoch_load == 12'd0 && count_q != 12'd0 : final_q;

  // final_q marks the last count, so the arbiter sees it one cycle ahead of the zero
  always_comb begin
    if (resync) begin
      final_next = epoch_load >= epoch_len;
    end else begin
      final_next = !final_q && count_q >= limit_q;
    end
  end

  // epoch counter and time stamp
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      strobe_q <= 1'b0;
      count_q <= '0;
      limit_q <= '1;
      final_q <= 1'b0;
      rollover <= 1'b0;
      epoch_q <= '0;
    end else begin
      strobe_q <= epoch_strobe;
      count_q <= count_next;
      limit_q <= epoch_len - 12'd1;
      final_q <= final_next;
      rollover <= final_q && !resync;
      if (new_epoch) begin
        epoch_q <= epoch_q + 20'd1;
      end
    end
  end

  // sync register, set in the cycle the counter reads 0 or the loaded value, and strobe check
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sync <= 2'b00;
      sync_event <= 1'b0;
      noroll_event <= 1'b0;
      mismatch_event <= 1'b0;
    end else begin
      sync <= {sync_event, sync_event || rollover};
      sync_event <= resync;
      noroll_event <= resync && !on_time;
      mismatch_event <= strobe_q && !resync_arm && !on_time;
    end
  end

  assign epoch_hold = final_q;
  assign time_stamp = {epoch_q, count_q};

endmodule
