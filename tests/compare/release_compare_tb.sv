module release_compare_tb;
  import rsmp_tb_pkg::*;

  localparam int PARAM_DEPTH = 4096;

  localparam int EVENT_RESET = 1;
  localparam int EVENT_WINDOW = 2;
  localparam int EVENT_STROBE = 3;
  localparam int EVENT_AHB_WRITE = 4;
  localparam int EVENT_LANE_VALID = 5;
  localparam int EVENT_LANE_CLOCK = 6;

  localparam int RESET_CORE = 0;
  localparam int RESET_AHB = 1;
  localparam int RESET_LANE0 = 2;

  localparam int PRINT_LIMIT = 40;

  // clocks and stimulus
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
  int         lane_first_ps [4];

  logic       core_rst_n;
  logic       hresetn;
  logic [3:0] lane_rst_n;
  logic       rx_window;
  logic       epoch_strobe;
  logic       test_mode;
  logic [3:0] lane_started;
  logic [3:0] lane_enabled;
  logic [3:0] lane_sending;

  logic        lane_valid [4];
  logic [11:0] lane_i [4];
  logic [11:0] lane_q [4];
  logic        lane_marker [4];

  logic        hsel;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [11:0] haddr;
  logic [31:0] hwdata;

  logic [31:0] params [PARAM_DEPTH];
  string       folder;
  int          run_cycles;
  longint      core_cycle;
  longint      hclk_cycle;
  int          read_percent;

  initial begin
    core_clock_on = 1'b0;
    hclk_on = 1'b0;
    lane_clock_on = '0;
    core_period_ps = 7500;
    core_first_ps = 0;
    hclk_period_ps = 20000;
    hclk_first_ps = 0;
    for (int k = 0; k < 4; k++) begin
      lane_period_ps[k] = 7500;
      lane_first_ps[k] = 0;
    end
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    lane_rst_n = '1;
    rx_window = 1'b0;
    epoch_strobe = 1'b0;
    lane_started = '0;
    lane_enabled = '1;
    core_cycle = -1;
    hclk_cycle = -1;
  end

  // Both copies start from their own random state. test_mode passes the port
  // resets straight to the reset nets for the first nanosecond, so that every
  // reset synchronizer and release register of both copies starts asserted.
  initial begin
    test_mode = 1'b1;
    #1ns;
    test_mode = 1'b0;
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

  for (genvar k = 0; k < 4; k++) begin : g_source
    rsmp_clock u_clock (
      .enable        (lane_clock_on[k]),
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
  end

  // both tops, the current RTL first
  logic        out_valid [2];
  logic [95:0] out_data [2];
  logic        out_epoch [2];
  logic [31:0] hrdata [2];
  logic        hreadyout [2];
  logic        hresp [2];
  logic        irq [2];
  logic [19:0] scan_out [2];

  rsmp_ahb_master u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .haddr     (haddr),
    .hwdata    (hwdata),
    .hrdata    (hrdata[0]),
    .hreadyout (hreadyout[0]),
    .hresp     (hresp[0])
  );

`define TOP_PORTS(copy) \
    .lane0_clk (lane_clk[0]), .lane1_clk (lane_clk[1]), .lane2_clk (lane_clk[2]), .lane3_clk (lane_clk[3]), \
    .lane0_rst_n (lane_rst_n[0]), .lane1_rst_n (lane_rst_n[1]), .lane2_rst_n (lane_rst_n[2]), .lane3_rst_n (lane_rst_n[3]), \
    .lane0_valid (lane_valid[0]), .lane1_valid (lane_valid[1]), .lane2_valid (lane_valid[2]), .lane3_valid (lane_valid[3]), \
    .lane0_i (lane_i[0]), .lane1_i (lane_i[1]), .lane2_i (lane_i[2]), .lane3_i (lane_i[3]), \
    .lane0_q (lane_q[0]), .lane1_q (lane_q[1]), .lane2_q (lane_q[2]), .lane3_q (lane_q[3]), \
    .lane0_marker (lane_marker[0]), .lane1_marker (lane_marker[1]), .lane2_marker (lane_marker[2]), \
    .lane3_marker (lane_marker[3]), \
    .out_valid (out_valid[copy]), .out_data (out_data[copy]), .out_epoch (out_epoch[copy]), \
    .core_clk (core_clk), .core_rst_n (core_rst_n), .epoch_strobe (epoch_strobe), .rx_window (rx_window), \
    .hclk (hclk), .hresetn (hresetn), .hsel (hsel), .htrans (htrans), .hwrite (hwrite), .hsize (hsize), \
    .haddr (haddr), .hwdata (hwdata), .hready (hreadyout[0]), .hrdata (hrdata[copy]), \
    .hreadyout (hreadyout[copy]), .hresp (hresp[copy]), .irq (irq[copy]), \
    .scan_en (1'b0), .test_mode (test_mode), .scan_in (20'h0), .scan_out (scan_out[copy])

  rsmp_top dut_current (`TOP_PORTS(0));
  r30_rsmp_top dut_release (`TOP_PORTS(1));

  // Partition pairs, one for every lane, driven with what the current top's
  // boundary registers give its own partition. Both copies of a pair see
  // exactly the same inputs, whatever the tops do.
  logic        part_slip_req [4][2];
  logic        part_slip_dir [4][2];
  logic        part_sample_valid [4][2];
  logic        part_sample_epoch [4][2];
  logic [11:0] part_sample_i [4][2];
  logic [11:0] part_sample_q [4][2];
  logic [6:0]  part_sample_tag [4][2];
  logic [1:0]  part_delay_state [4][2];
  logic [15:0] part_delay_frac [4][2];
  logic [5:0]  part_delay_move [4][2];
  logic        part_delay_overflow [4][2];
  logic        part_delay_underflow [4][2];
  logic [31:0] part_reg_rdata [4][2];
  logic [3:0]  part_scan_out [4][2];

`define LANE_PORTS(k, copy) \
    .lane_clk (lane_clk[k]), .lane_rst_n (lane_rst_n[k]), .lane_valid (lane_valid[k]), \
    .lane_i (lane_i[k]), .lane_q (lane_q[k]), .lane_marker (lane_marker[k]), \
    .core_clk (core_clk), .core_rst_n (dut_current.partition_core_rst_n[k]), \
    .rx_window (dut_current.partition_rx_window[k]), .epoch_sync (dut_current.partition_epoch_sync[k]), \
    .slip_go (dut_current.partition_slip_go[k]), .slip_ack (dut_current.partition_slip_ack[k]), \
    .slip_req (part_slip_req[k][copy]), .slip_dir (part_slip_dir[k][copy]), \
    .sample_valid (part_sample_valid[k][copy]), .sample_epoch (part_sample_epoch[k][copy]), \
    .sample_i (part_sample_i[k][copy]), .sample_q (part_sample_q[k][copy]), .sample_tag (part_sample_tag[k][copy]), \
    .delay_state (part_delay_state[k][copy]), .delay_frac (part_delay_frac[k][copy]), \
    .delay_move (part_delay_move[k][copy]), .delay_overflow (part_delay_overflow[k][copy]), \
    .delay_underflow (part_delay_underflow[k][copy]), \
    .reg_valid (dut_current.partition_reg_valid[k]), .reg_write (dut_current.partition_reg_write[k]), \
    .reg_addr (dut_current.partition_reg_addr[k]), .reg_wdata (dut_current.partition_reg_wdata[k]), \
    .reg_rdata (part_reg_rdata[k][copy]), \
    .scan_en (1'b0), .test_mode (test_mode), .scan_in (4'h0), .scan_out (part_scan_out[k][copy])

  for (genvar k = 0; k < 4; k++) begin : g_partition
    rsmp_lane lane_current (`LANE_PORTS(k, 0));
    r30_rsmp_lane lane_release (`LANE_PORTS(k, 1));
  end

  always @(posedge core_clk)
    core_cycle++;

  always @(posedge hclk)
    hclk_cycle++;

  // comparison, after the first release of each level's resets
  logic        top_armed;
  logic        ahb_armed;
  logic [3:0]  partition_armed;
  longint      top_cycles;
  longint      ahb_cycles;
  longint      partition_cycles;
  longint      top_mismatches;
  longint      ahb_mismatches;
  longint      partition_mismatches;
  int          printed;
  bit          first_printed [string];

  initial begin
    top_armed = 1'b0;
    ahb_armed = 1'b0;
    partition_armed = '0;
    top_cycles = 0;
    ahb_cycles = 0;
    partition_cycles = 0;
    top_mismatches = 0;
    ahb_mismatches = 0;
    partition_mismatches = 0;
    printed = 0;
  end

  function automatic void mismatch(input string level, input longint cycle, input string port,
                                   input logic [127:0] current, input logic [127:0] release_value);
    if (printed < PRINT_LIMIT || !first_printed.exists(level))
      $display("MISMATCH %s cycle %0d port %s current 0x%0h release 0x%0h", level, cycle, port, current,
               release_value);
    printed++;
    first_printed[level] = 1'b1;
  endfunction

`define COMPARE_AT(cycle, level, count, port, current, release_value) \
    if ((current) !== (release_value)) begin \
      mismatch(level, cycle, port, 128'(current), 128'(release_value)); \
      count++; \
    end

`define COMPARE(level, count, port, current, release_value) \
    `COMPARE_AT(core_cycle, level, count, port, current, release_value)

  always @(negedge core_clk) begin
    if (core_rst_n === 1'b1 && core_cycle >= 0)
      top_armed = 1'b1;
    if (top_armed) begin
      top_cycles++;
      `COMPARE("top", top_mismatches, "out_valid", out_valid[0], out_valid[1])
      `COMPARE("top", top_mismatches, "out_data", out_data[0], out_data[1])
      `COMPARE("top", top_mismatches, "out_epoch", out_epoch[0], out_epoch[1])
      `COMPARE("top", top_mismatches, "irq", irq[0], irq[1])
      `COMPARE("top", top_mismatches, "scan_out", scan_out[0], scan_out[1])
      `COMPARE("top", top_mismatches, "hrdata", hrdata[0], hrdata[1])
      `COMPARE("top", top_mismatches, "hreadyout", hreadyout[0], hreadyout[1])
      `COMPARE("top", top_mismatches, "hresp", hresp[0], hresp[1])
    end
  end

  always @(negedge hclk) begin
    if (hresetn === 1'b1 && hclk_cycle >= 0)
      ahb_armed = 1'b1;
    if (ahb_armed) begin
      ahb_cycles++;
      `COMPARE_AT(hclk_cycle, "ahb", ahb_mismatches, "hrdata", hrdata[0], hrdata[1])
      `COMPARE_AT(hclk_cycle, "ahb", ahb_mismatches, "hreadyout", hreadyout[0], hreadyout[1])
      `COMPARE_AT(hclk_cycle, "ahb", ahb_mismatches, "hresp", hresp[0], hresp[1])
      `COMPARE_AT(hclk_cycle, "ahb", ahb_mismatches, "irq", irq[0], irq[1])
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_compare
    string level;
    logic  partition_armed_here;

    initial level = $sformatf("partition%0d", k);

    assign partition_armed_here = partition_armed[k];

    always @(negedge core_clk) begin
      if (dut_current.partition_core_rst_n[k] === 1'b1 && core_cycle >= 0)
        partition_armed[k] = 1'b1;
      if (partition_armed[k]) begin
        if (k == 0)
          partition_cycles++;
        `COMPARE(level, partition_mismatches, "slip_req", part_slip_req[k][0], part_slip_req[k][1])
        `COMPARE(level, partition_mismatches, "slip_dir", part_slip_dir[k][0], part_slip_dir[k][1])
        `COMPARE(level, partition_mismatches, "sample_valid", part_sample_valid[k][0], part_sample_valid[k][1])
        `COMPARE(level, partition_mismatches, "sample_epoch", part_sample_epoch[k][0], part_sample_epoch[k][1])
        `COMPARE(level, partition_mismatches, "sample_i", part_sample_i[k][0], part_sample_i[k][1])
        `COMPARE(level, partition_mismatches, "sample_q", part_sample_q[k][0], part_sample_q[k][1])
        `COMPARE(level, partition_mismatches, "sample_tag", part_sample_tag[k][0], part_sample_tag[k][1])
        `COMPARE(level, partition_mismatches, "delay_state", part_delay_state[k][0], part_delay_state[k][1])
        `COMPARE(level, partition_mismatches, "delay_frac", part_delay_frac[k][0], part_delay_frac[k][1])
        `COMPARE(level, partition_mismatches, "delay_move", part_delay_move[k][0], part_delay_move[k][1])
        `COMPARE(level, partition_mismatches, "delay_overflow", part_delay_overflow[k][0],
                 part_delay_overflow[k][1])
        `COMPARE(level, partition_mismatches, "delay_underflow", part_delay_underflow[k][0],
                 part_delay_underflow[k][1])
        `COMPARE(level, partition_mismatches, "reg_rdata", part_reg_rdata[k][0], part_reg_rdata[k][1])
        `COMPARE(level, partition_mismatches, "scan_out", part_scan_out[k][0], part_scan_out[k][1])
      end
    end
  end

  // The registers behind the new clock gates load exactly when release 3.0's
  // enables did, so they must agree every cycle too. The sample banks' read
  // data and the window's capture registers may differ where a read is now
  // left out, and are not compared.
  longint register_mismatches;

  initial register_mismatches = 0;

`define COMPARE_GATED(level, current, release_copy) \
    `COMPARE(level, register_mismatches, "u_window.side_sample_q", current.u_window.side_sample_q, \
             release_copy.u_window.side_sample_q) \
    `COMPARE(level, register_mismatches, "u_window.side_tag_q", current.u_window.side_tag_q, \
             release_copy.u_window.side_tag_q) \
    `COMPARE(level, register_mismatches, "u_correlator.magnitude_q", current.u_correlator.magnitude_q, \
             release_copy.u_correlator.magnitude_q) \
    `COMPARE(level, register_mismatches, "u_correlator.scanning_q", current.u_correlator.scanning_q, \
             release_copy.u_correlator.scanning_q) \
    `COMPARE(level, register_mismatches, "u_correlator.scan_lag_q", current.u_correlator.scan_lag_q, \
             release_copy.u_correlator.scan_lag_q) \
    `COMPARE(level, register_mismatches, "u_correlator.best_magnitude_q", current.u_correlator.best_magnitude_q, \
             release_copy.u_correlator.best_magnitude_q) \
    `COMPARE(level, register_mismatches, "u_correlator.best_lag_q", current.u_correlator.best_lag_q, \
             release_copy.u_correlator.best_lag_q) \
    `COMPARE(level, register_mismatches, "u_correlator.peak_lag", current.u_correlator.peak_lag, \
             release_copy.u_correlator.peak_lag) \
    `COMPARE(level, register_mismatches, "u_correlator.peak_magnitude", current.u_correlator.peak_magnitude, \
             release_copy.u_correlator.peak_magnitude) \
    `COMPARE(level, register_mismatches, "u_loop.freq_q", current.u_loop.freq_q, release_copy.u_loop.freq_q)

  always @(negedge core_clk) begin
    if (g_compare[0].partition_armed_here) begin
      `COMPARE_GATED("registers_partition0", g_partition[0].lane_current, g_partition[0].lane_release)
    end
    if (g_compare[1].partition_armed_here) begin
      `COMPARE_GATED("registers_partition1", g_partition[1].lane_current, g_partition[1].lane_release)
    end
    if (g_compare[2].partition_armed_here) begin
      `COMPARE_GATED("registers_partition2", g_partition[2].lane_current, g_partition[2].lane_release)
    end
    if (g_compare[3].partition_armed_here) begin
      `COMPARE_GATED("registers_partition3", g_partition[3].lane_current, g_partition[3].lane_release)
    end
    if (top_armed) begin
      `COMPARE_GATED("registers_top_lane0", dut_current.u_lane0, dut_release.u_lane0)
      `COMPARE_GATED("registers_top_lane1", dut_current.u_lane1, dut_release.u_lane1)
      `COMPARE_GATED("registers_top_lane2", dut_current.u_lane2, dut_release.u_lane2)
      `COMPARE_GATED("registers_top_lane3", dut_current.u_lane3, dut_release.u_lane3)
    end
  end

  // coverage of the run, counted on the current top
  longint valid_cycles;
  longint track_cycles;
  longint advance_slips;
  longint retard_slips;
  longint epochs;
  int     core_resets;
  int     ahb_resets;
  int     lane_resets;
  int     window_openings;
  int     strobes;
  longint resyncs;
  longint overflows;
  longint underflows;
  int     clock_stops;
  int     valid_gaps;
  int     ahb_writes;
  int     ahb_reads;
  int     ahb_errors;
  longint gate_open [7];
  longint gate_closed [7];

  initial begin
    valid_cycles = 0;
    track_cycles = 0;
    advance_slips = 0;
    retard_slips = 0;
    epochs = 0;
    core_resets = 0;
    ahb_resets = 0;
    lane_resets = 0;
    window_openings = 0;
    strobes = 0;
    resyncs = 0;
    overflows = 0;
    underflows = 0;
    clock_stops = 0;
    valid_gaps = 0;
    ahb_writes = 0;
    ahb_reads = 0;
    ahb_errors = 0;
    for (int g = 0; g < 7; g++) begin
      gate_open[g] = 0;
      gate_closed[g] = 0;
    end
  end

  logic [6:0] gate_enable [4];

  // read enables of both banks, then the clock gates of the window, the
  // correlator and the loop
`define GATE_ENABLES(k) \
    assign gate_enable[k] = {dut_current.u_lane``k.u_bank_even.read_en, dut_current.u_lane``k.u_bank_odd.read_en, \
                             dut_current.u_lane``k.u_window.u_side_gate.enable, \
                             dut_current.u_lane``k.u_correlator.u_magnitude_gate.enable, \
                             dut_current.u_lane``k.u_correlator.u_scan_gate.enable, \
                             dut_current.u_lane``k.u_correlator.u_result_gate.enable, \
                             dut_current.u_lane``k.u_loop.u_freq_gate.enable};

  `GATE_ENABLES(0)
  `GATE_ENABLES(1)
  `GATE_ENABLES(2)
  `GATE_ENABLES(3)

  logic [3:0] lane_running;

  assign lane_running = {dut_current.u_lane3.window_open_q && dut_current.u_lane3.read_rst_n,
                         dut_current.u_lane2.window_open_q && dut_current.u_lane2.read_rst_n,
                         dut_current.u_lane1.window_open_q && dut_current.u_lane1.read_rst_n,
                         dut_current.u_lane0.window_open_q && dut_current.u_lane0.read_rst_n};

  always @(negedge core_clk) begin
    if (top_armed) begin
      if (out_valid[0] === 1'b1)
        valid_cycles++;
      if (dut_current.grant != 4'd0) begin
        if (dut_current.grant_advance)
          advance_slips++;
        else
          retard_slips++;
      end
      if (dut_current.rollover === 1'b1)
        epochs++;
      if (dut_current.resync === 1'b1)
        resyncs++;
      for (int k = 0; k < 4; k++) begin
        if (dut_current.partition_delay_state[k] == 2'd2)
          track_cycles++;
        if (dut_current.partition_delay_overflow[k] === 1'b1)
          overflows++;
        if (dut_current.partition_delay_underflow[k] === 1'b1)
          underflows++;
        if (lane_running[k])
          for (int g = 0; g < 7; g++)
            if (gate_enable[k][6 - g])
              gate_open[g]++;
            else
              gate_closed[g]++;
      end
    end
  end

  always @(posedge rx_window)
    if (core_cycle >= 0)
      window_openings++;

  // case files

  function automatic int param(input int index);
    return int'(params[index]);
  endfunction

  task automatic load_case();
    string path;

    if (!$value$plusargs("case=%s", folder)) begin
      $display("FAIL no +case= given");
      $finish;
    end
    for (int i = 0; i < PARAM_DEPTH; i++)
      params[i] = '0;
    $readmemh({folder, "/params.hex"}, params);
    if (param(0) != 1 || param(1) < 32 || param(1) != 32 + 4 * param(9)) begin
      $display("FAIL %s/params.hex is not a version 1 parameter file", folder);
      $finish;
    end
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
    path = {folder, "/lane0.hex"};
    g_source[0].u_source.load(path, param(19));
    path = {folder, "/lane1.hex"};
    g_source[1].u_source.load(path, param(23));
    path = {folder, "/lane2.hex"};
    g_source[2].u_source.load(path, param(27));
    path = {folder, "/lane3.hex"};
    g_source[3].u_source.load(path, param(31));
    read_percent = 30;
    void'($value$plusargs("read_percent=%d", read_percent));
    $display("case %s: %0d core cycles, core %0d ps, hclk %0d ps, lanes %0d %0d %0d %0d ps, %0d events", folder,
             run_cycles, core_period_ps, hclk_period_ps, lane_period_ps[0], lane_period_ps[1], lane_period_ps[2],
             lane_period_ps[3], param(9));
    $display("first edges: core %0d ps, hclk %0d ps, lanes %0d %0d %0d %0d ps", core_first_ps, hclk_first_ps,
             lane_first_ps[0], lane_first_ps[1], lane_first_ps[2], lane_first_ps[3]);
  endtask

  task automatic wait_until_ps(input longint time_ps);
    longint now;
    now = longint'($realtime / 1ps);
    if (time_ps > now)
      #((time_ps - now) * 1ps);
  endtask

  // events

  logic [43:0] write_queue [$];

  task automatic set_reset(input int which, input logic level);
    if (!level && $realtime > 0)
      case (which)
        RESET_CORE: core_resets++;
        RESET_AHB: ahb_resets++;
        default: lane_resets++;
      endcase
    case (which)
      RESET_CORE: core_rst_n = level;
      RESET_AHB: hresetn = level;
      default: lane_rst_n[which - RESET_LANE0] = level;
    endcase
  endtask

  task automatic strobe_pulse();
    strobes++;
    epoch_strobe = 1'b1;
    #(core_period_ps * 1ps);
    epoch_strobe = 1'b0;
  endtask

  task automatic play_events();
    int base;
    longint time_ps;
    int kind;
    int first;
    int second;

    base = param(10);
    for (int e = 0; e < param(9); e++) begin
      time_ps = longint'(params[base + 4 * e]);
      kind = param(base + 4 * e + 1);
      first = param(base + 4 * e + 2);
      second = param(base + 4 * e + 3);
      wait_until_ps(time_ps);
      case (kind)
        EVENT_RESET: set_reset(first, second[0]);
        EVENT_WINDOW: rx_window = first[0];
        EVENT_STROBE:
          fork
            strobe_pulse();
          join_none
        EVENT_AHB_WRITE: write_queue.push_back({first[11:0], second});
        EVENT_LANE_VALID: begin
          lane_enabled[first] = second[0];
          if (!second[0])
            valid_gaps++;
        end
        EVENT_LANE_CLOCK: begin
          lane_clock_on[first] = second[0];
          if (!second[0])
            clock_stops++;
        end
        default: begin
          $display("FAIL unknown event kind %0d", kind);
          $finish;
        end
      endcase
    end
  endtask

  task automatic start_lanes();
    for (int k = 0; k < 4; k++)
      fork
        automatic int lane = k;
        begin
          wait_until_ps(longint'(params[18 + 4 * lane]));
          lane_started[lane] = 1'b1;
        end
      join_none
  endtask

  // The case's writes in order, and random reads of the register map, lane
  // words and unmapped addresses between them, from the master alone.
  function automatic logic [11:0] random_address();
    int pick;
    pick = $urandom_range(99);
    if (pick < 40)
      return 12'($urandom_range(20) * 4);
    else if (pick < 90)
      return lane_address($urandom_range(3), $urandom_range(7));
    else
      return 12'($urandom_range(1023) * 4);
  endfunction

  task automatic ahb_traffic();
    logic [43:0] entry;
    logic [31:0] rdata;
    ahb_result_t result;

    forever begin
      @(posedge hclk);
      #1ns;
      if (hresetn !== 1'b1)
        continue;
      if (write_queue.size() > 0) begin
        entry = write_queue.pop_front();
        u_ahb.access(1'b1, entry[43:32], 3'd2, entry[31:0], rdata, result);
        ahb_writes++;
      end else if ($urandom_range(99) < read_percent) begin
        u_ahb.access(1'b0, random_address(), 3'd2, 32'h0, rdata, result);
        ahb_reads++;
      end else
        continue;
      if (result == ERROR)
        ahb_errors++;
    end
  endtask

  // run

  initial begin
    load_case();
    core_clock_on = 1'b1;
    hclk_on = 1'b1;
    lane_clock_on = '1;
    start_lanes();
    fork
      play_events();
      ahb_traffic();
    join_none
    wait (core_cycle >= longint'(run_cycles));
    finish_run();
  end

  task automatic finish_run();
    string names [7];
    names = '{"read_en_even", "read_en_odd", "side_gate", "magnitude_gate", "scan_gate", "result_gate", "freq_gate"};
    $display("COVERAGE out_valid_cycles %0d track_lane_cycles %0d advance_slips %0d retard_slips %0d epochs %0d",
             valid_cycles, track_cycles, advance_slips, retard_slips, epochs);
    $display("COVERAGE core_resets %0d lane_resets %0d ahb_resets %0d window_openings %0d strobes %0d resyncs %0d",
             core_resets, lane_resets, ahb_resets, window_openings, strobes, resyncs);
    $display("COVERAGE overflow_cycles %0d underflow_cycles %0d clock_stops %0d valid_gaps %0d", overflows,
             underflows, clock_stops, valid_gaps);
    $display("COVERAGE ahb_writes %0d ahb_reads %0d ahb_errors %0d", ahb_writes, ahb_reads, ahb_errors);
    for (int g = 0; g < 7; g++)
      $display("GATE %s open %0d closed %0d", names[g], gate_open[g], gate_closed[g]);
    $display("RESULT top cycles %0d mismatches %0d", top_cycles, top_mismatches);
    $display("RESULT ahb cycles %0d mismatches %0d", ahb_cycles, ahb_mismatches);
    $display("RESULT partition cycles %0d mismatches %0d", partition_cycles, partition_mismatches);
    $display("RESULT registers cycles %0d mismatches %0d", partition_cycles, register_mismatches);
    if (top_mismatches + ahb_mismatches + partition_mismatches + register_mismatches == 0)
      $display("COMPARE END SAME");
    else
      $display("COMPARE END DIFFERENT");
    $finish;
  endtask

endmodule
