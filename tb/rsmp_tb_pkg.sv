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
  localparam logic [31:0] CTRL_LOCK       = 32'h4;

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

  // the specification's periods, for a run that names none
  localparam int SPEC_CORE_PERIOD_PS = 7500;
  localparam int SPEC_HCLK_PERIOD_PS = 20000;

  // a period plusarg given in ns, to the nearest ps
  function automatic int period_plusarg(input string name, input int fallback_ps);
    real period_ns;
    if ($value$plusargs({name, "=%f"}, period_ns))
      return int'(period_ns * 1000.0);
    return fallback_ps;
  endfunction

  function automatic longint gcd(input longint a, input longint b);
    longint rest;
    while (b != 0) begin
      rest = a % b;
      a = b;
      b = rest;
    end
    return a;
  endfunction

  function automatic longint lcm(input longint a, input longint b);
    return a / gcd(a, b) * b;
  endfunction

  // Edges that come step_ps apart, the first offset_ps after an edge of a clock of period_ps: the number of
  // steps to the first of them that lies at least clearance_ps from every edge of that clock, or -1 where
  // none does. The offsets repeat within period_ps steps, so the search ends at any ratio of the periods.
  function automatic int clear_edge_steps(input longint offset_ps, input longint step_ps, input longint period_ps,
                                          input longint clearance_ps);
    longint offset;
    longint step;
    if (period_ps <= 0 || clearance_ps < 0 || 2 * clearance_ps > period_ps)
      return -1;
    offset = (offset_ps % period_ps + period_ps) % period_ps;
    step = (step_ps % period_ps + period_ps) % period_ps;
    for (int k = 0; k < period_ps; k++) begin
      if (offset >= clearance_ps && offset <= period_ps - clearance_ps)
        return k;
      offset = (offset + step) % period_ps;
    end
    return -1;
  endfunction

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
