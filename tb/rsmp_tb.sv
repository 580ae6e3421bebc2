module rsmp_tb;
  import rsmp_tb_pkg::*;

  localparam int PARAM_DEPTH = 4096;
  localparam int SUMMARY_DEPTH = 1024;

  localparam int EVENT_RESET = 1;
  localparam int EVENT_WINDOW = 2;
  localparam int EVENT_STROBE = 3;
  localparam int EVENT_AHB_WRITE = 4;
  localparam int EVENT_LANE_VALID = 5;
  localparam int EVENT_LANE_CLOCK = 6;

  localparam int RESET_CORE = 0;
  localparam int RESET_AHB = 1;
  localparam int RESET_LANE0 = 2;

  // out_valid must be low this many core cycles after the window pin falls or a reset is asserted
  localparam int FALL_CYCLES = 8;

  localparam int WATCHDOG_CYCLES = 4000;

  localparam int CORE_RESET_MIN = 16;
  localparam int LANE_RESET_MIN = 8;
  localparam int AHB_RESET_MIN = 4;

  localparam int EPOCH_LEN_MINIMUM = 511;

  // clocks, resets and stimulus
  logic       core_clk;
  logic       hclk;
  logic [3:0] lane_clk;
  logic       core_clock_on;
  logic       hclk_on;
  logic [3:0] lane_clock_on;
  int         core_period_ps;
  int         core_first_ps;
  int         hclk_period_ps;
  int         hclk_first_ps;
  int         lane_period_ps [4];
  int         lane_nominal_ps [4];
  int         lane_first_ps [4];

  logic       core_rst_n;
  logic       hresetn;
  logic [3:0] lane_rst_n;
  logic       rx_window;
  logic       epoch_strobe;
  logic [3:0] lane_started;
  logic [3:0] lane_enabled;
  logic [3:0] lane_sending;
  logic [3:0] lane_dropping;

  logic        lane_valid [4];
  logic [11:0] lane_i [4];
  logic [11:0] lane_q [4];
  logic        lane_marker [4];

  // dut ports
  logic        out_valid;
  logic [95:0] out_data;
  logic        out_epoch;
  logic        hsel;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [11:0] haddr;
  logic [31:0] hwdata;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;
  logic [19:0] scan_out;

  // case and run
  logic [31:0] params [PARAM_DEPTH];
  logic [31:0] summary [SUMMARY_DEPTH];
  logic        case_scaled;
  int          case_core_ps;
  string       test;
  string       case_name;
  string       folder;
  logic        has_expect;
  int          run_cycles;
  int          epoch_length;
  logic        events_locked;
  longint      core_cycle;
  logic        window_arm;
  logic        window_close;
  logic        run_over;
  logic        core_released;
  logic        ahb_released;
  logic        ahb_lock;
  logic        own_resets;
  logic        irq_enabled;
  logic        start_test_mode;
  int          irq_quiet;
  logic [15:0] irq_mask;
  logic        irq_mask_known;
  logic        irq_write_open;
  int          irq_settle;
  logic        irq_seen_high;
  logic        irq_due;
  int          irq_due_wait;
  logic [15:0] irq_flags_checked;
  int          window_low_cycles;
  int          core_reset_cycles;
  int          lane_reset_cycles [4];
  longint      case_start_ps;

  initial begin
    core_clock_on = 1'b0;
    hclk_on = 1'b0;
    lane_clock_on = '0;
    core_period_ps = SPEC_CORE_PERIOD_PS;
    core_first_ps = 0;
    hclk_period_ps = SPEC_HCLK_PERIOD_PS;
    hclk_first_ps = 0;
    case_scaled = 1'b0;
    case_core_ps = SPEC_CORE_PERIOD_PS;
    for (int k = 0; k < 4; k++) begin
      lane_period_ps[k] = SPEC_CORE_PERIOD_PS;
      lane_first_ps[k] = 0;
      lane_reset_cycles[k] = 0;
    end
    // resets start high and fall with the case's first events, so that a random start state sees an edge
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    lane_rst_n = '1;
    rx_window = 1'b0;
    epoch_strobe = 1'b0;
    lane_started = '0;
    lane_enabled = '1;
    lane_dropping = '0;
    has_expect = 1'b0;
    run_cycles = 0;
    epoch_length = 1000;
    events_locked = 1'b0;
    core_cycle = -1;
    window_arm = 1'b0;
    window_close = 1'b0;
    ahb_lock = 1'b0;
    own_resets = 1'b0;
    core_released = 1'b0;
    ahb_released = 1'b0;
    irq_enabled = 1'b0;
    irq_quiet = 0;
    irq_mask = IRQ_MASK_RESET[15:0];
    irq_mask_known = 1'b0;
    irq_write_open = 1'b0;
    irq_settle = -1;
    irq_seen_high = 1'b0;
    irq_due = 1'b0;
    irq_due_wait = 0;
    irq_flags_checked = '0;
    window_low_cycles = 0;
    core_reset_cycles = 0;
    case_start_ps = 0;
  end

  // test_mode passes every port reset straight to the reset nets for the first nanosecond, before any
  // clock edge. The nets then fall with the ports, because a random start state can leave a reset
  // synchronizer or release register low without a falling edge, and the gated read side would see no
  // reset at all. Registers without a reset keep their random start values.
  initial begin
    start_test_mode = 1'b1;
    #1ns;
    if (core_rst_n !== 1'b0 || hresetn !== 1'b0 || lane_rst_n !== 4'h0)
      report_error("the resets are not all asserted when test_mode falls");
    if (core_cycle >= 0)
      report_error("a core clock edge came before test_mode fell");
    start_test_mode = 1'b0;
  end

  assign lane_sending = lane_started & lane_enabled;

  rsmp_clock u_core_clock (
    .enable        (core_clock_on),
    .period_ps     (core_period_ps),
    .first_edge_ps (core_first_ps),
    .clk           (core_clk)
  );

  rsmp_clock u_hclk_clock (
    .enable        (hclk_on),
    .period_ps     (hclk_period_ps),
    .first_edge_ps (hclk_first_ps),
    .clk           (hclk)
  );

  for (genvar k = 0; k < 4; k++) begin : g_lane
    rsmp_clock u_clock (
      .enable        (lane_clock_on[k]),
      .period_ps     (lane_period_ps[k]),
      .first_edge_ps (lane_first_ps[k]),
      .clk           (lane_clk[k])
    );

    rsmp_lane_source u_source (
      .lane_clk    (lane_clk[k]),
      .sending     (lane_sending[k]),
      .dropping    (lane_dropping[k]),
      .lane_valid  (lane_valid[k]),
      .lane_i      (lane_i[k]),
      .lane_q      (lane_q[k]),
      .lane_marker (lane_marker[k])
    );
  end

  rsmp_ahb_master u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .haddr     (haddr),
    .hwdata    (hwdata),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp)
  );

  rsmp_out_monitor u_monitor (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .out_epoch    (out_epoch),
    .epoch_length (epoch_length),
    .window_arm   (window_arm),
    .window_close (window_close),
    .run_over     (run_over)
  );

  rsmp_top dut (
    .lane0_clk    (lane_clk[0]),
    .lane1_clk    (lane_clk[1]),
    .lane2_clk    (lane_clk[2]),
    .lane3_clk    (lane_clk[3]),
    .lane0_rst_n  (lane_rst_n[0]),
    .lane1_rst_n  (lane_rst_n[1]),
    .lane2_rst_n  (lane_rst_n[2]),
    .lane3_rst_n  (lane_rst_n[3]),
    .lane0_valid  (lane_valid[0]),
    .lane1_valid  (lane_valid[1]),
    .lane2_valid  (lane_valid[2]),
    .lane3_valid  (lane_valid[3]),
    .lane0_i      (lane_i[0]),
    .lane1_i      (lane_i[1]),
    .lane2_i      (lane_i[2]),
    .lane3_i      (lane_i[3]),
    .lane0_q      (lane_q[0]),
    .lane1_q      (lane_q[1]),
    .lane2_q      (lane_q[2]),
    .lane3_q      (lane_q[3]),
    .lane0_marker (lane_marker[0]),
    .lane1_marker (lane_marker[1]),
    .lane2_marker (lane_marker[2]),
    .lane3_marker (lane_marker[3]),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .out_epoch    (out_epoch),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .epoch_strobe (epoch_strobe),
    .rx_window    (rx_window),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .haddr        (haddr),
    .hwdata       (hwdata),
    .hready       (hreadyout),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .irq          (irq),
    .scan_en      (1'b0),
    .test_mode    (start_test_mode),
    .scan_in      (20'h0),
    .scan_out     (scan_out)
  );

  always @(posedge core_clk)
    core_cycle++;

  assign run_over = core_cycle >= longint'(run_cycles);

  // time and cycles

  function automatic longint now_ps();
    return longint'($realtime / 1ps);
  endfunction

  task automatic wait_until_ps(input longint time_ps);
    longint now;
    now = now_ps();
    if (time_ps > now)
      #((time_ps - now) * 1ps);
  endtask

  task automatic wait_core_edge(input longint edge_index);
    while (core_cycle < edge_index)
      @(posedge core_clk);
  endtask

  task automatic wait_core_cycles(input int cycles);
    repeat (cycles)
      @(posedge core_clk);
  endtask

  task automatic wait_hclk_cycles(input int cycles);
    repeat (cycles)
      @(posedge hclk);
  endtask

  // the core half answers some cycles after both resets are released
  task automatic wait_ready();
    wait (core_released && ahb_released && core_rst_n === 1'b1 && hresetn === 1'b1);
    wait_hclk_cycles(8);
  endtask

  // register access, one transfer at a time

  task automatic ahb_take();
    while (ahb_lock)
      @(posedge hclk);
    ahb_lock = 1'b1;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic high_before;
    ahb_take();
    high_before = irq_seen_high;
    u_ahb.read(address, data);
    if (address == ADDR_STATUS)
      irq_status_read(data, high_before);
    ahb_lock = 1'b0;
  endtask

  // IRQ_EN counts as set from the start of a write that sets it, because the write takes effect before it ends
  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    ahb_take();
    irq_write_start(address);
    if (address == ADDR_CTRL && data[1])
      irq_enabled = 1'b1;
    u_ahb.write(address, data);
    if (address == ADDR_CTRL)
      irq_enabled = data[1];
    irq_write_end(address, data, OKAY);
    ahb_lock = 1'b0;
  endtask

  task automatic reg_access(input logic write, input logic [11:0] address, input logic [2:0] size,
                            input logic [31:0] wdata, output logic [31:0] rdata, output ahb_result_t result,
                            input logic at_once = 1'b0);
    logic high_before;
    logic enabled_before;
    ahb_take();
    high_before = irq_seen_high;
    enabled_before = irq_enabled;
    if (write)
      irq_write_start(address);
    if (write && address == ADDR_CTRL && wdata[1])
      irq_enabled = 1'b1;
    u_ahb.access(write, address, size, wdata, rdata, result, at_once);
    if (write && address == ADDR_CTRL)
      irq_enabled = result == OKAY && size == 3'd2 ? wdata[1] : enabled_before;
    if (write)
      irq_write_end(address, wdata, size == 3'd2 ? result : ERROR);
    else if (result == OKAY && address == ADDR_STATUS && size == 3'd2)
      irq_status_read(rdata, high_before);
    ahb_lock = 1'b0;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                                 input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask))
      report_error($sformatf("%s: 0x%03h reads %h, expected %h under mask %h", what, address, data, value, mask));
  endtask

  task automatic read_slips(output int total, output int advance [4], output int retard [4]);
    logic [31:0] data;
    total = 0;
    for (int k = 0; k < 4; k++) begin
      reg_read(ADDR_SLIPS + 12'(4 * k), data);
      advance[k] = int'(data[15:0]);
      retard[k] = int'(data[31:16]);
      total += advance[k] + retard[k];
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(ADDR_STATUS, status);
    $display("[%0t] STATUS %h", $realtime, status);
  endtask

  // case files

  function automatic int param(input int index);
    return int'(params[index]);
  endfunction

  function automatic int summary_word(input int index);
    return int'(summary[index]);
  endfunction

  function automatic int centre_lag();
    return param(3) / 2;
  endfunction

  // tests that compare no vector take only the stimulus of their case
  function automatic logic stimulus_only(input string name);
    case (name)
      "ahb", "crossing", "xcheck", "irqmask", "lock": return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  // A case taken as stimulus alone runs at the periods of the plusargs, so its times after its first core
  // edge are scaled with the core period, and each event stays in its core cycle.
  function automatic longint case_time_ps(input longint time_ps);
    longint pivot_ps;
    pivot_ps = longint'(param(5));
    if (!case_scaled || time_ps <= pivot_ps)
      return time_ps;
    return pivot_ps + ((time_ps - pivot_ps) * core_period_ps + case_core_ps / 2) / case_core_ps;
  endfunction

  task automatic load_case(input string name);
    real period_ns;
    string case_root;
    string path;
    int shift_ps;
    int given_ps;

    // a patched copy of the repository names its own case folder
    case_root = "tests/cases/";
    void'($value$plusargs("case_root=%s", case_root));
    folder = {case_root, name};
    for (int i = 0; i < PARAM_DEPTH; i++)
      params[i] = '0;
    $readmemh({folder, "/params.hex"}, params);
    if (param(0) != 1 || param(1) < 32 || param(1) != 32 + 4 * param(9))
      report_error($sformatf("%s/params.hex is not a version 1 parameter file", folder));

    run_cycles = param(2);
    core_period_ps = param(4);
    core_first_ps = param(5);
    hclk_period_ps = param(6);
    hclk_first_ps = param(7);
    rx_window = params[8][0];
    for (int k = 0; k < 4; k++) begin
      lane_period_ps[k] = param(16 + 4 * k);
      lane_first_ps[k] = param(17 + 4 * k);
    end

    // other clock phases, as delays of the first edges
    if ($value$plusargs("core_phase_ps=%d", shift_ps))
      core_first_ps += shift_ps;
    if ($value$plusargs("hclk_phase_ps=%d", shift_ps))
      hclk_first_ps += shift_ps;
    for (int k = 0; k < 4; k++)
      if ($value$plusargs($sformatf("lane%0d_phase_ps=%%d", k), shift_ps))
        lane_first_ps[k] += shift_ps;

    // A compared case runs at its own periods, which the plusargs must match. A case taken as stimulus runs
    // at the plusargs' core and hclk periods, with each lane's period scaled from the case's core period.
    case_core_ps = core_period_ps;
    case_scaled = 1'b0;
    if (stimulus_only(test)) begin
      core_period_ps = period_plusarg("period_ns", core_period_ps);
      hclk_period_ps = period_plusarg("hclk_period_ns", hclk_period_ps);
      case_scaled = core_period_ps != case_core_ps;
    end else begin
      if ($value$plusargs("period_ns=%f", period_ns)) begin
        if (period_ns * 1000.0 > core_period_ps * 1.01 || period_ns * 1000.0 < core_period_ps * 0.99)
          report_error($sformatf("core period %0.3f ns differs from the case's %0d ps", period_ns, core_period_ps));
        core_period_ps = int'(period_ns * 1000.0);
      end
      given_ps = period_plusarg("hclk_period_ns", hclk_period_ps);
      if (given_ps != hclk_period_ps)
        report_error($sformatf("hclk period %0d ps differs from the case's %0d ps", given_ps, hclk_period_ps));
    end
    for (int k = 0; k < 4; k++) begin
      if (case_scaled)
        lane_period_ps[k] = int'((longint'(lane_period_ps[k]) * core_period_ps + case_core_ps / 2) / case_core_ps);
      lane_nominal_ps[k] = lane_period_ps[k];
    end

    path = {folder, "/lane0.hex"};
    g_lane[0].u_source.load(path, param(19));
    path = {folder, "/lane1.hex"};
    g_lane[1].u_source.load(path, param(23));
    path = {folder, "/lane2.hex"};
    g_lane[2].u_source.load(path, param(27));
    path = {folder, "/lane3.hex"};
    g_lane[3].u_source.load(path, param(31));

    for (int i = 0; i < SUMMARY_DEPTH; i++)
      summary[i] = '0;
    $readmemh({folder, "/summary.hex"}, summary);
    has_expect = summary_word(0) == 1;
    if (has_expect)
      u_monitor.load(folder);
    else
      report_error($sformatf("%s/summary.hex is not a version 1 summary", folder));

    $display("case %s: %0d core cycles, core %0d ps, lanes %0d %0d %0d %0d ps, %0d events, model %s",
             name, run_cycles, core_period_ps, lane_period_ps[0], lane_period_ps[1], lane_period_ps[2],
             lane_period_ps[3], param(9), has_expect ? "yes" : "no");
    $display("first edges: core %0d ps, hclk %0d ps, lanes %0d %0d %0d %0d ps", core_first_ps, hclk_first_ps,
             lane_first_ps[0], lane_first_ps[1], lane_first_ps[2], lane_first_ps[3]);
    if (case_scaled)
      $display("case %s taken as stimulus at core %0d ps and hclk %0d ps, its core period %0d ps", name,
               core_period_ps, hclk_period_ps, case_core_ps);
  endtask

  // events of the case

  task automatic set_reset(input int which, input logic level);
    case (which)
      RESET_CORE: begin
        core_rst_n = level;
        if (!level) begin
          epoch_length = 1000;
          events_locked = 1'b0;
        end
      end
      RESET_AHB: hresetn = level;
      default: lane_rst_n[which - RESET_LANE0] = level;
    endcase
  endtask

  task automatic strobe_pulse();
    epoch_strobe = 1'b1;
    #(core_period_ps * 1ps);
    epoch_strobe = 1'b0;
  endtask

  // the epoch length that the monitor checks follows the register's rules
  task automatic event_write(input logic [11:0] address, input logic [31:0] data);
    reg_write(address, data);
    if (address == ADDR_EPOCH_LEN && !events_locked)
      epoch_length = (int'(data[11:0]) < EPOCH_LEN_MINIMUM ? EPOCH_LEN_MINIMUM : int'(data[11:0])) + 1;
    if (address == ADDR_CTRL && data[2])
      events_locked = 1'b1;
  endtask

  task automatic play_events(input longint until_ps);
    int base;
    longint time_ps;
    int kind;
    int first;
    int second;

    base = param(10);
    for (int e = 0; e < param(9); e++) begin
      time_ps = case_start_ps + case_time_ps(longint'(params[base + 4 * e]));
      kind = param(base + 4 * e + 1);
      first = param(base + 4 * e + 2);
      second = param(base + 4 * e + 3);
      if (time_ps > until_ps)
        return;
      wait_until_ps(time_ps);
      case (kind)
        EVENT_RESET:
          if (!own_resets)
            set_reset(first, second[0]);
        EVENT_WINDOW: rx_window = first[0];
        EVENT_STROBE:
          fork
            strobe_pulse();
          join_none
        // copy the event's fields, because the loop reads the next event before the write starts
        EVENT_AHB_WRITE:
          fork
            automatic logic [11:0] address = first[11:0];
            automatic logic [31:0] data = second;
            event_write(address, data);
          join_none
        EVENT_LANE_VALID: lane_enabled[first] = second[0];
        EVENT_LANE_CLOCK: lane_clock_on[first] = second[0];
        default: report_error($sformatf("unknown event kind %0d", kind));
      endcase
    end
  endtask

  task automatic start_lanes();
    for (int k = 0; k < 4; k++)
      fork
        automatic int lane = k;
        begin
          wait_until_ps(case_start_ps + case_time_ps(longint'(params[18 + 4 * lane])));
          lane_started[lane] = 1'b1;
        end
      join_none
  endtask

  // a stopped clock starts with a rising edge when enabled, so the clocks of a later case start at their
  // first edges
  task automatic start_clock(input int which, input longint first_ps);
    wait_until_ps(first_ps);
    case (which)
      0: core_clock_on = 1'b1;
      1: hclk_on = 1'b1;
      default: lane_clock_on[which - 2] = 1'b1;
    endcase
  endtask

  task automatic start_case(input longint until_ps);
    if (case_start_ps == 0) begin
      core_clock_on = 1'b1;
      hclk_on = 1'b1;
      lane_clock_on = '1;
    end else begin
      fork
        start_clock(0, case_start_ps + core_first_ps);
        start_clock(1, case_start_ps + hclk_first_ps);
        start_clock(2, case_start_ps + lane_first_ps[0]);
        start_clock(3, case_start_ps + lane_first_ps[1]);
        start_clock(4, case_start_ps + lane_first_ps[2]);
        start_clock(5, case_start_ps + lane_first_ps[3]);
      join_none
    end
    start_lanes();
    fork
      play_events(until_ps);
    join_none
  endtask

  function automatic longint core_edge_ps(input longint edge_index);
    return case_start_ps + longint'(core_first_ps) + edge_index * longint'(core_period_ps);
  endfunction

  // time of the n-th window event of the case with the given level, or -1
  function automatic longint window_event_ps(input int level, input int n);
    int base;
    int seen;
    base = param(10);
    seen = 0;
    for (int e = 0; e < param(9); e++)
      if (param(base + 4 * e + 1) == EVENT_WINDOW && param(base + 4 * e + 2) == level) begin
        if (seen == n)
          return case_start_ps + case_time_ps(longint'(params[base + 4 * e]));
        seen++;
      end
    return -1;
  endfunction

  // time of the n-th reset event of the case for the given reset and level, or -1
  function automatic longint reset_event_ps(input int which, input int level, input int n);
    int base;
    int seen;
    base = param(10);
    seen = 0;
    for (int e = 0; e < param(9); e++)
      if (param(base + 4 * e + 1) == EVENT_RESET && param(base + 4 * e + 2) == which
          && param(base + 4 * e + 3) == level) begin
        if (seen == n)
          return case_start_ps + case_time_ps(longint'(params[base + 4 * e]));
        seen++;
      end
    return -1;
  endfunction

  // checks in every run

  // The core and hclk periods driven, between the first two rising edges of each, must be those that
  // +period_ns and +hclk_period_ns give.
  task automatic measure_period(input string clock, input string plusarg);
    longint first_ps;
    int measured_ps;
    int given_ps;
    if (clock == "core")
      @(posedge core_clk);
    else
      @(posedge hclk);
    first_ps = now_ps();
    if (clock == "core")
      @(posedge core_clk);
    else
      @(posedge hclk);
    measured_ps = int'(now_ps() - first_ps);
    given_ps = period_plusarg(plusarg, -1);
    $display("%s period %0d ps as driven, +%s %0s", clock, measured_ps, plusarg,
             given_ps < 0 ? "not given" : $sformatf("%0d ps", given_ps));
    if (given_ps >= 0 && measured_ps != given_ps)
      report_error($sformatf("%s period %0d ps as driven, +%s gives %0d ps", clock, measured_ps, plusarg, given_ps));
  endtask

  initial
    fork
      measure_period("core", "period_ns");
      measure_period("hclk", "hclk_period_ns");
    join_none

  always @(posedge core_clk) begin
    window_low_cycles = rx_window ? 0 : window_low_cycles + 1;
    core_reset_cycles = core_rst_n ? 0 : core_reset_cycles + 1;
    for (int k = 0; k < 4; k++)
      lane_reset_cycles[k] = lane_rst_n[k] ? 0 : lane_reset_cycles[k] + 1;
    if (out_valid === 1'b1) begin
      if (window_low_cycles > FALL_CYCLES)
        report_error($sformatf("out_valid high %0d cycles after rx_window fell", window_low_cycles));
      if (core_reset_cycles > 1)
        report_error("out_valid high in the core reset");
      for (int k = 0; k < 4; k++)
        if (lane_reset_cycles[k] > FALL_CYCLES)
          report_error($sformatf("out_valid high %0d cycles into the reset of lane %0d", lane_reset_cycles[k], k));
    end
  end

  // The aligner's gate enable follows rx_window through the top's synchronizer and its own register, so the
  // gated slices take their last sample in the fourth cycle of a low window, or the fifth when the
  // synchronizer takes the fall late.
  localparam int GATED_CYCLES = 4;

  logic [95:0] out_data_last;
  logic        out_epoch_last;
  longint      window_fall_ps = 0;
  int          gated_cycles = GATED_CYCLES;

  always @(negedge rx_window)
    window_fall_ps = now_ps();

  always @(posedge core_clk) begin
    if (window_low_cycles == GATED_CYCLES)
      gated_cycles = GATED_CYCLES + int'(sync_late("dut.u_window.u_window_sync", window_fall_ps,
                                                   window_fall_ps + core_period_ps));
    if (window_low_cycles > gated_cycles && core_rst_n === 1'b1
        && (out_data !== out_data_last || out_epoch !== out_epoch_last))
      report_error($sformatf("out_data changed %0d cycles after rx_window fell", window_low_cycles));
    out_data_last = out_data;
    out_epoch_last = out_epoch;
  end

  // Samples in flight when the window closes leave after it opens again, so after a closure that cut a
  // stretch each lane's slice of out_data moves through them. A read side clocked through the closure
  // would have flushed them.
  localparam int FLIGHT_CYCLES = 24;
  localparam int FLIGHT_CHANGES = 8;

  logic        cut_stretch = 1'b0;
  int          reopen_cycles;
  int          slice_changes [4];
  logic [95:0] flight_last;

  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1 || lane_rst_n !== 4'hf) begin
      cut_stretch = 1'b0;
    end else if (!rx_window) begin
      if (window_low_cycles == 1 && out_valid === 1'b1)
        cut_stretch = 1'b1;
      reopen_cycles = 0;
      slice_changes = '{default: 0};
    end else if (cut_stretch) begin
      reopen_cycles++;
      for (int k = 0; k < 4; k++)
        if (out_data[24 * k +: 24] !== flight_last[24 * k +: 24])
          slice_changes[k]++;
      if (reopen_cycles == FLIGHT_CYCLES) begin
        for (int k = 0; k < 4; k++)
          if (slice_changes[k] < FLIGHT_CHANGES)
            report_error($sformatf("lane %0d slice of out_data changed %0d times in %0d cycles after the window opened",
                                   k, slice_changes[k], FLIGHT_CYCLES));
        cut_stretch = 1'b0;
      end
    end
    flight_last = out_data;
  end

  always @(posedge hclk) begin
    irq_quiet = irq_enabled ? 0 : irq_quiet + 1;
    if (hresetn === 1'b1 && irq_quiet > 10 && irq !== 1'b0)
      report_error("irq high or unknown with CTRL.IRQ_EN clear");
  end

  always @(negedge core_rst_n)
    irq_enabled = 1'b0;

  // The bench knows the IRQ_MASK it wrote and the flags of each STATUS read. Flags stay set until they are
  // written, so irq seen high since the last write of CTRL, IRQ_MASK or STATUS means that the next STATUS read
  // shows a flag under the mask. A flag read under the mask with IRQ_EN set holds irq high until such a write.
  // irq follows a write within one core cycle and three hclk edges of the write's end, and is sampled here
  // before the update of the edge, so it is judged from the fourth edge.
  localparam int IRQ_SETTLE_EDGES = 4;

  function automatic logic irq_register(input logic [11:0] address);
    return address == ADDR_CTRL || address == ADDR_IRQ_MASK || address == ADDR_STATUS;
  endfunction

  function automatic void irq_write_start(input logic [11:0] address);
    if (irq_register(address)) begin
      irq_due = 1'b0;
      irq_settle = -1;
      irq_seen_high = 1'b0;
      irq_write_open = 1'b1;
    end
  endfunction

  // an access that ends with ERROR has no effect, and one cut by hresetn may or may not have taken effect
  function automatic void irq_write_end(input logic [11:0] address, input logic [31:0] data,
                                        input ahb_result_t result);
    if (!irq_register(address))
      return;
    irq_write_open = 1'b0;
    if (address == ADDR_IRQ_MASK && result == OKAY) begin
      irq_mask = data[15:0];
      irq_mask_known = 1'b1;
    end else if (address == ADDR_IRQ_MASK && result != ERROR) begin
      irq_mask_known = 1'b0;
    end
    if (core_rst_n === 1'b1 && hresetn === 1'b1)
      irq_settle = IRQ_SETTLE_EDGES;
  endfunction

  function automatic void irq_status_read(input logic [31:0] status, input logic high_before);
    if (!irq_mask_known || irq_settle != 0)
      return;
    if ((status[15:0] & irq_mask) == 16'h0 && high_before)
      report_error($sformatf("irq was high with STATUS flags %h and IRQ_MASK %h", status[15:0], irq_mask));
    if (irq_enabled && (status[15:0] & irq_mask) != 16'h0 && !irq_due) begin
      irq_due = 1'b1;
      irq_due_wait = IRQ_SETTLE_EDGES;
    end
  endfunction

  always @(posedge hclk) begin
    if (irq_settle > 0) begin
      irq_settle--;
      irq_seen_high = 1'b0;
    end else if (irq_settle == 0 && irq === 1'b1) begin
      irq_seen_high = 1'b1;
    end
    if (irq_due && irq_due_wait > 0)
      irq_due_wait--;
    else if (irq_due && irq !== 1'b1) begin
      report_error($sformatf("irq low with an unmasked STATUS flag read, IRQ_MASK %h and CTRL.IRQ_EN set", irq_mask));
      irq_due = 1'b0;
    end
  end

  // the core reset clears IRQ_MASK to its reset value, hresetn leaves it
  always @(negedge core_rst_n) begin
    irq_mask = IRQ_MASK_RESET[15:0];
    irq_mask_known = 1'b1;
  end

  always @(negedge core_rst_n or negedge hresetn) begin
    irq_due = 1'b0;
    irq_settle = -1;
    irq_seen_high = 1'b0;
  end

  always @(posedge core_rst_n or posedge hresetn)
    if ($realtime > 0 && core_rst_n === 1'b1 && hresetn === 1'b1 && !irq_write_open)
      irq_settle = IRQ_SETTLE_EDGES;

  // edges at time 0 come from the initial values
  always @(posedge core_rst_n)
    if ($realtime > 0)
      core_released = 1'b1;

  always @(posedge hresetn)
    if ($realtime > 0)
      ahb_released = 1'b1;

  // The slave's bus outputs are registered and hrdata is loaded only where a transfer's wait states end, so it
  // must hold while hreadyout is low and between transfers. Sampled on the falling edge, after the update.
  logic [31:0] hrdata_last;
  logic        hreadyout_last;
  logic        hrdata_reset = 1'b1;

  always @(negedge hresetn)
    hrdata_reset = 1'b1;

  always @(negedge hclk) begin
    if (ahb_released && hresetn === 1'b1 && !hrdata_reset && hrdata !== hrdata_last
        && !(hreadyout === 1'b1 && hreadyout_last === 1'b0))
      report_error($sformatf("hrdata changed from %h to %h with hreadyout %b after %b", hrdata_last, hrdata,
                             hreadyout, hreadyout_last));
    hrdata_last = hrdata;
    hreadyout_last = hreadyout;
    hrdata_reset = hresetn !== 1'b1;
  end

  // tests

  function automatic string default_case(input string name);
    case (name)
      "marker", "contention", "window", "rollover", "resync", "fifo", "offsets", "resets", "settle",
      "epoch_minimum": return name;
      default: return "workload";
    endcase
  endfunction

  // slips and FIFO counts are read 250 cycles before the end, because the lanes run out of samples soon after it
  task automatic check_model_counts(input string what, input logic with_slips);
    int total;
    int advance [4];
    int retard [4];
    int base;
    logic [31:0] data;

    if (!has_expect)
      return;
    if (with_slips) begin
      read_slips(total, advance, retard);
      for (int k = 0; k < 4; k++)
        if (advance[k] != summary_word(2 + k) || retard[k] != summary_word(6 + k))
          report_error($sformatf("%s: lane %0d slips %0d advance %0d retard, the model gives %0d and %0d", what, k,
                                 advance[k], retard[k], summary_word(2 + k), summary_word(6 + k)));
    end
    base = 16 + 4 * summary_word(1);
    for (int k = 0; k < 4; k++) begin
      reg_read(lane_address(k, LANE_OVERFLOWS), data);
      if (int'(data[15:0]) != summary_word(base + 2 * k))
        report_error($sformatf("%s: lane %0d OVERFLOWS %0d, the model gives %0d", what, k, data[15:0],
                               summary_word(base + 2 * k)));
      reg_read(lane_address(k, LANE_UNDERFLOWS), data);
      if (int'(data[15:0]) != summary_word(base + 2 * k + 1))
        report_error($sformatf("%s: lane %0d UNDERFLOWS %0d, the model gives %0d", what, k, data[15:0],
                               summary_word(base + 2 * k + 1)));
    end
    check_model_peaks(what);
  endtask

  // PEAK of the last search, lag and magnitude
  task automatic check_model_peaks(input string what);
    logic [31:0] data;
    int base;

    base = 24 + 4 * summary_word(1);
    for (int k = 0; k < 4; k++) begin
      reg_read(lane_address(k, LANE_PEAK), data);
      $display("%s: lane %0d PEAK lag %0d A %0d", what, k, data[3:0], data[31:8]);
      if ((data & 32'hffff_ff0f) !== (summary[base + k] & 32'hffff_ff0f))
        report_error($sformatf("%s: lane %0d PEAK lag %0d A %0d, the model gives lag %0d A %0d", what, k,
                               data[3:0], data[31:8], summary[base + k][3:0], summary[base + k][31:8]));
    end
  endtask

  // STATUS flags but SKEW, which the model leaves out
  task automatic check_model_status(input string what);
    logic [31:0] status;
    if (!has_expect)
      return;
    read_status(status);
    if (status[14:0] !== summary[10][14:0])
      report_error($sformatf("%s: STATUS flags %h, the model gives %h", what, status[14:0], summary[10][14:0]));
  endtask

  task automatic check_model_summary(input string what);
    check_model_status(what);
    check_model_counts(what, 1'b1);
  endtask

  task automatic check_lane_states(input int state, input string what);
    logic [31:0] data;
    for (int k = 0; k < 4; k++) begin
      reg_read(lane_address(k, LANE_STATE), data);
      if (int'(data[1:0]) != state)
        report_error($sformatf("%s: lane %0d state %0d, expected %0d", what, k, data[1:0], state));
      if (state == STATE_TRACK && (data[25:16] < 4 || data[25:16] > 500))
        report_error($sformatf("%s: lane %0d fill %0d out of 4 to 500", what, k, data[25:16]));
    end
  endtask

  // skew against the delays read from the lanes, with a tolerance for mu moving during the reads
  localparam int SKEW_TOLERANCE = 1024;

  task automatic check_skew();
    logic [31:0] data;
    logic [31:0] now;
    logic [31:0] peak;
    logic [31:0] status;
    int total_before;
    int total_after;
    int advance [4];
    int retard [4];
    int move [4];
    int delay [4];
    int expected;

    read_slips(total_before, advance, retard);
    for (int k = 0; k < 4; k++) begin
      reg_read(lane_address(k, LANE_STATE), data);
      move[k] = int'($signed(data[13:8]));
    end
    for (int k = 0; k < 4; k++) begin
      reg_read(lane_address(k, LANE_MU), data);
      delay[k] = (move[k] + advance[k] - retard[k]) * (1 << 14) + int'($signed(data[15:0]));
    end
    reg_read(ADDR_SKEW_NOW, now);
    reg_read(ADDR_SKEW_MAX, peak);
    read_slips(total_after, advance, retard);
    expected = 0;
    for (int i = 0; i < 4; i++)
      for (int j = 0; j < 4; j++)
        expected = delay[i] - delay[j] > expected ? delay[i] - delay[j] : expected;
    $display("SKEW_NOW %0d, SKEW_MAX %0d, from the lanes' registers %0d", now[17:0], peak[17:0], expected);
    if (total_after == total_before && (int'(now[17:0]) > expected + SKEW_TOLERANCE
                                        || int'(now[17:0]) < expected - SKEW_TOLERANCE))
      report_error($sformatf("SKEW_NOW %0d, the lanes' delays give %0d", now[17:0], expected));
    if (peak[17:0] < now[17:0])
      report_error($sformatf("SKEW_MAX %0d below SKEW_NOW %0d", peak[17:0], now[17:0]));

    reg_write(ADDR_SKEW_LIMIT, {14'h0, now[17:0] >> 2});
    expect_register(ADDR_SKEW_LIMIT, 32'h3ffff, {14'h0, now[17:0] >> 2}, "SKEW_LIMIT");
    wait_core_cycles(20);
    read_status(status);
    if (!status[STATUS_SKEW])
      report_error("STATUS.SKEW clear with SKEW_LIMIT below SKEW_NOW");
    reg_write(ADDR_SKEW_LIMIT, 32'h0003_ffff);
    reg_write(ADDR_STATUS, 32'h1 << STATUS_SKEW);
    reg_write(ADDR_SKEW_MAX, 32'h0);
    reg_read(ADDR_SKEW_MAX, peak);
    reg_read(ADDR_SKEW_NOW, now);
    if (int'(peak[17:0]) > int'(now[17:0]) + SKEW_TOLERANCE || int'(peak[17:0]) < int'(now[17:0]) - SKEW_TOLERANCE)
      report_error($sformatf("SKEW_MAX %0d just after a write, SKEW_NOW %0d", peak[17:0], now[17:0]));
    expect_status_flags(16'h0, "after SKEW_LIMIT restored and STATUS.SKEW cleared");
  endtask

  // lanes 0 and 3 run at the core rate, so their fill holds within one sample
  task automatic check_fill();
    logic [31:0] data;
    int lowest [4];
    int highest [4];

    for (int k = 0; k < 4; k++) begin
      lowest[k] = 1024;
      highest[k] = -1;
    end
    repeat (6)
      for (int k = 0; k < 4; k += 3) begin
        reg_read(lane_address(k, LANE_STATE), data);
        lowest[k] = int'(data[25:16]) < lowest[k] ? int'(data[25:16]) : lowest[k];
        highest[k] = int'(data[25:16]) > highest[k] ? int'(data[25:16]) : highest[k];
      end
    for (int k = 0; k < 4; k += 3)
      if (highest[k] - lowest[k] > 1)
        report_error($sformatf("lane %0d fill from %0d to %0d at the core rate", k, lowest[k], highest[k]));
  endtask

  // lane 1 runs fast and lane 2 slow by about 133 ppm, which is about 2,200 in freq
  task automatic check_loops();
    logic [31:0] data;
    int freq [4];

    for (int k = 0; k < 4; k++) begin
      reg_read(lane_address(k, LANE_FREQ), data);
      freq[k] = int'($signed(data[23:0]));
      reg_read(lane_address(k, LANE_MU), data);
      $display("lane %0d freq %0d, mu %0d", k, freq[k], $signed(data[15:0]));
      if ($signed(data[15:0]) < -16'sd4096 || $signed(data[15:0]) > 16'sd20479)
        report_error($sformatf("lane %0d MU %0d outside -0.25 to 1.25", k, $signed(data[15:0])));
      reg_read(lane_address(k, LANE_PEAK), data);
      if (int'(data[3:0]) != centre_lag())
        report_error($sformatf("lane %0d peak lag %0d, expected the centre lag %0d", k, data[3:0], centre_lag()));
    end
    if (freq[1] < 700 || freq[1] > 7000 || freq[2] > -700 || freq[2] < -7000)
      report_error($sformatf("freq %0d and %0d for lanes 133 ppm fast and slow", freq[1], freq[2]));
    if (freq[0] > 700 || freq[0] < -700 || freq[3] > 700 || freq[3] < -700)
      report_error($sformatf("freq %0d and %0d for lanes at the core rate", freq[0], freq[3]));
  endtask

  // the read sides are gated in idle, so their loop registers hold
  task automatic check_idle_hold();
    logic [31:0] first [4];
    logic [31:0] data;

    for (int k = 0; k < 4; k++)
      reg_read(lane_address(k, LANE_MU), first[k]);
    wait_core_cycles(300);
    for (int k = 0; k < 4; k++) begin
      reg_read(lane_address(k, LANE_MU), data);
      if (data !== first[k])
        report_error($sformatf("lane %0d MU moved from %h to %h in idle", k, first[k], data));
    end
  endtask

  task automatic test_workload();
    longint fall_ps;
    longint rise_ps;
    longint idle_start_ps;
    int slips_start;
    int slips_end;
    int advance [4];
    int retard [4];
    int slips;
    logic [31:0] status;

    fall_ps = window_event_ps(0, 0);
    rise_ps = window_event_ps(1, 0);
    if (fall_ps < 0 || rise_ps < fall_ps)
      report_error("the workload case has no idle stretch");
    idle_start_ps = fall_ps + 100 * longint'(core_period_ps);

    start_case(core_edge_ps(run_cycles));
    wait_ready();
    reg_write(ADDR_SKEW_LIMIT, 32'h0003_ffff);
    window_arm = 1'b1;
    fork
      begin
        wait_until_ps(fall_ps);
        window_close = 1'b1;
      end
    join_none

    // window opens on the first vector
    wait (u_monitor.window_open === 1'b1);
    read_slips(slips_start, advance, retard);
    read_status(status);
    if (status[19:16] !== 4'hf || status[15:0] !== 16'h0)
      report_error($sformatf("STATUS %h at the first vector, expected all lanes tracking and no flag", status));
    check_lane_states(STATE_TRACK, "first vector");
    wait_core_cycles(5000);
    check_skew();
    check_fill();
    wait_core_cycles(5000);
    check_loops();

    wait_until_ps(fall_ps);
    wait_core_cycles(64);
    read_slips(slips_end, advance, retard);
    check_lane_states(STATE_IDLE, "idle");
    read_status(status);
    if (status[19:16] !== 4'h0 || status[15:0] !== 16'h0)
      report_error($sformatf("STATUS %h in idle, expected no lane tracking and no flag", status));
    check_model_summary("idle");
    check_idle_hold();
    for (int k = 0; k < 4; k++)
      $display("lane %0d slips: %0d advance, %0d retard", k, advance[k], retard[k]);
    if (advance.sum() == 0 || retard.sum() == 0)
      report_error("the workload did not slip in both directions");

    wait_core_edge(run_cycles);

    slips = slips_end - slips_start;
    $display("window %0d cycles, %0d vectors, %0d slips granted, %0d cycles of out_valid low",
             u_monitor.window_cycles, u_monitor.window_vectors, slips, u_monitor.window_gap_cycles);
    $display("FIGURE window_cycles %0d", u_monitor.window_cycles);
    $display("FIGURE vectors %0d", u_monitor.window_vectors);
    $display("FIGURE slips %0d", slips);
    $display("FIGURE busy_start_ns %0d", longint'(u_monitor.window_start_time / 1ns));
    $display("FIGURE busy_end_ns %0d", longint'(u_monitor.window_end_time / 1ns));
    $display("FIGURE idle_start_ns %0d", idle_start_ps / 1000);
    $display("FIGURE idle_end_ns %0d", rise_ps / 1000);
    if (u_monitor.window_cycles - u_monitor.window_vectors - slips > 0)
      report_error("fewer vectors than one per core cycle less one per slip");
    if (u_monitor.window_gap_cycles != slips)
      report_error("out_valid low cycles in the window differ from the slips granted");
    if (u_monitor.window_cycles < 20000 || slips < 2)
      report_error("window shorter than 20,000 cycles or with fewer than two slips");
  endtask

  task automatic lane_edge(input int lane);
    case (lane)
      0: @(posedge lane_clk[0]);
      1: @(posedge lane_clk[1]);
      2: @(posedge lane_clk[2]);
      default: @(posedge lane_clk[3]);
    endcase
  endtask

  // reset pulses assert at once and release 1 ns after the given number of rising edges
  task automatic pulse_core_reset(input int cycles);
    core_rst_n = 1'b0;
    repeat (cycles)
      @(posedge core_clk);
    #1ns;
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_ahb_reset(input int cycles);
    hresetn = 1'b0;
    repeat (cycles)
      @(posedge hclk);
    #1ns;
    hresetn = 1'b1;
  endtask

  task automatic pulse_lane_reset(input int lane, input int cycles);
    lane_rst_n[lane] = 1'b0;
    repeat (cycles)
      lane_edge(lane);
    #1ns;
    lane_rst_n[lane] = 1'b1;
  endtask

  // every reset at its minimum length, from the start of the run
  task automatic release_minimum();
    own_resets = 1'b1;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    lane_rst_n = '0;
    fork
      begin
        repeat (CORE_RESET_MIN)
          @(posedge core_clk);
        #1ns;
        core_rst_n = 1'b1;
      end
      begin
        repeat (AHB_RESET_MIN)
          @(posedge hclk);
        #1ns;
        hresetn = 1'b1;
      end
      for (int k = 0; k < 4; k++)
        fork
          automatic int lane = k;
          begin
            repeat (LANE_RESET_MIN)
              lane_edge(lane);
            #1ns;
            lane_rst_n[lane] = 1'b1;
          end
        join_none
    join
    wait (lane_rst_n === 4'hf);
  endtask

  task automatic wait_vectors(input int limit_cycles, input string what);
    longint start;
    start = core_cycle;
    while (out_valid !== 1'b1 && core_cycle < start + limit_cycles)
      @(posedge core_clk);
    if (out_valid !== 1'b1)
      report_error($sformatf("%s: no vector within %0d cycles", what, limit_cycles));
    else
      $display("[%0t] %s: vectors after %0d cycles", $realtime, what, core_cycle - start);
  endtask

  task automatic expect_status_flags(input logic [15:0] flags, input string what);
    logic [31:0] status;
    read_status(status);
    if (status[15:0] !== flags)
      report_error($sformatf("%s: STATUS flags %h, expected %h", what, status[15:0], flags));
  endtask

  // an access in the first cycle after a reset ends either completes with its effect or with ERROR
  task automatic first_write(input logic [11:0] address, input logic [31:0] data, input logic [31:0] mask,
                             input logic [31:0] previous, input logic [31:0] previous_other, input string what);
    logic [31:0] unused;
    logic [31:0] value;
    ahb_result_t result;
    reg_access(1'b1, address, 3'd2, data, unused, result, 1'b1);
    wait_hclk_cycles(20);
    reg_read(address, value);
    $display("[%0t] %s: first write %s, register %h", $realtime, what, result.name(), value);
    if (result == OKAY && (value & mask) !== (data & mask))
      report_error($sformatf("%s: write in the first cycle ended OKAY but was lost (%h)", what, value));
    else if (result == ERROR && (value & mask) !== (previous & mask) && (value & mask) !== (previous_other & mask))
      report_error($sformatf("%s: write in the first cycle ended ERROR but changed the register (%h)", what, value));
    else if (result != OKAY && result != ERROR)
      report_error($sformatf("%s: write in the first cycle ended %s", what, result.name()));
  endtask

  task automatic test_ahb();
    logic [31:0] data;
    logic [31:0] unused;
    ahb_result_t result;
    logic [11:0] unmapped [8];

    u_ahb.strict_reset = 1'b1;

    u_monitor.stop_compare();
    run_cycles = 22000;
    start_case(core_edge_ps(run_cycles));
    wait_ready();

    // identity and reset values
    expect_register(ADDR_ID, '1, ID_VALUE, "ID");
    expect_register(ADDR_CTRL, 32'h3, 32'h0, "CTRL after reset");
    expect_register(ADDR_EPOCH_LEN, 32'hfff, 32'd999, "EPOCH_LEN after reset");
    expect_register(ADDR_EPOCH_LOAD, 32'hfff, 32'd0, "EPOCH_LOAD after reset");
    expect_register(ADDR_STATUS, 32'hffff, 32'h0, "STATUS after reset");
    expect_register(ADDR_IRQ_MASK, '1, IRQ_MASK_RESET, "IRQ_MASK after reset");
    for (int k = 0; k < 4; k++)
      expect_register(lane_address(k, LANE_LOOP), 32'h1f0f, 32'h0e04, "LOOP after reset");

    // interrupt enable with no flag set, before the lanes track: the EPOCH_LEN writes below move the
    // epochs under tracking lanes, which can set COUNT_FLAG at a shorter core period
    reg_write(ADDR_CTRL, 32'h2);
    expect_register(ADDR_CTRL, 32'h3, 32'h2, "CTRL.IRQ_EN");
    wait_hclk_cycles(10);
    if (irq !== 1'b0)
      report_error("irq high with no STATUS flag");

    // unmapped words read 0 and ignore writes
    unmapped = '{12'h028, 12'h02c, 12'h04c, 12'h060, 12'h0fc, 12'h11c, 12'h1fc, 12'hffc};
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hffff_ffff);
      expect_register(unmapped[i], '1, 32'h0, "unmapped word");
    end
    reg_write(ADDR_ID, 32'h0);
    expect_register(ADDR_ID, '1, ID_VALUE, "ID after a write");

    // field widths
    reg_write(ADDR_SKEW_LIMIT, 32'hffff_ffff);
    expect_register(ADDR_SKEW_LIMIT, '1, 32'h0003_ffff, "SKEW_LIMIT width");
    reg_write(ADDR_EPOCH_LOAD, 32'hffff_ffff);
    expect_register(ADDR_EPOCH_LOAD, 32'hfff, 32'hfff, "EPOCH_LOAD width");
    reg_write(ADDR_EPOCH_LOAD, 32'h0);

    // EPOCH_LEN below 511 stores 511
    reg_write(ADDR_EPOCH_LEN, 32'h0000_0100);
    expect_register(ADDR_EPOCH_LEN, '1, 32'd511, "EPOCH_LEN below the minimum");
    wait_core_cycles(520);
    repeat (8) begin
      reg_read(ADDR_TIME, data);
      if (data[11:0] > 12'd511)
        report_error($sformatf("TIME count %0d with EPOCH_LEN 511", data[11:0]));
      wait_core_cycles(67);
    end
    reg_write(ADDR_EPOCH_LEN, 32'hffff_f9ab);
    expect_register(ADDR_EPOCH_LEN, '1, 32'h9ab, "EPOCH_LEN width");
    reg_write(ADDR_EPOCH_LEN, 32'd999);

    // sizes other than 32 bits end with ERROR and change nothing
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      reg_access(1'b1, ADDR_EPOCH_LOAD, 3'(size), 32'h0000_0555, unused, result);
      if (result != ERROR)
        report_error($sformatf("write of hsize %0d ended %s", size, result.name()));
      reg_access(1'b0, ADDR_ID, 3'(size), 32'h0, unused, result);
      if (result != ERROR)
        report_error($sformatf("read of hsize %0d ended %s", size, result.name()));
    end
    expect_register(ADDR_EPOCH_LOAD, 32'hfff, 32'h0, "EPOCH_LOAD after writes of other sizes");

    // a read in the data phase of a write to the same word returns the new value
    ahb_take();
    u_ahb.write_read(ADDR_EPOCH_LOAD, 32'h0000_0123, data, result);
    ahb_lock = 1'b0;
    if (result != OKAY || data[11:0] !== 12'h123)
      report_error($sformatf("write then read of EPOCH_LOAD: %s, %h", result.name(), data));
    ahb_take();
    u_ahb.write_read(lane_address(2, LANE_LOOP), 32'h0000_0d03, data, result);
    ahb_lock = 1'b0;
    if (result != OKAY || data[12:0] !== 13'h0d03)
      report_error($sformatf("write then read of lane 2 LOOP: %s, %h", result.name(), data));
    reg_write(lane_address(2, LANE_LOOP), 32'h0000_0e04);

    // accesses while the core is in reset end with ERROR
    reg_write(ADDR_EPOCH_LOAD, 32'h0000_0077);
    core_rst_n = 1'b0;
    wait_hclk_cycles(6);
    reg_access(1'b0, ADDR_ID, 3'd2, 32'h0, unused, result);
    if (result != ERROR)
      report_error($sformatf("read of ID in the core reset ended %s", result.name()));
    reg_access(1'b1, ADDR_EPOCH_LOAD, 3'd2, 32'h0000_0033, unused, result);
    if (result != ERROR)
      report_error($sformatf("write of EPOCH_LOAD in the core reset ended %s", result.name()));
    reg_access(1'b0, lane_address(1, LANE_STATE), 3'd2, 32'h0, unused, result);
    if (result != ERROR)
      report_error($sformatf("read of a lane register in the core reset ended %s", result.name()));
    reg_access(1'b1, ADDR_IRQ_MASK, 3'd2, 32'h0000_0001, unused, result);
    if (result != ERROR)
      report_error($sformatf("write of IRQ_MASK in the core reset ended %s", result.name()));
    @(posedge core_clk);
    #1ns;
    core_rst_n = 1'b1;
    first_write(ADDR_EPOCH_LOAD, 32'h0000_0044, 32'hfff, 32'h0, 32'h0, "core reset");
    expect_register(ADDR_CTRL, 32'h3, 32'h0, "CTRL after the core reset");
    expect_register(ADDR_IRQ_MASK, '1, IRQ_MASK_RESET, "IRQ_MASK after the core reset");
    expect_register(ADDR_EPOCH_LEN, 32'hfff, 32'd999, "EPOCH_LEN after the core reset");
    reg_write(ADDR_EPOCH_LOAD, 32'h0);

    // core reset in the middle of a write, which must end with ERROR and leave the reset value
    ahb_take();
    fork
      u_ahb.access(1'b1, ADDR_EPOCH_LOAD, 3'd2, 32'h0000_0066, unused, result);
      begin
        wait_hclk_cycles(2);
        #2ns;
        pulse_core_reset(CORE_RESET_MIN);
      end
    join
    ahb_lock = 1'b0;
    if (result != ERROR)
      report_error($sformatf("write with the core reset in its data phase ended %s", result.name()));
    wait_hclk_cycles(10);
    expect_register(ADDR_EPOCH_LOAD, 32'hfff, 32'h0, "EPOCH_LOAD after a core reset in a write");
    reg_write(ADDR_EPOCH_LOAD, 32'h0000_0011);
    expect_register(ADDR_EPOCH_LOAD, 32'hfff, 32'h11, "EPOCH_LOAD written after a core reset in a write");

    // hresetn in the middle of a write: the next write must not be lost, and none replayed
    reg_write(ADDR_SKEW_LIMIT, 32'h0000_1000);
    ahb_take();
    fork
      u_ahb.access(1'b1, ADDR_SKEW_LIMIT, 3'd2, 32'h0000_2000, unused, result);
      begin
        wait_hclk_cycles(2);
        #2ns;
        pulse_ahb_reset(AHB_RESET_MIN);
      end
    join
    ahb_lock = 1'b0;
    first_write(ADDR_SKEW_LIMIT, 32'h0000_3000, 32'h3ffff, 32'h1000, 32'h2000, "hresetn");
    reg_write(ADDR_SKEW_LIMIT, 32'h0000_4000);
    expect_register(ADDR_SKEW_LIMIT, 32'h3ffff, 32'h4000, "SKEW_LIMIT after hresetn in a write");
    expect_register(ADDR_EPOCH_LOAD, 32'hfff, 32'h11, "EPOCH_LOAD kept through hresetn");

    // lane reset in the middle of a lane register write, which the lane reset does not touch
    ahb_take();
    fork
      u_ahb.access(1'b1, lane_address(3, LANE_LOOP), 3'd2, 32'h0000_0c05, unused, result);
      begin
        wait_hclk_cycles(2);
        pulse_lane_reset(3, LANE_RESET_MIN);
      end
    join
    ahb_lock = 1'b0;
    if (result != OKAY)
      report_error($sformatf("lane register write in a lane reset ended %s", result.name()));
    expect_register(lane_address(3, LANE_LOOP), 32'h1f0f, 32'h0c05, "LOOP written in a lane reset");
    pulse_lane_reset(1, LANE_RESET_MIN);
    first_write(lane_address(1, LANE_LOOP), 32'h0000_0b06, 32'h1f0f, 32'h0e04, 32'h0e04, "lane 1 reset");
    reg_write(lane_address(1, LANE_LOOP), 32'h0000_0e04);
    reg_write(lane_address(3, LANE_LOOP), 32'h0000_0e04);

    // a core reset released where the first one was, modulo the epoch, keeps the markers' lead
    lock_core_reset();
    wait_vectors(3000, "tracking after the core reset");
    for (int k = 0; k < 4; k++) begin
      lane_alone(k);
      wait_vectors(3000, $sformatf("lane %0d re-acquisition", k));
    end

    search_underflow(0);
    wait_vectors(3000, "lane 0 re-acquisition after an underflow in its search");
    reset_before_marker(0);
    wait_vectors(3000, "lane 0 re-acquisition after a reset before its marker");
    reset_before_marker(2);

    for (int k = 0; k < 4; k++)
      write_count_after_reset(k);
  endtask

  // A lane reset released five lane edges before a marker's capture makes the marker the first sample
  // written after it. The read side leaves reset on the second core edge after the release and records the
  // marker toggle in its seventh cycle, and the toggle of that sample is seen in the same cycle, so the lane
  // waits for the next marker.
  localparam int FIRST_WRITTEN_EDGE = 5;
  localparam int SETTLE_CHECK_CYCLES = 900;

  task automatic reset_before_marker(input int lane);
    logic [31:0] data;
    while (!(lane_valid[lane] === 1'b1 && lane_marker[lane] === 1'b1))
      lane_edge(lane);
    repeat (epoch_length - LANE_RESET_MIN - FIRST_WRITTEN_EDGE)
      lane_edge(lane);
    pulse_lane_reset(lane, LANE_RESET_MIN);
    repeat (FIRST_WRITTEN_EDGE)
      lane_edge(lane);
    if (!(lane_valid[lane] === 1'b1 && lane_marker[lane] === 1'b1))
      report_error($sformatf("lane %0d offers no marker on the fifth lane edge after its reset", lane));
    wait_core_cycles(SETTLE_CHECK_CYCLES);
    reg_read(lane_address(lane, LANE_STATE), data);
    if (int'(data[1:0]) != STATE_ACQUIRE)
      report_error($sformatf("lane %0d STATE %0d %0d cycles after a marker in its first written sample", lane,
                             data[1:0], SETTLE_CHECK_CYCLES));
  endtask

  // Lane 0 is reset between two markers, so it parks the next one and searches from the rollover after it.
  // Its samples are dropped from SEARCH_STARVE_START cycles after that marker, which freezes the fill at no
  // more than that and then drains it in the search, wherever the rollover falls within the 448 cycles a
  // marker may lead it. The underflow must be counted in SEARCH. A check held back until TRACK would see the
  // fill wrapped past 500 there and count an overflow instead.
  localparam int SEARCH_STARVE_START = 60;
  localparam int SEARCH_STARVE_CYCLES = 460;
  localparam int SEARCH_CHECK_CYCLES = 800;

  task automatic search_underflow(input int lane);
    logic [31:0] overflows;
    logic [31:0] underflows;
    logic [31:0] data;
    logic [31:0] status;
    longint marker_cycle;

    while (!(lane_valid[lane] === 1'b1 && lane_marker[lane] === 1'b1))
      lane_edge(lane);
    repeat (20)
      lane_edge(lane);
    #1ns;
    pulse_lane_reset(lane, 40);
    reg_read(lane_address(lane, LANE_OVERFLOWS), overflows);
    reg_read(lane_address(lane, LANE_UNDERFLOWS), underflows);
    reg_write(ADDR_STATUS, 32'h0000_0ff0);

    do
      lane_edge(lane);
    while (!(lane_valid[lane] === 1'b1 && lane_marker[lane] === 1'b1));
    marker_cycle = core_cycle;
    repeat (SEARCH_STARVE_START)
      lane_edge(lane);
    #1ns;
    lane_dropping[lane] = 1'b1;
    repeat (SEARCH_STARVE_CYCLES)
      lane_edge(lane);
    #1ns;
    lane_dropping[lane] = 1'b0;

    wait_core_edge(marker_cycle + SEARCH_CHECK_CYCLES);
    reg_read(lane_address(lane, LANE_UNDERFLOWS), data);
    if (data[15:0] !== underflows[15:0] + 16'd1)
      report_error($sformatf("lane %0d UNDERFLOWS %0d after starving in its search, expected %0d", lane, data[15:0],
                             underflows[15:0] + 16'd1));
    reg_read(lane_address(lane, LANE_OVERFLOWS), data);
    if (data[15:0] !== overflows[15:0])
      report_error($sformatf("lane %0d OVERFLOWS %0d after starving in its search, expected %0d", lane, data[15:0],
                             overflows[15:0]));
    read_status(status);
    if (status[STATUS_UNDERFLOW + lane] !== 1'b1 || status[STATUS_OVERFLOW + lane] !== 1'b0)
      report_error($sformatf("STATUS %h after lane %0d starved in its search, expected its underflow flag alone",
                             status, lane));
    reg_write(ADDR_STATUS, 32'h0000_0ff0);
  endtask

  // Samples offered in the first four lane cycles after a lane reset come before the write side's window
  // copy has passed its synchronizer again, so none of them is written. Later samples are dropped until
  // FILL has been read, which then counts exactly the samples written since the reset.
  localparam int WRITE_CLOSED_CYCLES = 4;
  localparam int FILL_SETTLE_CYCLES = 16;

  task automatic check_write_start(input int lane);
    logic [31:0] data;

    repeat (WRITE_CLOSED_CYCLES)
      lane_edge(lane);
    #1ns;
    lane_dropping[lane] = 1'b1;
    repeat (FILL_SETTLE_CYCLES)
      lane_edge(lane);
    reg_read(lane_address(lane, LANE_STATE), data);
    lane_dropping[lane] = 1'b0;
    if (int'(data[1:0]) != STATE_ACQUIRE || data[25:16] != 10'd0)
      report_error($sformatf("lane %0d state %0d fill %0d after its reset, expected state %0d fill 0", lane,
                             data[1:0], data[25:16], STATE_ACQUIRE));
  endtask

  function automatic logic marker_ahead(input int lane, input int samples);
    for (int m = 0; m < samples; m++)
      case (lane)
        0: if (g_lane[0].u_source.samples[g_lane[0].u_source.index + m][24]) return 1'b1;
        1: if (g_lane[1].u_source.samples[g_lane[1].u_source.index + m][24]) return 1'b1;
        2: if (g_lane[2].u_source.samples[g_lane[2].u_source.index + m][24]) return 1'b1;
        default: if (g_lane[3].u_source.samples[g_lane[3].u_source.index + m][24]) return 1'b1;
      endcase
    return 1'b0;
  endfunction

  // After a lane reset the write side's input registers take samples from the fifth lane edge on
  // (check_write_start), and each is written at the next edge. With every sample offered and the lane clock
  // stopped after edge n, whose cycle still ends with its falling edge, FILL must count n - 5 written
  // samples. A write side clocked on the falling edge would have written one more. No marker is offered, so
  // the lane stays in ACQUIRE, unparked, and FILL counts from 0.
  localparam int WRITE_COUNT_EDGES = 12;
  localparam int WRITE_COUNT_SAMPLES = 40;

  task automatic write_count_after_reset(input int lane);
    logic [31:0] data;

    do
      lane_edge(lane);
    while (marker_ahead(lane, WRITE_COUNT_SAMPLES));
    #1ns;
    pulse_lane_reset(lane, LANE_RESET_MIN);
    repeat (WRITE_COUNT_EDGES)
      lane_edge(lane);
    #1ns;
    lane_clock_on[lane] = 1'b0;
    wait_core_cycles(30);
    reg_read(lane_address(lane, LANE_STATE), data);
    $display("[%0t] lane %0d state %0d FILL %0d with its clock stopped %0d edges after its reset", $realtime,
             lane, data[1:0], data[25:16], WRITE_COUNT_EDGES);
    if (int'(data[1:0]) != STATE_ACQUIRE || int'(data[25:16]) != WRITE_COUNT_EDGES - WRITE_CLOSED_CYCLES - 1)
      report_error($sformatf("lane %0d state %0d FILL %0d with its clock stopped %0d edges after its reset, expected state %0d FILL %0d",
                             lane, data[1:0], data[25:16], WRITE_COUNT_EDGES, STATE_ACQUIRE,
                             WRITE_COUNT_EDGES - WRITE_CLOSED_CYCLES - 1));
    lane_clock_on[lane] = 1'b1;
  endtask

  // a lane reset alone takes out_valid down until that lane acquires again
  task automatic lane_alone(input int lane);
    logic [31:0] status;
    logic [3:0] others;

    lane_edge(lane);
    #1ns;
    pulse_lane_reset(lane, 40);
    others = 4'hf;
    others[lane] = 1'b0;
    fork
      check_write_start(lane);
      begin
        read_status(status);
        if (status[19:16] !== others)
          report_error($sformatf("tracking lanes %b after the reset of lane %0d", status[19:16], lane));
        // the read side is held in its reset state, so PEAK reads 0 until the lane's next search
        expect_register(lane_address(lane, LANE_PEAK), '1, 32'h0, $sformatf("lane %0d PEAK after its reset", lane));
      end
      repeat (500) begin
        @(posedge core_clk);
        if (out_valid !== 1'b0)
          report_error($sformatf("out_valid high after the reset of lane %0d", lane));
      end
    join
  endtask

  // The core-ready bit crosses back about three hclk cycles after hresetn, one more if its synchronizer
  // takes it late, so the first read after a refused access is repeated while it is refused.
  localparam int READY_TRIES = 4;

  task automatic read_when_ready(input logic [11:0] address, output logic [31:0] data);
    ahb_result_t result;
    int tries;
    tries = 0;
    do begin
      reg_access(1'b0, address, 3'd2, 32'h0, data, result, 1'b1);
      tries++;
    end while (result == ERROR && tries < READY_TRIES);
    if (result != OKAY)
      report_error($sformatf("read of 0x%03h ended %s %0d times after a reset", address, result.name(), tries));
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic [31:0] status;
    ahb_result_t result;

    start_case(core_edge_ps(run_cycles));

    // the core is still in reset when hresetn is released
    @(posedge hresetn);
    reg_access(1'b0, ADDR_ID, 3'd2, 32'h0, data, result, 1'b1);
    if (core_rst_n === 1'b0 && result != ERROR)
      report_error($sformatf("read in the first cycle after hresetn, with the core in reset, ended %s",
                             result.name()));
    wait_ready();
    reg_write(ADDR_EPOCH_LOAD, 32'h0000_00ab);
    reg_write(ADDR_SKEW_LIMIT, 32'h0003_ffff);
    reg_write(ADDR_IRQ_MASK, 32'h0000_c35a);
    wait_vectors(4000, "power-up");

    // lane 2 alone, the others go on
    wait (lane_rst_n[2] === 1'b0);
    wait (lane_rst_n[2] === 1'b1);
    reg_access(1'b0, lane_address(2, LANE_STATE), 3'd2, 32'h0, data, result, 1'b1);
    if (result != OKAY || data[1:0] > STATE_ACQUIRE)
      report_error($sformatf("lane 2 STATE in the first cycle after its reset: %s, state %0d", result.name(),
                             data[1:0]));
    read_status(status);
    if (status[19:16] !== 4'b1011)
      report_error($sformatf("tracking lanes %b after the lane 2 reset, expected 1011", status[19:16]));
    for (int k = 0; k < 4; k++)
      if (k != 2)
        expect_register(lane_address(k, LANE_STATE), 32'h3, STATE_TRACK, "other lanes through a lane reset");
    wait_vectors(3500, "lane 2 re-acquisition");
    wait_core_cycles(200);
    expect_register(ADDR_STATUS, 32'hf_7fff, 32'hf_0000, "tracking after the lane 2 reset");
    expect_register(ADDR_IRQ_MASK, '1, 32'h0000_c35a, "IRQ_MASK kept through the lane 2 reset");

    // hresetn alone leaves the data path and the register file alone
    // the crossing is reset too, so the core-ready bit must cross back before an access is taken
    pulse_ahb_reset(AHB_RESET_MIN);
    reg_access(1'b1, ADDR_SKEW_LIMIT, 3'd2, 32'h0003_fff0, data, result, 1'b1);
    if (result != ERROR)
      report_error($sformatf("write in the first cycle after hresetn alone ended %s", result.name()));
    read_when_ready(ADDR_SKEW_LIMIT, data);
    if (data[17:0] !== 18'h3ffff)
      report_error($sformatf("SKEW_LIMIT %h after a write refused after hresetn, expected 3ffff", data[17:0]));
    expect_register(ADDR_EPOCH_LOAD, 32'hfff, 32'h0ab, "EPOCH_LOAD kept through hresetn");
    expect_register(ADDR_IRQ_MASK, '1, 32'h0000_c35a, "IRQ_MASK kept through hresetn");
    expect_register(ADDR_STATUS, 32'hf_7fff, 32'hf_0000, "tracking through hresetn");

    // core alone
    wait (core_rst_n === 1'b0);
    wait (core_rst_n === 1'b1);
    first_write(ADDR_EPOCH_LOAD, 32'h0000_00cd, 32'hfff, 32'h0, 32'h0, "core reset");
    expect_register(ADDR_CTRL, 32'h3, 32'h0, "CTRL after the core reset");
    expect_register(ADDR_EPOCH_LEN, 32'hfff, 32'd999, "EPOCH_LEN after the core reset");
    expect_register(ADDR_IRQ_MASK, '1, IRQ_MASK_RESET, "IRQ_MASK after the core reset");
    for (int k = 0; k < 4; k++)
      expect_register(lane_address(k, LANE_LOOP), 32'h1f0f, 32'h0e04, "LOOP after the core reset");
    expect_status_flags(16'h0, "after the core reset");

    // slip counts restart with the core reset, the model counts the whole run
    wait_core_edge(run_cycles - 250);
    check_model_counts("resets", 1'b0);
    wait_core_edge(run_cycles);
    check_model_status("resets");

    fill_after_core_reset();
    slip_in_lane_reset();
    run_cycles = int'(core_cycle) + 10;
    wait_core_edge(run_cycles);
  endtask

  // With rx_window low through a core reset, the read sides' clocks stay stopped after it, and each opening
  // of one core cycle passes one gated edge. The write pointer reaches FILL through its two synchronizer
  // stages, its own register and FILL's, so FILL must read 0 after three such edges and the pointer after
  // the fourth. A synchronizer stage that kept its value through the reset would show it one edge early.
  // The bench model of the synchronizer can take an opening one edge late, which stretches or drops its
  // gated edge, so the phase is judged only where no window synchronizer was late.
  localparam int FILL_PIPELINE_EDGES = 4;

  task automatic fill_after_core_reset();
    logic [31:0] data;
    logic [3:0] pointer_seen;
    longint phase_ps;
    string problems [$];

    rx_window = 1'b0;
    wait_core_cycles(20);
    pulse_core_reset(CORE_RESET_MIN);
    wait_core_cycles(20);
    phase_ps = now_ps();
    pointer_seen = '0;
    for (int edges = 1; edges <= FILL_PIPELINE_EDGES; edges++) begin
      @(posedge core_clk);
      #1ns;
      rx_window = 1'b1;
      @(posedge core_clk);
      #1ns;
      rx_window = 1'b0;
      wait_core_cycles(10);
      for (int k = 0; k < 4; k++) begin
        reg_read(lane_address(k, LANE_STATE), data);
        $display("[%0t] lane %0d FILL %0d after %0d read-side edges since the core reset", $realtime, k,
                 data[25:16], edges);
        if (edges < FILL_PIPELINE_EDGES && data[25:16] != 10'd0)
          problems.push_back($sformatf("lane %0d FILL %0d after %0d read-side edges since the core reset, expected 0",
                                       k, data[25:16], edges));
        pointer_seen[k] = data[25:16] != 10'd0;
      end
    end
    if (pointer_seen == 4'h0)
      problems.push_back($sformatf("no lane's write pointer reached FILL in %0d read-side edges after the core reset",
                                   FILL_PIPELINE_EDGES));
    if (sync_late("u_window_sync", phase_ps, now_ps()))
      $display("[%0t] NOTE FILL after the core reset not judged: a window synchronizer took an opening one edge late",
               $realtime);
    else
      foreach (problems[n])
        report_error(problems[n]);
    rx_window = 1'b1;
  endtask

  // A lane reset asserted in the cycle before the grant register takes that lane's request leaves a grant
  // in a cycle in which the lane reads RESET, and SLIPS must not count it. The ports place the grant: a
  // sample offered twice to lane 3 makes it ask for a slip, and out_valid drops the vector of the
  // grant 18 cycles after the grant register is set (3 to the apply index, 13 through the partition and 2
  // through the aligner). The same stimulus is then replayed from the case's resets, with lane 3 reset in
  // the cycle before that grant and in the grant's own cycle, where it must still be counted.
  localparam string SLIP_RESET_CASE = "rollover";
  localparam int SLIP_REPEAT_CYCLE = 2100;
  localparam int SLIP_GAP_CYCLES = 1500;
  localparam int GRANT_VECTOR_CYCLES = 18;

  task automatic slip_reset_pass(input int reset_offset, input longint grant_cycle, output longint found_cycle,
                                 output logic [31:0] slips_earlier, output logic [31:0] slips_later);
    int total;
    int advance_before [4];
    int retard_before [4];
    int advance_after [4];
    int retard_after [4];
    logic valid_last;
    logic gap_open;
    longint gap_cycle;

    restart_case(SLIP_RESET_CASE);
    start_case(core_edge_ps(run_cycles));
    wait_core_edge(SLIP_REPEAT_CYCLE - 200);
    read_slips(total, advance_before, retard_before);
    slips_earlier = {16'(retard_before[3]), 16'(advance_before[3])};

    wait_core_edge(SLIP_REPEAT_CYCLE);
    u_monitor.stop_compare();
    lane_edge(3);
    #1ns;
    g_lane[3].u_source.repeat_sample();

    found_cycle = -1;
    if (grant_cycle < 0) begin
      // the first single low vector inside the stretch
      valid_last = 1'b0;
      gap_open = 1'b0;
      gap_cycle = -1;
      while (found_cycle < 0 && core_cycle < SLIP_REPEAT_CYCLE + SLIP_GAP_CYCLES) begin
        @(negedge core_clk);
        if (gap_open && out_valid === 1'b1)
          found_cycle = gap_cycle;
        gap_open = valid_last && out_valid === 1'b0;
        gap_cycle = core_cycle;
        valid_last = out_valid === 1'b1;
      end
      if (found_cycle < 0)
        report_error($sformatf("no slip of lane 3 within %0d cycles of a sample offered twice", SLIP_GAP_CYCLES));
      else
        $display("[%0t] out_valid low for one vector in cycle %0d after a lane 3 sample offered twice", $realtime,
                 found_cycle);
      read_slips(total, advance_after, retard_after);
      for (int k = 0; k < 3; k++)
        if (advance_after[k] != advance_before[k] || retard_after[k] != retard_before[k])
          report_error($sformatf("lane %0d SLIPS moved from %0d/%0d to %0d/%0d with the slip of lane 3", k,
                                 advance_before[k], retard_before[k], advance_after[k], retard_after[k]));
    end else begin
      // on the falling edge, where the cycle count is settled
      do
        @(negedge core_clk);
      while (core_cycle < grant_cycle + reset_offset);
      pulse_lane_reset(3, LANE_RESET_MIN);
      wait_core_cycles(10);
      read_slips(total, advance_after, retard_after);
    end
    slips_later = {16'(retard_after[3]), 16'(advance_after[3])};
  endtask

  task automatic slip_in_lane_reset();
    longint gap_cycle;
    longint grant_cycle;
    longint unused;
    logic [31:0] earlier;
    logic [31:0] later;
    logic [31:0] granted;

    slip_reset_pass(0, -1, gap_cycle, earlier, later);
    if (gap_cycle < 0)
      return;
    grant_cycle = gap_cycle - GRANT_VECTOR_CYCLES;
    granted = later - earlier;
    if (granted != 32'h0000_0001 && granted != 32'h0001_0000)
      report_error($sformatf("lane 3 SLIPS from %h to %h over its slip, expected one grant", earlier, later));
    $display("lane 3 slip granted in cycle %0d, SLIPS 3 from %h to %h", grant_cycle, earlier, later);

    // reset in the cycle before the grant, so that the lane reads RESET in the grant's cycle
    slip_reset_pass(-1, grant_cycle, unused, earlier, later);
    if (later !== earlier)
      report_error($sformatf("SLIPS 3 from %h to %h with lane 3 reading RESET in the cycle of its grant",
                             earlier, later));

    // reset in the grant's cycle, so that the lane still reads TRACK in it
    slip_reset_pass(0, grant_cycle, unused, earlier, later);
    if (later !== earlier + granted)
      report_error($sformatf("SLIPS 3 from %h to %h with lane 3 reset in the cycle of its grant, after the grant register was set, expected %h",
                             earlier, later, earlier + granted));
  endtask

  // a write, and a reset of the given kind asserted in cycle offset of it (cycle 0 is the address phase)
  localparam int KIND_AHB = 0;
  localparam int KIND_CORE = 1;
  localparam int KIND_LANE = 2;
  localparam int KIND_ALL = 3;
  localparam int AHB_LAUNCH_EDGE = 2;

  task automatic crossing_case(input int kind, input int offset, input int lane);
    logic [11:0] address;
    logic [31:0] mask;
    logic [31:0] previous;
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] unused;
    ahb_result_t result;
    string what;

    what = $sformatf("%s reset in cycle %0d of a write", kind == KIND_AHB ? "AHB" : kind == KIND_CORE ? "core" :
                     kind == KIND_LANE ? $sformatf("lane %0d", lane) : "every", offset);
    case (kind)
      KIND_AHB: begin
        address = ADDR_SKEW_LIMIT;
        mask = 32'h3ffff;
      end
      KIND_LANE: begin
        address = lane_address(lane, LANE_LOOP);
        mask = 32'h1f0f;
      end
      default: begin
        address = ADDR_EPOCH_LOAD;
        mask = 32'hfff;
      end
    endcase
    reg_read(address, previous);
    value = (previous + 32'h0000_0101) & mask;

    ahb_take();
    fork
      u_ahb.access(1'b1, address, 3'd2, value, unused, result);
      begin
        repeat (offset)
          @(posedge hclk);
        #3ns;
        case (kind)
          KIND_AHB: pulse_ahb_reset(AHB_RESET_MIN);
          KIND_CORE: pulse_core_reset(CORE_RESET_MIN);
          KIND_LANE: pulse_lane_reset(lane, LANE_RESET_MIN);
          default:
            fork
              pulse_ahb_reset(AHB_RESET_MIN);
              pulse_core_reset(CORE_RESET_MIN);
              pulse_lane_reset(0, LANE_RESET_MIN);
              pulse_lane_reset(1, LANE_RESET_MIN);
              pulse_lane_reset(2, LANE_RESET_MIN);
              pulse_lane_reset(3, LANE_RESET_MIN);
            join
        endcase
      end
    join
    ahb_lock = 1'b0;
    $display("[%0t] %s: the write ended %s", $realtime, what, result.name());

    if (result == TIMEOUT || (kind == KIND_LANE && result != OKAY) || (kind == KIND_CORE && result == ABORTED))
      report_error($sformatf("%s: the write ended %s", what, result.name()));
    first_write(address, value ^ 32'h0000_0005, mask, kind == KIND_AHB || kind == KIND_LANE ? value : 32'h0,
                kind == KIND_AHB ? previous : kind == KIND_LANE ? value : 32'h0, what);
    wait_hclk_cycles(4);
    reg_read(address, data);
    if (kind != KIND_LANE && kind != KIND_AHB && (data & mask) !== 32'h0 && (data & mask) !== (value ^ 32'h5))
      report_error($sformatf("%s: register reads %h after the reset", what, data));

    // the fork starts 1 ns after an hclk edge, so the slave takes the address phase on the first edge after
    // it and the write leaves on the second, and hresetn, 3 ns after the offset-th edge, falls after that
    // edge from offset 2 on
    if (kind == KIND_AHB && offset >= AHB_LAUNCH_EDGE && (data & mask) !== (value & mask))
      report_error($sformatf("%s: the write that left the slave before hresetn was not performed (%h)", what, data));
    if (kind == KIND_AHB && offset < AHB_LAUNCH_EDGE && (data & mask) !== (previous & mask))
      report_error($sformatf("%s: the write cut by hresetn before it left the slave changed the register (%h)",
                             what, data));
    reg_write(address, value ^ 32'h0000_000a);
    expect_register(address, mask, value ^ 32'h0000_000a, {what, ", next write"});
  endtask

  task automatic test_crossing();
    int transfer_cycles;

    u_ahb.strict_reset = 1'b1;

    u_monitor.stop_compare();
    run_cycles = 9000;
    start_case(core_edge_ps(run_cycles));
    release_minimum();
    wait_hclk_cycles(8);
    reg_write(ADDR_SKEW_LIMIT, 32'h0000_0000);
    transfer_cycles = u_ahb.wait_cycles + 2;
    $display("a write takes %0d hclk cycles", transfer_cycles);
    for (int kind = KIND_AHB; kind <= KIND_ALL; kind++)
      for (int offset = 0; offset <= transfer_cycles; offset++)
        crossing_case(kind, offset, offset % 4);
    wait_core_cycles(10);
    run_cycles = int'(core_cycle) + 10;
    peak_during_search();
    wait_core_edge(run_cycles);
  endtask

  // A second case in the same run starts from stopped clocks at a multiple of both the core and the hclk
  // period (60 ns at 7.5 and 20 ns), where the two clocks stand as at time 0, so its events and first edges
  // keep their times. The first case's vectors and samples near search jumps are judged before it. The stop
  // is a pause with every clock low, whatever the periods.
  localparam int CLOCK_STOP_NS = 100;

  task automatic restart_case(input string name);
    longint align_ps;
    u_monitor.finish();
    core_clock_on = 1'b0;
    hclk_on = 1'b0;
    lane_clock_on = '0;
    #(CLOCK_STOP_NS * 1ns);
    lane_started = '0;
    lane_enabled = '1;
    lane_dropping = '0;
    core_cycle = -1;
    align_ps = lcm(core_period_ps, hclk_period_ps);
    case_start_ps = (now_ps() / align_ps + 1) * align_ps;
    $display("[%0t] case %s starts at %0d ps", $realtime, name, case_start_ps);
    load_case(name);
  endtask

  // a case of the model, compared vector by vector, with STATUS and SLIPS at its end
  task automatic test_case_run(input string name);
    if (!has_expect)
      report_error($sformatf("case %s has no model output", name));
    start_case(core_edge_ps(run_cycles));
    wait_core_edge(run_cycles - 250);
    check_model_counts(name, 1'b1);
    wait_core_edge(run_cycles);
    check_model_status(name);
  endtask

  // The partition's window copy falls as many core edges after rx_window as a read request takes through
  // its synchronizer, so a read of STATE shows the first IDLE cycle when its request toggle (the hclk edge
  // that ends the address phase) and the fall of rx_window are first taken by the same core edge. The fall
  // is placed from the read's own edge, late_cycles core cycles later, so any clock phases serve. Either
  // synchronizer can take its change one edge late, which moves the read one cycle later or the fall one
  // cycle later, so the cycle read is judged from the latencies that the bench model of the synchronizer
  // reports. With the design's own synchronizer both are nominal. The hclk edge of the toggle is the first
  // that lies EDGE_CLEARANCE_PS clear of every core edge, which the search finds at any ratio of the periods
  // where one exists, or fails plainly. The clearance is a margin of the synchronizer's sampling, not a share
  // of a period.
  localparam longint EDGE_CLEARANCE_PS = 200;

  longint core_edge_last_ps = -1;

  always @(posedge core_clk)
    core_edge_last_ps = now_ps();

  task automatic read_at_closure(input int late_cycles, output logic [31:0] data, output logic idle_expected);
    longint toggle_ps;
    longint offset_ps;
    longint fall_ps;
    logic request_late;
    logic fall_late;
    logic [31:0] unused;
    ahb_result_t result;
    int steps;

    rx_window = 1'b1;
    wait_core_cycles(20);
    ahb_take();
    @(posedge hclk);
    toggle_ps = now_ps() + longint'(hclk_period_ps);
    steps = clear_edge_steps(toggle_ps - core_edge_last_ps, hclk_period_ps, core_period_ps, EDGE_CLEARANCE_PS);
    if (steps < 0)
      report_error($sformatf("no hclk edge lies %0d ps clear of the core edges at hclk %0d ps and core %0d ps, so the read at the closure has no place",
                             EDGE_CLEARANCE_PS, hclk_period_ps, core_period_ps));
    repeat (steps > 0 ? steps : 0)
      @(posedge hclk);
    toggle_ps = now_ps() + longint'(hclk_period_ps);
    offset_ps = (toggle_ps - core_edge_last_ps) % longint'(core_period_ps);
    if (steps >= 0 && (offset_ps < EDGE_CLEARANCE_PS || offset_ps > core_period_ps - EDGE_CLEARANCE_PS))
      report_error($sformatf("the hclk edge found for the read at the closure lies %0d ps after a core edge", offset_ps));
    fall_ps = toggle_ps + late_cycles * longint'(core_period_ps);
    fork
      begin
        wait_until_ps(fall_ps);
        rx_window = 1'b0;
      end
    join_none
    #1ns;
    u_ahb.access(1'b0, lane_address(0, LANE_STATE), 3'd2, 32'h0, data, result, 1'b1);
    ahb_lock = 1'b0;
    if (result != OKAY)
      report_error($sformatf("read of lane 0 STATE at a closure ended %s", result.name()));

    // each change is taken at the first core edge after it, or at the next one when late
    request_late = sync_late("u_register_access.u_request_sync", toggle_ps, toggle_ps + core_period_ps);
    fall_late = sync_late("dut.u_window.u_window_sync", fall_ps, fall_ps + core_period_ps);
    idle_expected = int'(request_late) - int'(fall_late) - late_cycles >= 0;
    $display("[%0t] lane 0 STATE %h with rx_window falling %0d cycles after the request, request %s, fall %s",
             $realtime, data, late_cycles, request_late ? "late" : "nominal", fall_late ? "late" : "nominal");
  endtask

  // MU and FREQ hold in idle and in the acquisition after it, up to the next epoch index
  task automatic test_window();
    logic [31:0] held [4][2];
    logic [31:0] data;
    logic idle_expected;
    longint fall_ps;
    longint rise_ps;

    if (!has_expect)
      report_error("case window has no model output");
    fall_ps = window_event_ps(0, 2);
    rise_ps = window_event_ps(1, 2);
    if (fall_ps < 0 || rise_ps < fall_ps + 200 * core_period_ps)
      report_error("the window case has no third closure of at least 200 cycles");
    start_case(core_edge_ps(run_cycles));

    wait_until_ps(fall_ps + 40 * core_period_ps);
    check_lane_states(STATE_IDLE, "window closed");
    for (int k = 0; k < 4; k++) begin
      reg_read(lane_address(k, LANE_MU), held[k][0]);
      reg_read(lane_address(k, LANE_FREQ), held[k][1]);
    end
    wait_until_ps(rise_ps + 40 * core_period_ps);
    check_lane_states(STATE_ACQUIRE, "window reopened");
    for (int k = 0; k < 4; k++) begin
      reg_read(lane_address(k, LANE_MU), data);
      if (data !== held[k][0])
        report_error($sformatf("lane %0d MU %h in acquisition, %h in idle before it", k, data, held[k][0]));
      reg_read(lane_address(k, LANE_FREQ), data);
      if (data !== held[k][1])
        report_error($sformatf("lane %0d FREQ %h in acquisition, %h in idle before it", k, data, held[k][1]));
    end

    wait_core_edge(run_cycles - 250);
    check_model_counts("window", 1'b1);
    wait_core_edge(run_cycles);
    check_model_status("window");

    // two closures of the bench's own after the case, with the read one cycle before and in the first
    // cycle of IDLE
    for (int late_cycles = 1; late_cycles >= 0; late_cycles--) begin
      read_at_closure(late_cycles, data, idle_expected);
      if (idle_expected && data[1:0] != 2'(STATE_IDLE))
        report_error($sformatf("lane 0 STATE reads %0d in a cycle after its window copy falls", data[1:0]));
      else if (!idle_expected && data[1:0] == 2'(STATE_IDLE))
        report_error("lane 0 STATE reads IDLE in the last cycle before its window copy falls");
    end
  endtask

  // time stamps of the strobe mismatch and of the resync without rollover that the case makes, and the
  // registers that the case writes while locked
  task automatic test_resync();
    logic [31:0] strobe_time;
    logic [31:0] sync_time;
    logic [31:0] noroll_time;

    test_case_run("resync");
    reg_read(ADDR_STROBE_TIME, strobe_time);
    reg_read(ADDR_SYNC_TIME, sync_time);
    reg_read(ADDR_NOROLL_TIME, noroll_time);
    $display("STROBE_TIME %h, SYNC_TIME %h, NOROLL_TIME %h", strobe_time, sync_time, noroll_time);

    // the late strobe is registered at count 300 and stamped one cycle later, while the resync
    // loads EPOCH_LOAD (300) and is stamped with the loaded count, one epoch later
    if (strobe_time[11:0] != 12'd301)
      report_error($sformatf("STROBE_TIME count %0d, the strobe was registered at count 300", strobe_time[11:0]));
    if (sync_time[11:0] != 12'd300 || sync_time[31:12] != strobe_time[31:12] + 1)
      report_error($sformatf("SYNC_TIME %h, expected count 300 one epoch after STROBE_TIME", sync_time));
    if (noroll_time !== sync_time)
      report_error("NOROLL_TIME differs from SYNC_TIME of the same resync");

    // SKEW too, which a SKEW_LIMIT of 0 would set. The flags are cleared and read before the registers
    // below, because the lanes' streams end with the case and a lane runs dry a few hundred core cycles later.
    reg_write(ADDR_STATUS, 32'h0000_7000);
    expect_status_flags(16'h0, "after clearing the sync flags");

    expect_register(ADDR_CTRL, 32'h1, 32'h0, "CTRL.RESYNC_ARM after its strobe");

    // the case sets LOCK before it writes the three registers, so they keep the values from before
    expect_register(ADDR_CTRL, CTRL_LOCK, CTRL_LOCK, "CTRL.LOCK set by the case");
    expect_register(ADDR_EPOCH_LEN, 32'hfff, 32'd999, "EPOCH_LEN written while locked");
    expect_register(ADDR_EPOCH_LOAD, 32'hfff, 32'd300, "EPOCH_LOAD written while locked");
    expect_register(ADDR_SKEW_LIMIT, 32'h3ffff, 32'h3ffff, "SKEW_LIMIT written while locked");

  endtask

  // a write of EPOCH_LEN below its minimum stores the minimum, which the compared epochs follow too
  task automatic test_epoch_minimum();
    test_case_run("epoch_minimum");
    expect_register(ADDR_EPOCH_LEN, 32'hfff, EPOCH_LEN_MINIMUM, "EPOCH_LEN after a write below its minimum");
  endtask

  // FIFO flags and counts clear as written
  task automatic test_fifo();
    logic [31:0] status;

    test_case_run("fifo");

    // the lanes run out of samples after the case, so the window is closed before the counts are cleared
    rx_window = 1'b0;
    wait_core_cycles(20);
    read_status(status);
    reg_write(ADDR_STATUS, {16'h0, status[15:0]});
    expect_status_flags(16'h0, "after clearing the FIFO flags");
    for (int k = 0; k < 4; k++) begin
      reg_write(lane_address(k, LANE_OVERFLOWS), 32'h0);
      reg_write(lane_address(k, LANE_UNDERFLOWS), 32'h0);
      expect_register(lane_address(k, LANE_OVERFLOWS), 32'hffff, 32'h0, "OVERFLOWS after a write");
      expect_register(lane_address(k, LANE_UNDERFLOWS), 32'hffff, 32'h0, "UNDERFLOWS after a write");
    end
  endtask

  // lane 1's data is one sample late against its marker, so its peak is at lag c - 1 and its move +1
  task automatic test_offsets();
    logic [31:0] data;

    test_case_run("offsets");
    for (int k = 0; k < 4; k++) begin
      reg_read(lane_address(k, LANE_PEAK), data);
      if (int'(data[3:0]) != (k == 1 ? centre_lag() - 1 : centre_lag()))
        report_error($sformatf("lane %0d peak lag %0d, centre lag %0d", k, data[3:0], centre_lag()));
      reg_read(lane_address(k, LANE_STATE), data);
      if (data[13:8] != (k == 1 ? 6'd1 : 6'd0))
        report_error($sformatf("lane %0d move %0d", k, $signed(data[13:8])));
    end

    test_edge_lags();
  endtask

  // Peaks on the outer lags, lanes 0 and 2 at c - 2 and lane 1 at c + 1, compared with the model like any
  // case. Lane 0's last search comes at the first epoch after its reset, with the chips of the pilot
  // generator's run from that reset.
  localparam int EDGE_MOVES [4] = '{2, -1, 2, 0};

  task automatic test_edge_lags();
    logic [31:0] data;

    restart_case("edge_lags");
    test_case_run("edge_lags");
    for (int k = 0; k < 4; k++) begin
      reg_read(lane_address(k, LANE_PEAK), data);
      if (int'(data[3:0]) != centre_lag() - EDGE_MOVES[k])
        report_error($sformatf("edge_lags: lane %0d peak lag %0d, expected %0d", k, data[3:0],
                               centre_lag() - EDGE_MOVES[k]));
      reg_read(lane_address(k, LANE_STATE), data);
      if (int'($signed(data[13:8])) != EDGE_MOVES[k])
        report_error($sformatf("edge_lags: lane %0d move %0d, expected %0d", k, $signed(data[13:8]),
                               EDGE_MOVES[k]));
    end

    test_search_phases();
  endtask

  // an injected marker error sets the lane's count flag with its time stamp, and irq
  task automatic test_marker();
    logic [31:0] status;
    logic [31:0] stamp;
    logic [31:0] now;
    logic [3:0] flagged;

    if (!has_expect)
      report_error("case marker has no model output");
    flagged = summary[10][3:0];
    if (flagged == 4'h0)
      report_error("the marker case sets no count flag in the model");
    start_case(core_edge_ps(run_cycles));
    wait_ready();
    reg_write(ADDR_CTRL, 32'h2);

    // poll for the flag
    status = '0;
    while (status[3:0] == 4'h0 && core_cycle < run_cycles - 600) begin
      wait_core_cycles(150);
      read_status(status);
    end
    reg_read(ADDR_TIME, now);
    if (status[3:0] !== flagged)
      report_error($sformatf("COUNT_FLAG %b, the model gives %b", status[3:0], flagged));
    wait_hclk_cycles(4);
    if (irq !== 1'b1)
      report_error("irq low with a count flag and CTRL.IRQ_EN set");
    write_irq_mask(~{12'h0, flagged});
    expect_irq(1'b0, "count flag masked");
    write_irq_mask({12'h0, flagged});
    expect_irq(1'b1, "count flag alone unmasked");
    write_irq_mask(16'hffff);
    for (int k = 0; k < 4; k++) begin
      reg_read(ADDR_COUNT_TIME + 12'(4 * k), stamp);
      if (!flagged[k] && stamp !== 32'h0)
        report_error($sformatf("COUNT_TIME %0d reads %h with no count flag", k, stamp));
      if (flagged[k]) begin
        $display("lane %0d COUNT_TIME %h, TIME %h", k, stamp, now);
        if (stamp[31:12] != now[31:12] && stamp[31:12] + 1 != now[31:12])
          report_error($sformatf("COUNT_TIME %0d epoch %0d, flag seen in epoch %0d", k, stamp[31:12], now[31:12]));
        if (stamp[11:0] > 12'd200)
          report_error($sformatf("COUNT_TIME %0d count %0d, not near a rollover", k, stamp[11:0]));
        if (int'(stamp[31:12]) != summary_word(15))
          report_error($sformatf("COUNT_TIME %0d epoch %0d, the model gives %0d", k, stamp[31:12], summary_word(15)));
      end
    end

    // the flag stays until software clears it
    wait_core_edge(run_cycles - 250);
    check_model_counts("marker", 1'b1);
    wait_core_edge(run_cycles);
    check_model_status("marker");
    reg_write(ADDR_STATUS, {28'h0, flagged});
    expect_status_flags(16'h0, "after clearing the count flag");
    wait_hclk_cycles(6);
    if (irq !== 1'b0)
      report_error("irq high after the count flag was cleared");
    reg_write(ADDR_CTRL, 32'h0);
  endtask

  // a short run from reset that the four-state simulator repeats: no control output unknown after reset
  task automatic test_xcheck();
    u_monitor.stop_compare();
    run_cycles = 600;
    start_case(core_edge_ps(run_cycles));
    check_after_reset();
    wait_core_edge(run_cycles);
    if ($isunknown({out_valid, out_epoch, hreadyout, hresp, irq}))
      report_error("an output is unknown at the end of the run");
  endtask

  task automatic check_after_reset();
    logic [31:0] data;

    // the east-edge registers read 0 in the core reset
    wait (core_rst_n === 1'b0);
    wait_core_cycles(8);
    if (out_valid !== 1'b0 || out_epoch !== 1'b0 || out_data !== '0)
      report_error($sformatf("outputs %b %b %h in the core reset", out_valid, out_epoch, out_data));
    wait_ready();
    if ($isunknown({out_valid, out_epoch, hreadyout, hresp, irq}))
      report_error("a control output is unknown after reset");
    expect_register(ADDR_ID, '1, ID_VALUE, "ID");
    expect_register(ADDR_STATUS, 32'hf_ffff, 32'h0, "STATUS after reset");
    expect_register(ADDR_IRQ_MASK, '1, IRQ_MASK_RESET, "IRQ_MASK after reset");
    for (int k = 0; k < 4; k++) begin
      reg_read(lane_address(k, LANE_STATE), data);
      if ($isunknown(data[1:0]) || data[1:0] == STATE_TRACK)
        report_error($sformatf("lane %0d state %b after reset", k, data[1:0]));
    end
  endtask

  // irq is judged from the third hclk edge after a write ends, over IRQ_HOLD_CYCLES edges
  localparam int IRQ_LATENCY_HCLK = 3;
  localparam int IRQ_HOLD_CYCLES = 8;

  task automatic expect_irq(input logic level, input string what);
    logic wrong;
    wait_hclk_cycles(IRQ_LATENCY_HCLK);
    #1ns;
    wrong = 1'b0;
    for (int i = 0; i < IRQ_HOLD_CYCLES; i++) begin
      if (irq !== level && !wrong) begin
        report_error($sformatf("%s: irq %b, expected %b", what, irq, level));
        wrong = 1'b1;
      end
      @(posedge hclk);
      #1ns;
    end
  endtask

  task automatic write_irq_mask(input logic [15:0] mask);
    reg_write(ADDR_IRQ_MASK, {16'h0, mask});
  endtask

  // With IRQ_EN set, every set flag masked keeps irq low, and each of them unmasked, alone or with every clear
  // flag, raises it. The flags must hold through the checks.
  task automatic check_flag_masks(input logic [15:0] wanted, input string what, output logic [15:0] flags);
    logic [31:0] status;

    read_status(status);
    flags = status[15:0];
    if ((flags & wanted) !== wanted)
      report_error($sformatf("%s: STATUS flags %h, expected %h among them", what, flags, wanted));
    if (flags == 16'h0)
      return;

    // the read also lets the bench's own irq check judge the masked flags
    write_irq_mask(~flags);
    expect_irq(1'b0, $sformatf("%s, flags %h, IRQ_MASK %h", what, flags, ~flags));
    read_status(status);
    for (int n = 0; n < 16; n++)
      if (flags[n]) begin
        write_irq_mask(~flags | 16'(1 << n));
        expect_irq(1'b1, $sformatf("%s, flags %h, IRQ_MASK %h", what, flags, ~flags | 16'(1 << n)));
        write_irq_mask(16'(1 << n));
        expect_irq(1'b1, $sformatf("%s, flags %h, IRQ_MASK %h", what, flags, 16'(1 << n)));
      end
    write_irq_mask(16'h0);
    expect_irq(1'b0, $sformatf("%s, flags %h, IRQ_MASK 0000", what, flags));
    write_irq_mask(16'hffff);
    expect_irq(1'b1, $sformatf("%s, flags %h, IRQ_MASK ffff", what, flags));

    read_status(status);
    if (status[15:0] !== flags)
      report_error($sformatf("%s: STATUS flags went from %h to %h during the mask checks", what, flags,
                             status[15:0]));
    irq_flags_checked |= flags;
    $display("[%0t] %s: IRQ_MASK checked for STATUS flags %h", $realtime, what, flags);
  endtask

  task automatic clear_flags(input logic [15:0] flags, input string what);
    reg_write(ADDR_STATUS, {16'h0, flags});
    expect_status_flags(16'h0, {what, " cleared"});
    expect_irq(1'b0, {what, " cleared, IRQ_MASK ffff"});
  endtask

  // a strobe away from the expected count EPOCH_LOAD - 1, which is 999 here
  task automatic strobe_off_count();
    logic [31:0] now;
    reg_read(ADDR_TIME, now);
    while (now[11:0] < 12'd100 || now[11:0] > 12'd800) begin
      wait_core_cycles(50);
      reg_read(ADDR_TIME, now);
    end
    strobe_pulse();
  endtask

  task automatic wait_status_flags(input logic [15:0] flags, input int limit_cycles, input string what);
    logic [31:0] status;
    longint start;
    start = core_cycle;
    do begin
      wait_core_cycles(20);
      reg_read(ADDR_STATUS, status);
    end while ((status[15:0] & flags) !== flags && core_cycle < start + limit_cycles);
    $display("[%0t] %s: STATUS %h after %0d cycles", $realtime, what, status, core_cycle - start);
  endtask

  task automatic wait_lane_states(input int state, input int limit_cycles, input string what);
    logic [31:0] data;
    longint start;
    int reached;
    start = core_cycle;
    do begin
      wait_core_cycles(50);
      reached = 0;
      for (int k = 0; k < 4; k++) begin
        reg_read(lane_address(k, LANE_STATE), data);
        reached += int'(data[1:0]) == state;
      end
    end while (reached < 4 && core_cycle < start + limit_cycles);
    if (reached < 4)
      report_error($sformatf("%s: %0d lanes in state %0d after %0d cycles", what, reached, state, limit_cycles));
  endtask

  task automatic delay_markers();
    int moved [4];
    g_lane[0].u_source.delay_marker(8, moved[0]);
    g_lane[1].u_source.delay_marker(8, moved[1]);
    g_lane[2].u_source.delay_marker(8, moved[2]);
    g_lane[3].u_source.delay_marker(8, moved[3]);
    for (int k = 0; k < 4; k++)
      if (moved[k] < 0)
        report_error($sformatf("lane %0d has no marker left to move", k));
  endtask

  // Each lane runs at one and a half times the core rate until its overflow is read, then sends nothing for
  // the samples it gained, so that its markers lead the rollover by as much as before and it can acquire again.
  localparam int OVERFLOW_LIMIT_CYCLES = 3000;

  // two thirds of a period, to the nearest ps (5,000 ps at 7.5 ns)
  function automatic int fast_period(input int period_ps);
    return (2 * period_ps + 1) / 3;
  endfunction

  task automatic overflow_lanes();
    logic [31:0] status;
    logic [3:0] seen;
    int fast_edges [4];
    int fast_ps;
    longint start;

    fast_ps = fast_period(core_period_ps);
    for (int k = 0; k < 4; k++) begin
      fast_edges[k] = 0;
      lane_period_ps[k] = fast_ps;
    end
    fork
      for (int k = 0; k < 4; k++)
        fork
          automatic int lane = k;
          while (lane_period_ps[lane] == fast_ps) begin
            lane_edge(lane);
            fast_edges[lane]++;
          end
        join_none
    join_none

    seen = '0;
    start = core_cycle;
    while (seen !== 4'hf && core_cycle < start + OVERFLOW_LIMIT_CYCLES) begin
      reg_read(ADDR_STATUS, status);
      for (int k = 0; k < 4; k++)
        if (status[STATUS_OVERFLOW + k] && !seen[k]) begin
          seen[k] = 1'b1;
          lane_period_ps[k] = lane_nominal_ps[k];
          fork
            automatic int lane = k;
            begin
              lane_edge(lane);
              #1ns;
              lane_enabled[lane] = 1'b0;
              repeat (fast_edges[lane] * (lane_nominal_ps[lane] - fast_ps) / lane_nominal_ps[lane])
                lane_edge(lane);
              #1ns;
              lane_enabled[lane] = 1'b1;
            end
          join_none
        end
    end
    for (int k = 0; k < 4; k++)
      lane_period_ps[k] = lane_nominal_ps[k];
    $display("[%0t] overflows seen %b after %0d cycles, fast lane edges %0d %0d %0d %0d", $realtime, seen,
             core_cycle - start, fast_edges[0], fast_edges[1], fast_edges[2], fast_edges[3]);
    wait (lane_enabled === 4'hf);
  endtask

  // COUNT_TIME keeps the time of the event that set its flag while the flag stays set, through a second event
  localparam int SECOND_EVENT_CYCLES = 1300;

  task automatic count_time_kept();
    logic [31:0] first [4];
    logic [31:0] stamp;

    for (int k = 0; k < 4; k++)
      reg_read(ADDR_COUNT_TIME + 12'(4 * k), first[k]);
    delay_markers();
    wait_core_cycles(SECOND_EVENT_CYCLES);
    for (int k = 0; k < 4; k++) begin
      reg_read(ADDR_COUNT_TIME + 12'(4 * k), stamp);
      if (stamp !== first[k])
        report_error($sformatf("COUNT_TIME %0d went from %h to %h with its flag set", k, first[k], stamp));
    end
  endtask

  // A write to another word of a lane's block keeps its event counters, which must both be above 0 here
  task automatic check_counters_kept();
    logic [31:0] loop;
    logic [31:0] counted [2];
    logic [31:0] kept [2];

    for (int k = 0; k < 4; k++) begin
      reg_read(lane_address(k, LANE_OVERFLOWS), counted[0]);
      reg_read(lane_address(k, LANE_UNDERFLOWS), counted[1]);
      if (counted[0][15:0] == 16'h0 || counted[1][15:0] == 16'h0)
        report_error($sformatf("lane %0d OVERFLOWS %0d and UNDERFLOWS %0d, so their decodes cannot be checked", k,
                               counted[0][15:0], counted[1][15:0]));
      reg_read(lane_address(k, LANE_LOOP), loop);
      reg_write(lane_address(k, LANE_LOOP), loop);
      reg_write(lane_address(k, LANE_STATE), 32'h0);
      reg_write(lane_address(k, LANE_MU), 32'h0);
      reg_read(lane_address(k, LANE_OVERFLOWS), kept[0]);
      reg_read(lane_address(k, LANE_UNDERFLOWS), kept[1]);
      if (kept[0][15:0] < counted[0][15:0] || kept[1][15:0] < counted[1][15:0])
        report_error($sformatf("lane %0d OVERFLOWS %0d and UNDERFLOWS %0d after writes to other words, %0d and %0d before",
                               k, kept[0][15:0], kept[1][15:0], counted[0][15:0], counted[1][15:0]));
      reg_write(lane_address(k, LANE_UNDERFLOWS), 32'h0);
      reg_read(lane_address(k, LANE_OVERFLOWS), kept[0]);
      if (kept[0][15:0] < counted[0][15:0])
        report_error($sformatf("lane %0d OVERFLOWS %0d after a write to UNDERFLOWS, %0d before", k, kept[0][15:0],
                               counted[0][15:0]));
    end
  endtask

  // last rollover of the epoch generator at or before the given core cycle, from a read of TIME
  task automatic last_rollover(input longint cycle, output longint rollover);
    logic [31:0] now;
    longint read_start;
    read_start = core_cycle;
    reg_read(ADDR_TIME, now);
    // the count is taken near the middle of the read
    rollover = (read_start + core_cycle) / 2 - longint'(now[11:0]);
    while (rollover > cycle)
      rollover -= epoch_length;
    while (rollover + epoch_length <= cycle)
      rollover += epoch_length;
  endtask

  // Once a dump ends, its update is pending for the 32 indices up to the update. A lane reset in them must drop
  // it, or the next search would jump in its first cycle. A search lasts a dump of 256 indices and 32 more, so
  // the lane is not in TRACK 150 cycles after the epoch at which it searches again.
  localparam int SEARCH_INDICES = 288;
  localparam int DUMP_INDICES = 256;
  localparam int PENDING_MIDDLE = 16;

  task automatic reset_in_pending(input int lane);
    logic [31:0] data;
    longint start;
    longint seen;
    longint epoch;

    pulse_lane_reset(lane, LANE_RESET_MIN);
    start = core_cycle;
    do
      reg_read(lane_address(lane, LANE_STATE), data);
    while (int'(data[1:0]) != STATE_TRACK && core_cycle < start + 4000);
    seen = core_cycle;
    if (int'(data[1:0]) != STATE_TRACK)
      report_error($sformatf("lane %0d not tracking 4000 cycles after its reset", lane));
    last_rollover(seen - SEARCH_INDICES, epoch);

    // the first update in TRACK is pending a dump after the search
    wait_core_edge(epoch + SEARCH_INDICES + DUMP_INDICES + PENDING_MIDDLE);
    #1ns;
    pulse_lane_reset(lane, LANE_RESET_MIN);
    $display("[%0t] lane %0d reset %0d cycles after the epoch of its search", $realtime, lane,
             SEARCH_INDICES + DUMP_INDICES + PENDING_MIDDLE);
    wait_core_edge(epoch + epoch_length + 150);
    reg_read(lane_address(lane, LANE_STATE), data);
    if (int'(data[1:0]) == STATE_TRACK)
      report_error($sformatf("lane %0d in TRACK 150 cycles after an epoch, after a reset with an update pending",
                             lane));
  endtask

  // The peak scan's result is complete only once the scan has passed the lags before the peak, and the
  // search's jump takes it 32 indices after the dump. In the generated case search_phases every lane is
  // reset once an epoch, each time two cycles later after the rollover, and searches from the next
  // rollover, so the jumps fall at eight points two cycles apart against the reset. Every lane runs at the
  // core rate and every search must end on the centre lag, as the model gives it.
  localparam int SEARCH_PHASE_TRIES = 8;

  task automatic search_peaks();
    logic [31:0] data;
    longint release_ps;
    longint rollover;

    for (int n = 1; n <= SEARCH_PHASE_TRIES; n++) begin
      release_ps = reset_event_ps(RESET_LANE0, 1, n);
      if (release_ps < 0) begin
        report_error($sformatf("search_phases has no lane reset %0d", n));
        return;
      end
      wait_until_ps(release_ps);
      last_rollover(core_cycle, rollover);
      wait_core_edge(rollover + epoch_length + SEARCH_INDICES + 20);
      for (int k = 0; k < 4; k++) begin
        reg_read(lane_address(k, LANE_PEAK), data);
        $display("[%0t] search_phases: lane %0d PEAK lag %0d A %0d after search %0d", $realtime, k, data[3:0],
                 data[31:8], n);
        if (int'(data[3:0]) != centre_lag() || data[31:8] == 24'h0)
          report_error($sformatf("search_phases: lane %0d PEAK lag %0d A %0d after search %0d from a reset, expected the centre lag",
                                 k, data[3:0], data[31:8], n));
      end
    end
  endtask

  // The last search's PEAK magnitude takes the centre tap's chip from the index before the epoch index,
  // so comparing it with the model checks how often the pilot generator steps after a reset.
  task automatic test_search_phases();
    restart_case("search_phases");
    fork
      test_case_run("search_phases");
      search_peaks();
    join
  endtask

  // PEAK keeps the last search's result, 0 after a reset, until the next search's jump, although that
  // search's peak scan ends about 30 indices earlier. After a core reset released where the first one was,
  // modulo the epoch, the lanes park on their next markers and search from the second rollover.
  localparam int SCAN_END_INDEX = 264;

  task automatic peak_during_search();
    logic [31:0] data;
    longint rollover;

    lock_core_reset();
    last_rollover(core_cycle, rollover);
    rollover += epoch_length;
    wait_core_edge(rollover + SCAN_END_INDEX);
    reg_read(lane_address(0, LANE_PEAK), data);
    $display("[%0t] lane 0 PEAK %h between the peak scan and the jump of its search from cycle %0d", $realtime, data,
             rollover);
    if (data !== 32'h0)
      report_error($sformatf("lane 0 PEAK %h between the peak scan and the jump of its first search after a reset", data));
    wait_core_edge(rollover + SEARCH_INDICES + 20);
    reg_read(lane_address(0, LANE_PEAK), data);
    if (int'(data[3:0]) != centre_lag() || data[31:8] == 24'h0)
      report_error($sformatf("lane 0 PEAK %h after the jump of its search, expected the centre lag and a magnitude", data));
    run_cycles = int'(core_cycle) + 10;
  endtask

  // A lane reset while the lane is parked on a marker must drop the park, so the lane waits for the next marker
  localparam int PARKED_EDGES = 20;

  task automatic reset_while_parked(input int lane);
    logic [31:0] data;

    pulse_lane_reset(lane, LANE_RESET_MIN);
    do
      lane_edge(lane);
    while (!(lane_valid[lane] === 1'b1 && lane_marker[lane] === 1'b1));
    repeat (PARKED_EDGES)
      lane_edge(lane);
    #1ns;
    pulse_lane_reset(lane, LANE_RESET_MIN);
    wait_core_cycles(SETTLE_CHECK_CYCLES);
    reg_read(lane_address(lane, LANE_STATE), data);
    if (int'(data[1:0]) != STATE_ACQUIRE)
      report_error($sformatf("lane %0d STATE %0d %0d cycles after a reset while parked", lane, data[1:0],
                             SETTLE_CHECK_CYCLES));
  endtask

  // release 1.1: IRQ_MASK at 0x024 and its share of irq, with every STATUS flag raised by the bench
  localparam int UNDERFLOW_DROP_CYCLES = 700;

  task automatic test_irqmask();
    logic [31:0] unused;
    logic [15:0] flags;
    ahb_result_t result;

    u_monitor.stop_compare();
    run_cycles = 24500;
    start_case(core_edge_ps(run_cycles));
    check_after_reset();

    // every bit of the register, while the lanes acquire
    for (int n = 0; n < 32; n++) begin
      reg_write(ADDR_IRQ_MASK, 32'h1 << n);
      expect_register(ADDR_IRQ_MASK, '1, n < 16 ? 32'h1 << n : 32'h0, $sformatf("IRQ_MASK bit %0d alone", n));
    end
    reg_write(ADDR_IRQ_MASK, 32'hffff_ffff);
    expect_register(ADDR_IRQ_MASK, '1, 32'h0000_ffff, "IRQ_MASK written with ones");
    reg_write(ADDR_IRQ_MASK, 32'h0000_a5c3);
    expect_register(ADDR_CTRL, 32'h3, 32'h0, "CTRL beside IRQ_MASK");
    expect_register(12'h028, '1, 32'h0, "unmapped word beside IRQ_MASK");
    reg_write(12'h028, 32'hffff_ffff);
    reg_write(ADDR_CTRL, 32'h0);
    expect_register(ADDR_IRQ_MASK, '1, 32'h0000_a5c3, "IRQ_MASK after writes beside it");

    // irq with no flag set, whatever the mask
    reg_write(ADDR_CTRL, CTRL_IRQ_EN);
    write_irq_mask(16'hffff);
    expect_irq(1'b0, "IRQ_EN and no flag");
    wait_vectors(4000, "irqmask acquisition");
    expect_status_flags(16'h0, "tracking before the flags");

    // SKEW while SKEW_NOW exceeds a limit of 0
    reg_write(ADDR_SKEW_LIMIT, 32'h0);
    wait_status_flags(16'h1 << STATUS_SKEW, 2000, "SKEW_LIMIT 0");
    check_flag_masks(16'h1 << STATUS_SKEW, "SKEW", flags);
    reg_write(ADDR_SKEW_LIMIT, 32'h0003_ffff);
    clear_flags(flags, "SKEW");

    // an unarmed strobe at another count
    strobe_off_count();
    wait_status_flags(16'h1 << STATUS_STROBE_MISMATCH, 100, "unarmed strobe");
    check_flag_masks(16'h1 << STATUS_STROBE_MISMATCH, "STROBE_MISMATCH", flags);
    clear_flags(flags, "STROBE_MISMATCH");

    // every lane's next marker one sample late
    delay_markers();
    wait_status_flags(16'h000f, 3000, "markers one sample late");
    check_flag_masks(16'h000f, "COUNT_FLAG", flags);
    count_time_kept();
    clear_flags(flags, "COUNT_FLAG");

    // every lane starved in TRACK, with the stream going on in time
    wait_lane_states(STATE_TRACK, 3000, "before the underflows");
    lane_dropping = 4'hf;
    wait_status_flags(16'h0f00, UNDERFLOW_DROP_CYCLES, "lanes starved");
    wait_core_cycles(20);
    lane_dropping = 4'h0;
    check_flag_masks(16'h0f00, "UNDERFLOW", flags);
    clear_flags(flags, "UNDERFLOW");

    // every lane fast, after it has acquired again
    wait_lane_states(STATE_TRACK, 4000, "before the overflows");
    overflow_lanes();
    check_flag_masks(16'h00f0, "OVERFLOW", flags);
    clear_flags(flags, "OVERFLOW");
    check_counters_kept();
    reset_in_pending(0);
    reset_while_parked(0);

    // an armed strobe away from the expected count sets SYNC_GEN and SYNC_NOROLL, and each is kept alone
    reg_write(ADDR_CTRL, CTRL_IRQ_EN | CTRL_RESYNC_ARM);
    strobe_off_count();
    wait_status_flags(16'h3 << STATUS_SYNC_GEN, 100, "armed strobe");
    check_flag_masks(16'h3 << STATUS_SYNC_GEN, "SYNC_GEN and SYNC_NOROLL", flags);
    reg_write(ADDR_STATUS, 32'h1 << STATUS_SYNC_NOROLL);
    check_flag_masks(16'h1 << STATUS_SYNC_GEN, "SYNC_GEN alone", flags);
    clear_flags(flags, "SYNC_GEN");
    reg_write(ADDR_CTRL, CTRL_IRQ_EN | CTRL_RESYNC_ARM);
    strobe_off_count();
    wait_status_flags(16'h3 << STATUS_SYNC_GEN, 100, "armed strobe");
    reg_write(ADDR_STATUS, 32'h1 << STATUS_SYNC_GEN);
    check_flag_masks(16'h1 << STATUS_SYNC_NOROLL, "SYNC_NOROLL alone", flags);

    // IRQ_EN clear keeps irq low whatever the mask
    reg_write(ADDR_CTRL, 32'h0);
    expect_irq(1'b0, "IRQ_EN clear, IRQ_MASK ffff");
    write_irq_mask(16'h1 << STATUS_SYNC_NOROLL);
    expect_irq(1'b0, "IRQ_EN clear, IRQ_MASK 2000");
    write_irq_mask(16'h0);
    expect_irq(1'b0, "IRQ_EN clear, IRQ_MASK 0000");
    write_irq_mask(16'hffff);
    reg_write(ADDR_CTRL, CTRL_IRQ_EN);
    expect_irq(1'b1, "IRQ_EN set again");
    clear_flags(flags, "SYNC_NOROLL");
    reg_write(ADDR_CTRL, 32'h0);

    for (int n = 0; n < 16; n++)
      if (!irq_flags_checked[n])
        $display("IRQ_MASK bit %0d: STATUS flag %0d was not raised in this run, so its mask bit was not checked", n, n);
    $display("IRQ_MASK bits checked against a raised flag: %h", irq_flags_checked);
    if (irq_flags_checked !== 16'hffff)
      report_error($sformatf("only the IRQ_MASK bits %h were checked against a raised flag", irq_flags_checked));

    // hresetn and a lane reset keep IRQ_MASK, the core reset restores it, and an access in the core reset ends
    // with ERROR
    write_irq_mask(16'h5a3c);
    pulse_ahb_reset(AHB_RESET_MIN);
    wait_hclk_cycles(8);
    expect_register(ADDR_IRQ_MASK, '1, 32'h0000_5a3c, "IRQ_MASK through hresetn");
    pulse_lane_reset(1, LANE_RESET_MIN);
    expect_register(ADDR_IRQ_MASK, '1, 32'h0000_5a3c, "IRQ_MASK through a lane reset");
    core_rst_n = 1'b0;
    wait_hclk_cycles(6);
    reg_access(1'b0, ADDR_IRQ_MASK, 3'd2, 32'h0, unused, result);
    if (result != ERROR)
      report_error($sformatf("read of IRQ_MASK in the core reset ended %s", result.name()));
    reg_access(1'b1, ADDR_IRQ_MASK, 3'd2, 32'h0000_0077, unused, result);
    if (result != ERROR)
      report_error($sformatf("write of IRQ_MASK in the core reset ended %s", result.name()));
    @(posedge core_clk);
    #1ns;
    core_rst_n = 1'b1;
    wait_hclk_cycles(8);
    expect_register(ADDR_IRQ_MASK, '1, IRQ_MASK_RESET, "IRQ_MASK after the core reset");
    expect_register(ADDR_CTRL, 32'h3, 32'h0, "CTRL after the core reset");

    run_cycles = int'(core_cycle) + 10;
    wait_core_edge(run_cycles);
  endtask

  // release 2.1: CTRL.LOCK keeps EPOCH_LEN, EPOCH_LOAD and SKEW_LIMIT from being written until the core reset
  localparam int LOCK_RUN_CYCLES = 13000;
  localparam int LOCKED_COUNT = 3;
  localparam logic [11:0] LOCKED_ADDRESS [LOCKED_COUNT] = '{ADDR_EPOCH_LEN, ADDR_EPOCH_LOAD, ADDR_SKEW_LIMIT};
  localparam logic [31:0] LOCKED_MASK [LOCKED_COUNT] = '{32'h0000_0fff, 32'h0000_0fff, 32'h0003_ffff};
  localparam logic [31:0] LOCKED_RESET [LOCKED_COUNT] = '{32'd999, 32'd0, 32'h0003_ffff};

  // Values before the lock, writes while locked and writes after the core reset. EPOCH_LEN stays 999 while
  // the lanes track. A locked write of 600 taken would keep TIME below 600, and a SKEW_LIMIT of 0 taken would
  // set SKEW.
  localparam logic [31:0] LOCKED_BEFORE [LOCKED_COUNT] = '{32'd999, 32'h0000_0123, 32'h0003_f00f};
  localparam logic [31:0] LOCKED_WRITTEN [LOCKED_COUNT] = '{32'd600, 32'h0000_0456, 32'h0000_0000};
  localparam logic [31:0] LOCKED_AFTER [LOCKED_COUNT] = '{32'h0000_05a5, 32'h0000_00ab, 32'h0000_1234};
  localparam string LOCKED_NAME [LOCKED_COUNT] = '{"EPOCH_LEN", "EPOCH_LOAD", "SKEW_LIMIT"};

  // CTRL writes while locked, every value of bits 2:0, ending with IRQ_EN alone
  localparam logic [31:0] LOCKED_CTRL [8] = '{32'h0, 32'h1, 32'h3, 32'h7, 32'h5, 32'h6, 32'h4, 32'h2};

  // lane registers written while locked
  localparam logic [31:0] LOCKED_LOOP [4] = '{32'h0000_0c05, 32'h0000_0b06, 32'h0000_0d03, 32'h0000_0a07};
  localparam logic [31:0] LOOP_RESET = 32'h0000_0e04;
  localparam logic [31:0] LOOP_MASK = 32'h0000_1f0f;

  // Every lane starves until it underflows and floods until it overflows, so that each clear has a count
  // to clear. A flood runs the lane clock at two thirds of the core period for LOCK_FLOOD_EDGES edges, which
  // gains 280 samples and takes the fill past 500, and then sends nothing for the samples it gained, so that
  // the markers keep their lead on the rollovers.
  localparam int LOCK_STARVE_EDGES = 600;
  localparam int LOCK_FLOOD_EDGES = 840;

  task automatic lock_starve(input int lane);
    lane_edge(lane);
    #1ns;
    lane_dropping[lane] = 1'b1;
    repeat (LOCK_STARVE_EDGES)
      lane_edge(lane);
    #1ns;
    lane_dropping[lane] = 1'b0;
  endtask

  task automatic lock_flood(input int lane);
    int period;
    int flood_ps;
    int gain;
    period = lane_period_ps[lane];
    flood_ps = fast_period(core_period_ps);
    gain = (LOCK_FLOOD_EDGES * (period - flood_ps) + period / 2) / period;
    lane_edge(lane);
    #1ns;
    lane_period_ps[lane] = flood_ps;
    repeat (LOCK_FLOOD_EDGES)
      lane_edge(lane);
    #1ns;
    lane_period_ps[lane] = period;
    lane_enabled[lane] = 1'b0;
    repeat (gain)
      lane_edge(lane);
    #1ns;
    lane_enabled[lane] = 1'b1;
  endtask

  task automatic lock_lane_registers();
    logic [31:0] overflows;
    logic [31:0] underflows;

    // LOOP of every lane, read back once all four are written
    for (int k = 0; k < 4; k++)
      reg_write(lane_address(k, LANE_LOOP), LOCKED_LOOP[k]);
    for (int k = 0; k < 4; k++)
      expect_register(lane_address(k, LANE_LOOP), LOOP_MASK, LOCKED_LOOP[k],
                      $sformatf("lane %0d LOOP written while locked", k));
    for (int k = 0; k < 4; k++)
      reg_write(lane_address(k, LANE_LOOP), LOOP_RESET);
    for (int k = 0; k < 4; k++)
      expect_register(lane_address(k, LANE_LOOP), LOOP_MASK, LOOP_RESET,
                      $sformatf("lane %0d LOOP written back while locked", k));

    // an underflow, and an overflow once the lanes track again
    fork
      lock_starve(0);
      lock_starve(1);
      lock_starve(2);
      lock_starve(3);
    join
    wait_vectors(3000, "lock: tracking after the underflows");
    fork
      lock_flood(0);
      lock_flood(1);
      lock_flood(2);
      lock_flood(3);
    join

    // the clears, from counts of at least 1
    for (int k = 0; k < 4; k++) begin
      reg_read(lane_address(k, LANE_OVERFLOWS), overflows);
      reg_read(lane_address(k, LANE_UNDERFLOWS), underflows);
      $display("[%0t] lane %0d OVERFLOWS %0d UNDERFLOWS %0d before the clears", $realtime, k, overflows[15:0],
               underflows[15:0]);
      if (overflows[15:0] == 16'd0 || underflows[15:0] == 16'd0)
        report_error($sformatf("lane %0d OVERFLOWS %0d UNDERFLOWS %0d after the flood and the starving, so a clear would not show",
                               k, overflows[15:0], underflows[15:0]));
      reg_write(lane_address(k, LANE_OVERFLOWS), 32'h0);
      reg_write(lane_address(k, LANE_UNDERFLOWS), 32'h0);
    end
    for (int k = 0; k < 4; k++) begin
      expect_register(lane_address(k, LANE_OVERFLOWS), 32'h0000_ffff, 32'h0,
                      $sformatf("lane %0d OVERFLOWS cleared while locked", k));
      expect_register(lane_address(k, LANE_UNDERFLOWS), 32'h0000_ffff, 32'h0,
                      $sformatf("lane %0d UNDERFLOWS cleared while locked", k));
    end
  endtask

  longint first_release_cycle = -1;

  always @(posedge core_rst_n)
    if ($realtime > 0 && first_release_cycle < 0)
      first_release_cycle = core_cycle;

  task automatic expect_locked(input logic [31:0] values [LOCKED_COUNT], input string what);
    for (int n = 0; n < LOCKED_COUNT; n++)
      expect_register(LOCKED_ADDRESS[n], '1, values[n] & LOCKED_MASK[n], {LOCKED_NAME[n], " ", what});
  endtask

  task automatic write_locked(input logic [31:0] values [LOCKED_COUNT]);
    for (int n = 0; n < LOCKED_COUNT; n++)
      reg_write(LOCKED_ADDRESS[n], values[n]);
  endtask

  // after another test, a core reset released where the first one was, modulo the epoch, keeps the markers'
  // lead on the rollovers, so the lanes acquire again
  task automatic lock_core_reset();
    longint release_edge;
    release_edge = core_cycle + CORE_RESET_MIN + 1;
    release_edge += ((first_release_cycle - release_edge) % epoch_length + epoch_length) % epoch_length;
    wait_core_edge(release_edge - CORE_RESET_MIN);
    #1ns;
    pulse_core_reset(CORE_RESET_MIN);
    wait_hclk_cycles(8);
  endtask

  task automatic test_lock();
    logic [31:0] data;
    logic [31:0] peak;
    logic [31:0] now;
    logic [31:0] unused;
    longint start;
    longint wait_start;
    ahb_result_t result;

    if (core_clock_on !== 1'b1) begin
      u_monitor.stop_compare();
      run_cycles = LOCK_RUN_CYCLES;
      start_case(core_edge_ps(run_cycles));
      wait_ready();
    end else begin
      run_cycles = int'(core_cycle) + LOCK_RUN_CYCLES;
      lock_core_reset();
    end
    start = core_cycle;

    // reset value, a write with bit 2 at 0 that leaves LOCK clear, and the three registers writable
    expect_register(ADDR_CTRL, '1, 32'h0, "CTRL after the core reset, LOCK clear");
    reg_write(ADDR_CTRL, CTRL_IRQ_EN | CTRL_RESYNC_ARM);
    expect_register(ADDR_CTRL, '1, CTRL_IRQ_EN | CTRL_RESYNC_ARM, "CTRL written with bit 2 at 0 before the lock");
    reg_write(ADDR_CTRL, 32'h0);
    write_locked(LOCKED_BEFORE);
    expect_locked(LOCKED_BEFORE, "written before the lock");
    wait_vectors(4000, "lock: tracking before the lock");

    // the write that sets LOCK writes RESYNC_ARM and IRQ_EN as well
    reg_write(ADDR_CTRL, CTRL_LOCK | CTRL_IRQ_EN | CTRL_RESYNC_ARM);
    expect_register(ADDR_CTRL, '1, CTRL_LOCK | CTRL_IRQ_EN | CTRL_RESYNC_ARM,
                    "CTRL written with LOCK, IRQ_EN and RESYNC_ARM");

    // CTRL writes while locked keep LOCK whatever bit 2 is, and still write RESYNC_ARM and IRQ_EN
    foreach (LOCKED_CTRL[i]) begin
      reg_write(ADDR_CTRL, LOCKED_CTRL[i]);
      expect_register(ADDR_CTRL, '1, LOCKED_CTRL[i] | CTRL_LOCK,
                      $sformatf("CTRL written with %h while locked", LOCKED_CTRL[i]));
    end

    // writes to the locked registers end OKAY and change nothing, and reads are unchanged
    reg_read(ADDR_SKEW_NOW, now);
    if (now[17:0] == 18'h0)
      report_error("SKEW_NOW is 0 with the lanes tracking, so a SKEW_LIMIT of 0 would not show");
    for (int n = 0; n < LOCKED_COUNT; n++) begin
      reg_access(1'b1, LOCKED_ADDRESS[n], 3'd2, LOCKED_WRITTEN[n], unused, result);
      if (result != OKAY)
        report_error($sformatf("%s written while locked ended %s", LOCKED_NAME[n], result.name()));
    end
    expect_locked(LOCKED_BEFORE, "written while locked");
    wait_core_cycles(20);
    expect_status_flags(16'h0, "SKEW_LIMIT written with 0 while locked");
    wait_start = core_cycle;
    do begin
      wait_core_cycles(40);
      reg_read(ADDR_TIME, data);
    end while (data[11:0] <= 12'(LOCKED_WRITTEN[0]) + 12'd10 && core_cycle < wait_start + 1100);
    if (data[11:0] <= 12'(LOCKED_WRITTEN[0]) + 12'd10)
      report_error($sformatf("TIME count stays below %0d after EPOCH_LEN was written while locked",
                             LOCKED_WRITTEN[0] + 10));

    // every other register takes its writes
    reg_write(ADDR_IRQ_MASK, 32'h0000_1234);
    expect_register(ADDR_IRQ_MASK, '1, 32'h0000_1234, "IRQ_MASK written while locked");
    reg_write(ADDR_IRQ_MASK, 32'h0000_ffff);
    lock_lane_registers();

    // SKEW_MAX keeps its peak once no two lanes track, and a write clears it
    rx_window = 1'b0;
    wait_core_cycles(20);
    reg_read(ADDR_SKEW_NOW, now);
    reg_read(ADDR_SKEW_MAX, peak);
    if (now[17:0] != 18'h0 || peak[17:0] == 18'h0)
      report_error($sformatf("SKEW_NOW %0d and SKEW_MAX %0d with the window closed", now[17:0], peak[17:0]));
    reg_write(ADDR_SKEW_MAX, 32'h0);
    expect_register(ADDR_SKEW_MAX, '1, 32'h0, "SKEW_MAX written while locked");
    reg_write(ADDR_STATUS, 32'h0000_ffff);
    expect_status_flags(16'h0, "lane events cleared with the window closed");

    // a STATUS clear with IRQ_EN set
    reg_write(ADDR_CTRL, CTRL_IRQ_EN);
    strobe_off_count();
    wait_status_flags(16'h1 << STATUS_STROBE_MISMATCH, 100, "unarmed strobe while locked");
    expect_status_flags(16'h1 << STATUS_STROBE_MISMATCH, "unarmed strobe while locked");
    expect_irq(1'b1, "STROBE_MISMATCH with IRQ_EN set while locked");

    // CTRL writes with bit 2 set clear and set IRQ_EN, and irq follows
    reg_write(ADDR_CTRL, CTRL_LOCK);
    expect_irq(1'b0, "STROBE_MISMATCH, CTRL written with LOCK alone");
    reg_write(ADDR_CTRL, CTRL_LOCK | CTRL_IRQ_EN);
    expect_irq(1'b1, "STROBE_MISMATCH, CTRL written with LOCK and IRQ_EN");
    reg_write(ADDR_STATUS, 32'h1 << STATUS_STROBE_MISMATCH);
    expect_status_flags(16'h0, "STROBE_MISMATCH cleared while locked");
    expect_irq(1'b0, "STROBE_MISMATCH cleared while locked");

    // an armed strobe loads EPOCH_LOAD as it was before the lock, and the resync clears RESYNC_ARM alone
    reg_write(ADDR_CTRL, CTRL_IRQ_EN | CTRL_RESYNC_ARM);
    strobe_off_count();
    wait_status_flags(16'h1 << STATUS_SYNC_GEN, 100, "armed strobe while locked");
    reg_read(ADDR_SYNC_TIME, data);
    if (data[11:0] !== LOCKED_BEFORE[1][11:0])
      report_error($sformatf("SYNC_TIME count %h after an armed strobe, expected EPOCH_LOAD %h from before the lock",
                             data[11:0], LOCKED_BEFORE[1][11:0]));
    expect_register(ADDR_CTRL, '1, CTRL_LOCK | CTRL_IRQ_EN, "CTRL after the resync");
    reg_write(ADDR_STATUS, 32'h3 << STATUS_SYNC_GEN);
    expect_status_flags(16'h0, "resync flags cleared while locked");

    // hresetn keeps LOCK, which still holds the three registers
    pulse_ahb_reset(AHB_RESET_MIN);
    wait_hclk_cycles(8);
    expect_register(ADDR_CTRL, '1, CTRL_LOCK | CTRL_IRQ_EN, "CTRL through hresetn");
    write_locked(LOCKED_AFTER);
    expect_locked(LOCKED_BEFORE, "written while locked after hresetn");

    // the core reset clears LOCK with the rest of the register file, and the registers take writes again
    reg_write(ADDR_CTRL, CTRL_LOCK);
    pulse_core_reset(CORE_RESET_MIN);
    wait_hclk_cycles(8);
    expect_register(ADDR_CTRL, '1, 32'h0, "CTRL after the core reset");
    expect_locked(LOCKED_RESET, "after the core reset");
    write_locked(LOCKED_AFTER);
    expect_locked(LOCKED_AFTER, "written after the core reset");
    write_locked(LOCKED_RESET);

    // The read in the data phase of the write that sets LOCK is the soonest access after it, and it must
    // already see LOCK. A lock that takes effect before this read reaches the core half shows at no port.
    ahb_take();
    u_ahb.write_read(ADDR_CTRL, CTRL_LOCK, data, result);
    ahb_lock = 1'b0;
    if (result != OKAY || data !== CTRL_LOCK)
      report_error($sformatf("CTRL read in the data phase of the write that sets LOCK: %s, %h", result.name(), data));

    $display("[%0t] lock checks done in %0d core cycles", $realtime, core_cycle - start);
    run_cycles = int'(core_cycle) + 10;
    wait_core_edge(run_cycles);
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "marker": test_marker();
      "contention", "rollover", "settle": test_case_run(name);
      "window": test_window();
      "resync": test_resync();
      "fifo": test_fifo();
      "epoch_minimum": test_epoch_minimum();
      "offsets": test_offsets();
      "ahb": test_ahb();
      "resets": test_resets();
      "crossing": test_crossing();
      "xcheck": test_xcheck();
      "irqmask": test_irqmask();
      "lock": test_lock();
      default: report_error($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    // the lane clocks need 1 ps steps
    begin
      realtime start;
      start = $realtime;
      #1ps;
      if ($realtime - start != 1ps)
        report_error("the bench needs a time precision of 1 ps");
    end

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    case_name = default_case(test);
    void'($value$plusargs("case=%s", case_name));
    $display("test %s on case %s", test, case_name);
    load_case(case_name);

    // the watchdog follows run_cycles, which a test may shorten
    fork
      begin
        wait_until_ps(core_edge_ps(1000));
        while (core_cycle < longint'(run_cycles) + WATCHDOG_CYCLES)
          @(posedge core_clk);
        $display("BENCH FAIL: watchdog at cycle %0d, test %s not finished", core_cycle, test);
        $finish;
      end
    join_none

    run_test(test);

    // a test that follows in the same run, from the state that the first leaves
    if ($value$plusargs("then=%s", test)) begin
      $display("then test %s", test);
      run_test(test);
    end

    u_monitor.finish();
    $display("vectors %0d, mismatches %0d, gaps %0d in %0d cycles, stretches %0d", u_monitor.vectors,
             u_monitor.mismatches, u_monitor.gaps, u_monitor.cycle, u_monitor.stretches_seen);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", error_count);
    $finish;
  end

endmodule
