module top_window (
  input  logic clk,
  input  logic reset_n,
  input  logic rx_window,
  output logic window_open,
  output logic gate_enable
);

  rsmp_sync u_window_sync (
    .clk   (clk),
    .rst_n (reset_n),
    .d     (rx_window),
    .q     (window_open)
  );

  // the aligner gate closes one cycle after out_valid falls
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      gate_enable <= 1'b0;
    end else begin
      gate_enable <= window_open;
    end
  end

endmodule
