module lane_slip (
  input  logic core_clk,
  input  logic clk,
  input  logic rst_n,
  input  logic window_open,
  input  logic slip_go,
  input  logic slip_ack,
  input  logic track,
  input  logic mu_at_least_one,
  input  logic mu_negative,
  output logic slip_req,
  output logic slip_dir,
  output logic drop,
  output logic advance,
  output logic retard
);

  // east inputs
  logic go_q;
  logic ack_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      go_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      go_q <= slip_go;
      ack_q <= slip_ack;
    end
  end

  // ack with our request still up marks our own grant, a later strobe for another lane does not
  logic grant;

  assign grant = go_q && ack_q && slip_req;

  // apply index
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop <= 1'b0;
      advance <= 1'b0;
      retard <= 1'b0;
    end else begin
      drop <= go_q;
      advance <= grant && slip_dir;
      retard <= grant && !slip_dir;
    end
  end

  // request, on the free-running clock so that it falls when the window closes
  logic request;
  logic request_next;

  assign request = track && (mu_at_least_one || mu_negative) && !slip_req && !ack_q;
  assign request_next = slip_req ? (track && !ack_q) : request;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      slip_req <= 1'b0;
      slip_dir <= 1'b0;
    end else begin
      slip_req <= request_next && window_open;
      if (request && window_open) begin
        slip_dir <= mu_at_least_one;
      end
    end
  end

endmodule
