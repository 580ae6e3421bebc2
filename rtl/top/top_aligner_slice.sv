module top_aligner_slice (
  input  logic        gated_clk,
  input  logic        reset_n,
  input  logic [11:0] sample_i,
  input  logic [11:0] sample_q,
  output logic [23:0] out_data
);

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      out_data <= '0;
    end else begin
      out_data <= {sample_q, sample_i};
    end
  end

endmodule
