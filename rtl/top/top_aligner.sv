module top_aligner (
  input  logic             clk,
  input  logic             gated_clk,
  input  logic             reset_n,
  input  logic [3:0][11:0] sample_i,
  input  logic [3:0][11:0] sample_q,
  input  logic [3:0]       sample_valid,
  input  logic [3:0]       sample_epoch,
  input  logic [3:0]       vector_tracking,
  input  logic [3:0]       lane_reset_next,
  output logic             out_valid,
  output logic             out_epoch,
  output logic [95:0]      out_data
);

  logic vector_valid;

  for (genvar lane = 0; lane < 4; lane++) begin : g_slice
    top_aligner_slice u_slice (
      .gated_clk (gated_clk),
      .reset_n   (reset_n),
      .sample_i  (sample_i[lane]),
      .sample_q  (sample_q[lane]),
      .out_data  (out_data[24*lane +: 24])
    );
  end

  // a lane that reads RESET on the edge that takes the vector may have had its sample cleared in the
  // boundary registers, so the vector is dropped
  assign vector_valid = &(vector_tracking & sample_valid) && !(|lane_reset_next);

  // flags on the free-running clock
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      out_epoch <= 1'b0;
    end else begin
      out_valid <= vector_valid;
      out_epoch <= vector_valid && &sample_epoch;
    end
  end

endmodule
