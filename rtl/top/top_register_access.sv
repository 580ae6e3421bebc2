module top_register_access (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             crossing_reset_n,

  // held request from the ahb side
  input  logic             request_toggle,
  input  logic [9:0]       request_address,
  input  logic             request_write,
  input  logic [31:0]      request_wdata,
  output logic             acknowledge_toggle,
  output logic [31:0]      read_data,
  output logic             core_ready,

  // register file
  output logic             access_write,
  output logic [9:0]       access_address,
  output logic [31:0]      access_wdata,
  input  logic [31:0]      file_read_data,

  // lane register blocks
  output logic [3:0]       lane_request,
  output logic             lane_write,
  output logic [3:0]       lane_address,
  input  logic [3:0][31:0] lane_read_data,
  input  logic [3:0]       lane_read_reset
);

  logic       request_sync;
  logic       request_seen_q;
  logic       start;
  logic       write_q;
  logic [4:0] step_q;
  logic       lane_window;
  logic [1:0] lane;
  logic       lane_load_q;
  logic [1:0] lane_load_select_q;
  logic       lane_word_cleared;

  rsmp_sync u_request_sync (
    .clk   (clk),
    .rst_n (crossing_reset_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  assign start = request_sync != request_seen_q;

  // held request taken once the toggle has passed the synchronizer. hresetn does not clear it,
  // because the register file beside it is not reset by hresetn.
  always_ff @(posedge clk or negedge crossing_reset_n) begin
    if (!crossing_reset_n) begin
      request_seen_q <= 1'b0;
      access_address <= '0;
      write_q <= 1'b0;
      access_wdata <= '0;
    end else begin
      request_seen_q <= request_sync;
      if (start) begin
        access_address <= request_address;
        write_q <= request_write;
        access_wdata <= request_wdata;
      end
    end
  end

  // access steps, cut by the core reset with the registers they reach
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      step_q <= '0;
    end else begin
      step_q <= {step_q[3:0], start};
    end
  end

  // lane K registers at 0x100 + 0x40K
  assign lane_window = access_address[9:6] == 4'd1;
  assign lane = access_address[5:4];
  assign lane_write = write_q;
  assign lane_address = access_address[3:0];
  assign access_write = step_q[0] && write_q;

  always_comb begin
    lane_request = '0;
    lane_request[lane] = step_q[0] && lane_window;
  end

  // STATE, MU, PEAK and FREQ come from the lane's read side, which the lane reset clears at once, so
  // their read data is taken as the lane's values in reset (all 0) when the lane reads RESET on the
  // edge after the load
  assign lane_word_cleared = lane_address == 4'd1 || lane_address == 4'd2 || lane_address == 4'd5
                             || lane_address == 4'd6;

  // lane read data returns four cycles after the request leaves. the load of a lane's data is
  // decided a cycle ahead, so a core reset on the edge of the acknowledge cannot cut the load
  // apart while the acknowledge still leaves.
  always_ff @(posedge clk or negedge crossing_reset_n) begin
    if (!crossing_reset_n) begin
      read_data <= '0;
      acknowledge_toggle <= 1'b0;
      lane_load_q <= 1'b0;
      lane_load_select_q <= '0;
    end else begin
      lane_load_q <= step_q[3] && !write_q && lane_window;
      lane_load_select_q <= lane;
      if (step_q[0] && !write_q) begin
        read_data <= file_read_data;
      end
      if (lane_load_q) begin
        read_data <= lane_read_reset[lane_load_select_q] && lane_word_cleared ? 32'd0
                     : lane_read_data[lane_load_select_q];
      end
      if (step_q[4]) begin
        acknowledge_toggle <= !acknowledge_toggle;
      end
    end
  end

  // core ready
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

endmodule
