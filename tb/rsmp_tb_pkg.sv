package rsmp_tb_pkg;

  typedef enum int {OKAY, ERROR, TIMEOUT, ABORTED} ahb_result_t;

  // register map
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_EPOCH_LEN   = 12'h008;
  localparam logic [11:0] ADDR_EPOCH_LOAD  = 12'h00c;
  localparam logic [11:0] ADDR_STATUS      = 12'h010;
  localparam logic [11:0] ADDR_SKEW_LIMIT  = 12'h014;
  localparam logic [11:0] ADDR_SKEW_NOW    = 12'h018;
  localparam logic [11:0] ADDR_SKEW_MAX    = 12'h01c;
  localparam logic [11:0] ADDR_TIME        = 12'h020;
  localparam logic [11:0] ADDR_IRQ_MASK    = 12'h024;
  localparam logic [11:0] ADDR_COUNT_TIME  = 12'h030;
  localparam logic [11:0] ADDR_SYNC_TIME   = 12'h040;
  localparam logic [11:0] ADDR_NOROLL_TIME = 12'h044;
  localparam logic [11:0] ADDR_STROBE_TIME = 12'h048;
  localparam logic [11:0] ADDR_SLIPS       = 12'h050;
  localparam logic [11:0] ADDR_LANE        = 12'h100;

  localparam int LANE_LOOP       = 0;
  localparam int LANE_STATE      = 1;
  localparam int LANE_MU         = 2;
  localparam int LANE_OVERFLOWS  = 3;
  localparam int LANE_UNDERFLOWS = 4;
  localparam int LANE_PEAK       = 5;
  localparam int LANE_FREQ       = 6;

  localparam logic [31:0] ID_VALUE = 32'h5253_4d50;
  localparam logic [31:0] IRQ_MASK_RESET = 32'h0000_ffff;

  // CTRL fields
  localparam logic [31:0] CTRL_RESYNC_ARM = 32'h1;
  localparam logic [31:0] CTRL_IRQ_EN     = 32'h2;

  // STATUS fields
  localparam int STATUS_COUNT_FLAG      = 0;
  localparam int STATUS_OVERFLOW        = 4;
  localparam int STATUS_UNDERFLOW       = 8;
  localparam int STATUS_SYNC_GEN        = 12;
  localparam int STATUS_SYNC_NOROLL     = 13;
  localparam int STATUS_STROBE_MISMATCH = 14;
  localparam int STATUS_SKEW            = 15;
  localparam int STATUS_TRACKING        = 16;

  localparam int STATE_RESET   = 0;
  localparam int STATE_ACQUIRE = 1;
  localparam int STATE_TRACK   = 2;
  localparam int STATE_IDLE    = 3;

  localparam int ERROR_LIMIT = 100;

  int error_count = 0;

  function automatic logic [11:0] lane_address(input int lane, input int word);
    return ADDR_LANE + 12'(lane * 'h40) + 12'(word * 4);
  endfunction

  // One-bit changes that the bench model of the synchronizer took one edge late, by instance and time. Only
  // runs with that model fill them, so with the design's own synchronizer every latency is nominal.
  string  late_sync_paths [$];
  longint late_sync_ps [$];

  function automatic logic sync_late(input string ending, input longint from_ps, input longint to_ps);
    for (int n = late_sync_ps.size() - 1; n >= 0 && late_sync_ps[n] >= from_ps; n--)
      if (late_sync_ps[n] <= to_ps && late_sync_paths[n].len() >= ending.len()
          && late_sync_paths[n].substr(late_sync_paths[n].len() - ending.len(), late_sync_paths[n].len() - 1) == ending)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void report_error(input string message);
    error_count++;
    $display("[%0t] ERROR %s", $realtime, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL after %0d errors", error_count);
      $finish;
    end
  endfunction

endpackage
