module rsmp_meet_tb;
  import rsmp_tb_pkg::*;

  localparam logic [11:0] ADDR_IRQ_MASK = 12'h024;

  localparam int CORE_RESET_MIN = 16;
  localparam int LANE_RESET_MIN = 8;
  localparam int AHB_RESET_MIN = 4;

  localparam int CORE_FIRST_PS = 5000;
  localparam int HCLK_FIRST_PS = 2000;

  // the core half takes a request on the third core edge after its toggle changes and acts on the fourth
  localparam int ACCESS_EDGES = 4;

  // a marker must reach the lane inside its acquisition window, and a lane is in TRACK this long after the marker it took
  localparam int MARKER_CHECK_CYCLES = 700;
  localparam int TRACK_LIMIT = 4000;

  // the pilot and the markers repeat every 1000 samples at the core rate
  localparam int REWIND_SAMPLES = 20000;

  localparam longint WATCHDOG_CYCLES = 300_000;

  // clocks and stimulus
  logic       core_clk;
  logic       hclk;
  logic [3:0] lane_clk;
  logic       clocks_on;
  int         core_period_ps;
  int         hclk_period_ps;
  int         lane_nominal_ps;
  int         lane_first_ps [4];
  int         lane_period_ps [4];

  logic       core_rst_n;
  logic       hresetn;
  logic [3:0] lane_rst_n;
  logic       rx_window;
  logic       epoch_strobe;
  logic       start_test_mode;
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

  // run
  logic [31:0] params [128];
  longint      core_cycle;
  int          cases;
  int          epoch_length;
  logic        run_over;

  initial begin
    clocks_on = 1'b0;
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    lane_rst_n = '1;
    rx_window = 1'b1;
    epoch_strobe = 1'b0;
    start_test_mode = 1'b1;
    lane_sending = '0;
    lane_dropping = '0;
    core_cycle = -1;
    cases = 0;
    epoch_length = 1000;
    run_over = 1'b0;
    lane_first_ps = '{1300, 3100, 4900, 6400};

    // periods from the plusargs, the specification's by default
    core_period_ps = period_plusarg("period_ns", SPEC_CORE_PERIOD_PS);
    lane_nominal_ps = period_plusarg("lane_period_ns", core_period_ps);
    hclk_period_ps = period_plusarg("hclk_period_ns", SPEC_HCLK_PERIOD_PS);
    lane_period_ps = '{default: lane_nominal_ps};
  end

  rsmp_clock u_core_clock (
    .enable        (clocks_on),
    .period_ps     (core_period_ps),
    .first_edge_ps (CORE_FIRST_PS),
    .clk           (core_clk)
  );

  // hclk can be held low for a while, so that an access meets a chosen core edge
  longint hclk_rise_ps = -1;
  longint hclk_hold_ps = 0;

  initial begin
    longint next_ps;
    hclk = 1'b0;
    wait (clocks_on === 1'b1);
    wait_until_ps(HCLK_FIRST_PS);
    forever begin
      hclk = 1'b1;
      hclk_rise_ps = now_ps();
      #(hclk_period_ps / 2 * 1ps);
      hclk = 1'b0;
      next_ps = hclk_rise_ps + hclk_period_ps;
      if (hclk_hold_ps > next_ps)
        next_ps = hclk_hold_ps;
      wait_until_ps(next_ps);
    end
  end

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
      .dropping    (lane_dropping[k]),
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
    .epoch_length (epoch_length),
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

  // edge n is the one after which core_cycle reads n, and cycle n follows it
  function automatic longint core_edge_ps(input longint edge_index);
    return longint'(CORE_FIRST_PS) + edge_index * longint'(core_period_ps);
  endfunction

  // register access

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

  // An access that acts on core edge target: a write changes the register on that edge, and a read returns
  // the value of the cycle before it. The request toggle changes on the hclk edge that ends the address
  // phase of a read and one edge later for a write, and is placed in the middle of the core cycle that
  // ends three edges before the target, by holding hclk low before the address phase.
  task automatic access_on_edge(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                                input longint target, output logic [31:0] rdata);
    longint toggle_ps;
    longint address_ps;
    longint phase_ps;
    ahb_result_t result;

    toggle_ps = core_edge_ps(target - ACCESS_EDGES) + core_period_ps / 2;
    address_ps = write ? toggle_ps - hclk_period_ps : toggle_ps;
    @(posedge hclk);
    #1ns;
    if (address_ps < hclk_rise_ps + hclk_period_ps)
      report_error($sformatf("access to 0x%03h on core edge %0d placed too late", address, target));
    hclk_hold_ps = address_ps;
    fork
      begin
        @(posedge hclk);
        phase_ps = now_ps();
      end
    join_none
    u_ahb.access(write, address, 3'd2, wdata, rdata, result, 1'b1);
    if (phase_ps != address_ps)
      report_error($sformatf("address phase at %0d ps, placed at %0d ps", phase_ps, address_ps));
    if (result != OKAY)
      report_error($sformatf("access to 0x%03h on core edge %0d ended %s", address, target, result.name()));
  endtask

  task automatic write_on_edge(input logic [11:0] address, input logic [31:0] data, input longint target);
    logic [31:0] unused;
    access_on_edge(1'b1, address, data, target, unused);
  endtask

  task automatic read_on_edge(input logic [11:0] address, input longint target, output logic [31:0] data);
    access_on_edge(1'b0, address, 32'h0, target, data);
  endtask

  // strobe registered on the given edge, so that the strobe register holds it in the cycle after
  task automatic strobe_on_edge(input longint edge_index);
    if (now_ps() > core_edge_ps(edge_index - 1))
      report_error($sformatf("strobe on core edge %0d placed too late", edge_index));
    fork
      begin
        wait_until_ps(core_edge_ps(edge_index - 1) + 1000);
        epoch_strobe = 1'b1;
        wait_until_ps(core_edge_ps(edge_index) + 1000);
        epoch_strobe = 1'b0;
      end
    join_none
  endtask

  // epoch counter against core cycles, from a read of TIME
  longint map_cycle;
  longint map_epoch;
  longint map_count;

  task automatic map_counter();
    logic [31:0] data;
    longint target;
    target = core_cycle + 30;
    read_on_edge(ADDR_TIME, target, data);
    map_cycle = target - 1;
    map_epoch = longint'(data[31:12]);
    map_count = longint'(data[11:0]);
  endtask

  function automatic longint count_of(input longint cycle);
    longint offset;
    offset = map_count + cycle - map_cycle;
    return ((offset % epoch_length) + epoch_length) % epoch_length;
  endfunction

  function automatic longint epoch_of(input longint cycle);
    longint offset;
    offset = map_count + cycle - map_cycle;
    return map_epoch + (offset >= 0 ? offset / epoch_length : -((-offset + epoch_length - 1) / epoch_length));
  endfunction

  function automatic logic [31:0] stamp_of(input longint cycle);
    return {20'(epoch_of(cycle)), 12'(count_of(cycle))};
  endfunction

  // the first cycle at or after the given one in which the counter reads count
  function automatic longint cycle_with_count(input longint count, input longint after);
    return after + ((count - count_of(after)) % epoch_length + epoch_length) % epoch_length;
  endfunction

  // cases

  int case_errors;
  string case_name;

  function automatic void case_begin(input string name);
    case_name = name;
    case_errors = error_count;
    $display("[%0t] case %s", $realtime, name);
  endfunction

  function automatic void case_end();
    cases++;
    $display("[%0t] CASE %s %s", $realtime, case_name, error_count == case_errors ? "pass" : "fail");
  endfunction

  task automatic expect_status(input logic [15:0] mask, input logic [15:0] flags, input string what);
    logic [31:0] status;
    reg_read(ADDR_STATUS, status);
    if ((status[15:0] & mask) !== (flags & mask))
      report_error($sformatf("%s: STATUS flags %h, expected %h under mask %h", what, status[15:0], flags, mask));
  endtask

  task automatic clear_status(input logic [15:0] flags);
    reg_write(ADDR_STATUS, {16'h0, flags});
    expect_status(flags, 16'h0, "flags cleared");
  endtask

  // hclk edges with irq low while watched
  logic irq_watching = 1'b0;
  int   irq_low_edges = 0;

  always @(posedge hclk)
    if (irq_watching && irq !== 1'b1)
      irq_low_edges++;

  task automatic wait_tracking(input string what);
    logic [31:0] status;
    logic [31:0] data;
    longint start;

    start = core_cycle;
    do begin
      wait_core_cycles(100);
      reg_read(ADDR_STATUS, status);
    end while (status[19:16] !== 4'hf && core_cycle < start + TRACK_LIMIT);
    if (status[19:16] !== 4'hf)
      report_error($sformatf("%s: STATUS %h after %0d cycles, expected every lane tracking", what, status,
                             core_cycle - start));
    for (int k = 0; k < 4; k++) begin
      reg_read(lane_address(k, LANE_STATE), data);
      if (int'(data[1:0]) != STATE_TRACK || data[25:16] < 4 || data[25:16] > 500)
        report_error($sformatf("%s: lane %0d STATE %0d fill %0d", what, k, data[1:0], data[25:16]));
    end
    $display("[%0t] %s: tracking after %0d cycles", $realtime, what, core_cycle - start);
  endtask

  task automatic wait_marker(input int lane, output longint capture_cycle);
    do
      lane_edge(lane);
    while (!(lane_valid[lane] === 1'b1 && lane_marker[lane] === 1'b1));
    capture_cycle = core_cycle;
  endtask

  task automatic start_run();
    #0.5ns;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    lane_rst_n = '0;
    #0.5ns;
    start_test_mode = 1'b0;
    clocks_on = 1'b1;
    for (int k = 0; k < 4; k++)
      fork
        automatic int lane = k;
        begin
          #(longint'(params[18 + 4 * lane]) * 1ps);
          lane_sending[lane] = 1'b1;
        end
      join_none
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
      begin
        repeat (LANE_RESET_MIN)
          @(posedge core_clk);
        #1ns;
        lane_rst_n = '1;
      end
    join
    wait_hclk_cycles(8);
    expect_register(ADDR_ID, '1, ID_VALUE, "ID");
    wait_tracking("start");
  endtask

  // Lane 2 starves until it underflows, then its reset is held while every lane register is read. The
  // register block keeps the counts and takes the LOOP write, and the read side reads RESET.
  task automatic case_lane_reset_reads();
    logic [31:0] kept [7];
    logic [31:0] data;
    int lane;

    case_begin("lane_reset_reads");
    lane = 2;
    repeat (8)
      lane_edge(lane);
    #1ns;
    lane_dropping[lane] = 1'b1;
    repeat (600)
      lane_edge(lane);
    #1ns;
    lane_dropping[lane] = 1'b0;
    for (int word = 0; word < 7; word++)
      reg_read(lane_address(lane, word), kept[word]);
    $display("before the reset: STATE %h MU %h OVERFLOWS %h UNDERFLOWS %h PEAK %h FREQ %h", kept[LANE_STATE],
             kept[LANE_MU], kept[LANE_OVERFLOWS], kept[LANE_UNDERFLOWS], kept[LANE_PEAK], kept[LANE_FREQ]);
    if (kept[LANE_UNDERFLOWS][15:0] == 16'h0 || kept[LANE_PEAK] == 32'h0)
      report_error("lane 2 has no underflow count or no peak to keep through its reset");

    lane_rst_n[lane] = 1'b0;
    wait_core_cycles(10);
    reg_read(lane_address(lane, LANE_STATE), data);
    if (data[1:0] != 2'(STATE_RESET) || data[13:8] != 6'h0 || data[25:16] != 10'h0)
      report_error($sformatf("STATE %h in the lane reset, expected RESET with move and fill 0", data));
    expect_register(lane_address(lane, LANE_MU), '1, 32'h0, "MU in the lane reset");
    expect_register(lane_address(lane, LANE_PEAK), '1, 32'h0, "PEAK in the lane reset");
    expect_register(lane_address(lane, LANE_FREQ), '1, 32'h0, "FREQ in the lane reset");
    expect_register(lane_address(lane, LANE_OVERFLOWS), '1, kept[LANE_OVERFLOWS], "OVERFLOWS in the lane reset");
    expect_register(lane_address(lane, LANE_UNDERFLOWS), '1, kept[LANE_UNDERFLOWS],
                    "UNDERFLOWS in the lane reset");
    reg_write(lane_address(lane, LANE_LOOP), 32'h0000_0c05);
    expect_register(lane_address(lane, LANE_LOOP), 32'h1f0f, 32'h0c05, "LOOP written in the lane reset");
    #1ns;
    lane_rst_n[lane] = 1'b1;
    reg_write(lane_address(lane, LANE_LOOP), 32'h0000_0e04);
    clear_status(16'h0ff0);
    wait_tracking("after the lane reset");
    case_end();
  endtask

  // SKEW is set in every cycle with SKEW_NOW above SKEW_LIMIT, so a clear has no effect until that ends
  task automatic case_skew_clear();
    logic [31:0] now;

    case_begin("skew_clear");
    reg_read(ADDR_SKEW_NOW, now);
    $display("SKEW_NOW %0d", now[17:0]);
    if (now[17:0] == 18'h0)
      report_error("SKEW_NOW is 0, so no limit lies below it");
    reg_write(ADDR_SKEW_LIMIT, 32'h0);
    wait_core_cycles(10);
    reg_write(ADDR_STATUS, 32'h1 << STATUS_SKEW);
    expect_status(16'h8000, 16'h8000, "SKEW cleared with SKEW_NOW above the limit");
    reg_write(ADDR_SKEW_LIMIT, 32'h0003_ffff);
    wait_core_cycles(10);
    reg_write(ADDR_STATUS, 32'h1 << STATUS_SKEW);
    expect_status(16'h8000, 16'h0000, "SKEW cleared with the limit restored");
    case_end();
  endtask

  // A marker that reaches the lanes while the window is closed is not written, so the lanes take the next one
  localparam int CLOSE_LEAD = 100;
  localparam int OPEN_DELAY = 20;

  task automatic case_marker_closed();
    longint marker_cycle;
    longint rollover_cycle;
    longint next_marker;

    case_begin("marker_closed");
    wait_marker(0, marker_cycle);
    map_counter();
    wait_core_edge(marker_cycle + epoch_length - CLOSE_LEAD);
    #1ns;
    rx_window = 1'b0;
    wait_marker(0, next_marker);
    if (next_marker != marker_cycle + epoch_length)
      report_error($sformatf("markers %0d cycles apart", next_marker - marker_cycle));
    wait_core_cycles(OPEN_DELAY);
    #1ns;
    rx_window = 1'b1;

    // the rollover that this marker would serve must come after the lanes have restarted
    rollover_cycle = cycle_with_count(0, next_marker);
    $display("marker at cycle %0d, rollover %0d cycles later, window open again after %0d", next_marker,
             rollover_cycle - next_marker, OPEN_DELAY);
    if (rollover_cycle - next_marker < OPEN_DELAY + 20)
      report_error("the marker leads its rollover too little to tell whether it was used");

    wait_core_edge(next_marker + MARKER_CHECK_CYCLES);
    for (int k = 0; k < 4; k++)
      expect_register(lane_address(k, LANE_STATE), 32'h3, STATE_ACQUIRE, $sformatf("lane %0d after the marker", k));
    wait_core_edge(next_marker + epoch_length + MARKER_CHECK_CYCLES);
    for (int k = 0; k < 4; k++)
      expect_register(lane_address(k, LANE_STATE), 32'h3, STATE_TRACK, $sformatf("lane %0d after the next marker", k));
    case_end();
  endtask

  // An UNDERFLOWS write against an underflow. No register shows the cycle of the underflow, so it is found
  // by reads placed in repeated trials. In each trial lane 1 starves from STARVE_START lane cycles after the
  // read of its fill that follows a marker, and it has the same fill at that marker in every trial, because
  // the markers and the pilot repeat every epoch at the core rate. The first read that returns the new count
  // samples the cycle after the underflow, so a write placed one edge earlier meets it.
  localparam int STARVE_LANE = 1;
  localparam int STARVE_START = 100;
  localparam int STARVE_CYCLES = 600;
  localparam int FILL_READ_EDGE = 60;
  localparam int READ_STEP = 40;

  int trial_fill = -1;
  longint underflow_count_read = -1;

  task automatic wait_lane_track(input int lane);
    logic [31:0] data;
    longint start;
    start = core_cycle;
    do begin
      wait_core_cycles(100);
      reg_read(lane_address(lane, LANE_STATE), data);
    end while (int'(data[1:0]) != STATE_TRACK && core_cycle < start + TRACK_LIMIT);
    if (int'(data[1:0]) != STATE_TRACK)
      report_error($sformatf("lane %0d not in TRACK %0d cycles after its underflow", lane, core_cycle - start));
  endtask

  // lane 1 tracks, and starves from STARVE_START lane cycles after the read of its fill
  task automatic starve_start(output longint marker);
    logic [31:0] data;

    wait_lane_track(STARVE_LANE);
    wait_marker(STARVE_LANE, marker);
    read_on_edge(lane_address(STARVE_LANE, LANE_STATE), marker + FILL_READ_EDGE, data);
    if (trial_fill < 0)
      trial_fill = int'(data[25:16]);
    else if (int'(data[25:16]) != trial_fill || data[1:0] != 2'(STATE_TRACK))
      report_error($sformatf("lane %0d STATE %h in a trial, the first trial had fill %0d in TRACK", STARVE_LANE,
                             data, trial_fill));
    fork
      begin
        repeat (STARVE_START)
          lane_edge(STARVE_LANE);
        #1ns;
        lane_dropping[STARVE_LANE] = 1'b1;
        repeat (STARVE_CYCLES)
          lane_edge(STARVE_LANE);
        #1ns;
        lane_dropping[STARVE_LANE] = 1'b0;
      end
    join_none
  endtask

  // the accesses on the given edges after the marker, writes clearing UNDERFLOWS, and the count read after
  task automatic starve_trial(input logic write, input longint offsets [$], output logic [15:0] seen [$],
                              output logic [15:0] after);
    longint marker;
    logic [31:0] data;

    starve_start(marker);
    seen = {};
    foreach (offsets[i]) begin
      access_on_edge(write, lane_address(STARVE_LANE, LANE_UNDERFLOWS), 32'h0, marker + offsets[i], data);
      seen.push_back(data[15:0]);
    end
    wait_core_edge(marker + STARVE_START + STARVE_CYCLES + 20);
    reg_read(lane_address(STARVE_LANE, LANE_UNDERFLOWS), data);
    after = data[15:0];
  endtask

  task automatic case_underflow_clear();
    longint offsets [$];
    logic [15:0] seen [$];
    logic [15:0] first;
    logic [15:0] after;
    longint low;
    longint high;
    longint middle;

    case_begin("underflow_clear");

    // reads every READ_STEP cycles through the starving, the first of them before it begins
    for (longint offset = FILL_READ_EDGE + 40; offset < STARVE_START + STARVE_CYCLES - 20; offset += READ_STEP)
      offsets.push_back(offset);
    starve_trial(1'b0, offsets, seen, after);
    low = -1;
    high = -1;
    foreach (seen[i])
      if (high < 0 && seen[i] != seen[0])
        high = offsets[i];
      else if (high < 0)
        low = offsets[i];
    if (high < 0 || seen[0] != after - 16'd1)
      report_error($sformatf("no single underflow seen, counts %0d to %0d", seen[0], after));

    // halve the span until the first read with the new count is one edge after the last without it
    while (high >= 0 && high - low > 1) begin
      middle = (low + high) / 2;
      offsets = '{middle};
      starve_trial(1'b0, offsets, seen, after);
      if (seen[0] == after)
        high = middle;
      else
        low = middle;
    end
    $display("lane %0d fill %0d: the first read with the new count is on edge %0d after the marker", STARVE_LANE,
             trial_fill, high);
    underflow_count_read = high;

    // a clear that meets the underflow leaves 1, a clear one edge later leaves 0
    offsets = '{high - 1};
    starve_trial(1'b1, offsets, seen, after);
    if (after != 16'd1)
      report_error($sformatf("UNDERFLOWS %0d after a clear in the cycle of an underflow, expected 1", after));
    offsets = '{high};
    starve_trial(1'b1, offsets, seen, after);
    if (after != 16'd0)
      report_error($sformatf("UNDERFLOWS %0d after a clear one cycle after an underflow, expected 0", after));

    wait_tracking("after the underflows");
    clear_status(16'h0ff0);
    case_end();
  endtask

  // Lane 1 floods from FLOOD_START lane cycles after a marker. Its clock runs at flood_period_ps, two thirds
  // of its own period, for FLOOD_EDGES cycles, which takes its fill past 500 and gains flood_gain samples (280),
  // and it then sends nothing for flood_gain cycles at its own period, so that its stream and its next marker
  // are where they would have been. FLOOD_EDGES is a multiple of three, so at a period divisible by three the
  // fast cycles end on the lane's own clock grid. At other periods the first cycle after them is shortened
  // by flood_error_ps, the rounding of the fast period, to bring the lane back onto its grid.
  localparam int FLOOD_LANE = 1;
  localparam int FLOOD_START = 100;
  localparam int FLOOD_EDGES = 840;
  localparam int FLOOD_END = FLOOD_START + FLOOD_EDGES + 20;

  int flood_period_ps;
  int flood_gain;
  int flood_error_ps;

  task automatic flood_start(output longint marker);
    logic [31:0] data;

    wait_lane_track(FLOOD_LANE);
    wait_marker(FLOOD_LANE, marker);
    fork
      begin
        repeat (FLOOD_START)
          lane_edge(FLOOD_LANE);
        #1ns;
        lane_period_ps[FLOOD_LANE] = flood_period_ps;
        repeat (FLOOD_EDGES)
          lane_edge(FLOOD_LANE);
        #1ns;
        lane_period_ps[FLOOD_LANE] = lane_nominal_ps - flood_error_ps;
        lane_sending[FLOOD_LANE] = 1'b0;
        lane_edge(FLOOD_LANE);
        #1ns;
        lane_period_ps[FLOOD_LANE] = lane_nominal_ps;
        repeat (flood_gain - 1)
          lane_edge(FLOOD_LANE);
        #1ns;
        lane_sending[FLOOD_LANE] = 1'b1;
      end
    join_none
    read_on_edge(lane_address(FLOOD_LANE, LANE_STATE), marker + FILL_READ_EDGE, data);
    if (trial_fill < 0)
      trial_fill = int'(data[25:16]);
    else if (int'(data[25:16]) != trial_fill || data[1:0] != 2'(STATE_TRACK))
      report_error($sformatf("lane %0d STATE %h before it floods, the first trial had fill %0d in TRACK", FLOOD_LANE,
                             data, trial_fill));
  endtask

  // A slip at a known cycle. Lane 1 is reset after a marker and acquires on the next one, so it starts each
  // trial in the same state, and one of its samples is not offered DROP_START lane cycles after the marker it
  // tracks through. Its loop then requests a slip on the same cycle in every trial. The grant shows as the one
  // vector with out_valid low, 18 cycles after the grant register holds it (apply index 3 cycles later, 13 to
  // sample_* and 2 to out_*).
  localparam int SLIP_LANE = 1;
  localparam int DROP_START = 100;
  localparam int SLIP_WATCH_CYCLES = 1500;
  localparam int GRANT_TO_OUT = 18;

  longint slip_low;
  longint slip_offset = -1;

  task automatic watch_slip(input longint marker);
    slip_low = -1;
    while (core_cycle < marker + SLIP_WATCH_CYCLES && slip_low < 0) begin
      @(negedge core_clk);
      if (out_valid !== 1'b1)
        slip_low = core_cycle - marker;
    end
  endtask

  // the lane starts tracking again, and the marker after that starts the trial
  task automatic slip_trial_start(output longint marker, output logic [31:0] slips);
    longint unused;
    wait_marker(SLIP_LANE, unused);
    repeat (20)
      lane_edge(SLIP_LANE);
    #1ns;
    lane_rst_n[SLIP_LANE] = 1'b0;
    repeat (40)
      lane_edge(SLIP_LANE);
    #1ns;
    lane_rst_n[SLIP_LANE] = 1'b1;
    wait_tracking("lane 1 before a slip trial");
    clear_status(16'h0fff);
    reg_read(ADDR_SLIPS + 12'(4 * SLIP_LANE), slips);
    wait_marker(SLIP_LANE, marker);
    fork
      begin
        repeat (DROP_START)
          lane_edge(SLIP_LANE);
        #1ns;
        lane_dropping[SLIP_LANE] = 1'b1;
        lane_edge(SLIP_LANE);
        #1ns;
        lane_dropping[SLIP_LANE] = 1'b0;
      end
    join_none
  endtask

  task automatic case_slips_read();
    longint marker;
    longint grant;
    logic [31:0] slips;
    logic [31:0] data;
    logic [31:0] after;
    longint first_low;

    case_begin("slips_read");
    slip_trial_start(marker, slips);
    watch_slip(marker);
    first_low = slip_low;
    slip_offset = slip_low;
    wait_core_cycles(20);
    reg_read(ADDR_SLIPS + 12'(4 * SLIP_LANE), after);
    $display("lane %0d: SLIPS %h to %h, out_valid low %0d cycles after the marker", SLIP_LANE, slips, after,
             first_low);
    if (first_low < 0 || after == slips)
      report_error("no slip after the dropped sample");

    // a read in the grant cycle misses the grant, a read one cycle later sees it
    for (int late = 0; late < 2; late++) begin
      slip_trial_start(marker, slips);
      grant = marker + first_low - GRANT_TO_OUT;
      fork
        watch_slip(marker);
      join_none
      read_on_edge(ADDR_SLIPS + 12'(4 * SLIP_LANE), grant + 1 + late, data);
      wait (slip_low >= 0 || core_cycle >= marker + SLIP_WATCH_CYCLES);
      if (slip_low != first_low)
        report_error($sformatf("out_valid low %0d cycles after the marker, %0d in the first trial", slip_low,
                               first_low));
      if (late == 0 && data !== slips)
        report_error($sformatf("SLIPS %h read in the grant cycle, expected %h from before the grant", data, slips));
      if (late == 1 && data[15:0] + data[31:16] != slips[15:0] + slips[31:16] + 16'd1)
        report_error($sformatf("SLIPS %h read one cycle after the grant, expected one more than %h", data, slips));
    end
    case_end();
  endtask

  // a resync pulse that reaches the lanes at the slip's apply index, with EPOCH_LOAD on time
  task automatic case_slip_resync();
    longint marker;
    longint grant;
    longint strobe_edge;
    logic [31:0] slips;
    logic [31:0] after;

    case_begin("slip_resync");
    if (slip_offset < 0)
      report_error("no slip found to meet");
    slip_trial_start(marker, slips);
    map_counter();
    grant = marker + slip_offset - GRANT_TO_OUT;

    // the strobe register holds it in cycle grant - 1, the sync register two cycles later and the lanes in
    // grant + 3
    strobe_edge = grant - 1;
    reg_write(ADDR_EPOCH_LOAD, {20'h0, 12'((count_of(strobe_edge) + 1) % epoch_length)});
    reg_write(ADDR_CTRL, 32'h1);
    strobe_on_edge(strobe_edge);
    wait_core_edge(strobe_edge + 30);
    reg_read(ADDR_SLIPS + 12'(4 * SLIP_LANE), after);
    if (after[15:0] + after[31:16] != slips[15:0] + slips[31:16] + 16'd1)
      report_error($sformatf("SLIPS %h after a grant met by a resync, %h before", after, slips));
    for (int k = 0; k < 4; k++)
      expect_register(lane_address(k, LANE_STATE), 32'h3, STATE_ACQUIRE, $sformatf("lane %0d after the resync", k));
    expect_status(16'hffff, 16'h1000, "flags after a resync at the apply index");
    wait_tracking("after a resync at the apply index");
    expect_status(16'hffff, 16'h1000, "flags once the lanes track again");
    clear_status(16'h1000);
    reg_write(ADDR_EPOCH_LOAD, 32'h0);
    case_end();
  endtask

  // A resync restarts ACQUIRE in the lanes' epoch_sync register four cycles after the strobe register holds
  // the strobe, and the read side records the marker toggle in the seventh cycle after that. A marker whose
  // toggle the read side sees in that cycle is recorded and not used, and one seen a cycle later is used. The
  // toggle changes at the lane edge after the one that captures the marker, and the read side sees it from the
  // cycle after the second core edge that follows, through the two stages of the marker synchronizer. Lane
  // 0's markers come every 1000 of its cycles, and the resync is on time, so its marker leads the rollover by
  // 230 cycles as before.
  localparam int RESYNC_TO_RECORD = 11;
  localparam int SETTLE_CHECK = 900;

  task automatic settle_trial(input int early, output logic [31:0] state, output longint seen);
    longint marker_ps;
    longint strobe_edge;
    longint unused;

    wait_marker(0, unused);
    marker_ps = now_ps() + 1000 * longint'(lane_nominal_ps);
    seen = (marker_ps + lane_nominal_ps - CORE_FIRST_PS) / core_period_ps + 2;
    strobe_edge = seen - RESYNC_TO_RECORD - early;
    map_counter();
    reg_write(ADDR_EPOCH_LOAD, {20'h0, 12'((count_of(strobe_edge) + 1) % epoch_length)});
    reg_write(ADDR_CTRL, 32'h1);
    strobe_on_edge(strobe_edge);
    wait_marker(0, unused);
    if (now_ps() != marker_ps)
      report_error($sformatf("lane 0 marker at %0d ps, expected at %0d ps", now_ps(), marker_ps));
    wait_core_edge(seen + SETTLE_CHECK);
    reg_read(lane_address(0, LANE_STATE), state);
    wait_tracking("after a resync against a marker");
    clear_status(16'h7000);
  endtask

  task automatic case_resync_settle();
    logic [31:0] state;
    longint seen;

    case_begin("resync_settle");
    settle_trial(1, state, seen);
    $display("record one cycle before the marker is seen in cycle %0d: lane 0 STATE %h", seen, state);
    if (int'(state[1:0]) != STATE_TRACK)
      report_error($sformatf("lane 0 STATE %0d, expected TRACK on the marker seen after the record", state[1:0]));
    settle_trial(0, state, seen);
    $display("record in the cycle in which the marker is seen, cycle %0d: lane 0 STATE %h", seen, state);
    if (int'(state[1:0]) != STATE_ACQUIRE)
      report_error($sformatf("lane 0 STATE %0d, expected ACQUIRE with the marker recorded", state[1:0]));
    reg_write(ADDR_EPOCH_LOAD, 32'h0);
    case_end();
  endtask

  // EPOCH_LEN one short moves the epoch index one sample each epoch against the markers, so every lane's tag
  // mismatches in every epoch, in the cycle whose count COUNT_TIME holds
  task automatic case_count_clear();
    logic [31:0] stamp [4];
    longint event_cycle;
    longint count;

    case_begin("count_clear");
    reg_write(ADDR_EPOCH_LEN, 32'd998);
    epoch_length = 999;
    wait_core_cycles(2500);
    expect_status(16'h000f, 16'h000f, "COUNT_FLAG with the epoch one short");
    for (int k = 0; k < 4; k++)
      reg_read(ADDR_COUNT_TIME + 12'(4 * k), stamp[k]);
    $display("COUNT_TIME %h %h %h %h", stamp[0], stamp[1], stamp[2], stamp[3]);
    for (int k = 1; k < 4; k++)
      if (stamp[k][11:0] != stamp[0][11:0])
        report_error($sformatf("lane %0d mismatches at count %0d, lane 0 at %0d", k, stamp[k][11:0], stamp[0][11:0]));
    count = longint'(stamp[0][11:0]);

    // a mismatch with the flag set and no clear keeps COUNT_TIME
    map_counter();
    event_cycle = cycle_with_count(count, core_cycle + 40);
    wait_core_edge(event_cycle + 20);
    for (int k = 0; k < 4; k++)
      expect_register(ADDR_COUNT_TIME + 12'(4 * k), '1, stamp[k], $sformatf("COUNT_TIME %0d with the flag set", k));

    // the clear in the cycle of the next mismatch
    event_cycle = cycle_with_count(count, core_cycle + 40);
    write_on_edge(ADDR_STATUS, 32'h0000_000f, event_cycle + 1);
    expect_status(16'h000f, 16'h000f, "COUNT_FLAG cleared in the cycle of a mismatch");
    for (int k = 0; k < 4; k++)
      expect_register(ADDR_COUNT_TIME + 12'(4 * k), '1, stamp_of(event_cycle),
                      $sformatf("COUNT_TIME %0d after a clear in the cycle of a mismatch", k));

    // one cycle later the clear wins and the mismatch before it leaves COUNT_TIME alone
    event_cycle = cycle_with_count(count, core_cycle + 40);
    write_on_edge(ADDR_STATUS, 32'h0000_000f, event_cycle + 2);
    expect_status(16'h000f, 16'h0000, "COUNT_FLAG cleared one cycle after a mismatch");
    for (int k = 0; k < 4; k++)
      expect_register(ADDR_COUNT_TIME + 12'(4 * k), '1, stamp_of(event_cycle - epoch_length),
                      $sformatf("COUNT_TIME %0d after a clear one cycle after a mismatch", k));
    mismatch_count = count;
    case_end();
  endtask

  // the tags stay off after the mismatches, so the window stays closed from here on and the count check
  // compares nothing
  task automatic end_mismatches();
    reg_write(ADDR_EPOCH_LEN, 32'd999);
    epoch_length = 1000;
    rx_window = 1'b0;
    wait_core_cycles(20);
    reg_write(ADDR_STATUS, 32'h0000_ffff);
    expect_status(16'hffff, 16'h0, "every flag cleared with the window closed");
  endtask

  // three events of a flag: the first sets it, the second meets a clear, the third sets it a cycle before one
  task automatic flag_events(input string name, input logic [31:0] ctrl, input logic [15:0] flags,
                             input logic [11:0] stamp_address, input logic [11:0] load [3]);
    logic [31:0] data;
    longint strobe_edge;
    logic [31:0] expected;

    case_begin(name);
    reg_write(ADDR_CTRL, 32'h2);
    clear_status(16'h7000);
    for (int n = 0; n < 3; n++) begin
      reg_write(ADDR_EPOCH_LOAD, {20'h0, load[n]});
      reg_write(ADDR_CTRL, ctrl);
      map_counter();
      strobe_edge = core_cycle + 40;
      if (count_of(strobe_edge) == longint'(load[n]) - 1)
        strobe_edge++;

      // the strobe register holds the strobe in cycle strobe_edge, and the flag is set on the second edge after
      expected = ctrl[0] ? {20'(epoch_of(strobe_edge)), load[n]} : stamp_of(strobe_edge + 1);
      strobe_on_edge(strobe_edge);
      if (n == 0) begin
        wait_core_edge(strobe_edge + 10);
        wait_hclk_cycles(4);
        if (irq !== 1'b1)
          report_error($sformatf("%s: irq low with the flag set and IRQ_EN", name));
      end else begin
        irq_low_edges = 0;
        irq_watching = 1'b1;
        write_on_edge(ADDR_STATUS, {16'h0, flags}, strobe_edge + 1 + n);
      end
      expect_status(flags, n < 2 ? flags : 16'h0, $sformatf("%s, event %0d", name, n));
      irq_watching = 1'b0;
      if (n == 1 && irq_low_edges != 0)
        report_error($sformatf("%s: irq low for %0d hclk edges with the flag set again", name, irq_low_edges));
      reg_read(stamp_address, data);
      if (data !== expected)
        report_error($sformatf("%s: event %0d stamped %h, expected %h", name, n, data, expected));
      if (ctrl[0] && stamp_address == ADDR_SYNC_TIME)
        expect_register(ADDR_NOROLL_TIME, '1, expected, $sformatf("%s: NOROLL_TIME of event %0d", name, n));
    end
    wait_hclk_cycles(6);
    if (irq !== 1'b0)
      report_error($sformatf("%s: irq high with every flag clear", name));
    reg_write(ADDR_CTRL, 32'h0);
    case_end();
  endtask

  // a CTRL write in the cycle in which the strobe register holds a strobe, or one cycle before it
  task automatic ctrl_meets_strobe(input string name, input logic arm_before, input logic [31:0] written,
                                   input int edge_offset, input logic resync_expected, input logic arm_after);
    longint strobe_edge;

    case_begin(name);
    reg_write(ADDR_EPOCH_LOAD, 32'd300);
    reg_write(ADDR_CTRL, {30'h0, 1'b0, arm_before});
    clear_status(16'h7000);
    map_counter();
    strobe_edge = core_cycle + 40;
    if (count_of(strobe_edge) == 299)
      strobe_edge++;
    strobe_on_edge(strobe_edge);
    write_on_edge(ADDR_CTRL, written, strobe_edge + 1 + edge_offset);
    expect_status(16'h7000, resync_expected ? 16'h3000 : 16'h4000, {name, ", the strobe"});
    expect_register(ADDR_CTRL, 32'h3, {30'h0, 1'b0, arm_after}, {name, ", RESYNC_ARM"});

    // the next strobe follows RESYNC_ARM as it stands
    clear_status(16'h7000);
    map_counter();
    strobe_edge = core_cycle + 40;
    if (count_of(strobe_edge) == 299)
      strobe_edge++;
    strobe_on_edge(strobe_edge);
    wait_core_edge(strobe_edge + 10);
    expect_status(16'h7000, arm_after ? 16'h3000 : 16'h4000, {name, ", the next strobe"});
    expect_register(ADDR_CTRL, 32'h1, 32'h0, {name, ", RESYNC_ARM after the next strobe"});
    reg_write(ADDR_CTRL, 32'h0);
    clear_status(16'h7000);
    case_end();
  endtask

  // an armed strobe registered while the counter reads L - 1 loads EPOCH_LOAD in place of 0
  task automatic case_last_count(input string name, input logic [11:0] load);
    logic [31:0] data;
    longint strobe_edge;
    longint read_edge;
    longint epoch;

    case_begin(name);
    reg_write(ADDR_EPOCH_LOAD, {20'h0, load});
    reg_write(ADDR_CTRL, 32'h1);
    clear_status(16'h7000);
    map_counter();
    strobe_edge = cycle_with_count(epoch_length - 1, core_cycle + 40);
    epoch = epoch_of(strobe_edge) + (load == 12'd0 ? 1 : 0);
    strobe_on_edge(strobe_edge);
    read_edge = strobe_edge + 40;
    read_on_edge(ADDR_TIME, read_edge, data);
    if (data !== {20'(epoch), 12'(longint'(load) + read_edge - 1 - (strobe_edge + 1))})
      report_error($sformatf("%s: TIME %h on edge %0d after the strobe on %0d, expected epoch %0d count %0d", name,
                             data, read_edge, strobe_edge, epoch, longint'(load) + read_edge - 2 - strobe_edge));
    expect_register(ADDR_SYNC_TIME, '1, {20'(epoch), load}, {name, ", SYNC_TIME"});
    expect_status(16'h7000, load == 12'd0 ? 16'h1000 : 16'h3000, {name, ", flags"});
    if (load != 12'd0)
      expect_register(ADDR_NOROLL_TIME, '1, {20'(epoch), load}, {name, ", NOROLL_TIME"});
    reg_write(ADDR_CTRL, 32'h0);
    clear_status(16'h7000);
    case_end();
  endtask

  // irq after every hclk edge while recorded
  logic   irq_recording = 1'b0;
  longint irq_edge_ps [$];
  logic   irq_after_edge [$];

  always @(posedge hclk)
    if (irq_recording) begin
      longint edge_ps;
      edge_ps = now_ps();
      #1ns;
      irq_edge_ps.push_back(edge_ps);
      irq_after_edge.push_back(irq);
    end

  // Each edge is recorded 1 ns after it, so at some phases the fourth hclk edge after a change is not yet
  // recorded when the check begins. More edges are waited for until one is recorded at or after until_ps.
  task automatic wait_recorded(input longint until_ps);
    while (irq_edge_ps.size() == 0 || irq_edge_ps[$] < until_ps) begin
      @(posedge hclk);
      #2ns;
    end
  endtask

  task automatic record_irq();
    irq_edge_ps = {};
    irq_after_edge = {};
    irq_recording = 1'b1;
  endtask

  // The interrupt level register starts at start and toggles on each of the given core edges. irq keeps the
  // old level after the first hclk edge that follows a change and has the new one after the second. The
  // third is allowed only where the synchronizer's first stage can miss the change, that is where the first
  // hclk edge comes less than SYNC_MISS_PS after it, so only there may the second edge show either. That
  // margin belongs to the synchronizer and does not follow the clock periods.
  localparam int SYNC_MISS_PS = 1000;

  task automatic check_irq(input string what, input logic start, input longint changes [$]);
    logic expected;
    logic either;
    int after;
    longint first_ps;

    irq_recording = 1'b0;
    if (irq_edge_ps.size() == 0 || (changes.size() > 0 && irq_edge_ps[0] > core_edge_ps(changes[0])))
      report_error($sformatf("%s: irq not recorded from before the first change", what));
    foreach (irq_edge_ps[i]) begin
      expected = start;
      either = 1'b0;
      foreach (changes[c]) begin
        after = 0;
        first_ps = -1;
        for (int j = 0; j <= i; j++)
          if (irq_edge_ps[j] > core_edge_ps(changes[c])) begin
            after++;
            if (first_ps < 0)
              first_ps = irq_edge_ps[j];
          end
        if (after >= 3 || (after == 2 && first_ps - core_edge_ps(changes[c]) >= SYNC_MISS_PS)) begin
          expected = !expected;
          either = 1'b0;
        end else if (after == 2)
          either = 1'b1;
      end
      if (!either && irq_after_edge[i] !== expected)
        report_error($sformatf("%s: irq %b after the hclk edge at %0d ps, expected %b", what, irq_after_edge[i],
                               irq_edge_ps[i], expected));
    end
    if (changes.size() > 0 && irq_edge_ps.size() > 0
        && irq_edge_ps[$] < core_edge_ps(changes[$]) + 3 * hclk_period_ps)
      report_error($sformatf("%s: irq recorded for too few hclk edges after the last change", what));
  endtask

  function automatic logic hclk_edge_in_cycle(input longint cycle);
    foreach (irq_edge_ps[i])
      if (irq_edge_ps[i] > core_edge_ps(cycle) && irq_edge_ps[i] < core_edge_ps(cycle + 1))
        return 1'b1;
    return 1'b0;
  endfunction

  // the hclk edge that follows the one at after_ps is held until edge_ps
  task automatic hold_hclk_after(input longint after_ps, input longint edge_ps);
    wait_until_ps(after_ps + 1000);
    hclk_hold_ps = edge_ps;
  endtask

  localparam logic [15:0] MISMATCH_FLAG = 16'h1 << STATUS_STROBE_MISMATCH;

  // an unarmed strobe off the expected count, with EPOCH_LOAD at 300, whose flag is set on the returned edge
  task automatic mismatch_strobe(output longint flag_edge);
    longint strobe_edge;
    map_counter();
    strobe_edge = core_cycle + 40;
    if (count_of(strobe_edge) == 299)
      strobe_edge++;
    strobe_on_edge(strobe_edge);
    flag_edge = strobe_edge + 2;
  endtask

  // Where the hclk edge after a placed write's toggle falls: in the cycle after the write's edge as placed, in
  // the middle of the write's own cycle, or 1 ns after the edge on which the interrupt level register takes
  // the write. A level register that holds the new flag with the old mask for one cycle shows at irq only
  // with an hclk edge in that cycle. An interrupt path slower than the interface gives shows only where the
  // first hclk edge after the level's change comes soon after it, because the third edge is allowed.
  localparam int SAMPLE_NEXT = 0;
  localparam int SAMPLE_OWN = 1;
  localparam int SAMPLE_TIGHT = 2;
  localparam int TIGHT_PS = 1000;

  function automatic string sample_name(input int phase);
    case (phase)
      SAMPLE_NEXT: return "hclk edge in the next cycle";
      SAMPLE_OWN: return "hclk edge in the write's cycle";
      default: return "hclk edge 1 ns after the level's edge";
    endcase
  endfunction

  // At some ratios of the periods, 20 and 6.667 ns among them, the free-running hclk edges after a toggle skip
  // the cycle after the write's edge. The edge after the toggle is then held into the middle of that cycle.
  function automatic logic free_edge_in_cycle(input longint from_ps, input longint cycle);
    for (longint edge_ps = from_ps + hclk_period_ps; edge_ps < core_edge_ps(cycle + 1); edge_ps += hclk_period_ps)
      if (edge_ps > core_edge_ps(cycle))
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic hold_for_next(input longint target);
    longint toggle_ps;
    toggle_ps = core_edge_ps(target - ACCESS_EDGES) + core_period_ps / 2;
    if (!free_edge_in_cycle(toggle_ps, target + 1))
      fork
        hold_hclk_after(toggle_ps, core_edge_ps(target + 1) + core_period_ps / 2);
      join_none
  endtask

  task automatic hold_for_sample(input longint target, input int phase);
    if (phase == SAMPLE_NEXT)
      hold_for_next(target);
    else if (phase == SAMPLE_OWN)
      fork
        hold_hclk_after(core_edge_ps(target - ACCESS_EDGES) + core_period_ps / 2,
                        core_edge_ps(target) + core_period_ps / 2);
      join_none
    else if (phase == SAMPLE_TIGHT)
      fork
        hold_hclk_after(core_edge_ps(target - ACCESS_EDGES) + core_period_ps / 2, core_edge_ps(target + 1) + TIGHT_PS);
      join_none
  endtask

  function automatic void expect_sample(input longint target, input int phase, input string what);
    longint from_ps;
    longint to_ps;
    case (phase)
      SAMPLE_OWN: begin
        from_ps = core_edge_ps(target);
        to_ps = core_edge_ps(target + 1);
      end
      SAMPLE_NEXT: begin
        from_ps = core_edge_ps(target + 1);
        to_ps = core_edge_ps(target + 2);
      end
      default: begin
        from_ps = core_edge_ps(target + 1);
        to_ps = from_ps + 2 * TIGHT_PS;
      end
    endcase
    foreach (irq_edge_ps[i])
      if (irq_edge_ps[i] > from_ps && irq_edge_ps[i] < to_ps)
        return;
    report_error($sformatf("%s: no hclk edge between %0d and %0d ps", what, from_ps, to_ps));
  endfunction

  // a write that acts on edge target, with irq judged against the level register's changes
  task automatic write_with_irq(input logic [11:0] address, input logic [31:0] data, input longint target,
                                input int phase, input logic start, input longint changes [$], input string what);
    hold_for_sample(target, phase);
    record_irq();
    write_on_edge(address, data, target);
    wait_hclk_cycles(4);
    expect_sample(target, phase, what);
    check_irq(what, start, changes);
  endtask

  // One flag of each set rule of STATUS: an event of the epoch generator (STROBE_MISMATCH, and SYNC_GEN with
  // SYNC_NOROLL), a count mismatch (COUNT_FLAG of every lane at once), a lane's fill event (lane 1's
  // UNDERFLOW), and the skew comparison, which sets SKEW in every cycle above SKEW_LIMIT.
  localparam int FLAG_MISMATCH = 0;
  localparam int FLAG_SYNC = 1;
  localparam int FLAG_COUNT = 2;
  localparam int FLAG_UNDERFLOW = 3;
  localparam int FLAG_SKEW = 4;
  localparam int FLAG_OVERFLOW = 5;

  function automatic logic [15:0] flag_bits(input int kind);
    case (kind)
      FLAG_MISMATCH: return MISMATCH_FLAG;
      FLAG_SYNC: return 16'h3 << STATUS_SYNC_GEN;
      FLAG_COUNT: return 16'h000f;
      FLAG_UNDERFLOW: return 16'h1 << (STATUS_UNDERFLOW + STARVE_LANE);
      FLAG_OVERFLOW: return 16'h1 << (STATUS_OVERFLOW + FLOOD_LANE);
      default: return 16'h1 << STATUS_SKEW;
    endcase
  endfunction

  function automatic string flag_name(input int kind);
    case (kind)
      FLAG_MISMATCH: return "STROBE_MISMATCH";
      FLAG_SYNC: return "SYNC_GEN and SYNC_NOROLL";
      FLAG_COUNT: return "COUNT_FLAG";
      FLAG_UNDERFLOW: return $sformatf("UNDERFLOW %0d", STARVE_LANE);
      FLAG_OVERFLOW: return $sformatf("OVERFLOW %0d", FLOOD_LANE);
      default: return "SKEW";
    endcase
  endfunction

  // count at which every lane mismatches with EPOCH_LEN 998, and the edge after lane 1's marker on which its
  // UNDERFLOW flag sets when it starves
  longint mismatch_count = -1;
  longint underflow_flag_offset = -1;
  longint overflow_flag_offset = -1;

  // starts the flag's event and gives the edge on which the flag will be set
  task automatic raise_flag(input int kind, output longint flag_edge, output longint marker);
    marker = -1;
    case (kind)
      FLAG_MISMATCH: mismatch_strobe(flag_edge);
      FLAG_SYNC: begin
        reg_write(ADDR_CTRL, 32'h3);
        mismatch_strobe(flag_edge);
      end
      FLAG_COUNT: begin
        map_counter();
        flag_edge = cycle_with_count(mismatch_count, core_cycle + 40) + 1;
      end
      FLAG_UNDERFLOW: begin
        starve_start(marker);
        flag_edge = marker + underflow_flag_offset;
      end
      FLAG_OVERFLOW: begin
        flood_start(marker);
        flag_edge = marker + overflow_flag_offset;
      end
      default: flag_edge = core_cycle + 40;
    endcase
  endtask

  // An IRQ_MASK write that takes effect on the edge that sets the flags, or offset edges after it, clearing or
  // setting their mask bits. The level register takes the flags and the mask together on the next edge, so a
  // write on the flags' edge that clears the bits keeps irq low and one that sets them raises it. SKEW is set
  // before the write too.
  task automatic mask_meets_flag(input int kind, input logic set_bits, input int phase, input int offset = 0);
    logic [15:0] bits;
    logic [15:0] mask_before;
    logic [15:0] mask_written;
    longint flag_edge;
    longint marker;
    longint changes [$];
    logic start;
    logic level;
    logic next;
    string what;

    bits = flag_bits(kind);
    mask_before = set_bits ? ~bits : 16'hffff;
    mask_written = set_bits ? 16'hffff : ~bits;
    what = $sformatf("%s, IRQ_MASK %h to %h%s, %s", flag_name(kind), mask_before, mask_written,
                     offset == 0 ? "" : $sformatf(" %0d %s %s the flag's", offset < 0 ? -offset : offset,
                                                  offset == 1 || offset == -1 ? "edge" : "edges",
                                                  offset < 0 ? "before" : "after"), sample_name(phase));
    reg_write(ADDR_IRQ_MASK, {16'h0, mask_before});
    if (kind == FLAG_SKEW)
      clear_status(16'h7fff);
    else
      clear_status(16'hffff);
    start = kind == FLAG_SKEW && !set_bits;
    raise_flag(kind, flag_edge, marker);

    // the level register's changes, each on the edge after the flags and the mask that it takes
    level = start;
    for (longint edge_index = flag_edge - 2; edge_index <= flag_edge + offset + 1; edge_index++) begin
      next = (kind == FLAG_SKEW || edge_index >= flag_edge)
             && (edge_index >= flag_edge + offset ? set_bits : !set_bits);
      if (next != level)
        changes.push_back(edge_index + 1);
      level = next;
    end
    write_with_irq(ADDR_IRQ_MASK, {16'h0, mask_written}, flag_edge + offset, phase, start, changes, what);
    expect_status(16'hffff, bits, what);
    expect_register(ADDR_IRQ_MASK, '1, {16'h0, mask_written}, what);

    // the flags alone under their own mask bits raise irq, and none of them when IRQ_EN is clear
    reg_write(ADDR_IRQ_MASK, {16'h0, bits});
    wait_hclk_cycles(4);
    if (irq !== 1'b1)
      report_error($sformatf("%s: irq low with IRQ_MASK %h", what, bits));
    reg_write(ADDR_CTRL, 32'h0);
    wait_hclk_cycles(4);
    if (irq !== 1'b0)
      report_error($sformatf("%s: irq high with IRQ_EN clear", what));
    reg_write(ADDR_CTRL, 32'h2);
    if (kind != FLAG_SKEW) begin
      clear_status(bits);
      wait_hclk_cycles(4);
      if (irq !== 1'b0)
        report_error($sformatf("%s: irq high with every flag clear", what));
    end
    if (marker >= 0)
      wait_core_edge(marker + STARVE_START + STARVE_CYCLES + 20);
    if (marker >= 0 && kind == FLAG_OVERFLOW)
      wait_core_edge(marker + FLOOD_END);
  endtask

  // each flag meets a write that clears its mask bits and one that sets them, each with an hclk edge in the
  // cycle of the write's edge and in the cycle after, and the write that sets them also with an hclk edge
  // just after the level's change
  task automatic mask_meets_flags(input int kind);
    reg_write(ADDR_CTRL, 32'h2);
    for (int phase = SAMPLE_NEXT; phase <= SAMPLE_OWN; phase++) begin
      mask_meets_flag(kind, 1'b0, phase);
      mask_meets_flag(kind, 1'b1, phase);
    end
    mask_meets_flag(kind, 1'b1, SAMPLE_TIGHT);
    reg_write(ADDR_IRQ_MASK, 32'h0000_ffff);
    reg_write(ADDR_CTRL, 32'h0);
  endtask

  task automatic case_irq_mask_flag_set();
    case_begin("irq_mask_flag_set");
    reg_write(ADDR_EPOCH_LOAD, 32'd300);
    mask_meets_flags(FLAG_MISMATCH);
    case_end();
  endtask

  task automatic case_irq_mask_sync();
    case_begin("irq_mask_sync");
    reg_write(ADDR_EPOCH_LOAD, 32'd300);
    mask_meets_flags(FLAG_SYNC);
    case_end();
  endtask

  task automatic case_irq_mask_skew();
    case_begin("irq_mask_skew");
    reg_write(ADDR_SKEW_LIMIT, 32'h0);
    wait_core_cycles(10);
    mask_meets_flags(FLAG_SKEW);
    reg_write(ADDR_SKEW_LIMIT, 32'h0003_ffff);
    wait_core_cycles(10);
    clear_status(16'hffff);
    case_end();
  endtask

  // STATUS reads placed after lane 1's marker in repeated starving trials find the first that shows its
  // UNDERFLOW flag, so the flag sets on the edge before. The reads start two edges before the first read
  // that shows the lane's new UNDERFLOWS count.
  localparam int FLAG_SEARCH_EDGES = 6;

  task automatic case_irq_mask_underflow();
    longint marker;
    logic [31:0] data;
    longint offset;

    case_begin("irq_mask_underflow");
    if (underflow_count_read < 0)
      report_error("no underflow found to meet");
    offset = underflow_count_read - 2;
    do begin
      clear_status(16'hffff);
      starve_start(marker);
      read_on_edge(ADDR_STATUS, marker + offset, data);
      wait_core_edge(marker + STARVE_START + STARVE_CYCLES + 20);
      if (data[STATUS_UNDERFLOW + STARVE_LANE] && offset == underflow_count_read - 2)
        report_error($sformatf("UNDERFLOW %0d already set on edge %0d after the marker", STARVE_LANE, offset));
      else if (data[STATUS_UNDERFLOW + STARVE_LANE])
        underflow_flag_offset = offset - 1;
      offset++;
    end while (underflow_flag_offset < 0 && offset < underflow_count_read - 2 + FLAG_SEARCH_EDGES);
    $display("UNDERFLOW %0d sets on edge %0d after the marker, UNDERFLOWS is first read new on edge %0d",
             STARVE_LANE, underflow_flag_offset, underflow_count_read);
    if (underflow_flag_offset < 0)
      report_error($sformatf("UNDERFLOW %0d not seen by STATUS reads up to edge %0d after the marker", STARVE_LANE,
                             offset - 1));
    else
      mask_meets_flags(FLAG_UNDERFLOW);
    wait_tracking("after the underflow meets");
    clear_status(16'hffff);
    case_end();
  endtask

  // STATUS reads placed after lane 1's marker in flooding trials find the first that shows its OVERFLOW flag,
  // which sets on the edge before. The first trial reads every READ_STEP edges, and each later trial halves the
  // span with one read.
  task automatic flood_reads(input longint offsets [$], output logic [15:0] seen [$]);
    longint marker;
    logic [31:0] data;

    clear_status(16'hffff);
    flood_start(marker);
    seen = {};
    foreach (offsets[i]) begin
      read_on_edge(ADDR_STATUS, marker + offsets[i], data);
      seen.push_back(data[15:0]);
    end
    wait_core_edge(marker + FLOOD_END);
  endtask

  task automatic case_irq_mask_overflow();
    logic [15:0] flag;
    longint offsets [$];
    logic [15:0] seen [$];
    longint low;
    longint high;
    longint middle;

    case_begin("irq_mask_overflow");
    flag = flag_bits(FLAG_OVERFLOW);
    for (longint offset = FILL_READ_EDGE + READ_STEP; offset < FLOOD_END - 20; offset += READ_STEP)
      offsets.push_back(offset);
    flood_reads(offsets, seen);
    low = -1;
    high = -1;
    foreach (seen[i])
      if (high < 0 && (seen[i] & flag) != 16'h0)
        high = offsets[i];
      else if (high < 0)
        low = offsets[i];
    if (low < 0 || high < 0 || seen[0] != 16'h0 || seen[$] != flag)
      report_error($sformatf("STATUS flags %h to %h while lane %0d floods, expected 0000 to %h", seen[0], seen[$],
                             FLOOD_LANE, flag));
    else begin
      while (high - low > 1) begin
        middle = (low + high) / 2;
        offsets = '{middle};
        flood_reads(offsets, seen);
        if ((seen[0] & flag) != 16'h0)
          high = middle;
        else
          low = middle;
      end
      overflow_flag_offset = high - 1;
      $display("OVERFLOW %0d sets on edge %0d after the marker, with fill %0d in TRACK before the flood", FLOOD_LANE,
               overflow_flag_offset, trial_fill);

      // on the flag's edge, and one edge before and after it
      mask_meets_flags(FLAG_OVERFLOW);
      reg_write(ADDR_CTRL, 32'h2);
      for (int offset = -1; offset <= 1; offset += 2) begin
        mask_meets_flag(FLAG_OVERFLOW, 1'b0, SAMPLE_NEXT, offset);
        mask_meets_flag(FLAG_OVERFLOW, 1'b1, SAMPLE_NEXT, offset);
      end
      reg_write(ADDR_IRQ_MASK, 32'h0000_ffff);
      reg_write(ADDR_CTRL, 32'h0);
    end
    wait_tracking("after the overflow meets");
    clear_status(16'hffff);
    case_end();
  endtask

  task automatic case_irq_mask_count_flag();
    case_begin("irq_mask_count_flag");
    mask_meets_flags(FLAG_COUNT);
    case_end();
  endtask

  localparam int LATENCY_PHASES [2] = '{SAMPLE_NEXT, SAMPLE_TIGHT};

  // irq from the edge on which a flag is set alone, on which a STATUS clear takes effect, and on which CTRL
  // clears and sets IRQ_EN and IRQ_MASK clears and sets the flag's bit, with STROBE_MISMATCH set
  task automatic case_irq_latency();
    longint flag_edge;
    longint target;
    longint changes [$];
    string what;

    case_begin("irq_latency");
    reg_write(ADDR_EPOCH_LOAD, 32'd300);
    reg_write(ADDR_CTRL, 32'h2);
    foreach (LATENCY_PHASES[n]) begin
      int phase = LATENCY_PHASES[n];
      what = $sformatf("STROBE_MISMATCH set alone, %s", sample_name(phase));
      clear_status(16'hffff);
      mismatch_strobe(flag_edge);
      if (phase == SAMPLE_TIGHT)
        fork
          hclk_edge_at(core_edge_ps(flag_edge + 1) + TIGHT_PS);
        join_none
      record_irq();
      wait_core_edge(flag_edge + 1);
      wait_hclk_cycles(4);
      wait_recorded(core_edge_ps(flag_edge + 1) + 3 * hclk_period_ps);
      if (phase == SAMPLE_TIGHT)
        expect_sample(flag_edge, phase, what);
      changes = '{flag_edge + 1};
      check_irq(what, 1'b0, changes);

      target = core_cycle + 30;
      write_with_irq(ADDR_CTRL, 32'h0, target, phase, 1'b1, '{target + 1},
                     $sformatf("CTRL.IRQ_EN cleared, %s", sample_name(phase)));
      target = core_cycle + 30;
      write_with_irq(ADDR_CTRL, 32'h2, target, phase, 1'b0, '{target + 1},
                     $sformatf("CTRL.IRQ_EN set, %s", sample_name(phase)));
      target = core_cycle + 30;
      write_with_irq(ADDR_IRQ_MASK, {16'h0, ~MISMATCH_FLAG}, target, phase, 1'b1, '{target + 1},
                     $sformatf("IRQ_MASK bit 14 cleared, %s", sample_name(phase)));
      target = core_cycle + 30;
      write_with_irq(ADDR_IRQ_MASK, 32'h0000_ffff, target, phase, 1'b0, '{target + 1},
                     $sformatf("IRQ_MASK bit 14 set, %s", sample_name(phase)));
      target = core_cycle + 30;
      write_with_irq(ADDR_STATUS, {16'h0, MISMATCH_FLAG}, target, phase, 1'b1, '{target + 1},
                     $sformatf("STROBE_MISMATCH cleared, %s", sample_name(phase)));
    end
    reg_write(ADDR_CTRL, 32'h0);
    case_end();
  endtask

  // the next hclk edges are moved so that one falls at edge_ps
  task automatic hclk_edge_at(input longint edge_ps);
    do
      @(posedge hclk);
    while (now_ps() + 2 * hclk_period_ps <= edge_ps);
    if (now_ps() + hclk_period_ps > edge_ps)
      report_error($sformatf("hclk edge at %0d ps placed too late", edge_ps));
    hclk_hold_ps = edge_ps;
  endtask

  // Two writes back to back, the second address phase in the data phase of the first. The first is placed to
  // act on edge target. The second address phase ends with the first's data phase and its toggle changes on
  // the next hclk edge, so it acts on the fourth core edge after that.
  task automatic write_pair_on_edge(input logic [11:0] first_address, input logic [31:0] first_data,
                                    input logic [11:0] second_address, input logic [31:0] second_data,
                                    input longint target, output longint second_target);
    longint toggle_ps;
    longint address_ps;
    logic [31:0] unused;
    ahb_result_t result;

    toggle_ps = core_edge_ps(target - ACCESS_EDGES) + core_period_ps / 2;
    address_ps = toggle_ps - hclk_period_ps;
    @(posedge hclk);
    #1ns;
    if (address_ps < hclk_rise_ps + hclk_period_ps)
      report_error($sformatf("write pair on core edge %0d placed too late", target));
    hclk_hold_ps = address_ps;

    u_ahb.reset_seen = 1'b0;
    u_ahb.address_phase(1'b1, first_address, 3'd2);
    u_ahb.next_cycle();
    if (hclk_rise_ps != address_ps)
      report_error($sformatf("address phase at %0d ps, placed at %0d ps", hclk_rise_ps, address_ps));
    u_ahb.data_phase = 1'b1;
    u_ahb.address_phase(1'b1, second_address, 3'd2);
    u_ahb.hwdata = first_data;
    u_ahb.data_wait(unused, result);
    if (result != OKAY)
      report_error($sformatf("first write of the pair to 0x%03h ended %s", first_address, result.name()));

    u_ahb.next_cycle();
    toggle_ps = hclk_rise_ps + hclk_period_ps;
    second_target = (toggle_ps - CORE_FIRST_PS) / core_period_ps + ACCESS_EDGES;
    u_ahb.idle_phase();
    u_ahb.hwdata = second_data;
    u_ahb.data_wait(unused, result);
    if (result != OKAY)
      report_error($sformatf("second write of the pair to 0x%03h ended %s", second_address, result.name()));
    u_ahb.next_cycle();
    u_ahb.data_phase = 1'b0;
    u_ahb.hwdata = 32'h0;
  endtask

  // STROBE_MISMATCH set with its mask bit clear, then a STATUS clear and an IRQ_MASK write that sets the bit.
  // As for the flag's set, each order is run with an hclk edge in the cycle after the first write's edge and
  // in the cycle of that edge.
  task automatic pair_meets_flag(input logic mask_first, input logic early_sample);
    longint flag_edge;
    longint first;
    longint second;
    longint sampled;
    longint changes [$];
    string what;

    what = $sformatf("%s, hclk edge in the %s cycle",
                     mask_first ? "IRQ_MASK write, then STATUS clear" : "STATUS clear, then IRQ_MASK write",
                     early_sample ? "first write's" : "next");
    reg_write(ADDR_IRQ_MASK, {16'h0, ~MISMATCH_FLAG});
    clear_status(16'hffff);
    mismatch_strobe(flag_edge);
    wait_core_edge(flag_edge + 10);
    expect_status(16'hffff, MISMATCH_FLAG, {what, ", before"});

    first = core_cycle + 30;
    if (!early_sample)
      hold_for_next(first);
    else
      fork
        hold_hclk_after(core_edge_ps(first - ACCESS_EDGES) + core_period_ps / 2,
                        core_edge_ps(first) + core_period_ps / 2);
      join_none
    record_irq();
    if (mask_first)
      write_pair_on_edge(ADDR_IRQ_MASK, 32'h0000_ffff, ADDR_STATUS, {16'h0, MISMATCH_FLAG}, first, second);
    else
      write_pair_on_edge(ADDR_STATUS, {16'h0, MISMATCH_FLAG}, ADDR_IRQ_MASK, 32'h0000_ffff, first, second);
    wait_hclk_cycles(4);
    $display("%s: on core edges %0d and %0d", what, first, second);
    sampled = early_sample ? first : first + 1;
    if (!hclk_edge_in_cycle(sampled))
      report_error($sformatf("%s: no hclk edge in cycle %0d", what, sampled));
    if (mask_first) begin
      changes.push_back(first + 1);
      changes.push_back(second + 1);
    end
    check_irq(what, 1'b0, changes);
    expect_status(16'hffff, 16'h0, {what, ", after"});
    expect_register(ADDR_IRQ_MASK, '1, 32'h0000_ffff, {what, ", after"});
  endtask

  task automatic case_irq_mask_status_clear();
    case_begin("irq_mask_status_clear");
    reg_write(ADDR_EPOCH_LOAD, 32'd300);
    reg_write(ADDR_CTRL, 32'h2);
    for (int early = 0; early < 2; early++) begin
      pair_meets_flag(1'b0, early[0]);
      pair_meets_flag(1'b1, early[0]);
    end
    reg_write(ADDR_CTRL, 32'h0);
    case_end();
  endtask

  // resets asserted 1 ns after an edge of their clock and released 1 ns after the last edge of their minimum
  localparam int RESET_AHB = 0;
  localparam int RESET_LANE = 1;
  localparam int RESET_CORE = 2;
  localparam int RESET_LANE_INDEX = 2;

  task automatic pulse_reset(input int kind);
    case (kind)
      RESET_AHB: begin
        @(posedge hclk);
        #1ns;
        hresetn = 1'b0;
        repeat (AHB_RESET_MIN)
          @(posedge hclk);
        #1ns;
        hresetn = 1'b1;
      end
      RESET_LANE: begin
        lane_edge(RESET_LANE_INDEX);
        #1ns;
        lane_rst_n[RESET_LANE_INDEX] = 1'b0;
        repeat (LANE_RESET_MIN)
          lane_edge(RESET_LANE_INDEX);
        #1ns;
        lane_rst_n[RESET_LANE_INDEX] = 1'b1;
      end
      default: begin
        @(posedge core_clk);
        #1ns;
        core_rst_n = 1'b0;
        repeat (CORE_RESET_MIN)
          @(posedge core_clk);
        #1ns;
        core_rst_n = 1'b1;
      end
    endcase
  endtask

  // A read or a write of IRQ_MASK in the first hclk cycle after each reset ends. The core reset comes last,
  // because it returns every register to its reset value.
  task automatic case_irq_mask_after_reset();
    string reset_names [3] = '{"hresetn", "lane 2 reset", "core_rst_n"};
    logic [31:0] kept;
    logic [31:0] written;
    logic [31:0] data;
    logic [31:0] expected;
    ahb_result_t result;
    string what;

    case_begin("irq_mask_after_reset");
    for (int kind = RESET_AHB; kind <= RESET_CORE; kind++)
      for (int write = 0; write < 2; write++) begin
        what = $sformatf("%s in the first cycle after %s", write ? "IRQ_MASK write" : "IRQ_MASK read",
                         reset_names[kind]);
        kept = 32'h0000_5a3c ^ (32'h0000_0101 * (2 * kind + write));
        written = kept ^ 32'h0000_ffff;
        reg_write(ADDR_IRQ_MASK, kept);
        expect_register(ADDR_IRQ_MASK, '1, kept, {what, ", before"});

        pulse_reset(kind);
        u_ahb.access(write[0], ADDR_IRQ_MASK, 3'd2, written, data, result, 1'b1);
        if (kind == RESET_LANE) begin
          if (result != OKAY)
            report_error($sformatf("%s: ended %s, expected OKAY", what, result.name()));
          else if (!write && data !== kept)
            report_error($sformatf("%s: read %h, expected %h from before the reset", what, data, kept));
        end else if (result != ERROR)
          report_error($sformatf("%s: ended %s, expected ERROR", what, result.name()));

        // core-ready crosses back within four hclk cycles
        wait_hclk_cycles(8);
        if (kind == RESET_CORE)
          expected = 32'h0000_ffff;
        else if (kind == RESET_LANE && write)
          expected = written;
        else
          expected = kept;
        expect_register(ADDR_IRQ_MASK, '1, expected, {what, ", after"});
      end
    case_end();
  endtask

  // release 2.1: LOCK in CTRL bit 2, which only the core reset clears, so each case ends with one
  localparam logic [11:0] LOCKED_ADDRESS [3] = '{ADDR_EPOCH_LEN, ADDR_EPOCH_LOAD, ADDR_SKEW_LIMIT};
  localparam logic [31:0] LOCKED_MASK [3] = '{32'h0000_0fff, 32'h0000_0fff, 32'h0003_ffff};
  localparam logic [31:0] LOCKED_WRITTEN [3] = '{32'h0000_05a5, 32'h0000_0155, 32'h0000_0155};
  localparam string LOCKED_NAME [3] = '{"EPOCH_LEN", "EPOCH_LOAD", "SKEW_LIMIT"};

  task automatic clear_lock(input string what);
    pulse_reset(RESET_CORE);
    wait_hclk_cycles(8);
    expect_register(ADDR_CTRL, '1, 32'h0, {what, ", CTRL after the core reset"});
  endtask

  // A CTRL write that sets LOCK in the cycle in which a resync clears RESYNC_ARM. The write wins over the
  // self-clear, so RESYNC_ARM takes the written bit, and LOCK is set either way.
  task automatic case_lock_resync_clear();
    longint strobe_edge;
    logic [31:0] written;
    string what;

    case_begin("lock_resync_clear");
    for (int arm = 1; arm >= 0; arm--) begin
      written = CTRL_LOCK | 32'(arm);
      what = $sformatf("CTRL write of %h in the cycle of the resync", written);
      reg_write(ADDR_EPOCH_LOAD, 32'd300);
      reg_write(ADDR_CTRL, CTRL_RESYNC_ARM);
      clear_status(16'h7000);
      map_counter();
      strobe_edge = core_cycle + 40;
      if (count_of(strobe_edge) == 299)
        strobe_edge++;
      strobe_on_edge(strobe_edge);
      write_on_edge(ADDR_CTRL, written, strobe_edge + 1);
      expect_status(16'h7000, 16'h3000, {what, ", the strobe"});
      expect_register(ADDR_CTRL, '1, written, what);

      // the next strobe follows RESYNC_ARM as written, and EPOCH_LOAD is locked
      clear_status(16'h7000);
      map_counter();
      strobe_edge = core_cycle + 40;
      if (count_of(strobe_edge) == 299)
        strobe_edge++;
      strobe_on_edge(strobe_edge);
      wait_core_edge(strobe_edge + 10);
      expect_status(16'h7000, arm ? 16'h3000 : 16'h4000, {what, ", the next strobe"});
      expect_register(ADDR_CTRL, '1, CTRL_LOCK, {what, ", after the next strobe"});
      reg_write(ADDR_EPOCH_LOAD, 32'h0000_0155);
      expect_register(ADDR_EPOCH_LOAD, '1, 32'd300, {what, ", EPOCH_LOAD written while locked"});
      clear_status(16'h7000);
      clear_lock(what);
    end
    case_end();
  endtask

  // A write to a locked register in the transfer right after the CTRL write that sets LOCK, the second
  // address phase in the data phase of the first, is refused. In the opposite order the write is taken, and a
  // read of CTRL right after the write that sets LOCK returns it.
  task automatic case_lock_next_transfer();
    logic [31:0] kept;
    logic [31:0] data;
    longint first;
    longint second;
    ahb_result_t result;
    string what;

    case_begin("lock_next_transfer");
    for (int n = 0; n < 3; n++) begin
      what = $sformatf("%s written in the transfer after the lock", LOCKED_NAME[n]);
      reg_read(LOCKED_ADDRESS[n], kept);
      first = core_cycle + 30;
      write_pair_on_edge(ADDR_CTRL, CTRL_LOCK, LOCKED_ADDRESS[n], LOCKED_WRITTEN[n], first, second);
      $display("%s: on core edges %0d and %0d", what, first, second);
      expect_register(LOCKED_ADDRESS[n], '1, kept, what);
      expect_register(ADDR_CTRL, '1, CTRL_LOCK, what);
      clear_lock(what);

      what = $sformatf("%s written in the transfer before the lock", LOCKED_NAME[n]);
      first = core_cycle + 30;
      write_pair_on_edge(LOCKED_ADDRESS[n], LOCKED_WRITTEN[n], ADDR_CTRL, CTRL_LOCK, first, second);
      $display("%s: on core edges %0d and %0d", what, first, second);
      expect_register(LOCKED_ADDRESS[n], '1, LOCKED_WRITTEN[n] & LOCKED_MASK[n], what);
      expect_register(ADDR_CTRL, '1, CTRL_LOCK, what);
      clear_lock(what);
    end
    u_ahb.write_read(ADDR_CTRL, CTRL_LOCK | CTRL_IRQ_EN, data, result);
    if (result != OKAY || data !== (CTRL_LOCK | CTRL_IRQ_EN))
      report_error($sformatf("CTRL read in the data phase of the write that sets LOCK: %s, %h", result.name(), data));
    reg_write(ADDR_CTRL, 32'h0);
    clear_lock("CTRL read right after the lock");
    case_end();
  endtask

  // A write to a locked register in the first hclk cycle after each reset, with LOCK set. After hresetn the
  // access ends with ERROR and LOCK is kept, after the lane reset it ends OKAY and is refused, and the core
  // reset clears LOCK, so a write after it is taken.
  task automatic case_lock_after_reset();
    string reset_names [3] = '{"hresetn", "lane 2 reset", "core_rst_n"};
    logic [31:0] data;
    ahb_result_t result;
    string what;

    case_begin("lock_after_reset");
    reg_write(ADDR_EPOCH_LOAD, 32'h0000_00aa);
    reg_write(ADDR_CTRL, CTRL_LOCK);
    for (int kind = RESET_AHB; kind <= RESET_CORE; kind++) begin
      what = $sformatf("EPOCH_LOAD write in the first cycle after %s with LOCK set", reset_names[kind]);
      pulse_reset(kind);
      u_ahb.access(1'b1, ADDR_EPOCH_LOAD, 3'd2, 32'h0000_00bb, data, result, 1'b1);
      if (result != (kind == RESET_LANE ? OKAY : ERROR))
        report_error($sformatf("%s: ended %s, expected %s", what, result.name(), kind == RESET_LANE ? "OKAY" : "ERROR"));
      wait_hclk_cycles(8);
      expect_register(ADDR_CTRL, '1, kind == RESET_CORE ? 32'h0 : CTRL_LOCK, {what, ", CTRL"});
      expect_register(ADDR_EPOCH_LOAD, '1, kind == RESET_CORE ? 32'h0 : 32'h0000_00aa, {what, ", EPOCH_LOAD"});
    end
    reg_write(ADDR_EPOCH_LOAD, 32'h0000_00cc);
    expect_register(ADDR_EPOCH_LOAD, '1, 32'h0000_00cc, "EPOCH_LOAD written after the core reset");
    reg_write(ADDR_EPOCH_LOAD, 32'h0);
    case_end();
  endtask

  // Resets inside a write. The write is placed to act on core edge target, as access_on_edge places it, and
  // the reset is asserted 1 ns after edge target + offset: offset -1 cuts the write after the core half took
  // it, offset 0 comes after the write acted. Each reset is released after its minimum length. RESET_ALL
  // asserts hresetn, core_rst_n and every lane reset at once.
  localparam int RESET_ALL = 3;
  localparam int RESET_LANES = 4;
  localparam logic [31:0] LOCKED_KEPT [3] = '{32'h0000_03c3, 32'h0000_00aa, 32'h0001_2345};
  localparam logic [31:0] LOCKED_RESET [3] = '{32'd999, 32'd0, 32'h0003_ffff};
  localparam logic [31:0] CTRL_ALL = CTRL_LOCK | CTRL_IRQ_EN | CTRL_RESYNC_ARM;

  function automatic string reset_in_write_name(input int kind);
    case (kind)
      RESET_AHB: return "hresetn";
      RESET_CORE: return "core_rst_n";
      RESET_LANES: return "every lane reset";
      default: return "every reset";
    endcase
  endfunction

  task automatic reset_at_edge(input int kind, input longint edge_index);
    wait_until_ps(core_edge_ps(edge_index) + 1000);
    if (kind == RESET_AHB || kind == RESET_ALL)
      hresetn = 1'b0;
    if (kind == RESET_CORE || kind == RESET_ALL)
      core_rst_n = 1'b0;
    if (kind == RESET_ALL || kind == RESET_LANES)
      lane_rst_n = '0;
    fork
      if (kind == RESET_AHB || kind == RESET_ALL) begin
        repeat (AHB_RESET_MIN)
          @(posedge hclk);
        #1ns;
        hresetn = 1'b1;
      end
      if (kind == RESET_CORE || kind == RESET_ALL) begin
        repeat (CORE_RESET_MIN)
          @(posedge core_clk);
        #1ns;
        core_rst_n = 1'b1;
      end
      if (kind == RESET_ALL || kind == RESET_LANES)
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

  // address phase of a write placed to act on core edge target
  function automatic longint write_address_ps(input longint target);
    return core_edge_ps(target - ACCESS_EDGES) + core_period_ps / 2 - hclk_period_ps;
  endfunction

  // a write placed to act on core edge target, with the reset asserted 1 ns after edge target + offset
  task automatic placed_write_with_reset(input logic [11:0] address, input logic [31:0] data, input int kind,
                                         input int offset, input string what, output longint target,
                                         output ahb_result_t result);
    longint address_ps;
    longint phase_ps;
    logic [31:0] unused;

    target = core_cycle + 30;
    address_ps = write_address_ps(target);
    @(posedge hclk);
    #1ns;
    if (address_ps < hclk_rise_ps + hclk_period_ps)
      report_error($sformatf("%s: write placed too late", what));
    hclk_hold_ps = address_ps;
    fork
      begin
        @(posedge hclk);
        phase_ps = now_ps();
      end
      reset_at_edge(kind, target + offset);
      u_ahb.access(1'b1, address, 3'd2, data, unused, result, 1'b1);
    join
    if (phase_ps != address_ps)
      report_error($sformatf("%s: address phase at %0d ps, placed at %0d ps", what, phase_ps, address_ps));
  endtask

  // the write ends without a response when hresetn falls, and with ERROR on core_rst_n alone
  task automatic write_with_reset(input logic [11:0] address, input logic [31:0] data, input int kind,
                                  input int offset, input string what);
    longint target;
    ahb_result_t result;
    ahb_result_t expected;

    placed_write_with_reset(address, data, kind, offset, what, target, result);
    expected = kind == RESET_CORE ? ERROR : ABORTED;
    if (result != expected)
      report_error($sformatf("%s: ended %s, expected %s", what, result.name(), expected.name()));
    $display("%s: write on core edge %0d, reset after edge %0d", what, target, target + offset);
    wait_hclk_cycles(8);
  endtask

  // A write to a locked register cut by a reset before and after its fourth edge. hresetn keeps LOCK and the
  // register. core_rst_n, alone or with the others, clears LOCK and the register, which then takes writes.
  task automatic case_lock_write_reset(input string name, input int kinds [$]);
    logic [31:0] kept;
    logic [31:0] ctrl;
    string what;

    case_begin(name);
    foreach (kinds[i])
      for (int n = 0; n < 3; n++)
        for (int offset = -1; offset <= 0; offset++) begin
          what = $sformatf("%s write with %s %s its fourth edge", LOCKED_NAME[n], reset_in_write_name(kinds[i]),
                           offset < 0 ? "before" : "after");
          reg_write(LOCKED_ADDRESS[n], LOCKED_KEPT[n]);
          reg_write(ADDR_CTRL, CTRL_LOCK);
          write_with_reset(LOCKED_ADDRESS[n], LOCKED_WRITTEN[n], kinds[i], offset, what);
          kept = kinds[i] == RESET_AHB ? LOCKED_KEPT[n] : LOCKED_RESET[n];
          ctrl = kinds[i] == RESET_AHB ? CTRL_LOCK : 32'h0;
          expect_register(ADDR_CTRL, '1, ctrl, {what, ", CTRL"});
          expect_register(LOCKED_ADDRESS[n], '1, kept, what);
          reg_write(LOCKED_ADDRESS[n], LOCKED_WRITTEN[n]);
          expect_register(LOCKED_ADDRESS[n], '1, kinds[i] == RESET_AHB ? kept : LOCKED_WRITTEN[n] & LOCKED_MASK[n],
                          {what, ", written after the reset"});
          clear_lock(what);
        end
    case_end();
  endtask

  // The CTRL write that sets LOCK cut by a reset one edge before and on its fourth edge. The write has left
  // the slave at both points, so hresetn leaves it performed and LOCK set. core_rst_n leaves CTRL at 0 at
  // both points. EPOCH_LOAD shows the lock.
  task automatic case_lock_set_reset(input string name, input int kinds [$]);
    logic [31:0] ctrl;
    logic [31:0] load;
    string what;

    case_begin(name);
    foreach (kinds[i])
      for (int offset = -1; offset <= 0; offset++) begin
        what = $sformatf("CTRL write of %h with %s %s its fourth edge", CTRL_ALL, reset_in_write_name(kinds[i]),
                         offset < 0 ? "before" : "after");
        reg_write(ADDR_EPOCH_LOAD, LOCKED_KEPT[1]);
        write_with_reset(ADDR_CTRL, CTRL_ALL, kinds[i], offset, what);
        ctrl = kinds[i] == RESET_AHB ? CTRL_ALL : 32'h0;
        load = kinds[i] == RESET_AHB ? LOCKED_KEPT[1] : LOCKED_RESET[1];
        expect_register(ADDR_CTRL, '1, ctrl, {what, ", CTRL"});
        expect_register(ADDR_EPOCH_LOAD, '1, load, {what, ", EPOCH_LOAD"});
        wait_core_cycles(100);
        expect_register(ADDR_CTRL, '1, ctrl, {what, ", CTRL 100 cycles later"});
        reg_write(ADDR_EPOCH_LOAD, LOCKED_WRITTEN[1]);
        expect_register(ADDR_EPOCH_LOAD, '1, ctrl[2] ? load : LOCKED_WRITTEN[1], {what, ", EPOCH_LOAD written after"});
        clear_lock(what);
      end
    case_end();
  endtask

  // Each reset asserted 1 ns after every core edge from the cycle of a locked write's address phase to the
  // cycle after its data phase ends, so also while the request toggle is in the synchronizer. Core edges
  // come at most 10 ns apart, so every hclk cycle of the write holds at least two of the points. The data phase
  // ends on the hclk edge found by a placed write without a reset, which every placed write shares.
  localparam int SWEEP_KINDS [4] = '{RESET_AHB, RESET_CORE, RESET_LANES, RESET_ALL};

  longint sweep_end_ps = -1;

  task automatic measure_write_end(input logic [11:0] address, input logic [31:0] data);
    longint target;
    target = core_cycle + 30;
    write_on_edge(address, data, target);
    sweep_end_ps = write_address_ps(target) + longint'(u_ahb.wait_cycles) * hclk_period_ps - core_edge_ps(target);
    $display("a placed write's data phase ends %0d ps after its edge", sweep_end_ps);
  endtask

  // a placed write leaves the slave on the hclk edge that ends the first cycle of its data phase, where its
  // request toggle changes
  function automatic logic write_left(input int offset);
    return core_edge_ps(offset) + 1000 > write_address_ps(0) + hclk_period_ps;
  endfunction

  // A reset before the data phase's last hclk edge ends the write without a response, or with ERROR for
  // core_rst_n alone, and a lane reset leaves it as it is. The acknowledge leaves the core half on the fourth
  // edge after the write's, and core_rst_n after it still ends the write OKAY if an hclk edge comes between
  // the two, because the acknowledge then passes the slave's synchronizer a cycle ahead of core-ready.
  function automatic ahb_result_t swept_result(input int kind, input int offset);
    longint reset_ps;
    longint acknowledge_ps;
    longint sampled_ps;

    reset_ps = core_edge_ps(offset) + 1000;
    acknowledge_ps = core_edge_ps(ACCESS_EDGES);
    sampled_ps = write_address_ps(0) + ((acknowledge_ps - write_address_ps(0)) / hclk_period_ps + 1) * hclk_period_ps;
    if (kind == RESET_LANES || reset_ps - core_edge_ps(0) > sweep_end_ps)
      return OKAY;
    if (kind == RESET_CORE && reset_ps > sampled_ps)
      return OKAY;
    return kind == RESET_CORE ? ERROR : ABORTED;
  endfunction

  task automatic case_lock_reset_sweep(input string name, input logic sets_lock);
    longint first;
    longint last;
    longint target;
    int n;
    logic [11:0] address;
    logic [31:0] written;
    logic [31:0] ctrl;
    logic [31:0] value;
    logic cleared;
    logic [31:0] data;
    ahb_result_t result;
    string what;
    string problems;

    case_begin(name);
    reg_write(ADDR_CTRL, CTRL_LOCK);
    measure_write_end(ADDR_EPOCH_LOAD, LOCKED_WRITTEN[1]);
    clear_lock("before the sweep");
    first = (write_address_ps(0) - core_edge_ps(0)) / core_period_ps - 1;
    last = sweep_end_ps / core_period_ps + 1;
    foreach (SWEEP_KINDS[k])
      for (longint offset = first; offset <= last; offset++) begin
        n = sets_lock ? 1 : int'((offset - first) % 3);
        address = sets_lock ? ADDR_CTRL : LOCKED_ADDRESS[n];
        written = sets_lock ? CTRL_ALL : LOCKED_WRITTEN[n];
        what = $sformatf("%s write with %s 1 ns after edge %0d of the write", sets_lock ? "CTRL" : LOCKED_NAME[n],
                         reset_in_write_name(SWEEP_KINDS[k]), offset);
        cleared = SWEEP_KINDS[k] == RESET_CORE || SWEEP_KINDS[k] == RESET_ALL;
        reg_write(LOCKED_ADDRESS[n], LOCKED_KEPT[n]);
        if (!sets_lock)
          reg_write(ADDR_CTRL, CTRL_LOCK);
        placed_write_with_reset(address, written, SWEEP_KINDS[k], int'(offset), what, target, result);
        wait_hclk_cycles(8);

        // hresetn keeps LOCK and performs the CTRL write once it has left the slave; one error a point,
        // so that a fault leaves the bench's error limit to the later points
        if (cleared)
          ctrl = 32'h0;
        else if (!sets_lock)
          ctrl = CTRL_LOCK;
        else
          ctrl = SWEEP_KINDS[k] == RESET_LANES || write_left(int'(offset)) ? CTRL_ALL : 32'h0;
        value = cleared ? LOCKED_RESET[n] : LOCKED_KEPT[n];
        problems = "";
        if (result != swept_result(SWEEP_KINDS[k], int'(offset)))
          problems = {problems, $sformatf(", ended %s where %s is due", result.name(),
                                          swept_result(SWEEP_KINDS[k], int'(offset)).name())};
        reg_read(ADDR_CTRL, data);
        if (data !== ctrl)
          problems = {problems, $sformatf(", CTRL %h where %h is due", data, ctrl)};
        reg_read(LOCKED_ADDRESS[n], data);
        if (data !== value)
          problems = {problems, $sformatf(", %s %h where %h is due", LOCKED_NAME[n], data, value)};
        reg_write(LOCKED_ADDRESS[n], LOCKED_WRITTEN[n]);
        reg_read(LOCKED_ADDRESS[n], data);
        if (data !== (ctrl[2] ? value : LOCKED_WRITTEN[n] & LOCKED_MASK[n]))
          problems = {problems, $sformatf(", %s %h after a write of %h", LOCKED_NAME[n], data, LOCKED_WRITTEN[n])};
        if (problems != "")
          report_error({what, problems});
        clear_lock(what);
      end
    case_end();
  endtask

  // The boundary registers beside a partition can take its outputs half cleared on the edge after a lane
  // reset is asserted. The bench has no delays, so the reset is asserted half a cycle before that edge and
  // the chosen registers are forced to a half-cleared value for the one cycle after it. They are released
  // before the next edge, on which they take the cleared outputs. The force comes 1 ps after the edge,
  // because a force at the edge itself can reach the flops that sample the registers on that same edge.
  localparam int TAG_LANE = 2;

  logic [6:0] half_tag;

  // the forced cycle must show the partition in reset and the next one the cleared values
  task automatic check_half_cleared(input int lane, input logic [1:0] partition_state, input logic [1:0] state,
                                    input string what);
    if (partition_state !== 2'(STATE_RESET))
      report_error($sformatf("%s: lane %0d's partition reads state %0d in the forced cycle, expected RESET", what,
                             lane, partition_state));
    if (state !== 2'(STATE_RESET))
      report_error($sformatf("%s: lane %0d's boundary reads state %0d after the forced cycle, expected RESET", what,
                             lane, state));
  endtask

  // After the lock cases' core resets the rollovers are where the last release put them, and the lanes no
  // longer acquire once the window opens. A core reset released on the same edge of the epoch as the one in
  // start_run puts the rollovers back, and every lane then acquires as at the start.
  task automatic restart_aligned();
    longint base;

    base = (core_cycle / epoch_length + 2) * epoch_length;
    wait_until_ps(core_edge_ps(base - 1) + 1000);
    core_rst_n = 1'b0;
    lane_rst_n = '0;
    rx_window = 1'b1;
    wait_until_ps(core_edge_ps(base + LANE_RESET_MIN - 1) + 1000);
    lane_rst_n = '1;
    wait_until_ps(core_edge_ps(base + CORE_RESET_MIN - 1) + 1000);
    core_rst_n = 1'b1;
    wait_hclk_cycles(8);
    wait_tracking("restart on the epoch edge of the start");
    clear_status(16'hffff);
  endtask

  // Every lane's marker lands on its epoch sample, whose tag is then 0 and has no bit to clear. Lane 2's
  // markers move one sample later, so that its search moves the base and its epoch samples carry a tag
  // other than 0 from the restart on.
  task automatic delay_markers();
    for (int m = g_lane[2].u_source.sample_count - 2; m >= 0; m--)
      if (g_lane[2].u_source.samples[m][24]) begin
        g_lane[2].u_source.samples[m][24] = 1'b0;
        g_lane[2].u_source.samples[m + 1][24] = 1'b1;
      end
  endtask

  task automatic release_lane_reset(input int lane);
    repeat (LANE_RESET_MIN)
      lane_edge(lane);
    #1ns;
    lane_rst_n[lane] = 1'b1;
  endtask

  // Lane 2 is reset as its epoch sample reaches the boundary, which takes the epoch flag and TRACK and a tag
  // with its lowest set bit cleared. The count check must drop the mismatch, so COUNT_FLAG 2 and COUNT_TIME 2
  // keep their values and the other lanes keep tracking.
  task automatic case_lane_reset_epoch_tag();
    logic [31:0] stamps [4];
    logic [31:0] status;
    logic [6:0] tag;
    logic [1:0] partition_state;
    longint start;

    case_begin("lane_reset_epoch_tag");
    delay_markers();
    restart_aligned();
    for (int k = 0; k < 4; k++)
      reg_read(ADDR_COUNT_TIME + 12'(4 * k), stamps[k]);

    // the cycle before the boundary takes the epoch sample
    start = core_cycle;
    do
      @(negedge core_clk);
    while (dut.u_boundary2.partition_sample_epoch !== 1'b1 && core_cycle < start + 2 * epoch_length);
    tag = dut.u_boundary2.partition_sample_tag;
    half_tag = tag & (tag - 7'd1);
    $display("lane %0d epoch sample in cycle %0d with tag %h, taken as %h", TAG_LANE, core_cycle, tag, half_tag);
    if (dut.u_boundary2.partition_sample_epoch !== 1'b1)
      report_error($sformatf("no epoch sample from lane %0d in %0d cycles", TAG_LANE, 2 * epoch_length));
    if (dut.u_boundary2.partition_delay_state !== 2'(STATE_TRACK))
      report_error($sformatf("lane %0d in state %0d at its epoch sample", TAG_LANE,
                             dut.u_boundary2.partition_delay_state));
    if (tag == 7'h0)
      report_error("the epoch tag is 0, so no bit of it can be cleared");

    lane_rst_n[TAG_LANE] = 1'b0;
    @(posedge core_clk);
    #1ps;
    force dut.u_boundary2.sample_valid = 1'b1;
    force dut.u_boundary2.sample_epoch = 1'b1;
    force dut.u_boundary2.sample_tag = half_tag;
    force dut.u_boundary2.delay_state = 2'(STATE_TRACK);
    @(negedge core_clk);
    partition_state = dut.u_boundary2.partition_delay_state;
    release dut.u_boundary2.sample_valid;
    release dut.u_boundary2.sample_epoch;
    release dut.u_boundary2.sample_tag;
    release dut.u_boundary2.delay_state;
    @(negedge core_clk);
    check_half_cleared(TAG_LANE, partition_state, dut.u_boundary2.delay_state, "epoch tag");
    if (dut.u_boundary2.sample_epoch !== 1'b0 || dut.u_boundary2.sample_tag !== 7'h0)
      report_error("the boundary keeps the epoch sample after the forced cycle");

    // in the reset and once lane 2 tracks again
    wait_core_cycles(10);
    reg_read(ADDR_STATUS, status);
    $display("STATUS %h in lane %0d's reset", status, TAG_LANE);
    if (status[3:0] !== 4'h0 || status[19:16] !== (4'hf & ~(4'h1 << TAG_LANE)))
      report_error($sformatf("STATUS %h in lane %0d's reset, expected no COUNT_FLAG and the other lanes tracking",
                             status, TAG_LANE));
    for (int k = 0; k < 4; k++)
      expect_register(ADDR_COUNT_TIME + 12'(4 * k), '1, stamps[k], $sformatf("COUNT_TIME %0d in the reset", k));
    release_lane_reset(TAG_LANE);
    wait_tracking("after the half-cleared epoch sample");
    expect_status(16'h000f, 16'h0, "COUNT_FLAG once lane 2 tracks again");
    for (int k = 0; k < 4; k++)
      expect_register(ADDR_COUNT_TIME + 12'(4 * k), '1, stamps[k], $sformatf("COUNT_TIME %0d after the reset", k));
    case_end();
  endtask

  // grants counted from the arbiter's outputs, as SLIPS K counts them, for the lanes that are not reset
  logic grants_watching = 1'b0;
  int   grants_seen [4][2];

  always @(negedge core_clk)
    if (grants_watching)
      for (int k = 0; k < 4; k++)
        if (dut.grant[k] === 1'b1 && dut.delay_state[k] !== 2'(STATE_RESET))
          grants_seen[k][dut.grant_advance === 1'b1]++;

  // The hierarchy names each lane's boundary and source apart, so the slip-direction case reaches them
  // through these.
  task automatic boundary_slip_request(input int lane, output logic req, output logic dir);
    case (lane)
      1: {req, dir} = {dut.u_boundary1.partition_slip_req, dut.u_boundary1.partition_slip_dir};
      3: {req, dir} = {dut.u_boundary3.partition_slip_req, dut.u_boundary3.partition_slip_dir};
      default: report_error($sformatf("no slip-direction case for lane %0d", lane));
    endcase
  endtask

  task automatic boundary_states(input int lane, output logic [1:0] partition_state, output logic [1:0] state);
    case (lane)
      1: {partition_state, state} = {dut.u_boundary1.partition_delay_state, dut.u_boundary1.delay_state};
      3: {partition_state, state} = {dut.u_boundary3.partition_delay_state, dut.u_boundary3.delay_state};
      default: {partition_state, state} = 'x;
    endcase
  endtask

  task automatic force_half_cleared_slip(input int lane);
    case (lane)
      1: begin
        force dut.u_boundary1.slip_req = 1'b1;
        force dut.u_boundary1.slip_dir = 1'b0;
        force dut.u_boundary1.delay_state = 2'(STATE_TRACK);
      end
      3: begin
        force dut.u_boundary3.slip_req = 1'b1;
        force dut.u_boundary3.slip_dir = 1'b0;
        force dut.u_boundary3.delay_state = 2'(STATE_TRACK);
      end
    endcase
  endtask

  task automatic release_half_cleared_slip(input int lane);
    case (lane)
      1: begin
        release dut.u_boundary1.slip_req;
        release dut.u_boundary1.slip_dir;
        release dut.u_boundary1.delay_state;
      end
      3: begin
        release dut.u_boundary3.slip_req;
        release dut.u_boundary3.slip_dir;
        release dut.u_boundary3.delay_state;
      end
    endcase
  endtask

  task automatic repeat_sample(input int lane);
    case (lane)
      1: g_lane[1].u_source.index = g_lane[1].u_source.index - 1;
      3: g_lane[3].u_source.index = g_lane[3].u_source.index - 1;
    endcase
  endtask

  // The lane is offered one sample twice and is reset as its advance request reaches the boundary, which takes
  // the request and TRACK with the direction cleared. The arbiter grants a retard slip in a cycle in which
  // the lane reads RESET, so its SLIPS must keep both halves. The other lanes count their own grants. The
  // register file takes each lane's reset on its own input, so lane 1 runs after the epoch tag case and
  // lane 3 at the end of the list, after a restart, because the core resets before it leave the lanes
  // out of TRACK.
  task automatic case_lane_reset_slip_direction(input string name, input int lane, input logic restart);
    logic [31:0] earlier [4];
    logic [31:0] later [4];
    logic [1:0] partition_state;
    logic [1:0] state;
    logic [1:0] unused_state;
    logic request;
    logic direction;
    longint start;

    case_begin(name);
    if (restart)
      restart_aligned();
    clear_status(16'h000f);
    for (int k = 0; k < 4; k++) begin
      reg_read(ADDR_SLIPS + 12'(4 * k), earlier[k]);
      grants_seen[k] = '{0, 0};
    end
    grants_watching = 1'b1;

    // one sample offered twice delays the stream by a sample, so the loop asks for an advance
    repeat (DROP_START)
      lane_edge(lane);
    #1ns;
    repeat_sample(lane);

    // the cycle before the boundary takes the request
    start = core_cycle;
    do begin
      @(negedge core_clk);
      boundary_slip_request(lane, request, direction);
    end while (request !== 1'b1 && core_cycle < start + SLIP_WATCH_CYCLES);
    $display("lane %0d slip request in cycle %0d, %0d after the repeated sample, direction %b", lane, core_cycle,
             core_cycle - start, direction);
    if (request !== 1'b1 || direction !== 1'b1)
      report_error($sformatf("no advance request from lane %0d in %0d cycles", lane, SLIP_WATCH_CYCLES));

    lane_rst_n[lane] = 1'b0;
    @(posedge core_clk);
    #1ps;
    force_half_cleared_slip(lane);
    @(negedge core_clk);
    boundary_states(lane, partition_state, unused_state);
    release_half_cleared_slip(lane);
    @(negedge core_clk);
    boundary_states(lane, unused_state, state);
    check_half_cleared(lane, partition_state, state, "slip direction");
    if (dut.grant !== (4'h1 << lane) || dut.grant_advance !== 1'b0)
      report_error($sformatf("grant %b advance %b after the half-cleared request, expected a retard grant to lane %0d",
                             dut.grant, dut.grant_advance, lane));

    wait_core_cycles(10);
    reg_read(ADDR_SLIPS + 12'(4 * lane), later[lane]);
    if (later[lane] !== earlier[lane])
      report_error($sformatf("SLIPS %0d %h in the reset, %h before it", lane, later[lane], earlier[lane]));
    release_lane_reset(lane);
    wait_tracking("after the half-cleared slip request");
    grants_watching = 1'b0;
    for (int k = 0; k < 4; k++) begin
      reg_read(ADDR_SLIPS + 12'(4 * k), later[k]);
      $display("lane %0d: SLIPS %h to %h, %0d advance and %0d retard grants outside a reset", k, earlier[k], later[k],
               grants_seen[k][1], grants_seen[k][0]);
      if (k == lane && later[k] !== earlier[k])
        report_error($sformatf("SLIPS %0d %h after the reset, %h before it", k, later[k], earlier[k]));
      if (k != lane && (later[k][15:0] != earlier[k][15:0] + 16'(grants_seen[k][1]) ||
                        later[k][31:16] != earlier[k][31:16] + 16'(grants_seen[k][0])))
        report_error($sformatf("SLIPS %0d %h after %0d advance and %0d retard grants from %h", k, later[k],
                               grants_seen[k][1], grants_seen[k][0], earlier[k]));
    end
    case_end();
  endtask

  // LOOP gains at an update of lane 0. No register shows the update index or the loop's terms, so lane 0's
  // loop is read through hierarchical names in the partition (u_loop: update, track, gains, mu_q, freq_q,
  // error_q and the slip of the index), sampled in the middle of every core cycle.
  localparam int GAIN_LANE = 0;
  localparam logic [31:0] GAINS_OLD = 32'h0000_0606;
  localparam logic [31:0] GAINS_NEW = 32'h0000_0706;
  localparam logic [31:0] GAINS_RESET = 32'h0000_0e04;
  localparam int LOOP_RING = 64;
  localparam longint MU_ONE = 64'sd16777216;
  localparam longint MU_LOW = -64'sd4194304;
  localparam longint MU_HIGH = 64'sd20971519;
  localparam longint FREQ_LOW = -64'sd8388608;
  localparam longint FREQ_HIGH = 64'sd8388607;

  typedef struct {
    logic   update;
    logic   track;
    logic   advance;
    logic   retard;
    int     kp;
    int     ki;
    longint mu;
    longint freq;
    longint error;
  } loop_sample_t;

  loop_sample_t loop_ring [LOOP_RING];
  longint loop_updates [$];

  always @(negedge core_clk)
    if (core_cycle >= 0) begin
      loop_sample_t sample;
      sample.update = dut.u_lane0.u_loop.update;
      sample.track = dut.u_lane0.u_loop.track;
      sample.advance = dut.u_lane0.u_loop.advance;
      sample.retard = dut.u_lane0.u_loop.retard;
      sample.kp = int'(dut.u_lane0.u_loop.kp);
      sample.ki = int'(dut.u_lane0.u_loop.ki);
      sample.mu = longint'($signed(dut.u_lane0.u_loop.mu_q));
      sample.freq = longint'($signed(dut.u_lane0.u_loop.freq_q));
      sample.error = longint'($signed(dut.u_lane0.u_loop.error_q));
      loop_ring[int'(core_cycle % LOOP_RING)] = sample;
      if (sample.update === 1'b1 && sample.track === 1'b1) begin
        loop_updates.push_back(core_cycle);
        if (loop_updates.size() > 4)
          void'(loop_updates.pop_front());
      end
    end

  function automatic loop_sample_t loop_at(input longint cycle);
    return loop_ring[int'(cycle % LOOP_RING)];
  endfunction

  function automatic longint loop_term(input longint error, input int shift);
    return (error * 256) >>> shift;
  endfunction

  // the edge after the target of a placed LOOP write on which the loop takes the new gains
  int gain_latency = -1;

  task automatic measure_gain_latency();
    longint target;
    target = core_cycle + 30;
    write_on_edge(lane_address(GAIN_LANE, LANE_LOOP), GAINS_OLD, target);
    for (longint cycle = target - 4; cycle < target + 12 && gain_latency < 0; cycle++)
      if (loop_at(cycle).ki == int'(GAINS_OLD[12:8]) && loop_at(cycle - 1).ki != int'(GAINS_OLD[12:8]))
        gain_latency = int'(cycle - target);
    $display("a LOOP write placed on edge n reaches lane %0d's loop on edge n + %0d", GAIN_LANE, gain_latency);
    if (gain_latency < 0)
      report_error("the loop did not take a placed LOOP write");
  endtask

  // the first update index at or after the given cycle, from the spacing of the last two
  function automatic longint next_update(input longint after);
    longint spacing;
    longint index;
    spacing = loop_updates[$] - loop_updates[$-1];
    index = loop_updates[$];
    while (index < after)
      index += spacing;
    return index;
  endfunction

  // The new gains reach the loop on edge u + shift. Both terms of update u take the gains of cycle u - 2.
  task automatic gains_at_update(input int shift);
    longint update_index;
    longint target;
    longint slip;
    longint freq_due;
    longint step;
    int ki_due;
    loop_sample_t at_update;
    loop_sample_t following;
    loop_sample_t gains;
    string what;

    what = $sformatf("LOOP KI 6 to 7 on edge u%s%0d", shift < 0 ? " - " : " + ", shift < 0 ? -shift : shift);
    ki_due = shift <= -2 ? int'(GAINS_NEW[12:8]) : int'(GAINS_OLD[12:8]);
    for (int attempt = 0; attempt < 3; attempt++) begin
      reg_write(lane_address(GAIN_LANE, LANE_LOOP), GAINS_OLD);
      wait_core_cycles(10);
      if (loop_updates.size() < 2)
        wait (loop_updates.size() >= 2);
      update_index = next_update(core_cycle + 40 + gain_latency - shift);
      target = update_index + shift - gain_latency;
      write_on_edge(lane_address(GAIN_LANE, LANE_LOOP), GAINS_NEW, target);
      wait_core_edge(update_index + 3);
      if (loop_updates[$] == update_index || loop_updates[$-1] == update_index
          || (loop_updates.size() > 2 && loop_updates[$-2] == update_index))
        break;
      $display("%s: no update in cycle %0d as the spacing gave, placed again", what, update_index);
      update_index = -1;
    end
    if (update_index < 0) begin
      report_error($sformatf("%s: no update where the spacing of updates gave it", what));
      return;
    end

    at_update = loop_at(update_index);
    following = loop_at(update_index + 1);
    gains = loop_at(update_index - 2);
    if (loop_at(update_index + shift).ki != int'(GAINS_NEW[12:8]) || loop_at(update_index + shift - 1).ki != int'(GAINS_OLD[12:8]))
      report_error($sformatf("%s: the loop took KI %0d in cycle u + %0d and %0d in cycle u + %0d", what,
                             loop_at(update_index + shift - 1).ki, shift - 1, loop_at(update_index + shift).ki, shift));
    if (gains.ki != ki_due || gains.kp != int'(GAINS_OLD[3:0]))
      report_error($sformatf("%s: the loop holds KP %0d KI %0d two cycles before u, expected KP 6 KI %0d", what,
                             gains.kp, gains.ki, ki_due));

    // freq of u from the previous freq, and mu's step from the new freq, both with the gains of cycle u - 2
    freq_due = at_update.freq + loop_term(gains.error, ki_due);
    freq_due = freq_due > FREQ_HIGH ? FREQ_HIGH : (freq_due < FREQ_LOW ? FREQ_LOW : freq_due);
    slip = at_update.advance ? -MU_ONE : (at_update.retard ? MU_ONE : 0);
    step = following.mu - at_update.mu - slip;
    $display("%s: update in cycle %0d, error %0d, freq %0d to %0d, mu %0d to %0d", what, update_index,
             gains.error, at_update.freq, following.freq, at_update.mu, following.mu);
    if (following.mu <= MU_LOW || following.mu >= MU_HIGH)
      report_error($sformatf("%s: mu %0d at its clamp, so its step cannot be judged", what, following.mu));
    if (following.freq != freq_due)
      report_error($sformatf("%s: freq %0d after update %0d, expected %0d with KI %0d", what, following.freq,
                             update_index, freq_due, ki_due));
    if (step != following.freq + loop_term(gains.error, int'(GAINS_OLD[3:0])))
      report_error($sformatf("%s: mu steps by %0d at update %0d, expected the new freq %0d plus %0d", what, step,
                             update_index, following.freq, loop_term(gains.error, int'(GAINS_OLD[3:0]))));
  endtask

  task automatic case_loop_gains_update();
    case_begin("loop_gains_update");
    wait_lane_track(GAIN_LANE);
    measure_gain_latency();
    if (gain_latency >= 0)
      for (int shift = -3; shift <= 0; shift++)
        gains_at_update(shift);

    // gains of 6 leave freq far from the lane's rate, so the lane starts again from a reset
    reg_write(lane_address(GAIN_LANE, LANE_LOOP), GAINS_RESET);
    lane_edge(GAIN_LANE);
    #1ns;
    lane_rst_n[GAIN_LANE] = 1'b0;
    repeat (LANE_RESET_MIN)
      lane_edge(GAIN_LANE);
    #1ns;
    lane_rst_n[GAIN_LANE] = 1'b1;
    wait_tracking("after the LOOP writes at updates");
    clear_status(16'h0fff);
    case_end();
  endtask

  // Lane 1's reset against the skew monitor while every lane tracks. SKEW_LIMIT lies SKEW_MARGIN above the
  // peak of the last SKEW_MAX_CYCLES cycles, and a lane whose fraction entered the monitor cleared would take
  // SKEW_MAX above it. The reset is asserted at the given phase after a core edge for the lane's minimum.
  localparam int SKEW_LANE = 1;
  localparam logic [31:0] SKEW_MARGIN = 32'h600;
  localparam int SKEW_MAX_CYCLES = 600;
  localparam int SKEW_CHECK_CYCLES = 30;

  logic skew_watching = 1'b0;
  int   skew_irq_edges = 0;

  always @(posedge hclk)
    if (skew_watching && irq !== 1'b0)
      skew_irq_edges++;

  logic [15:0] half_fraction;

  task automatic skew_lane_reset(input int phase_ps, input logic half_cleared);
    logic [31:0] peak;
    logic [31:0] limit;
    logic [31:0] data;
    logic [31:0] status;
    longint widest;
    string what;

    what = $sformatf("lane %0d reset %0d ps after a core edge%s", SKEW_LANE, phase_ps,
                     half_cleared ? ", its boundary register half cleared" : "");
    reg_write(ADDR_SKEW_MAX, 32'h0);
    wait_core_cycles(SKEW_MAX_CYCLES);
    reg_read(ADDR_SKEW_MAX, peak);
    limit = peak + SKEW_MARGIN;
    reg_write(ADDR_SKEW_LIMIT, limit);
    wait_core_cycles(10);
    clear_status(16'h8000);

    // the widest difference against a fraction of 0, which the case must be able to tell from the peak
    widest = 0;
    for (int k = 0; k < 4; k++) begin
      longint fraction;
      case (k)
        0: fraction = longint'($signed(dut.u_boundary0.delay_frac));
        1: fraction = longint'($signed(dut.u_boundary1.delay_frac));
        2: fraction = longint'($signed(dut.u_boundary2.delay_frac));
        default: fraction = longint'($signed(dut.u_boundary3.delay_frac));
      endcase
      if (k != SKEW_LANE && (fraction > widest || -fraction > widest))
        widest = fraction < 0 ? -fraction : fraction;
    end
    $display("%s: SKEW_MAX %h, SKEW_LIMIT %h, widest other fraction %h", what, peak, limit, widest);
    if (widest <= longint'(limit))
      report_error($sformatf("%s: no other lane's fraction lies above SKEW_LIMIT, so a cleared fraction would not show",
                             what));

    reg_write(ADDR_IRQ_MASK, 32'h1 << STATUS_SKEW);
    reg_write(ADDR_CTRL, CTRL_IRQ_EN);
    skew_irq_edges = 0;
    skew_watching = 1'b1;

    // The boundary register is given a half-cleared fraction, with TRACK, on the first core edge after the
    // assertion, as a register whose inputs clear apart can take it, and then takes the partition's values.
    @(posedge core_clk);
    #(phase_ps * 1ps);
    lane_rst_n[SKEW_LANE] = 1'b0;
    if (half_cleared) begin
      half_fraction = dut.u_boundary1.delay_frac & 16'h00ff;
      @(posedge core_clk);
      #1ps;
      force dut.u_boundary1.delay_frac = half_fraction;
      force dut.u_boundary1.delay_state = 2'(STATE_TRACK);
      #1ps;
      release dut.u_boundary1.delay_frac;
      release dut.u_boundary1.delay_state;
    end
    repeat (LANE_RESET_MIN)
      lane_edge(SKEW_LANE);
    #1ns;
    lane_rst_n[SKEW_LANE] = 1'b1;
    wait_core_cycles(SKEW_CHECK_CYCLES);

    reg_read(ADDR_STATUS, status);
    reg_read(ADDR_SKEW_MAX, data);
    skew_watching = 1'b0;
    $display("%s: SKEW_MAX %h, STATUS %h, irq high on %0d hclk edges", what, data, status, skew_irq_edges);
    if (status[STATUS_TRACKING + SKEW_LANE])
      report_error($sformatf("%s: lane %0d tracks again before the check", what, SKEW_LANE));
    if (data[17:0] > limit[17:0])
      report_error($sformatf("%s: SKEW_MAX %h above the tracking lanes' peak %h and SKEW_LIMIT %h", what, data,
                             peak, limit));
    if (status[STATUS_SKEW])
      report_error($sformatf("%s: STATUS.SKEW set", what));
    if (skew_irq_edges != 0)
      report_error($sformatf("%s: irq high with SKEW enabled", what));

    reg_write(ADDR_CTRL, 32'h0);
    reg_write(ADDR_SKEW_LIMIT, 32'h0003_ffff);
    reg_write(ADDR_IRQ_MASK, 32'h0000_ffff);
    wait_tracking($sformatf("after the %s", what));
    clear_status(16'hffff);
  endtask

  localparam int SKEW_PHASES = 4;

  task automatic case_skew_lane_reset();
    case_begin("skew_lane_reset");
    for (int phase = 0; phase < SKEW_PHASES; phase++)
      skew_lane_reset(core_period_ps * (2 * phase + 1) / (2 * SKEW_PHASES), 1'b0);
    case_end();
  endtask

  task automatic case_skew_half_cleared();
    case_begin("skew_half_cleared");
    skew_lane_reset(core_period_ps / 2, 1'b1);
    case_end();
  endtask

  // hresetn inside a write to IRQ_MASK, SETUP_PS before a core edge of the write. A zero-delay run clears
  // every register of one reset at once, so clears that land apart are emulated: each register of the group
  // that the reset changed is forced back to its value from before the reset until just after the write's
  // edge, except bit 3 of the held address, which clears first and so turns word 0x009 into CTRL.
  localparam int SETUP_PS = 100;
  localparam logic [31:0] MASK_KEPT = 32'h0000_5a3c;
  localparam logic [31:0] MASK_WRITTEN = 32'h0000_ffff;
  localparam logic [9:0] ADDRESS_FIRST_CLEAR = 10'h008;
  localparam int CUT_CORE_HALF = 0;
  localparam int CUT_HELD_REQUEST = 1;

  logic [9:0]  kept_address;
  logic        kept_write;
  logic [31:0] kept_wdata;
  logic [4:0]  kept_step;
  logic        kept_toggle;
  int          forced_count;

  task automatic sample_group(input int group);
    if (group == CUT_CORE_HALF) begin
      kept_address = dut.u_register_access.access_address;
      kept_write = dut.u_register_access.write_q;
      kept_wdata = dut.u_register_access.access_wdata;
      kept_step = dut.u_register_access.step_q;
    end else begin
      kept_address = dut.u_ahb_slave.request_address;
      kept_write = dut.u_ahb_slave.request_write;
      kept_wdata = dut.u_ahb_slave.request_wdata;
      kept_toggle = dut.u_ahb_slave.request_toggle;
    end
  endtask

  // force back what the reset changed, the address without the bit that clears first
  task automatic force_group(input int group);
    forced_count = 0;
    if (group == CUT_CORE_HALF) begin
      if (dut.u_register_access.access_address !== kept_address) begin
        kept_address = kept_address & ~ADDRESS_FIRST_CLEAR;
        force dut.u_register_access.access_address = kept_address;
        forced_count++;
      end
      if (dut.u_register_access.write_q !== kept_write) begin
        force dut.u_register_access.write_q = kept_write;
        forced_count++;
      end
      if (dut.u_register_access.access_wdata !== kept_wdata) begin
        force dut.u_register_access.access_wdata = kept_wdata;
        forced_count++;
      end
      if (dut.u_register_access.step_q !== kept_step) begin
        force dut.u_register_access.step_q = kept_step;
        forced_count++;
      end
    end else begin
      if (dut.u_ahb_slave.request_address !== kept_address) begin
        kept_address = kept_address & ~ADDRESS_FIRST_CLEAR;
        force dut.u_ahb_slave.request_address = kept_address;
        forced_count++;
      end
      if (dut.u_ahb_slave.request_write !== kept_write) begin
        force dut.u_ahb_slave.request_write = kept_write;
        forced_count++;
      end
      if (dut.u_ahb_slave.request_wdata !== kept_wdata) begin
        force dut.u_ahb_slave.request_wdata = kept_wdata;
        forced_count++;
      end
      if (dut.u_ahb_slave.request_toggle !== kept_toggle) begin
        force dut.u_ahb_slave.request_toggle = kept_toggle;
        forced_count++;
      end
    end
  endtask

  task automatic release_group(input int group);
    if (group == CUT_CORE_HALF) begin
      release dut.u_register_access.access_address;
      release dut.u_register_access.write_q;
      release dut.u_register_access.access_wdata;
      release dut.u_register_access.step_q;
    end else begin
      release dut.u_ahb_slave.request_address;
      release dut.u_ahb_slave.request_write;
      release dut.u_ahb_slave.request_wdata;
      release dut.u_ahb_slave.request_toggle;
    end
  endtask

  // hresetn SETUP_PS before edge target + offset of a write placed on edge target, held for its minimum
  task automatic hresetn_before_edge(input longint edge_index, input longint release_ps, input int group);
    wait_until_ps(core_edge_ps(edge_index) - SETUP_PS);
    sample_group(group);
    hresetn = 1'b0;
    #1ps;
    force_group(group);
    fork
      begin
        wait_until_ps(release_ps);
        release_group(group);
      end
      begin
        repeat (AHB_RESET_MIN)
          @(posedge hclk);
        #1ns;
        hresetn = 1'b1;
      end
    join
  endtask

  localparam int WATCHED_COUNT = 9;

  function automatic logic [11:0] watched_address(input int n);
    case (n)
      0: return ADDR_CTRL;
      1: return ADDR_EPOCH_LEN;
      2: return ADDR_EPOCH_LOAD;
      3: return ADDR_SKEW_LIMIT;
      4: return ADDR_IRQ_MASK;
      default: return lane_address(n - 5, LANE_LOOP);
    endcase
  endfunction

  task automatic write_cut_by_hresetn(input int group);
    logic [31:0] earlier [WATCHED_COUNT];
    logic [31:0] data;
    logic [31:0] unused;
    longint target;
    longint address_ps;
    longint cut_edge;
    ahb_result_t result;
    string what;

    what = $sformatf("IRQ_MASK write of %h with hresetn %0d ps before its %s edge", MASK_WRITTEN, SETUP_PS,
                     group == CUT_CORE_HALF ? "fourth" : "third");
    reg_write(ADDR_IRQ_MASK, MASK_KEPT);
    for (int n = 0; n < WATCHED_COUNT; n++)
      reg_read(watched_address(n), earlier[n]);

    target = core_cycle + 30;
    cut_edge = group == CUT_CORE_HALF ? target : target - 1;
    address_ps = write_address_ps(target);
    @(posedge hclk);
    #1ns;
    hclk_hold_ps = address_ps;
    fork
      hresetn_before_edge(cut_edge, core_edge_ps(target) + SETUP_PS, group);
      u_ahb.access(1'b1, ADDR_IRQ_MASK, 3'd2, MASK_WRITTEN, unused, result, 1'b1);
    join
    wait_hclk_cycles(8);
    $display("%s: write on core edge %0d ended %s, %0d registers forced back", what, target, result.name(),
             forced_count);
    if (result != ABORTED)
      report_error($sformatf("%s: ended %s, expected no response", what, result.name()));

    // whole or not at all, and performed because it left the slave before the reset
    for (int n = 0; n < WATCHED_COUNT; n++) begin
      reg_read(watched_address(n), data);
      if (watched_address(n) == ADDR_IRQ_MASK) begin
        if (data !== MASK_WRITTEN && data !== earlier[n])
          report_error($sformatf("%s: IRQ_MASK %h, neither the write's %h nor the old %h", what, data, MASK_WRITTEN,
                                 earlier[n]));
        else if (data !== MASK_WRITTEN)
          report_error($sformatf("%s: discarded, though it left the slave before the reset", what));
      end else if (data !== earlier[n])
        report_error($sformatf("%s: 0x%03h reads %h, %h before the write", what, watched_address(n), data, earlier[n]));
    end
    reg_read(ADDR_CTRL, data);
    if ((data & CTRL_LOCK) != 32'h0) begin
      report_error($sformatf("%s: LOCK set", what));
      clear_lock(what);
    end
  endtask

  task automatic case_hresetn_write_edge();
    case_begin("hresetn_write_edge");
    write_cut_by_hresetn(CUT_CORE_HALF);
    case_end();
  endtask

  task automatic case_hresetn_take_edge();
    case_begin("hresetn_take_edge");
    write_cut_by_hresetn(CUT_HELD_REQUEST);
    case_end();
  endtask

  // core_rst_n inside a read, 3 ns into the given hclk cycle of it (0 is the address phase), after an odd
  // number of transfers, so that both acknowledge registers of the slave hold 1. Clears that land apart are
  // emulated: where the reset changes the slave's acknowledge register or its synchronizer, the acknowledge
  // register is held at its old value across the next hclk edge while the synchronizer shows its cleared
  // value. The read ends with ERROR unless its acknowledge left the core half, on the eighth core edge after
  // the request toggle, and an hclk edge took it before the reset.
  localparam logic [31:0] READ_KEPT = 32'h0000_00ab;
  localparam logic [31:0] LANE_READ_KEPT = 32'h0000_0b05;
  localparam int READ_ACKNOWLEDGE_EDGES = 8;
  localparam int READ_REGISTER_LANE = 2;
  localparam int CUT_AT_ACKNOWLEDGE = -1;

  logic kept_seen;
  logic kept_rdata_valid;
  logic [31:0] kept_rdata;

  function automatic longint first_core_edge_after(input longint time_ps);
    return core_edge_ps((time_ps - CORE_FIRST_PS) / core_period_ps + 1);
  endfunction

  task automatic odd_transfers();
    logic [31:0] unused;
    if (dut.u_ahb_slave.acknowledge_seen_q !== 1'b1)
      reg_read(ADDR_ID, unused);
    if (dut.u_ahb_slave.acknowledge_seen_q !== 1'b1 || dut.u_ahb_slave.u_acknowledge_sync.stage1_q !== 1'b1
        || dut.u_ahb_slave.u_acknowledge_sync.stage2_q !== 1'b1)
      report_error("the slave's acknowledge registers do not hold 1 before the read");
  endtask

  task automatic core_reset_emulated(input logic lane_data);
    logic seen;
    logic stage1;
    logic stage2;

    seen = dut.u_ahb_slave.acknowledge_seen_q;
    stage1 = dut.u_ahb_slave.u_acknowledge_sync.stage1_q;
    stage2 = dut.u_ahb_slave.u_acknowledge_sync.stage2_q;
    kept_seen = seen;
    kept_rdata = dut.u_boundary2.reg_rdata;
    core_rst_n = 1'b0;
    #1ps;
    forced_count = 0;
    if (lane_data && dut.u_boundary2.reg_rdata !== kept_rdata) begin
      force dut.u_boundary2.reg_rdata = kept_rdata;
      forced_count++;
    end
    if (dut.u_ahb_slave.acknowledge_seen_q !== seen || dut.u_ahb_slave.u_acknowledge_sync.stage1_q !== stage1
        || dut.u_ahb_slave.u_acknowledge_sync.stage2_q !== stage2) begin
      force dut.u_ahb_slave.acknowledge_seen_q = kept_seen;
      forced_count++;
    end
    fork
      if (lane_data) begin
        @(posedge core_clk);
        #1ps;
        release dut.u_boundary2.reg_rdata;
      end
      begin
        @(posedge hclk);
        #1ps;
        release dut.u_ahb_slave.acknowledge_seen_q;
      end
      begin
        repeat (CORE_RESET_MIN)
          @(posedge core_clk);
        #1ns;
        core_rst_n = 1'b1;
      end
    join
  endtask

  // cycle CUT_AT_ACKNOWLEDGE puts the reset SETUP_PS before the acknowledge's core edge, with the lane read
  // data register beside the partition emulated as well
  task automatic read_cut_by_core_reset(input logic lane_read, input int cycle);
    logic [11:0] address;
    logic [31:0] mask;
    logic [31:0] kept;
    logic [31:0] rdata;
    longint toggle_ps;
    longint acknowledge_ps;
    longint taken_ps;
    longint reset_ps;
    ahb_result_t result;
    ahb_result_t expected;
    string what;

    address = lane_read ? lane_address(READ_REGISTER_LANE, LANE_LOOP) : ADDR_EPOCH_LOAD;
    mask = lane_read ? 32'h1f0f : 32'hfff;
    kept = lane_read ? LANE_READ_KEPT : READ_KEPT;
    what = $sformatf("read of 0x%03h with core_rst_n %s", address,
                     cycle == CUT_AT_ACKNOWLEDGE ? $sformatf("%0d ps before its acknowledge edge", SETUP_PS) :
                     $sformatf("in cycle %0d", cycle));
    reg_write(address, kept);
    odd_transfers();

    @(posedge hclk);
    #1ns;
    toggle_ps = hclk_rise_ps + hclk_period_ps;
    acknowledge_ps = first_core_edge_after(toggle_ps) + (READ_ACKNOWLEDGE_EDGES - 1) * core_period_ps;
    taken_ps = toggle_ps + ((acknowledge_ps - toggle_ps) / hclk_period_ps + 1) * hclk_period_ps;
    reset_ps = cycle == CUT_AT_ACKNOWLEDGE ? acknowledge_ps - SETUP_PS : toggle_ps + (cycle - 1) * hclk_period_ps + 3000;
    expected = reset_ps > acknowledge_ps && reset_ps > taken_ps ? OKAY : ERROR;
    fork
      u_ahb.access(1'b0, address, 3'd2, 32'h0, rdata, result, 1'b1);
      begin
        wait_until_ps(reset_ps);
        core_reset_emulated(cycle == CUT_AT_ACKNOWLEDGE && lane_read);
      end
    join
    $display("%s: %s, hrdata %h, %0d registers held", what, result == ERROR ? "error response" :
             $sformatf("ended %s", result.name()), rdata, forced_count);
    if (result == OKAY && (rdata & mask) !== (kept & mask))
      report_error($sformatf("%s: ended OKAY with %h, the register held %h", what, rdata, kept));
    else if (result != expected)
      report_error($sformatf("%s: ended %s, expected %s", what, result.name(), expected.name()));
    wait_hclk_cycles(8);
  endtask

  localparam int CUT_CYCLE_FIRST = 1;
  localparam int CUT_CYCLE_LAST = 5;

  task automatic case_core_reset_read();
    case_begin("core_reset_read");
    for (int cycle = CUT_CYCLE_FIRST; cycle <= CUT_CYCLE_LAST; cycle++)
      read_cut_by_core_reset(1'b0, cycle);
    case_end();
  endtask

  task automatic case_core_reset_lane_read();
    case_begin("core_reset_lane_read");
    for (int cycle = CUT_CYCLE_FIRST; cycle <= CUT_CYCLE_LAST; cycle++)
      read_cut_by_core_reset(1'b1, cycle);
    read_cut_by_core_reset(1'b1, CUT_AT_ACKNOWLEDGE);
    case_end();
  endtask

  // hresetn 100 ps after the hclk edge on which a write leaves the slave, while the master's next write waits
  // in its address phase, as AHB-Lite pipelines it. Clears that land apart are emulated: the slave's transfer
  // state and bus outputs clear at once, and each register of its ready synchronizer that the reset changes
  // is held at its old value across the next hclk edge, which still sees the waiting address phase, and then
  // takes its cleared value. The first stage of the core half's request synchronizer is held at its old
  // value across the first core edge after the toggle, as a stage that resolves late can be, so that the
  // core half takes the request after that hclk edge at either grade.
  localparam int LEAVE_CUT_PS = 100;
  localparam int TAKE_LIMIT_EDGES = 10;

  int cleared_count;

  function automatic int speed_grade();
    return (1_000_000 + core_period_ps / 2) / core_period_ps;
  endfunction

  task automatic hresetn_after_leave(input logic [11:0] first_address, input logic [31:0] first_data,
                                     input logic [11:0] next_address, input logic [31:0] next_data,
                                     output ahb_result_t result, output longint leave_ps, output longint next_ps,
                                     output longint take_ps);
    logic [31:0] unused;
    logic        toggle;
    logic        request_old;
    logic [1:0]  state_old;
    logic [33:0] outputs_old;
    logic [1:0]  ready_old;
    logic [1:0]  ready_cleared;

    leave_ps = -1;
    next_ps = -1;
    take_ps = -1;
    forced_count = 0;
    cleared_count = 0;

    // the first address phase, then the next one in its data phase
    @(posedge hclk);
    #1ns;
    u_ahb.reset_seen = 1'b0;
    u_ahb.address_phase(1'b1, first_address, 3'd2);
    u_ahb.next_cycle();
    u_ahb.data_phase = 1'b1;
    u_ahb.address_phase(1'b1, next_address, 3'd2);
    u_ahb.hwdata = first_data;
    toggle = dut.u_ahb_slave.request_toggle;
    fork
      begin
        u_ahb.data_wait(unused, result);

        // the master's own reset lands later, so the waiting address phase is on the bus for one more edge
        u_ahb.next_cycle();
        u_ahb.idle_phase();
        u_ahb.hwdata = next_data;
        u_ahb.next_cycle();
        u_ahb.data_phase = 1'b0;
        u_ahb.hwdata = 32'h0;
      end
      begin
        for (int n = 0; n < 4 && leave_ps < 0; n++) begin
          @(posedge hclk);
          #1ps;
          if (dut.u_ahb_slave.request_toggle !== toggle)
            leave_ps = hclk_rise_ps;
        end
        if (leave_ps < 0)
          report_error($sformatf("write to 0x%03h: the request toggle did not change", first_address));
        else begin
          if (dut.u_ahb_slave.request_address !== first_address[11:2] || dut.u_ahb_slave.request_write !== 1'b1
              || dut.u_ahb_slave.request_wdata !== first_data)
            report_error($sformatf("write to 0x%03h left as address %h write %b data %h", first_address,
                                   dut.u_ahb_slave.request_address, dut.u_ahb_slave.request_write,
                                   dut.u_ahb_slave.request_wdata));
          request_old = dut.u_register_access.u_request_sync.stage1_q;
          force dut.u_register_access.u_request_sync.stage1_q = request_old;
          fork
            begin
              @(posedge core_clk);
              #1ps;
              release dut.u_register_access.u_request_sync.stage1_q;
            end
            begin
              do
                @(posedge core_clk);
              while (dut.u_register_access.start !== 1'b1 && now_ps() < leave_ps + TAKE_LIMIT_EDGES * core_period_ps);
              if (dut.u_register_access.start === 1'b1)
                take_ps = now_ps();
            end
            begin
              wait_until_ps(leave_ps + LEAVE_CUT_PS);
              state_old = dut.u_ahb_slave.state_q;
              outputs_old = {dut.u_ahb_slave.hreadyout, dut.u_ahb_slave.hresp, dut.u_ahb_slave.hrdata};
              ready_old = {dut.u_ahb_slave.u_ready_sync.stage2_q, dut.u_ahb_slave.u_ready_sync.stage1_q};
              hresetn = 1'b0;
              #1ps;
              cleared_count += int'(dut.u_ahb_slave.state_q !== state_old);
              cleared_count += int'(dut.u_ahb_slave.hreadyout !== outputs_old[33]);
              cleared_count += int'(dut.u_ahb_slave.hresp !== outputs_old[32]);
              cleared_count += int'(dut.u_ahb_slave.hrdata !== outputs_old[31:0]);
              ready_cleared = {dut.u_ahb_slave.u_ready_sync.stage2_q, dut.u_ahb_slave.u_ready_sync.stage1_q};
              if (ready_cleared[0] !== ready_old[0]) begin
                force dut.u_ahb_slave.u_ready_sync.stage1_q = ready_old[0];
                forced_count++;
              end
              if (ready_cleared[1] !== ready_old[1]) begin
                force dut.u_ahb_slave.u_ready_sync.stage2_q = ready_old[1];
                forced_count++;
              end

              // across the next hclk edge, then the cleared value
              @(posedge hclk);
              next_ps = now_ps();
              #1ps;
              if (ready_cleared[0] !== ready_old[0])
                force dut.u_ahb_slave.u_ready_sync.stage1_q = ready_cleared[0];
              if (ready_cleared[1] !== ready_old[1])
                force dut.u_ahb_slave.u_ready_sync.stage2_q = ready_cleared[1];
              #1ps;
              release dut.u_ahb_slave.u_ready_sync.stage1_q;
              release dut.u_ahb_slave.u_ready_sync.stage2_q;
              repeat (AHB_RESET_MIN - 1)
                @(posedge hclk);
              #1ns;
              hresetn = 1'b1;
            end
          join
        end
      end
    join
  endtask

  // The write is performed, because it left the slave before the reset, and the waiting transfer, which the
  // slave never took, changes nothing
  task automatic write_meets_waiting(input logic [11:0] first_address, input logic [31:0] first_data,
                                     input logic [31:0] first_mask, input string first_name,
                                     input logic [11:0] next_address, input logic [31:0] next_data,
                                     input string next_name);
    logic [31:0] first_old;
    logic [31:0] next_old;
    logic [31:0] ctrl_old;
    logic [31:0] data;
    longint leave_ps;
    longint next_ps;
    longint take_ps;
    ahb_result_t result;
    string what;

    what = $sformatf("%s write of %h with a %s write waiting, hresetn %0d ps after the write left", first_name,
                     first_data, next_name, LEAVE_CUT_PS);
    reg_read(first_address, first_old);
    reg_read(next_address, next_old);
    reg_read(ADDR_CTRL, ctrl_old);
    if ((first_old & first_mask) === (first_data & first_mask))
      report_error($sformatf("%s: %s already holds the written value", what, first_name));
    if ((ctrl_old & CTRL_LOCK) != 32'h0)
      report_error($sformatf("%s: LOCK set before the write", what));

    hresetn_after_leave(first_address, first_data, next_address, next_data, result, leave_ps, next_ps, take_ps);
    wait_hclk_cycles(8);
    $display("%s: grade %0d (core %0d ps), %0d slave registers cleared before the next hclk edge, %0d %s", what,
             speed_grade(), core_period_ps, cleared_count, forced_count, "ready synchronizer registers held across it");
    $display("%s: the request synchronizer's first stage held for one core edge, the request taken %0d ps %s", what,
             take_ps - next_ps, "after the hclk edge");
    if (result != ABORTED)
      report_error($sformatf("%s: ended %s, expected no response", what, result.name()));
    if (take_ps < 0 || next_ps < 0 || take_ps <= next_ps)
      report_error($sformatf("%s: the core half took the request at %0d ps, not after the hclk edge at %0d ps", what,
                             take_ps, next_ps));

    reg_read(first_address, data);
    if ((data & first_mask) !== (first_data & first_mask))
      report_error($sformatf("%s: %s reads %h, the write left the slave before the reset", what, first_name, data));
    reg_read(next_address, data);
    if (data !== next_old)
      report_error($sformatf("%s: %s reads %h, %h before, though the slave never took its transfer", what,
                             next_name, data, next_old));
    reg_read(ADDR_CTRL, data);
    if ((data & CTRL_LOCK) != 32'h0) begin
      report_error($sformatf("%s: LOCK set", what));
      clear_lock(what);
    end else if (data !== ctrl_old) begin
      report_error($sformatf("%s: CTRL reads %h, %h before", what, data, ctrl_old));
      reg_write(ADDR_CTRL, ctrl_old);
    end
    reg_write(next_address, next_old);
    reg_write(first_address, first_old);
    clear_status(16'hffff);
  endtask

  task automatic case_hresetn_write_retarget();
    case_begin("hresetn_write_retarget");
    reg_write(ADDR_EPOCH_LOAD, 32'h0000_0155);
    write_meets_waiting(ADDR_EPOCH_LOAD, 32'h0000_0ef0, 32'h0000_0fff, "EPOCH_LOAD", ADDR_SKEW_LIMIT, 32'h0001_2345,
                        "SKEW_LIMIT");
    reg_write(ADDR_IRQ_MASK, MASK_KEPT);
    write_meets_waiting(ADDR_IRQ_MASK, 32'h0000_ffff, 32'hffff_ffff, "IRQ_MASK", ADDR_CTRL, CTRL_ALL, "CTRL");
    reg_write(ADDR_IRQ_MASK, 32'h0000_ffff);
    case_end();
  endtask

  // Lane 1's reset 100 ps before a core edge E, with every lane tracking and out_valid high. The partition's
  // outputs clear at once. For clears that land apart, the register beside the partition takes the cleared
  // sample on E, while each of its valid and state registers whose input the reset changed is forced to its
  // value from before the reset for the cycle after E. Every vector with out_valid high until lane 1 tracks
  // again must carry in lane 1's field a sample that the partition gave before the reset.
  localparam int VECTOR_LANE = 1;
  localparam int VECTOR_HISTORY = 8;
  localparam int VECTOR_FIND_CYCLES = 200;

  task automatic lane_reset_at_vector(input logic apart);
    logic [23:0] history [$];
    logic [23:0] sample_old;
    logic [23:0] sample_cleared;
    logic [23:0] field;
    logic        valid_old;
    logic [1:0]  state_old;
    logic        valid_changed;
    logic        state_changed;
    logic        left_track;
    logic        known;
    longint      reset_edge;
    longint      start;
    int          vectors;
    int          wrong;
    string       what;

    what = $sformatf("lane %0d reset %0d ps before a core edge with out_valid high, %s", VECTOR_LANE, SETUP_PS,
                     apart ? "valid and state cleared after the sample" : "clears together");
    forced_count = 0;

    // the partition's last samples, up to a cycle with a tracking sample and out_valid high
    history = {};
    start = core_cycle;
    do begin
      @(negedge core_clk);
      if (dut.u_boundary1.partition_sample_valid === 1'b1) begin
        history.push_back({dut.u_boundary1.partition_sample_q, dut.u_boundary1.partition_sample_i});
        if (history.size() > VECTOR_HISTORY)
          void'(history.pop_front());
      end
    end while (!(history.size() == VECTOR_HISTORY && out_valid === 1'b1
                 && dut.u_boundary1.partition_sample_valid === 1'b1
                 && dut.u_boundary1.partition_delay_state === 2'(STATE_TRACK))
               && core_cycle < start + VECTOR_FIND_CYCLES);
    if (out_valid !== 1'b1 || dut.u_boundary1.partition_delay_state !== 2'(STATE_TRACK))
      report_error($sformatf("%s: no cycle with out_valid high and lane %0d tracking in %0d cycles", what,
                             VECTOR_LANE, VECTOR_FIND_CYCLES));

    reset_edge = core_cycle + 1;
    wait_until_ps(core_edge_ps(reset_edge) - SETUP_PS);
    valid_old = dut.u_boundary1.partition_sample_valid;
    state_old = dut.u_boundary1.partition_delay_state;
    sample_old = {dut.u_boundary1.partition_sample_q, dut.u_boundary1.partition_sample_i};
    lane_rst_n[VECTOR_LANE] = 1'b0;
    #1ps;
    sample_cleared = {dut.u_boundary1.partition_sample_q, dut.u_boundary1.partition_sample_i};
    valid_changed = dut.u_boundary1.partition_sample_valid !== valid_old;
    state_changed = dut.u_boundary1.partition_delay_state !== state_old;
    foreach (history[n])
      if (history[n] === sample_cleared)
        report_error($sformatf("%s: the cleared sample %h is among the samples before the reset", what,
                               sample_cleared));

    vectors = 0;
    wrong = 0;
    fork
      begin
        if (apart) begin
          @(posedge core_clk);
          #1ps;
          if (valid_changed) begin
            force dut.u_boundary1.sample_valid = valid_old;
            forced_count++;
          end
          if (state_changed) begin
            force dut.u_boundary1.delay_state = state_old;
            forced_count++;
          end
          @(negedge core_clk);
          release dut.u_boundary1.sample_valid;
          release dut.u_boundary1.delay_state;
        end
        release_lane_reset(VECTOR_LANE);
      end

      // every vector from the one of edge E until lane 1 tracks again
      begin
        left_track = 1'b0;
        start = core_cycle;
        do begin
          @(negedge core_clk);
          if (dut.u_boundary1.delay_state !== 2'(STATE_TRACK))
            left_track = 1'b1;
          if (out_valid === 1'b1 && !(left_track && dut.u_boundary1.delay_state === 2'(STATE_TRACK))) begin
            vectors++;
            field = out_data[24 * VECTOR_LANE +: 24];
            known = 1'b0;
            foreach (history[n])
              if (history[n] === field)
                known = 1'b1;
            if (!known && wrong++ == 0)
              report_error($sformatf("%s: out_valid high in cycle %0d, %0d after the reset's edge, with lane %0d's %s",
                                     what, core_cycle, core_cycle - reset_edge, VECTOR_LANE,
                                     $sformatf("I %h Q %h, no sample of the partition before the reset", field[11:0],
                                               field[23:12])));
          end
        end while (!(left_track && dut.u_boundary1.delay_state === 2'(STATE_TRACK))
                   && core_cycle < start + TRACK_LIMIT);
        if (!left_track || dut.u_boundary1.delay_state !== 2'(STATE_TRACK))
          report_error($sformatf("%s: lane %0d not back in TRACK %0d cycles after the reset", what, VECTOR_LANE,
                                 TRACK_LIMIT));
      end
    join
    $display("%s: the sample changed from %h to %h, %0d boundary registers forced, %0d vectors with out_valid %s",
             what, sample_old, sample_cleared, forced_count, vectors,
             $sformatf("high until lane %0d tracked again %0d cycles later, %0d of them carrying another sample",
                       VECTOR_LANE, core_cycle - reset_edge, wrong));
    wait_tracking($sformatf("after the %s", what));
    clear_status(16'hffff);
  endtask

  task automatic case_lane_reset_vector();
    case_begin("lane_reset_vector");
    lane_reset_at_vector(1'b1);
    lane_reset_at_vector(1'b0);
    case_end();
  endtask

  // An underflow or an overflow of lane 1 in the cycle in which its reset is asserted, 100 ps before the edge on
  // which the register block counts it. The lane reset clears the event at once, and the register block, which
  // only the core reset clears, goes on counting. The counter is first set to EVENT_COUNT_KEPT. Where the reset
  // changes its event input before the edge, its 16 flops take the count with the event in the bits of
  // EVENT_COUNT_MIX and the count without it in the others.
  localparam logic [15:0] EVENT_COUNT_KEPT = 16'h00ff;
  localparam logic [15:0] EVENT_COUNT_MIX = 16'hff00;
  localparam int EVENT_FIND_CYCLES = 2000;

  task automatic event_meets_lane_reset(input logic overflow);
    logic [31:0] data;
    logic [15:0] with_event;
    logic [15:0] without_event;
    logic [15:0] mixed;
    logic        event_old;
    logic        event_new;
    longint      marker;
    longint      event_edge;
    int          word;
    string       name;
    string       what;

    name = overflow ? "OVERFLOWS" : "UNDERFLOWS";
    word = overflow ? LANE_OVERFLOWS : LANE_UNDERFLOWS;
    what = $sformatf("lane %0d %s with its reset %0d ps before the edge that counts it", VECTOR_LANE,
                     overflow ? "overflow" : "underflow", SETUP_PS);
    forced_count = 0;

    // the lane restarted since the trials, so its fill at the marker is taken afresh
    trial_fill = -1;
    if (overflow)
      flood_start(marker);
    else
      starve_start(marker);

    do
      @(negedge core_clk);
    while ((overflow ? dut.u_lane1.u_registers.overflow : dut.u_lane1.u_registers.underflow) !== 1'b1
           && core_cycle < marker + EVENT_FIND_CYCLES);
    event_edge = core_cycle + 1;
    if ((overflow ? dut.u_lane1.u_registers.overflow : dut.u_lane1.u_registers.underflow) !== 1'b1)
      report_error($sformatf("%s: no event in %0d cycles after the marker", what, EVENT_FIND_CYCLES));

    // the count before the event, put into the counter
    if (overflow)
      force dut.u_lane1.u_registers.overflows_q = EVENT_COUNT_KEPT;
    else
      force dut.u_lane1.u_registers.underflows_q = EVENT_COUNT_KEPT;
    #1ps;
    release dut.u_lane1.u_registers.overflows_q;
    release dut.u_lane1.u_registers.underflows_q;

    wait_until_ps(core_edge_ps(event_edge) - SETUP_PS);
    event_old = overflow ? dut.u_lane1.u_registers.overflow : dut.u_lane1.u_registers.underflow;
    lane_rst_n[VECTOR_LANE] = 1'b0;
    #1ps;
    event_new = overflow ? dut.u_lane1.u_registers.overflow : dut.u_lane1.u_registers.underflow;
    with_event = EVENT_COUNT_KEPT + 16'(event_old);
    without_event = EVENT_COUNT_KEPT + 16'(event_new);
    mixed = (with_event & EVENT_COUNT_MIX) | (without_event & ~EVENT_COUNT_MIX);
    if (event_new !== event_old) begin
      @(posedge core_clk);
      #1ps;
      if (overflow)
        force dut.u_lane1.u_registers.overflows_q = mixed;
      else
        force dut.u_lane1.u_registers.underflows_q = mixed;
      forced_count++;
      #1ps;
      release dut.u_lane1.u_registers.overflows_q;
      release dut.u_lane1.u_registers.underflows_q;
      if (mixed === with_event || mixed === without_event)
        report_error($sformatf("%s: the counts %h and %h do not differ in both parts", what, with_event,
                               without_event));
    end

    // the count in the reset and once lane 1 tracks again
    wait_core_cycles(4);
    reg_read(lane_address(VECTOR_LANE, word), data);
    $display("%s: event %b before the reset, %b in it, edge %0d, %0d after the marker, %0d counters forced, %s %h %s",
             what, event_old, event_new, event_edge, event_edge - marker, forced_count, name, data, "in the reset");
    if (data[15:0] !== EVENT_COUNT_KEPT && data[15:0] !== EVENT_COUNT_KEPT + 16'd1)
      report_error($sformatf("%s: %s %h in the reset, expected %h or %h", what, name, data[15:0], EVENT_COUNT_KEPT,
                             EVENT_COUNT_KEPT + 16'd1));
    release_lane_reset(VECTOR_LANE);
    if (overflow)
      wait_core_edge(marker + FLOOD_END + flood_gain);
    else
      wait_core_edge(marker + STARVE_START + STARVE_CYCLES + 20);
    wait_tracking($sformatf("after the %s", what));
    reg_write(lane_address(VECTOR_LANE, word), 32'h0);
    clear_status(16'hffff);
  endtask

  task automatic case_lane_reset_event_count();
    case_begin("lane_reset_event_count");
    event_meets_lane_reset(1'b0);
    event_meets_lane_reset(1'b1);
    case_end();
  endtask

  // A read of a lane 1 word whose data the register block loads on the core edge 100 ps after lane 1's reset is
  // asserted. Where the reset changes the block's read data before the edge, the bits of the loaded word take
  // the cleared value at the lowest bit that differs and the old value in the others. The read must return
  // the word from before the reset or the one it reads while the lane is held in reset.
  localparam int LOAD_FIND_CYCLES = 100;

  task automatic read_meets_lane_reset(input int word);
    logic [31:0] old_data;
    logic [31:0] cleared;
    logic [31:0] differing;
    logic [31:0] mixed;
    logic [31:0] data;
    logic [31:0] in_reset;
    longint      start;
    longint      load_edge;
    string       what;

    what = $sformatf("read of lane %0d word %0d loaded %0d ps after the lane reset", VECTOR_LANE, word, SETUP_PS);
    forced_count = 0;
    mixed = 'x;
    fork
      reg_read(lane_address(VECTOR_LANE, word), data);
      begin
        start = core_cycle;
        do
          @(negedge core_clk);
        while (!(dut.u_lane1.u_registers.valid_q === 1'b1 && dut.u_lane1.u_registers.write_q === 1'b0
                 && dut.u_lane1.u_registers.address_q === 4'(word)) && core_cycle < start + LOAD_FIND_CYCLES);
        load_edge = core_cycle + 1;
        if (dut.u_lane1.u_registers.valid_q !== 1'b1)
          report_error($sformatf("%s: the register block took no read in %0d cycles", what, LOAD_FIND_CYCLES));
        wait_until_ps(core_edge_ps(load_edge) - SETUP_PS);
        old_data = dut.u_lane1.u_registers.read_data;
        lane_rst_n[VECTOR_LANE] = 1'b0;
        #1ps;
        cleared = dut.u_lane1.u_registers.read_data;
        differing = old_data ^ cleared;
        if (differing != 32'h0) begin
          mixed = old_data ^ (differing & -differing);
          @(posedge core_clk);
          #1ps;
          force dut.u_lane1.u_registers.reg_rdata = mixed;
          forced_count++;
          #1ps;
          release dut.u_lane1.u_registers.reg_rdata;
        end
      end
    join

    wait_core_cycles(4);
    reg_read(lane_address(VECTOR_LANE, word), in_reset);
    release_lane_reset(VECTOR_LANE);
    $display("%s: %h before the reset, %h in it, %0d registers forced%s, the read returned %h", what, old_data,
             in_reset, forced_count, forced_count > 0 ? $sformatf(" to %h", mixed) : "", data);
    if (forced_count > 0 && (mixed === old_data || mixed === in_reset))
      report_error($sformatf("%s: the forced word %h cannot be told from the old or the cleared one", what, mixed));
    if (data !== old_data && data !== in_reset)
      report_error($sformatf("%s: returned %h, neither %h from before the reset nor %h from in it", what, data,
                             old_data, in_reset));
    wait_tracking($sformatf("after the %s", what));
  endtask

  task automatic case_lane_reset_register_read();
    int words [4] = '{LANE_STATE, LANE_MU, LANE_PEAK, LANE_FREQ};
    case_begin("lane_reset_register_read");
    foreach (words[n])
      read_meets_lane_reset(words[n]);
    clear_status(16'hffff);
    case_end();
  endtask

  initial begin
    logic [11:0] loads [3];

    begin
      realtime start;
      start = $realtime;
      #1ps;
      if ($realtime - start != 1ps)
        report_error("the bench needs a time precision of 1 ps");
    end

    // the workload's lanes 0 and 3 run at the core rate, so their samples repeat every epoch
    $readmemh("tests/cases/workload/params.hex", params);
    g_lane[0].u_source.load("tests/cases/workload/lane0.hex", int'(params[19]));
    g_lane[1].u_source.load("tests/cases/workload/lane0.hex", int'(params[19]));
    g_lane[2].u_source.load("tests/cases/workload/lane3.hex", int'(params[31]));
    g_lane[3].u_source.load("tests/cases/workload/lane3.hex", int'(params[31]));
    u_monitor.stop_compare();

    flood_period_ps = (2 * lane_nominal_ps + 1) / 3;
    flood_gain = (FLOOD_EDGES * (lane_nominal_ps - flood_period_ps) + lane_nominal_ps / 2) / lane_nominal_ps;
    flood_error_ps = FLOOD_EDGES * flood_period_ps - (FLOOD_EDGES - flood_gain) * lane_nominal_ps;
    $display("clock periods: core %0d ps, lanes %0d ps, hclk %0d ps, lane floods at %0d ps gaining %0d samples",
             core_period_ps, lane_nominal_ps, hclk_period_ps, flood_period_ps, flood_gain);

    fork
      begin
        wait (core_cycle >= WATCHDOG_CYCLES);
        $display("BENCH FAIL: watchdog at cycle %0d", core_cycle);
        $finish;
      end
    join_none

    start_run();
    case_lane_reset_reads();
    case_skew_clear();
    case_irq_mask_skew();
    case_skew_lane_reset();
    case_skew_half_cleared();
    case_loop_gains_update();
    case_marker_closed();
    case_underflow_clear();
    case_irq_mask_underflow();
    case_irq_mask_overflow();
    case_slips_read();
    case_slip_resync();
    case_resync_settle();
    case_count_clear();
    case_irq_mask_count_flag();
    end_mismatches();

    // flags of the epoch generator, with the window closed
    loads = '{12'd300, 12'd300, 12'd300};
    flag_events("strobe_mismatch_clear", 32'h2, 16'h4000, ADDR_STROBE_TIME, loads);
    loads = '{12'd300, 12'd200, 12'd100};
    flag_events("sync_clear", 32'h3, 16'h3000, ADDR_SYNC_TIME, loads);
    ctrl_meets_strobe("ctrl_keeps_arm", 1'b1, 32'h1, 0, 1'b1, 1'b1);
    ctrl_meets_strobe("ctrl_disarms", 1'b1, 32'h0, 0, 1'b1, 1'b0);
    ctrl_meets_strobe("ctrl_arms", 1'b0, 32'h1, 0, 1'b0, 1'b1);
    ctrl_meets_strobe("ctrl_arms_early", 1'b0, 32'h1, -1, 1'b1, 1'b0);
    case_last_count("last_count_load", 12'd300);
    case_last_count("last_count_zero", 12'd0);

    // IRQ_MASK against flags, clears and resets, and the latency of irq
    case_irq_mask_flag_set();
    case_irq_mask_sync();
    case_irq_latency();
    case_irq_mask_status_clear();
    case_irq_mask_after_reset();

    // LOCK against a resync, the next transfer and the resets
    case_lock_resync_clear();
    case_lock_next_transfer();
    case_lock_after_reset();

    // resets inside the write to a locked register and inside the write that sets LOCK
    case_lock_write_reset("lock_write_hresetn", '{RESET_AHB});
    case_lock_write_reset("lock_write_core_reset", '{RESET_CORE, RESET_ALL});
    case_lock_set_reset("lock_set_hresetn", '{RESET_AHB});
    case_lock_set_reset("lock_set_core_reset", '{RESET_CORE, RESET_ALL});

    // every reset at every core cycle of a locked write and of the write that sets LOCK
    case_lock_reset_sweep("lock_write_reset_sweep", 1'b0);
    case_lock_reset_sweep("lock_set_reset_sweep", 1'b1);

    // partition outputs taken half cleared under a lane reset
    case_lane_reset_epoch_tag();
    case_lane_reset_slip_direction("lane_reset_slip_direction", SLIP_LANE, 1'b0);
    // hresetn on the edges of a write, and core_rst_n inside a read, with clears that land apart
    case_hresetn_write_edge();
    case_hresetn_take_edge();
    case_core_reset_read();
    case_core_reset_lane_read();
    case_hresetn_write_retarget();
    case_lane_reset_slip_direction("lane_reset_slip_direction_3", 3, 1'b1);

    // lane 1's reset against a vector, an event count and a register read, with clears that land apart
    case_lane_reset_vector();
    case_lane_reset_event_count();
    case_lane_reset_register_read();

    run_over = 1'b1;
    $display("CASES %0d in %0d core cycles", cases, core_cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", error_count);
    $finish;
  end

endmodule
