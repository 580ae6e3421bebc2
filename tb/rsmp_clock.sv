module rsmp_clock (
  input  logic   enable,
  input  int     period_ps,
  input  int     first_edge_ps,
  output logic   clk
);

  int  high_ps;
  real now_ps;

  initial begin
    clk = 1'b0;
    wait (enable === 1'b1);
    now_ps = $realtime / 1ps;
    if (now_ps < first_edge_ps)
      #((first_edge_ps - now_ps) * 1ps);
    forever begin
      if (enable !== 1'b1)
        wait (enable === 1'b1);
      high_ps = period_ps / 2;
      clk = 1'b1;
      #(high_ps * 1ps);
      clk = 1'b0;
      #((period_ps - high_ps) * 1ps);
    end
  end

endmodule
