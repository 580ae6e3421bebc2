module rsmp_meet_tb;
  import rsmp_tb_pkg::*;

  localparam logic [11:0] ADDR_IRQ_MASK = 12'h024;

  localparam int CORE_RESET_MIN = 16;
  localparam int LANE_RESET_MIN = 8;
  localparam int AHB_RESET_MIN = 4;

  localparam int CORE_PERIOD_PS = 7500;
  localparam int CORE_FIRST_PS = 5000;
  localparam int HCLK_PERIOD_PS = 20000;
  localparam int HCLK_FIRST_PS = 2000;
  localparam int LANE_PERIOD_PS = 7500;

  // the core half takes a request on the third core edge after its toggle changes and acts on the fourth
  localparam int ACCESS_EDGES = 4;

  // a marker must lead its rollover by 4 to 448 cycles, and a lane is in TRACK this long after the marker it took
  localparam int MARKER_CHECK_CYCLES = 700;
  localparam int TRACK_LIMIT = 4000;

  // the pilot and the markers repeat every 1000 samples at the core rate
  localparam int REWIND_SAMPLES = 20000;

  localparam longint WATCHDOG_CYCLES = 200_000;

  // clocks and stimulus
  logic       core_clk;
  logic       hclk;
  logic [3:0] lane_clk;
  logic       clocks_on;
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
    lane_period_ps = '{LANE_PERIOD_PS, LANE_PERIOD_PS, LANE_PERIOD_PS, LANE_PERIOD_PS};
  end

  rsmp_clock u_core_clock (
    .enable        (clocks_on),
    .period_ps     (CORE_PERIOD_PS),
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
      #(HCLK_PERIOD_PS / 2 * 1ps);
      hclk = 1'b0;
      next_ps = hclk_rise_ps + HCLK_PERIOD_PS;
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
    return longint'(CORE_FIRST_PS) + edge_index * longint'(CORE_PERIOD_PS);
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

    toggle_ps = core_edge_ps(target - ACCESS_EDGES) + CORE_PERIOD_PS / 2;
    address_ps = write ? toggle_ps - HCLK_PERIOD_PS : toggle_ps;
    @(posedge hclk);
    #1ns;
    if (address_ps < hclk_rise_ps + HCLK_PERIOD_PS)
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

  // Lane 1 floods from FLOOD_START lane cycles after a marker. Its clock runs at FLOOD_PERIOD_PS for
  // FLOOD_EDGES cycles, which takes its fill past 500 and gains FLOOD_GAIN samples, and it then sends nothing
  // for FLOOD_GAIN cycles at its own period, so that its stream and its next marker are where they would have
  // been. FLOOD_EDGES is a multiple of three, so the fast cycles end on the lane's own clock grid.
  localparam int FLOOD_LANE = 1;
  localparam int FLOOD_START = 100;
  localparam int FLOOD_PERIOD_PS = 5000;
  localparam int FLOOD_EDGES = 840;
  localparam int FLOOD_GAIN = FLOOD_EDGES * (LANE_PERIOD_PS - FLOOD_PERIOD_PS) / LANE_PERIOD_PS;
  localparam int FLOOD_END = FLOOD_START + FLOOD_EDGES + 20;

  task automatic flood_start(output longint marker);
    logic [31:0] data;

    wait_lane_track(FLOOD_LANE);
    wait_marker(FLOOD_LANE, marker);
    fork
      begin
        repeat (FLOOD_START)
          lane_edge(FLOOD_LANE);
        #1ns;
        lane_period_ps[FLOOD_LANE] = FLOOD_PERIOD_PS;
        repeat (FLOOD_EDGES)
          lane_edge(FLOOD_LANE);
        #1ns;
        lane_period_ps[FLOOD_LANE] = LANE_PERIOD_PS;
        lane_sending[FLOOD_LANE] = 1'b0;
        repeat (FLOOD_GAIN)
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
    marker_ps = now_ps() + 1000 * longint'(LANE_PERIOD_PS);
    seen = (marker_ps + LANE_PERIOD_PS - CORE_FIRST_PS) / CORE_PERIOD_PS + 2;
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

  task automatic record_irq();
    irq_edge_ps = {};
    irq_after_edge = {};
    irq_recording = 1'b1;
  endtask

  // The interrupt level register starts at start and toggles on each of the given core edges. irq keeps the
  // old level after the first hclk edge that follows a change and has the new one after the third, so the
  // second may show either.
  task automatic check_irq(input string what, input logic start, input longint changes [$]);
    logic expected;
    logic either;
    int after;

    irq_recording = 1'b0;
    if (irq_edge_ps.size() == 0 || (changes.size() > 0 && irq_edge_ps[0] > core_edge_ps(changes[0])))
      report_error($sformatf("%s: irq not recorded from before the first change", what));
    foreach (irq_edge_ps[i]) begin
      expected = start;
      either = 1'b0;
      foreach (changes[c]) begin
        after = 0;
        for (int j = 0; j <= i; j++)
          if (irq_edge_ps[j] > core_edge_ps(changes[c]))
            after++;
        if (after >= 3) begin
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
        && irq_edge_ps[$] < core_edge_ps(changes[$]) + 3 * HCLK_PERIOD_PS)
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

  task automatic hold_for_sample(input longint target, input int phase);
    if (phase == SAMPLE_OWN)
      fork
        hold_hclk_after(core_edge_ps(target - ACCESS_EDGES) + CORE_PERIOD_PS / 2,
                        core_edge_ps(target) + CORE_PERIOD_PS / 2);
      join_none
    else if (phase == SAMPLE_TIGHT)
      fork
        hold_hclk_after(core_edge_ps(target - ACCESS_EDGES) + CORE_PERIOD_PS / 2, core_edge_ps(target + 1) + TIGHT_PS);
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
    while (now_ps() + 2 * HCLK_PERIOD_PS <= edge_ps);
    if (now_ps() + HCLK_PERIOD_PS > edge_ps)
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

    toggle_ps = core_edge_ps(target - ACCESS_EDGES) + CORE_PERIOD_PS / 2;
    address_ps = toggle_ps - HCLK_PERIOD_PS;
    @(posedge hclk);
    #1ns;
    if (address_ps < hclk_rise_ps + HCLK_PERIOD_PS)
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
    toggle_ps = hclk_rise_ps + HCLK_PERIOD_PS;
    second_target = (toggle_ps - CORE_FIRST_PS) / CORE_PERIOD_PS + ACCESS_EDGES;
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
    if (early_sample)
      fork
        hold_hclk_after(core_edge_ps(first - ACCESS_EDGES) + CORE_PERIOD_PS / 2,
                        core_edge_ps(first) + CORE_PERIOD_PS / 2);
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

    run_over = 1'b1;
    $display("CASES %0d in %0d core cycles", cases, core_cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", error_count);
    $finish;
  end

endmodule
