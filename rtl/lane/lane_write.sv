module lane_write (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lane_valid,
  input  logic [11:0] lane_i,
  input  logic [11:0] lane_q,
  input  logic        lane_marker,
  output logic        write_even,
  output logic        write_odd,
  output logic [7:0]  write_addr,
  output logic [31:0] write_data,
  output logic [9:0]  write_gray,
  output logic [9:0]  marker_pointer,
  output logic        marker_toggle
);

  // west inputs
  logic valid_q;
  logic [11:0] i_q;
  logic [11:0] q_q;
  logic marker_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      i_q <= '0;
      q_q <= '0;
      marker_q <= 1'b0;
    end else begin
      valid_q <= lane_valid;
      i_q <= lane_i;
      q_q <= lane_q;
      marker_q <= lane_marker;
    end
  end

  // tag and write pointer
  logic [6:0] tag_q;
  logic [9:0] pointer_q;
  logic [6:0] tag;
  logic [9:0] pointer_next;

  assign tag = marker_q ? 7'd0 : tag_q;
  assign pointer_next = pointer_q + 10'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_q <= '0;
      pointer_q <= '0;
      write_gray <= '0;
    end else if (valid_q) begin
      tag_q <= tag + 7'd1;
      pointer_q <= pointer_next;
      write_gray <= pointer_next ^ (pointer_next >> 1);
    end
  end

  // marker pointer, held until the next marker at least 64 samples later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_pointer <= '0;
      marker_toggle <= 1'b0;
    end else if (valid_q && marker_q) begin
      marker_pointer <= pointer_q;
      marker_toggle <= ~marker_toggle;
    end
  end

  assign write_even = valid_q & ~pointer_q[0];
  assign write_odd = valid_q & pointer_q[0];
  assign write_addr = pointer_q[8:1];
  assign write_data = {i_q, q_q, marker_q, tag};

endmodule
