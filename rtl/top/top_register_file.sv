module top_register_file (
  input  logic        clk,
  input  logic        reset_n,

  // access from the ahb crossing, word addresses
  input  logic        access_write,
  input  logic [9:0]  access_address,
  input  logic [17:0] access_wdata,
  output logic [31:0] read_data,

  // epoch generator
  input  logic [31:0] time_stamp,
  input  logic        resync,
  input  logic        sync_event,
  input  logic        noroll_event,
  input  logic        mismatch_event,
  output logic        resync_arm,
  output logic [11:0] epoch_len,
  output logic [11:0] epoch_load,

  // lanes
  input  logic [3:0]  count_event,
  input  logic [3:0]  tracking,
  input  logic [3:0]  delay_overflow,
  input  logic [3:0]  delay_underflow,
  input  logic [3:0]  grant,
  input  logic        grant_advance,
  input  logic [3:0]  lane_reset,
  input  logic [17:0] skew_now,

  output logic        irq_level
);

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CTRL = 10'h001;
  localparam logic [9:0] WORD_EPOCH_LEN = 10'h002;
  localparam logic [9:0] WORD_EPOCH_LOAD = 10'h003;
  localparam logic [9:0] WORD_STATUS = 10'h004;
  localparam logic [9:0] WORD_SKEW_LIMIT = 10'h005;
  localparam logic [9:0] WORD_SKEW_NOW = 10'h006;
  localparam logic [9:0] WORD_SKEW_MAX = 10'h007;
  localparam logic [9:0] WORD_TIME = 10'h008;
  localparam logic [9:0] WORD_IRQ_MASK = 10'h009;
  localparam logic [9:0] WORD_COUNT_TIME = 10'h00C;
  localparam logic [9:0] WORD_SYNC_TIME = 10'h010;
  localparam logic [9:0] WORD_NOROLL_TIME = 10'h011;
  localparam logic [9:0] WORD_STROBE_TIME = 10'h012;
  localparam logic [9:0] WORD_SLIPS = 10'h014;

  localparam logic [31:0] IDENTITY = 32'h5253_4D50;
  localparam logic [11:0] EPOCH_LEN_MINIMUM = 12'd511;

  logic              irq_enable_q;
  logic              lock_q;
  logic [15:0]       irq_mask_q;
  logic [15:0]       status_q;
  logic [17:0]       skew_limit_q;
  logic [17:0]       skew_max_q;
  logic [3:0][31:0]  count_time_q;
  logic [31:0]       sync_time_q;
  logic [31:0]       noroll_time_q;
  logic [31:0]       strobe_time_q;
  logic [3:0][15:0]  advance_slips_q;
  logic [3:0][15:0]  retard_slips_q;
  logic [15:0]       status_set;
  logic [15:0]       status_clear;

  // status flags, set wins over a clear in the same cycle
  assign status_set = {skew_now > skew_limit_q, mismatch_event, noroll_event, sync_event,
                       delay_underflow, delay_overflow, count_event};
  assign status_clear = access_write && access_address == WORD_STATUS ? access_wdata[15:0] : 16'd0;

  // control registers
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      resync_arm <= 1'b0;
      irq_enable_q <= 1'b0;
      lock_q <= 1'b0;
      epoch_len <= 12'd999;
      epoch_load <= 12'd0;
      skew_limit_q <= '1;
      irq_mask_q <= '1;
    end else begin
      if (access_write && access_address == WORD_CTRL) begin
        resync_arm <= access_wdata[0];
        irq_enable_q <= access_wdata[1];
      end else if (resync) begin
        resync_arm <= 1'b0;
      end
      if (access_write && access_address == WORD_CTRL && access_wdata[2]) begin
        lock_q <= 1'b1;
      end
      if (access_write && access_address == WORD_EPOCH_LEN && !lock_q) begin
        epoch_len <= access_wdata[11:0] < EPOCH_LEN_MINIMUM ? EPOCH_LEN_MINIMUM : access_wdata[11:0];
      end
      if (access_write && access_address == WORD_EPOCH_LOAD && !lock_q) begin
        epoch_load <= access_wdata[11:0];
      end
      if (access_write && access_address == WORD_SKEW_LIMIT && !lock_q) begin
        skew_limit_q <= access_wdata[17:0];
      end
      if (access_write && access_address == WORD_IRQ_MASK) begin
        irq_mask_q <= access_wdata[15:0];
      end
    end
  end

  // status, time stamps and counters
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      status_q <= '0;
      skew_max_q <= '0;
      count_time_q <= '0;
      sync_time_q <= '0;
      noroll_time_q <= '0;
      strobe_time_q <= '0;
      advance_slips_q <= '0;
      retard_slips_q <= '0;
      irq_level <= 1'b0;
    end else begin
      status_q <= (status_q & ~status_clear) | status_set;
      if (access_write && access_address == WORD_SKEW_MAX) begin
        skew_max_q <= '0;
      end else if (skew_now > skew_max_q) begin
        skew_max_q <= skew_now;
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (count_event[lane] && (!status_q[lane] || status_clear[lane])) begin
          count_time_q[lane] <= time_stamp;
        end
        // a grant taken from a request in the cycle of the lane's reset may carry a half-cleared
        // direction, and the lane in reset applies none
        if (grant[lane] && grant_advance && !lane_reset[lane]) begin
          advance_slips_q[lane] <= advance_slips_q[lane] + 16'd1;
        end
        if (grant[lane] && !grant_advance && !lane_reset[lane]) begin
          retard_slips_q[lane] <= retard_slips_q[lane] + 16'd1;
        end
      end
      if (sync_event) begin
        sync_time_q <= time_stamp;
      end
      if (noroll_event) begin
        noroll_time_q <= time_stamp;
      end
      if (mismatch_event) begin
        strobe_time_q <= time_stamp;
      end
      irq_level <= irq_enable_q && (status_q & irq_mask_q) != '0;
    end
  end

  // read multiplexer
  always_comb begin
    read_data = '0;
    case (access_address)
      WORD_ID: read_data = IDENTITY;
      WORD_CTRL: read_data = {29'd0, lock_q, irq_enable_q, resync_arm};
      WORD_EPOCH_LEN: read_data = {20'd0, epoch_len};
      WORD_EPOCH_LOAD: read_data = {20'd0, epoch_load};
      WORD_STATUS: read_data = {12'd0, tracking, status_q};
      WORD_SKEW_LIMIT: read_data = {14'd0, skew_limit_q};
      WORD_SKEW_NOW: read_data = {14'd0, skew_now};
      WORD_SKEW_MAX: read_data = {14'd0, skew_max_q};
      WORD_TIME: read_data = time_stamp;
      WORD_IRQ_MASK: read_data = {16'd0, irq_mask_q};
      WORD_COUNT_TIME: read_data = count_time_q[0];
      WORD_COUNT_TIME + 10'd1: read_data = count_time_q[1];
      WORD_COUNT_TIME + 10'd2: read_data = count_time_q[2];
      WORD_COUNT_TIME + 10'd3: read_data = count_time_q[3];
      WORD_SYNC_TIME: read_data = sync_time_q;
      WORD_NOROLL_TIME: read_data = noroll_time_q;
      WORD_STROBE_TIME: read_data = strobe_time_q;
      WORD_SLIPS: read_data = {retard_slips_q[0], advance_slips_q[0]};
      WORD_SLIPS + 10'd1: read_data = {retard_slips_q[1], advance_slips_q[1]};
      WORD_SLIPS + 10'd2: read_data = {retard_slips_q[2], advance_slips_q[2]};
      WORD_SLIPS + 10'd3: read_data = {retard_slips_q[3], advance_slips_q[3]};
      default: read_data = '0;
    endcase
  end

endmodule
