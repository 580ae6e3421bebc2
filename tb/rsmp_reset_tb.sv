module rsmp_reset_tb;
  import rsmp_tb_pkg::*;

  localparam int CORE_RESET_MIN = 16;
  localparam int LANE_RESET_MIN = 8;
  localparam int AHB_RESET_MIN = 4;

  localparam int KIND_AHB = 0;
  localparam int KIND_CORE = 1;
  localparam int KIND_LANE = 2;
  localparam int KIND_ALL = 3;

  localparam int OUTCOME_NONE = 0;
  localparam int OUTCOME_OKAY = 1;
  localparam int OUTCOME_ERROR = 2;
  localparam int OUTCOME_ABORTED = 3;

  // a read has five wait states, so it ends on the seventh edge after its address phase begins
  localparam int READ_CYCLES = 7;
  // the acknowledge leaves the core half in cycle 3, so the slave takes it before core-ready from cycle 4 on
  localparam int CORE_RESET_OKAY_FROM = 4;
  localparam int MARKER_CYCLES = 8;
  localparam int WINDOW_CYCLES = 10;

  // a lane that took a cut marker would be in TRACK this many cycles after it, as it is after the next one
  localparam int MARKER_CHECK_CYCLES = 700;
  localparam int TRACK_LIMIT = 3500;

  // out_valid stays low at least this long after a lane reset is asserted, since the lane must search again
  localparam int FALL_CYCLES = 8;
  localparam int SEARCH_CYCLES = 288;

  localparam logic [31:0] LOAD_VALUE = 32'h0000_00ab;
  localparam logic [31:0] LOOP_RESET = 32'h0000_0e04;

  localparam int CORE_FIRST_PS = 5000;

  // an hclk edge that starts a case lies this far from every core edge where the clocks repeat only after many
  // hclk cycles; a margin of the synchronizers' sampling, not a share of a period
  localparam int PATTERN_EDGES_MAX = 16;
  localparam longint EDGE_CLEARANCE_PS = 200;

  // the pilot and the markers repeat every 1000 samples at the core rate
  localparam int REWIND_SAMPLES = 20000;

  localparam longint WATCHDOG_CYCLES = 400_000;

  // clocks and stimulus
  logic       core_clk;
  logic       hclk;
  logic [3:0] lane_clk;
  logic       clocks_on;
  int         core_period_ps;
  int         hclk_period_ps;
  int         lane_nominal_ps;
  int         pattern_edges;
  int         hclk_first_ps;
  int         lane_first_ps [4];
  int         lane_period_ps [4];

  logic       core_rst_n;
  logic       hresetn;
  logic [3:0] lane_rst_n;
  logic       rx_window;
  logic       start_test_mode;
  logic [3:0] lane_sending;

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

  // run
  logic [31:0] params [128];
  int          seed;
  int          cases;
  longint      core_cycle;
  logic        started;
  logic        run_over;

  initial begin
    clocks_on = 1'b0;
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    lane_rst_n = '1;
    rx_window = 1'b1;
    start_test_mode = 1'b1;
    lane_sending = '0;
    cases = 0;
    core_cycle = -1;
    started = 1'b0;
    run_over = 1'b0;
    hclk_first_ps = 0;
    for (int k = 0; k < 4; k++)
      lane_first_ps[k] = 0;
  end

  rsmp_clock u_core_clock (
    .enable        (clocks_on),
    .period_ps     (core_period_ps),
    .first_edge_ps (CORE_FIRST_PS),
    .clk           (core_clk)
  );

  rsmp_clock u_hclk_clock (
    .enable        (clocks_on),
    .period_ps     (hclk_period_ps),
    .first_edge_ps (hclk_first_ps),
    .clk           (hclk)
  );

  for (genvar k = 0; k < 4; k++) begin : g_lane
    rsmp_clock u_clock (
      .enable        (clocks_on),
      .period_ps     (lane_period_ps[k]),
      .first_edge_ps (lane_first_ps[k]),
      .clk           (lane_clk[k])
    );

    rsmp_lane_source u_source (
      .lane_clk    (lane_clk[k]),
      .sending     (lane_sending[k]),
      .dropping    (1'b0),
      .lane_valid  (lane_valid[k]),
      .lane_i      (lane_i[k]),
      .lane_q      (lane_q[k]),
      .lane_marker (lane_marker[k])
    );

    // wind the source back by whole pilot periods, so that the case's samples last the whole run
    always @(negedge lane_clk[k])
      if (u_source.sample_count > REWIND_SAMPLES + 2000 && u_source.index >= u_source.sample_count - 1000)
        u_source.index = u_source.index - REWIND_SAMPLES;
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
    .epoch_length (1000),
    .window_arm   (1'b0),
    .window_close (1'b0),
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
    .epoch_strobe (1'b0),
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

  // checks in every cycle

  int window_low_cycles = 0;
  longint lane_reset_cycle [4] = '{-1, -1, -1, -1};
  int lane_edges [4] = '{0, 0, 0, 0};
  int lane_release_edge [4] = '{0, 0, 0, 0};

  for (genvar k = 0; k < 4; k++) begin : g_lane_reset
    always @(negedge lane_rst_n[k])
      if (started)
        lane_reset_cycle[k] = core_cycle;

    always @(posedge lane_rst_n[k])
      lane_release_edge[k] = lane_edges[k];

    always @(posedge lane_clk[k])
      lane_edges[k]++;
  end

  always @(posedge core_clk) begin
    window_low_cycles = rx_window ? 0 : window_low_cycles + 1;
    if (core_rst_n === 1'b0 && started && (out_valid !== 1'b0 || out_epoch !== 1'b0 || out_data !== '0))
      report_error($sformatf("outputs %b %b %h in the core reset", out_valid, out_epoch, out_data));
    if (out_valid === 1'b1 && window_low_cycles > FALL_CYCLES)
      report_error($sformatf("out_valid high %0d cycles after rx_window fell", window_low_cycles));
    for (int k = 0; k < 4; k++)
      if (out_valid === 1'b1 && lane_reset_cycle[k] >= 0 && core_cycle - lane_reset_cycle[k] > FALL_CYCLES
          && core_cycle - lane_reset_cycle[k] <= SEARCH_CYCLES)
        report_error($sformatf("out_valid high %0d cycles after lane %0d's reset was asserted", core_cycle -
                               lane_reset_cycle[k], k));
  end

  always @(posedge hclk) begin
    if (hresetn === 1'b0 && started && (hreadyout !== 1'b1 || hresp !== 1'b0))
      report_error($sformatf("hreadyout %b hresp %b in hresetn", hreadyout, hresp));
    if (started && irq !== 1'b0)
      report_error("irq high or unknown with CTRL.IRQ_EN clear");
  end

  // outcome of the transfer on the bus, sampled at the edges where the master takes it
  int          bus_outcome;
  logic [31:0] bus_data;
  longint      bus_edge_ps;

  always @(posedge hclk)
    if (bus_outcome == OUTCOME_NONE && u_ahb.data_phase) begin
      bus_edge_ps = now_ps();
      if (hresetn !== 1'b1)
        bus_outcome = OUTCOME_ABORTED;
      else if (hreadyout === 1'b1) begin
        bus_outcome = hresp === 1'b1 ? OUTCOME_ERROR : OUTCOME_OKAY;
        bus_data = hrdata;
      end
    end

  function automatic string outcome_name(input int outcome);
    case (outcome)
      OUTCOME_OKAY: return "OKAY";
      OUTCOME_ERROR: return "ERROR";
      OUTCOME_ABORTED: return "RESET";
      default: return "NONE";
    endcase
  endfunction

  function automatic string reset_name(input int kind, input int lane);
    case (kind)
      KIND_AHB: return "hresetn";
      KIND_CORE: return "core_rst_n";
      KIND_LANE: return $sformatf("lane%0d_rst_n", lane);
      default: return "all";
    endcase
  endfunction

  function automatic string state_name(input int state);
    case (state)
      STATE_RESET: return "RESET";
      STATE_ACQUIRE: return "ACQUIRE";
      STATE_TRACK: return "TRACK";
      default: return "IDLE";
    endcase
  endfunction

  // cycles and edges

  task automatic wait_core_cycles(input int cycles);
    repeat (cycles)
      @(posedge core_clk);
  endtask

  task automatic wait_core_edge(input longint edge_index);
    while (core_cycle < edge_index)
      @(posedge core_clk);
  endtask

  task automatic wait_hclk_cycles(input int cycles);
    repeat (cycles)
      @(posedge hclk);
  endtask

  task automatic lane_edge(input int lane);
    case (lane)
      0: @(posedge lane_clk[0]);
      1: @(posedge lane_clk[1]);
      2: @(posedge lane_clk[2]);
      default: @(posedge lane_clk[3]);
    endcase
  endtask

  function automatic longint now_ps();
    return longint'($realtime / 1ps);
  endfunction

  // Every case starts on the same edge of the pattern that all clocks repeat (60 ns at 7.5 and 20 ns). Where
  // that pattern spans more than PATTERN_EDGES_MAX hclk cycles, a case starts on the next hclk edge that lies
  // EDGE_CLEARANCE_PS clear of every core edge, and the run fails where no such edge exists.
  task automatic align_hclk(output longint edge_ps);
    int steps;
    if (pattern_edges <= PATTERN_EDGES_MAX) begin
      do begin
        @(posedge hclk);
        edge_ps = now_ps();
      end while ((edge_ps - hclk_first_ps) / hclk_period_ps % pattern_edges != 0);
    end else begin
      @(posedge hclk);
      steps = clear_edge_steps(now_ps() - CORE_FIRST_PS, hclk_period_ps, core_period_ps, EDGE_CLEARANCE_PS);
      if (steps < 0)
        report_error($sformatf("no hclk edge lies %0d ps clear of the core edges at hclk %0d ps and core %0d ps",
                               EDGE_CLEARANCE_PS, hclk_period_ps, core_period_ps));
      repeat (steps > 0 ? steps : 0)
        @(posedge hclk);
      edge_ps = now_ps();
    end
    #1ns;
  endtask

  function automatic int edges_since(input longint edge_ps);
    return int'((bus_edge_ps - edge_ps + hclk_period_ps / 2) / hclk_period_ps);
  endfunction

  // resets: asserted at once, released 1 ns after the minimum number of rising edges

  task automatic pulse_core();
    core_rst_n = 1'b0;
    repeat (CORE_RESET_MIN)
      @(posedge core_clk);
    #1ns;
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_ahb();
    hresetn = 1'b0;
    repeat (AHB_RESET_MIN)
      @(posedge hclk);
    #1ns;
    hresetn = 1'b1;
  endtask

  task automatic pulse_lane(input int lane);
    lane_rst_n[lane] = 1'b0;
    repeat (LANE_RESET_MIN)
      lane_edge(lane);
    #1ns;
    lane_rst_n[lane] = 1'b1;
  endtask

  task automatic pulse(input int kind, input int lane);
    case (kind)
      KIND_AHB: pulse_ahb();
      KIND_CORE: pulse_core();
      KIND_LANE: pulse_lane(lane);
      default:
        fork
          pulse_ahb();
          pulse_core();
          pulse_lane(0);
          pulse_lane(1);
          pulse_lane(2);
          pulse_lane(3);
        join
    endcase
  endtask

  // register access

  task automatic reg_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output ahb_result_t result, input logic at_once = 1'b0);
    u_ahb.access(write, address, 3'd2, wdata, rdata, result, at_once);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    u_ahb.read(address, data);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    u_ahb.write(address, data);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                                 input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask))
      report_error($sformatf("%s: 0x%03h reads %h, expected %h under mask %h", what, address, data, value, mask));
  endtask

  task automatic expect_states(input logic [3:0] lanes, input int state, input string what);
    logic [31:0] data;
    for (int k = 0; k < 4; k++)
      if (lanes[k]) begin
        reg_read(lane_address(k, LANE_STATE), data);
        if (int'(data[1:0]) != state)
          report_error($sformatf("%s: lane %0d STATE %s, expected %s", what, k, state_name(int'(data[1:0])),
                                 state_name(state)));
      end
  endtask

  // the core half answers a few cycles after both resets are released
  task automatic wait_ready();
    wait (core_rst_n === 1'b1 && hresetn === 1'b1);
    wait_hclk_cycles(8);
  endtask

  // Access in the first cycle after a reset ends. After a lane reset FILL counts the samples written since
  // the reset, which are none in a closed window and never more than the lane edges since the release.
  task automatic first_access(input int kind, input int lane, input int state, input string what);
    logic [31:0] data;
    ahb_result_t result;
    int fill_limit;
    if (kind == KIND_LANE) begin
      reg_access(1'b0, lane_address(lane, LANE_STATE), 32'h0, data, result, 1'b1);
      fill_limit = state == STATE_IDLE ? 0 : lane_edges[lane] - lane_release_edge[lane];
      if (result != OKAY || int'(data[1:0]) != state || int'(data[25:16]) > fill_limit)
        report_error($sformatf("%s: first access ended %s with STATE %s fill %0d, expected OKAY with %s fill 0 to %0d",
                               what, result.name(), state_name(int'(data[1:0])), data[25:16], state_name(state),
                               fill_limit));
    end else begin
      reg_access(1'b0, ADDR_ID, 32'h0, data, result, 1'b1);
      if (result != ERROR)
        report_error($sformatf("%s: first access ended %s, expected ERROR", what, result.name()));
    end
  endtask

  task automatic expect_status(input logic [19:0] value, input string what);
    expect_register(ADDR_STATUS, 32'hf_ffff, {12'h0, value}, what);
  endtask

  // every lane back in TRACK with its fill in range, no flag, and vectors on out_*
  task automatic wait_tracking(input string what);
    logic [31:0] status;
    logic [31:0] data;
    longint start;

    start = core_cycle;
    do begin
      wait_core_cycles(100);
      reg_read(ADDR_STATUS, status);
    end while (status[19:16] !== 4'hf && core_cycle < start + TRACK_LIMIT);
    if (status[19:0] !== 20'hf_0000)
      report_error($sformatf("%s: STATUS %h after %0d cycles, expected every lane tracking and no flag", what,
                             status, core_cycle - start));
    for (int k = 0; k < 4; k++) begin
      reg_read(lane_address(k, LANE_STATE), data);
      if (int'(data[1:0]) != STATE_TRACK || data[25:16] < 4 || data[25:16] > 500)
        report_error($sformatf("%s: lane %0d STATE %s fill %0d", what, k, state_name(int'(data[1:0])), data[25:16]));
    end
    if (out_valid !== 1'b1)
      report_error($sformatf("%s: out_valid low with every lane tracking", what));
    $display("[%0t] %s: tracking after %0d cycles", $realtime, what, core_cycle - start);
  endtask

  function automatic void case_line(input string transfer, input int kind, input int lane, input int cycle,
                                    input string outcome);
    cases++;
    $display("[%0t] CASE %s %s %0d %0d %s", $realtime, transfer, reset_name(kind, lane), lane, cycle, outcome);
  endfunction

  // random start: every reset falls while test_mode passes the ports straight to the reset nets, because a
  // reset net that starts low from a random start state would see no falling edge
  task automatic start_run();
    ahb_result_t result;
    logic [31:0] data;

    #0.5ns;
    $display("START hrdata %h out_data %h", hrdata, out_data);
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    lane_rst_n = '0;
    #0.5ns;
    start_test_mode = 1'b0;
    clocks_on = 1'b1;
    started = 1'b1;
    for (int k = 0; k < 4; k++)
      fork
        automatic int lane = k;
        begin
          #(longint'(params[18 + 4 * lane]) * 1ps);
          lane_sending[lane] = 1'b1;
        end
      join_none

    // together at their minimum lengths, then an access in the first cycle after the last one ends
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
    reg_access(1'b0, ADDR_ID, 32'h0, data, result, 1'b1);
    case_line("start", KIND_ALL, 0, 0, result.name());
    if (result != ERROR)
      report_error($sformatf("first access after the start ended %s, expected ERROR", result.name()));

    wait_ready();
    expect_register(ADDR_ID, '1, ID_VALUE, "ID");
    expect_register(ADDR_CTRL, 32'h3, 32'h0, "CTRL after the start");
    expect_register(ADDR_EPOCH_LEN, 32'hfff, 32'd999, "EPOCH_LEN after the start");
    expect_register(ADDR_EPOCH_LOAD, 32'hfff, 32'h0, "EPOCH_LOAD after the start");
    expect_register(ADDR_SKEW_LIMIT, 32'h3ffff, 32'h3ffff, "SKEW_LIMIT after the start");
    expect_status(20'h0, "STATUS after the start");
    for (int k = 0; k < 4; k++)
      expect_register(lane_address(k, LANE_LOOP), 32'h1f0f, LOOP_RESET, "LOOP after the start");
    expect_states(4'hf, STATE_ACQUIRE, "after the start");
    wait_tracking("start");
  endtask

  // AHB read of EPOCH_LOAD, or of the lane's LOOP for a lane reset, with the reset asserted 3 ns into the given
  // cycle. Cycle 0 is the address phase and cycle READ_CYCLES the first one after the transfer.
  function automatic int read_expected(input int kind, input int cycle);
    case (kind)
      KIND_LANE: return OUTCOME_OKAY;
      KIND_CORE: return cycle < CORE_RESET_OKAY_FROM ? OUTCOME_ERROR : OUTCOME_OKAY;
      default: return cycle < READ_CYCLES ? OUTCOME_ABORTED : OUTCOME_OKAY;
    endcase
  endfunction

  task automatic read_case(input int kind, input int lane, input int cycle);
    logic [11:0] address;
    logic [31:0] mask;
    logic [31:0] value;
    logic [31:0] kept;
    logic [31:0] rdata;
    ahb_result_t result;
    longint first_edge_ps;
    int expected;
    string what;

    what = $sformatf("read, %s in cycle %0d", reset_name(kind, lane), cycle);
    address = kind == KIND_LANE ? lane_address(lane, LANE_LOOP) : ADDR_EPOCH_LOAD;
    mask = kind == KIND_LANE ? 32'h1f0f : 32'hfff;
    value = kind == KIND_LANE ? LOOP_RESET : LOAD_VALUE;
    kept = kind == KIND_CORE || kind == KIND_ALL ? 32'h0 : value;
    expected = read_expected(kind, cycle);

    align_hclk(first_edge_ps);
    bus_outcome = OUTCOME_NONE;
    fork
      reg_access(1'b0, address, 32'h0, rdata, result, 1'b1);
      begin
        if (cycle == 0)
          #2ns;
        else begin
          repeat (cycle)
            @(posedge hclk);
          #3ns;
        end
        pulse(kind, lane);
      end
    join
    case_line("read", kind, lane, cycle, outcome_name(bus_outcome));
    if (result == TIMEOUT)
      report_error($sformatf("%s: the read hung", what));
    if (bus_outcome != expected)
      report_error($sformatf("%s: the read ended %s on edge %0d, expected %s", what, outcome_name(bus_outcome),
                             edges_since(first_edge_ps), outcome_name(expected)));
    else if (bus_outcome == OUTCOME_OKAY && (bus_data & mask) !== (value & mask))
      report_error($sformatf("%s: the read returned %h, expected %h", what, bus_data, value));

    wait_ready();
    expect_register(address, mask, kept, {what, ", the register after it"});
    if (kept !== value)
      reg_write(address, value);
  endtask

  task automatic read_cases();
    reg_write(ADDR_EPOCH_LOAD, LOAD_VALUE);
    measure_read();

    for (int cycle = 0; cycle <= READ_CYCLES; cycle++)
      read_case(KIND_AHB, 0, cycle);
    for (int lane = 0; lane < 4; lane++)
      for (int cycle = 0; cycle <= READ_CYCLES; cycle++)
        read_case(KIND_LANE, lane, cycle);
    for (int cycle = 0; cycle <= READ_CYCLES; cycle++)
      read_case(KIND_CORE, 0, cycle);
    for (int cycle = 0; cycle <= READ_CYCLES; cycle++)
      read_case(KIND_ALL, 0, cycle);
    realign("after the reads");
  endtask

  // length of an undisturbed read, from the edge that starts its address phase to the edge that takes its data
  task automatic measure_read();
    logic [31:0] rdata;
    ahb_result_t result;
    longint first_edge_ps;

    align_hclk(first_edge_ps);
    bus_outcome = OUTCOME_NONE;
    reg_access(1'b0, ADDR_EPOCH_LOAD, 32'h0, rdata, result, 1'b1);
    $display("READ_CYCLES %0d", edges_since(first_edge_ps));
    if (bus_outcome != OUTCOME_OKAY || edges_since(first_edge_ps) != READ_CYCLES || bus_data !== LOAD_VALUE)
      report_error($sformatf("undisturbed read: %s with %h after %0d cycles, expected OKAY with %h after %0d",
                             outcome_name(bus_outcome), bus_data, edges_since(first_edge_ps), LOAD_VALUE,
                             READ_CYCLES));
  endtask

  // the edge of lane_clk that takes the lane's next marked sample into its input register
  task automatic wait_marker(input int lane, output longint capture_cycle);
    forever begin
      lane_edge(lane);
      if (lane_valid[lane] === 1'b1 && lane_marker[lane] === 1'b1)
        break;
    end
    capture_cycle = core_cycle;
  endtask

  // A core reset moves the rollovers to just after its release, and the lanes take only a marker written 4 to
  // 448 cycles before a rollover. After core resets at other times, one released about 40 cycles after a marker
  // brings the rollovers back behind the markers.
  task automatic realign(input string what);
    longint capture_cycle;
    wait_marker(0, capture_cycle);
    wait_core_cycles(20);
    #1ns;
    pulse_core();
    wait_ready();
    wait_tracking(what);
  endtask

  // marker toggle, marker pointer and write pointer of the lane, with the reset asserted 3 ns after the given
  // lane_clk edge, counted from the edge that takes the marked sample
  task automatic marker_case(input int kind, input int lane, input int cycle);
    longint capture_cycle;
    logic [3:0] reset_lanes;
    string what;

    what = $sformatf("lane %0d marker, %s in cycle %0d", lane, reset_name(kind, lane), cycle);
    reset_lanes = kind == KIND_LANE ? 4'(1 << lane) : kind == KIND_AHB ? 4'h0 : 4'hf;

    wait_marker(lane, capture_cycle);
    repeat (cycle)
      lane_edge(lane);
    #3ns;
    pulse(kind, lane);
    first_access(kind, lane, STATE_ACQUIRE, what);
    case_line("marker", kind, lane, cycle, "done");

    wait_ready();
    case (kind)
      KIND_AHB: expect_status(20'hf_0000, what);
      KIND_LANE: expect_status({~reset_lanes, 16'h0}, what);
      default: expect_status(20'h0, what);
    endcase

    // the marker whose crossing the reset cut is never used
    wait_core_edge(capture_cycle + MARKER_CHECK_CYCLES);
    expect_states(reset_lanes, STATE_ACQUIRE, {what, ", the cut marker"});
    expect_states(~reset_lanes, STATE_TRACK, {what, ", the lanes not reset"});
  endtask

  // the next marker after a chain of cut ones is used
  task automatic marker_chain_end(input int kind, input int lane);
    longint capture_cycle;
    logic [3:0] reset_lanes;
    string what;

    what = $sformatf("lane %0d marker after %s", lane, reset_name(kind, lane));
    reset_lanes = kind == KIND_LANE ? 4'(1 << lane) : 4'hf;
    wait_marker(lane, capture_cycle);
    wait_core_edge(capture_cycle + MARKER_CHECK_CYCLES);
    expect_states(reset_lanes, STATE_TRACK, {what, ", the next marker"});
    wait_tracking(what);
  endtask

  task automatic marker_cases();
    int low_cycles;

    // hresetn leaves the data path alone, so out_valid stays high throughout
    low_cycles = 0;
    fork
      begin : count_low
        forever begin
          @(posedge core_clk);
          if (out_valid !== 1'b1)
            low_cycles++;
        end
      end
      for (int lane = 0; lane < 4; lane++)
        for (int cycle = 0; cycle < MARKER_CYCLES; cycle++)
          marker_case(KIND_AHB, lane, cycle);
    join_any
    disable count_low;
    if (low_cycles != 0)
      report_error($sformatf("out_valid low for %0d cycles during the hresetn marker cases", low_cycles));

    for (int kind = KIND_CORE; kind <= KIND_ALL; kind++)
      for (int lane = 0; lane < 4; lane++) begin
        for (int cycle = 0; cycle < MARKER_CYCLES; cycle++)
          marker_case(kind, lane, cycle);
        marker_chain_end(kind, lane);
      end
  endtask

  // the window's copy into lane_clk: the pin changes 1 ns after a core edge, and the reset is asserted 3 ns
  // after the given core edge, counted from that one
  task automatic window_case(input int kind, input int lane, input int cycle, input logic level);
    longint change_cycle;
    int state;
    string what;

    what = $sformatf("window %s, %s in cycle %0d", level ? "opening" : "closing", reset_name(kind, lane), cycle);
    state = level ? STATE_ACQUIRE : STATE_IDLE;

    @(posedge core_clk);
    change_cycle = core_cycle;
    #1ns;
    rx_window = level;
    if (cycle == 0)
      #2ns;
    else begin
      repeat (cycle)
        @(posedge core_clk);
      #3ns;
    end
    pulse(kind, lane);
    first_access(kind, lane, state, what);
    case_line(level ? "window_open" : "window_close", kind, lane, cycle, "done");

    wait_ready();
    expect_status(20'h0, what);
    expect_states(4'hf, state, what);
    wait_core_edge(change_cycle + 100);
  endtask

  task automatic window_cases();
    for (int kind = KIND_AHB; kind <= KIND_ALL; kind++) begin
      for (int cycle = 0; cycle < WINDOW_CYCLES; cycle++)
        for (int lane = 0; lane < (kind == KIND_LANE ? 4 : 1); lane++) begin
          window_case(kind, lane, cycle, 1'b0);
          window_case(kind, lane, cycle, 1'b1);
        end
      if (kind == KIND_CORE || kind == KIND_ALL)
        realign($sformatf("window after %s", reset_name(kind, 0)));
      else
        wait_tracking($sformatf("window after %s", reset_name(kind, 0)));
    end
  endtask

  initial begin
    begin
      realtime start;
      start = $realtime;
      #1ps;
      if ($realtime - start != 1ps)
        report_error("the bench needs a time precision of 1 ps");
    end

    // periods from the plusargs, the specification's by default
    core_period_ps = period_plusarg("period_ns", SPEC_CORE_PERIOD_PS);
    lane_nominal_ps = period_plusarg("lane_period_ns", core_period_ps);
    hclk_period_ps = period_plusarg("hclk_period_ns", SPEC_HCLK_PERIOD_PS);
    for (int k = 0; k < 4; k++)
      lane_period_ps[k] = lane_nominal_ps;
    pattern_edges = int'(lcm(lcm(core_period_ps, lane_nominal_ps), hclk_period_ps) / hclk_period_ps);
    $display("clock periods: core %0d ps, lanes %0d ps, hclk %0d ps, pattern of %0d hclk cycles", core_period_ps,
             lane_nominal_ps, hclk_period_ps, pattern_edges);

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    hclk_first_ps = $urandom_range(hclk_period_ps - 1);
    for (int k = 0; k < 4; k++)
      lane_first_ps[k] = $urandom_range(lane_nominal_ps - 1);
    $display("seed %0d: hclk first edge %0d ps, lane first edges %0d %0d %0d %0d ps", seed, hclk_first_ps,
             lane_first_ps[0], lane_first_ps[1], lane_first_ps[2], lane_first_ps[3]);

    // the workload's lanes 0 and 3 run at the core rate, so their samples repeat every epoch
    $readmemh("tests/cases/workload/params.hex", params);
    g_lane[0].u_source.load("tests/cases/workload/lane0.hex", int'(params[19]));
    g_lane[1].u_source.load("tests/cases/workload/lane0.hex", int'(params[19]));
    g_lane[2].u_source.load("tests/cases/workload/lane3.hex", int'(params[31]));
    g_lane[3].u_source.load("tests/cases/workload/lane3.hex", int'(params[31]));
    u_monitor.stop_compare();
    u_ahb.strict_reset = 1'b1;

    fork
      begin
        wait (core_cycle >= WATCHDOG_CYCLES);
        $display("BENCH FAIL: watchdog at cycle %0d", core_cycle);
        $finish;
      end
    join_none

    start_run();
    read_cases();
    marker_cases();
    window_cases();

    run_over = 1'b1;
    $display("CASES %0d in %0d core cycles", cases, core_cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", error_count);
    $finish;
  end

endmodule
