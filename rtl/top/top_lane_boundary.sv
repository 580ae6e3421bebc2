module top_lane_boundary (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        reset_n,
  input  logic        test_mode,

  // towards the partition
  output logic        partition_core_rst_n,
  output logic        partition_rx_window,
  output logic [1:0]  partition_epoch_sync,
  output logic        partition_slip_go,
  output logic        partition_slip_ack,
  output logic        partition_reg_valid,
  output logic        partition_reg_write,
  output logic [3:0]  partition_reg_addr,
  output logic [31:0] partition_reg_wdata,

  // from the partition
  input  logic        partition_slip_req,
  input  logic        partition_slip_dir,
  input  logic        partition_sample_valid,
  input  logic        partition_sample_epoch,
  input  logic [11:0] partition_sample_i,
  input  logic [11:0] partition_sample_q,
  input  logic [6:0]  partition_sample_tag,
  input  logic [1:0]  partition_delay_state,
  input  logic [15:0] partition_delay_frac,
  input  logic [5:0]  partition_delay_move,
  input  logic        partition_delay_overflow,
  input  logic        partition_delay_underflow,
  input  logic [31:0] partition_reg_rdata,

  // top side
  input  logic        window_open,
  input  logic [1:0]  epoch_sync,
  input  logic        slip_go,
  input  logic        slip_ack,
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [3:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        slip_req,
  output logic        slip_dir,
  output logic        sample_valid,
  output logic        sample_epoch,
  output logic [11:0] sample_i,
  output logic [11:0] sample_q,
  output logic [6:0]  sample_tag,
  output logic [1:0]  delay_state,
  output logic [15:0] delay_frac,
  output logic [5:0]  delay_move,
  output logic        delay_overflow,
  output logic        delay_underflow,
  output logic [31:0] reg_rdata,
  output logic        reg_rdata_reset,
  output logic        reset_next
);

  logic reset_release_q;

  // core reset release, one register deep for every partition
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      reset_release_q <= 1'b0;
    end else begin
      reset_release_q <= 1'b1;
    end
  end

  // bypass the release register in test mode, so scan shift never toggles the partition reset
  assign partition_core_rst_n = test_mode ? reset_n : reset_release_q;

  // outputs to the partition
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      partition_rx_window <= 1'b0;
      partition_epoch_sync <= 2'b00;
      partition_slip_go <= 1'b0;
      partition_slip_ack <= 1'b0;
      partition_reg_valid <= 1'b0;
      partition_reg_write <= 1'b0;
      partition_reg_addr <= '0;
      partition_reg_wdata <= '0;
    end else begin
      partition_rx_window <= window_open;
      partition_epoch_sync <= epoch_sync;
      partition_slip_go <= slip_go;
      partition_slip_ack <= slip_ack;
      partition_reg_valid <= reg_valid;
      partition_reg_write <= reg_write;
      partition_reg_addr <= reg_addr;
      partition_reg_wdata <= reg_wdata;
    end
  end

  // inputs from the partition, free-running
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      slip_req <= 1'b0;
      slip_dir <= 1'b0;
      sample_valid <= 1'b0;
      sample_epoch <= 1'b0;
      sample_tag <= '0;
      delay_state <= '0;
      delay_move <= '0;
      delay_overflow <= 1'b0;
      delay_underflow <= 1'b0;
    end else begin
      slip_req <= partition_slip_req;
      slip_dir <= partition_slip_dir;
      sample_valid <= partition_sample_valid;
      sample_epoch <= partition_sample_epoch;
      sample_tag <= partition_sample_tag;
      delay_state <= partition_delay_state;
      delay_move <= partition_delay_move;
      delay_overflow <= partition_delay_overflow;
      delay_underflow <= partition_delay_underflow;
    end
  end

  // the partition's state as this register takes it on the next edge. a lane reset clears the
  // partition's outputs at once, so a sample or read data taken on the edge before may be half
  // cleared, while the state reads RESET here on every edge after the assertion.
  assign reset_next = partition_delay_state == 2'd0;

  // read data without a reset, so the core reset cannot clear it under a load that completes. the
  // flag tells read data that the lane reset may have cut apart.
  always_ff @(posedge clk) begin
    reg_rdata <= partition_reg_rdata;
    reg_rdata_reset <= reset_next;
  end

  // inputs from the partition, gated with the aligner
  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      sample_i <= '0;
      sample_q <= '0;
      delay_frac <= '0;
    end else begin
      sample_i <= partition_sample_i;
      sample_q <= partition_sample_q;
      delay_frac <= partition_delay_frac;
    end
  end

endmodule
