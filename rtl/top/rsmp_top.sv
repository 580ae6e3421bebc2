module rsmp_top (
  // lane inputs
  input  logic        lane0_clk,
  input  logic        lane0_rst_n,
  input  logic        lane0_valid,
  input  logic [11:0] lane0_i,
  input  logic [11:0] lane0_q,
  input  logic        lane0_marker,
  input  logic        lane1_clk,
  input  logic        lane1_rst_n,
  input  logic        lane1_valid,
  input  logic [11:0] lane1_i,
  input  logic [11:0] lane1_q,
  input  logic        lane1_marker,
  input  logic        lane2_clk,
  input  logic        lane2_rst_n,
  input  logic        lane2_valid,
  input  logic [11:0] lane2_i,
  input  logic [11:0] lane2_q,
  input  logic        lane2_marker,
  input  logic        lane3_clk,
  input  logic        lane3_rst_n,
  input  logic        lane3_valid,
  input  logic [11:0] lane3_i,
  input  logic [11:0] lane3_q,
  input  logic        lane3_marker,

  // aligned output
  output logic        out_valid,
  output logic [95:0] out_data,
  output logic        out_epoch,

  // core clock and control
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        epoch_strobe,
  input  logic        rx_window,

  // ahb-lite
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [11:0] haddr,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,

  // scan
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0] scan_out
);

  logic             core_reset_n;
  logic             core_crossing_reset_n;
  logic             ahb_reset_n;
  logic             ahb_crossing_reset_n;
  logic             window_open;
  logic             gate_enable;
  logic             test_enable;
  logic             gated_clk;

  // partition side of the boundary registers
  logic [3:0]       partition_core_rst_n;
  logic [3:0]       partition_rx_window;
  logic [3:0][1:0]  partition_epoch_sync;
  logic [3:0]       partition_slip_go;
  logic [3:0]       partition_slip_ack;
  logic [3:0]       partition_reg_valid;
  logic [3:0]       partition_reg_write;
  logic [3:0][3:0]  partition_reg_addr;
  logic [3:0][31:0] partition_reg_wdata;
  logic [3:0]       partition_slip_req;
  logic [3:0]       partition_slip_dir;
  logic [3:0]       partition_sample_valid;
  logic [3:0]       partition_sample_epoch;
  logic [3:0][11:0] partition_sample_i;
  logic [3:0][11:0] partition_sample_q;
  logic [3:0][6:0]  partition_sample_tag;
  logic [3:0][1:0]  partition_delay_state;
  logic [3:0][15:0] partition_delay_frac;
  logic [3:0][5:0]  partition_delay_move;
  logic [3:0]       partition_delay_overflow;
  logic [3:0]       partition_delay_underflow;
  logic [3:0][31:0] partition_reg_rdata;

  // top side of the boundary registers
  logic [3:0]       slip_req;
  logic [3:0]       slip_dir;
  logic [3:0]       sample_valid;
  logic [3:0]       sample_epoch;
  logic [3:0][11:0] sample_i;
  logic [3:0][11:0] sample_q;
  logic [3:0][6:0]  sample_tag;
  logic [3:0][1:0]  delay_state;
  logic [3:0][15:0] delay_frac;
  logic [3:0][5:0]  delay_move;
  logic [3:0]       delay_overflow;
  logic [3:0]       delay_underflow;
  logic [3:0][31:0] lane_read_data;
  logic [3:0]       lane_read_reset;
  logic [3:0]       lane_reset_next;

  // core units
  logic [1:0]       sync;
  logic             rollover;
  logic             epoch_hold;
  logic             resync;
  logic             sync_event;
  logic             noroll_event;
  logic             mismatch_event;
  logic [31:0]      time_stamp;
  logic             resync_arm;
  logic [11:0]      epoch_len;
  logic [11:0]      epoch_load;
  logic [3:0]       grant;
  logic             grant_advance;
  logic [3:0]       acknowledge;
  logic [3:0][11:0] net;
  logic [3:0]       tracking;
  logic [3:0]       vector_tracking;
  logic [3:0]       count_event;
  logic [3:0]       lane_reset;
  logic [17:0]      skew_now;

  // register access
  logic             request_toggle;
  logic [9:0]       request_address;
  logic             request_write;
  logic [31:0]      request_wdata;
  logic             acknowledge_toggle;
  logic [31:0]      read_data;
  logic             core_ready;
  logic             irq_level;
  logic             access_write;
  logic [9:0]       access_address;
  logic [31:0]      access_wdata;
  logic [31:0]      file_read_data;
  logic [3:0]       lane_request;
  logic             lane_write;
  logic [3:0]       lane_address;

  // resets and receive window
  top_reset_control u_reset_control (
    .core_clk              (core_clk),
    .hclk                  (hclk),
    .core_rst_n            (core_rst_n),
    .hresetn               (hresetn),
    .test_mode             (test_mode),
    .core_reset_n          (core_reset_n),
    .core_crossing_reset_n (core_crossing_reset_n),
    .ahb_reset_n           (ahb_reset_n),
    .ahb_crossing_reset_n  (ahb_crossing_reset_n)
  );

  top_window u_window (
    .clk         (core_clk),
    .reset_n     (core_reset_n),
    .rx_window   (rx_window),
    .window_open (window_open),
    .gate_enable (gate_enable)
  );

  // aligner and skew monitor clock
  assign test_enable = test_mode | scan_en;

  rsmp_clock_gate u_aligner_gate (
    .clk         (core_clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gclk        (gated_clk)
  );

  // partitions
  rsmp_lane u_lane0 (
    .lane_clk        (lane0_clk),
    .lane_rst_n      (lane0_rst_n),
    .lane_valid      (lane0_valid),
    .lane_i          (lane0_i),
    .lane_q          (lane0_q),
    .lane_marker     (lane0_marker),
    .core_clk        (core_clk),
    .core_rst_n      (partition_core_rst_n[0]),
    .rx_window       (partition_rx_window[0]),
    .epoch_sync      (partition_epoch_sync[0]),
    .slip_go         (partition_slip_go[0]),
    .slip_ack        (partition_slip_ack[0]),
    .slip_req        (partition_slip_req[0]),
    .slip_dir        (partition_slip_dir[0]),
    .sample_valid    (partition_sample_valid[0]),
    .sample_epoch    (partition_sample_epoch[0]),
    .sample_i        (partition_sample_i[0]),
    .sample_q        (partition_sample_q[0]),
    .sample_tag      (partition_sample_tag[0]),
    .delay_state     (partition_delay_state[0]),
    .delay_frac      (partition_delay_frac[0]),
    .delay_move      (partition_delay_move[0]),
    .delay_overflow  (partition_delay_overflow[0]),
    .delay_underflow (partition_delay_underflow[0]),
    .reg_valid       (partition_reg_valid[0]),
    .reg_write       (partition_reg_write[0]),
    .reg_addr        (partition_reg_addr[0]),
    .reg_wdata       (partition_reg_wdata[0]),
    .reg_rdata       (partition_reg_rdata[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0])
  );

  rsmp_lane u_lane1 (
    .lane_clk        (lane1_clk),
    .lane_rst_n      (lane1_rst_n),
    .lane_valid      (lane1_valid),
    .lane_i          (lane1_i),
    .lane_q          (lane1_q),
    .lane_marker     (lane1_marker),
    .core_clk        (core_clk),
    .core_rst_n      (partition_core_rst_n[1]),
    .rx_window       (partition_rx_window[1]),
    .epoch_sync      (partition_epoch_sync[1]),
    .slip_go         (partition_slip_go[1]),
    .slip_ack        (partition_slip_ack[1]),
    .slip_req        (partition_slip_req[1]),
    .slip_dir        (partition_slip_dir[1]),
    .sample_valid    (partition_sample_valid[1]),
    .sample_epoch    (partition_sample_epoch[1]),
    .sample_i        (partition_sample_i[1]),
    .sample_q        (partition_sample_q[1]),
    .sample_tag      (partition_sample_tag[1]),
    .delay_state     (partition_delay_state[1]),
    .delay_frac      (partition_delay_frac[1]),
    .delay_move      (partition_delay_move[1]),
    .delay_overflow  (partition_delay_overflow[1]),
    .delay_underflow (partition_delay_underflow[1]),
    .reg_valid       (partition_reg_valid[1]),
    .reg_write       (partition_reg_write[1]),
    .reg_addr        (partition_reg_addr[1]),
    .reg_wdata       (partition_reg_wdata[1]),
    .reg_rdata       (partition_reg_rdata[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4])
  );

  rsmp_lane u_lane2 (
    .lane_clk        (lane2_clk),
    .lane_rst_n      (lane2_rst_n),
    .lane_valid      (lane2_valid),
    .lane_i          (lane2_i),
    .lane_q          (lane2_q),
    .lane_marker     (lane2_marker),
    .core_clk        (core_clk),
    .core_rst_n      (partition_core_rst_n[2]),
    .rx_window       (partition_rx_window[2]),
    .epoch_sync      (partition_epoch_sync[2]),
    .slip_go         (partition_slip_go[2]),
    .slip_ack        (partition_slip_ack[2]),
    .slip_req        (partition_slip_req[2]),
    .slip_dir        (partition_slip_dir[2]),
    .sample_valid    (partition_sample_valid[2]),
    .sample_epoch    (partition_sample_epoch[2]),
    .sample_i        (partition_sample_i[2]),
    .sample_q        (partition_sample_q[2]),
    .sample_tag      (partition_sample_tag[2]),
    .delay_state     (partition_delay_state[2]),
    .delay_frac      (partition_delay_frac[2]),
    .delay_move      (partition_delay_move[2]),
    .delay_overflow  (partition_delay_overflow[2]),
    .delay_underflow (partition_delay_underflow[2]),
    .reg_valid       (partition_reg_valid[2]),
    .reg_write       (partition_reg_write[2]),
    .reg_addr        (partition_reg_addr[2]),
    .reg_wdata       (partition_reg_wdata[2]),
    .reg_rdata       (partition_reg_rdata[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8])
  );

  rsmp_lane u_lane3 (
    .lane_clk        (lane3_clk),
    .lane_rst_n      (lane3_rst_n),
    .lane_valid      (lane3_valid),
    .lane_i          (lane3_i),
    .lane_q          (lane3_q),
    .lane_marker     (lane3_marker),
    .core_clk        (core_clk),
    .core_rst_n      (partition_core_rst_n[3]),
    .rx_window       (partition_rx_window[3]),
    .epoch_sync      (partition_epoch_sync[3]),
    .slip_go         (partition_slip_go[3]),
    .slip_ack        (partition_slip_ack[3]),
    .slip_req        (partition_slip_req[3]),
    .slip_dir        (partition_slip_dir[3]),
    .sample_valid    (partition_sample_valid[3]),
    .sample_epoch    (partition_sample_epoch[3]),
    .sample_i        (partition_sample_i[3]),
    .sample_q        (partition_sample_q[3]),
    .sample_tag      (partition_sample_tag[3]),
    .delay_state     (partition_delay_state[3]),
    .delay_frac      (partition_delay_frac[3]),
    .delay_move      (partition_delay_move[3]),
    .delay_overflow  (partition_delay_overflow[3]),
    .delay_underflow (partition_delay_underflow[3]),
    .reg_valid       (partition_reg_valid[3]),
    .reg_write       (partition_reg_write[3]),
    .reg_addr        (partition_reg_addr[3]),
    .reg_wdata       (partition_reg_wdata[3]),
    .reg_rdata       (partition_reg_rdata[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12])
  );

  // registers beside the partitions
  top_lane_boundary u_boundary0 (
    .clk                       (core_clk),
    .gated_clk                 (gated_clk),
    .reset_n                   (core_reset_n),
    .test_mode                 (test_mode),
    .partition_core_rst_n      (partition_core_rst_n[0]),
    .partition_rx_window       (partition_rx_window[0]),
    .partition_epoch_sync      (partition_epoch_sync[0]),
    .partition_slip_go         (partition_slip_go[0]),
    .partition_slip_ack        (partition_slip_ack[0]),
    .partition_reg_valid       (partition_reg_valid[0]),
    .partition_reg_write       (partition_reg_write[0]),
    .partition_reg_addr        (partition_reg_addr[0]),
    .partition_reg_wdata       (partition_reg_wdata[0]),
    .partition_slip_req        (partition_slip_req[0]),
    .partition_slip_dir        (partition_slip_dir[0]),
    .partition_sample_valid    (partition_sample_valid[0]),
    .partition_sample_epoch    (partition_sample_epoch[0]),
    .partition_sample_i        (partition_sample_i[0]),
    .partition_sample_q        (partition_sample_q[0]),
    .partition_sample_tag      (partition_sample_tag[0]),
    .partition_delay_state     (partition_delay_state[0]),
    .partition_delay_frac      (partition_delay_frac[0]),
    .partition_delay_move      (partition_delay_move[0]),
    .partition_delay_overflow  (partition_delay_overflow[0]),
    .partition_delay_underflow (partition_delay_underflow[0]),
    .partition_reg_rdata       (partition_reg_rdata[0]),
    .window_open               (window_open),
    .epoch_sync                (sync),
    .slip_go                   (|grant),
    .slip_ack                  (acknowledge[0]),
    .reg_valid                 (lane_request[0]),
    .reg_write                 (lane_write),
    .reg_addr                  (lane_address),
    .reg_wdata                 (access_wdata),
    .slip_req                  (slip_req[0]),
    .slip_dir                  (slip_dir[0]),
    .sample_valid              (sample_valid[0]),
    .sample_epoch              (sample_epoch[0]),
    .sample_i                  (sample_i[0]),
    .sample_q                  (sample_q[0]),
    .sample_tag                (sample_tag[0]),
    .delay_state               (delay_state[0]),
    .delay_frac                (delay_frac[0]),
    .delay_move                (delay_move[0]),
    .delay_overflow            (delay_overflow[0]),
    .delay_underflow           (delay_underflow[0]),
    .reg_rdata                 (lane_read_data[0]),
    .reg_rdata_reset           (lane_read_reset[0]),
    .reset_next                (lane_reset_next[0])
  );

  top_lane_boundary u_boundary1 (
    .clk                       (core_clk),
    .gated_clk                 (gated_clk),
    .reset_n                   (core_reset_n),
    .test_mode                 (test_mode),
    .partition_core_rst_n      (partition_core_rst_n[1]),
    .partition_rx_window       (partition_rx_window[1]),
    .partition_epoch_sync      (partition_epoch_sync[1]),
    .partition_slip_go         (partition_slip_go[1]),
    .partition_slip_ack        (partition_slip_ack[1]),
    .partition_reg_valid       (partition_reg_valid[1]),
    .partition_reg_write       (partition_reg_write[1]),
    .partition_reg_addr        (partition_reg_addr[1]),
    .partition_reg_wdata       (partition_reg_wdata[1]),
    .partition_slip_req        (partition_slip_req[1]),
    .partition_slip_dir        (partition_slip_dir[1]),
    .partition_sample_valid    (partition_sample_valid[1]),
    .partition_sample_epoch    (partition_sample_epoch[1]),
    .partition_sample_i        (partition_sample_i[1]),
    .partition_sample_q        (partition_sample_q[1]),
    .partition_sample_tag      (partition_sample_tag[1]),
    .partition_delay_state     (partition_delay_state[1]),
    .partition_delay_frac      (partition_delay_frac[1]),
    .partition_delay_move      (partition_delay_move[1]),
    .partition_delay_overflow  (partition_delay_overflow[1]),
    .partition_delay_underflow (partition_delay_underflow[1]),
    .partition_reg_rdata       (partition_reg_rdata[1]),
    .window_open               (window_open),
    .epoch_sync                (sync),
    .slip_go                   (|grant),
    .slip_ack                  (acknowledge[1]),
    .reg_valid                 (lane_request[1]),
    .reg_write                 (lane_write),
    .reg_addr                  (lane_address),
    .reg_wdata                 (access_wdata),
    .slip_req                  (slip_req[1]),
    .slip_dir                  (slip_dir[1]),
    .sample_valid              (sample_valid[1]),
    .sample_epoch              (sample_epoch[1]),
    .sample_i                  (sample_i[1]),
    .sample_q                  (sample_q[1]),
    .sample_tag                (sample_tag[1]),
    .delay_state               (delay_state[1]),
    .delay_frac                (delay_frac[1]),
    .delay_move                (delay_move[1]),
    .delay_overflow            (delay_overflow[1]),
    .delay_underflow           (delay_underflow[1]),
    .reg_rdata                 (lane_read_data[1]),
    .reg_rdata_reset           (lane_read_reset[1]),
    .reset_next                (lane_reset_next[1])
  );

  top_lane_boundary u_boundary2 (
    .clk                       (core_clk),
    .gated_clk                 (gated_clk),
    .reset_n                   (core_reset_n),
    .test_mode                 (test_mode),
    .partition_core_rst_n      (partition_core_rst_n[2]),
    .partition_rx_window       (partition_rx_window[2]),
    .partition_epoch_sync      (partition_epoch_sync[2]),
    .partition_slip_go         (partition_slip_go[2]),
    .partition_slip_ack        (partition_slip_ack[2]),
    .partition_reg_valid       (partition_reg_valid[2]),
    .partition_reg_write       (partition_reg_write[2]),
    .partition_reg_addr        (partition_reg_addr[2]),
    .partition_reg_wdata       (partition_reg_wdata[2]),
    .partition_slip_req        (partition_slip_req[2]),
    .partition_slip_dir        (partition_slip_dir[2]),
    .partition_sample_valid    (partition_sample_valid[2]),
    .partition_sample_epoch    (partition_sample_epoch[2]),
    .partition_sample_i        (partition_sample_i[2]),
    .partition_sample_q        (partition_sample_q[2]),
    .partition_sample_tag      (partition_sample_tag[2]),
    .partition_delay_state     (partition_delay_state[2]),
    .partition_delay_frac      (partition_delay_frac[2]),
    .partition_delay_move      (partition_delay_move[2]),
    .partition_delay_overflow  (partition_delay_overflow[2]),
    .partition_delay_underflow (partition_delay_underflow[2]),
    .partition_reg_rdata       (partition_reg_rdata[2]),
    .window_open               (window_open),
    .epoch_sync                (sync),
    .slip_go                   (|grant),
    .slip_ack                  (acknowledge[2]),
    .reg_valid                 (lane_request[2]),
    .reg_write                 (lane_write),
    .reg_addr                  (lane_address),
    .reg_wdata                 (access_wdata),
    .slip_req                  (slip_req[2]),
    .slip_dir                  (slip_dir[2]),
    .sample_valid              (sample_valid[2]),
    .sample_epoch              (sample_epoch[2]),
    .sample_i                  (sample_i[2]),
    .sample_q                  (sample_q[2]),
    .sample_tag                (sample_tag[2]),
    .delay_state               (delay_state[2]),
    .delay_frac                (delay_frac[2]),
    .delay_move                (delay_move[2]),
    .delay_overflow            (delay_overflow[2]),
    .delay_underflow           (delay_underflow[2]),
    .reg_rdata                 (lane_read_data[2]),
    .reg_rdata_reset           (lane_read_reset[2]),
    .reset_next                (lane_reset_next[2])
  );

  top_lane_boundary u_boundary3 (
    .clk                       (core_clk),
    .gated_clk                 (gated_clk),
    .reset_n                   (core_reset_n),
    .test_mode                 (test_mode),
    .partition_core_rst_n      (partition_core_rst_n[3]),
    .partition_rx_window       (partition_rx_window[3]),
    .partition_epoch_sync      (partition_epoch_sync[3]),
    .partition_slip_go         (partition_slip_go[3]),
    .partition_slip_ack        (partition_slip_ack[3]),
    .partition_reg_valid       (partition_reg_valid[3]),
    .partition_reg_write       (partition_reg_write[3]),
    .partition_reg_addr        (partition_reg_addr[3]),
    .partition_reg_wdata       (partition_reg_wdata[3]),
    .partition_slip_req        (partition_slip_req[3]),
    .partition_slip_dir        (partition_slip_dir[3]),
    .partition_sample_valid    (partition_sample_valid[3]),
    .partition_sample_epoch    (partition_sample_epoch[3]),
    .partition_sample_i        (partition_sample_i[3]),
    .partition_sample_q        (partition_sample_q[3]),
    .partition_sample_tag      (partition_sample_tag[3]),
    .partition_delay_state     (partition_delay_state[3]),
    .partition_delay_frac      (partition_delay_frac[3]),
    .partition_delay_move      (partition_delay_move[3]),
    .partition_delay_overflow  (partition_delay_overflow[3]),
    .partition_delay_underflow (partition_delay_underflow[3]),
    .partition_reg_rdata       (partition_reg_rdata[3]),
    .window_open               (window_open),
    .epoch_sync                (sync),
    .slip_go                   (|grant),
    .slip_ack                  (acknowledge[3]),
    .reg_valid                 (lane_request[3]),
    .reg_write                 (lane_write),
    .reg_addr                  (lane_address),
    .reg_wdata                 (access_wdata),
    .slip_req                  (slip_req[3]),
    .slip_dir                  (slip_dir[3]),
    .sample_valid              (sample_valid[3]),
    .sample_epoch              (sample_epoch[3]),
    .sample_i                  (sample_i[3]),
    .sample_q                  (sample_q[3]),
    .sample_tag                (sample_tag[3]),
    .delay_state               (delay_state[3]),
    .delay_frac                (delay_frac[3]),
    .delay_move                (delay_move[3]),
    .delay_overflow            (delay_overflow[3]),
    .delay_underflow           (delay_underflow[3]),
    .reg_rdata                 (lane_read_data[3]),
    .reg_rdata_reset           (lane_read_reset[3]),
    .reset_next                (lane_reset_next[3])
  );

  // top chains are stitched after synthesis
  assign scan_out[19:16] = 4'd0;

  // slip arbiter
  top_slip_arbiter u_slip_arbiter (
    .clk           (core_clk),
    .reset_n       (core_reset_n),
    .window_open   (window_open),
    .epoch_hold    (epoch_hold),
    .slip_req      (slip_req),
    .slip_dir      (slip_dir),
    .delay_state   (delay_state),
    .grant         (grant),
    .grant_advance (grant_advance),
    .acknowledge   (acknowledge)
  );

  // epoch generator and count check
  top_epoch_generator u_epoch_generator (
    .clk            (core_clk),
    .reset_n        (core_reset_n),
    .epoch_strobe   (epoch_strobe),
    .epoch_len      (epoch_len),
    .epoch_load     (epoch_load),
    .resync_arm     (resync_arm),
    .sync           (sync),
    .rollover       (rollover),
    .epoch_hold     (epoch_hold),
    .resync         (resync),
    .sync_event     (sync_event),
    .noroll_event   (noroll_event),
    .mismatch_event (mismatch_event),
    .time_stamp     (time_stamp)
  );

  top_count_check u_count_check (
    .clk             (core_clk),
    .reset_n         (core_reset_n),
    .window_open     (window_open),
    .epoch_len       (epoch_len),
    .rollover        (rollover),
    .grant           (grant),
    .grant_advance   (grant_advance),
    .delay_state     (delay_state),
    .delay_move      (delay_move),
    .sample_epoch    (sample_epoch),
    .sample_tag      (sample_tag),
    .net             (net),
    .tracking        (tracking),
    .vector_tracking (vector_tracking),
    .count_event     (count_event)
  );

  // gated branch
  top_skew_monitor u_skew_monitor (
    .clk           (core_clk),
    .gated_clk     (gated_clk),
    .reset_n       (core_reset_n),
    .epoch_len     (epoch_len),
    .net           (net),
    .tracking      (tracking),
    .tracking_now  (vector_tracking),
    .delay_frac    (delay_frac),
    .grant         (grant),
    .grant_advance (grant_advance),
    .skew_now      (skew_now)
  );

  top_aligner u_aligner (
    .clk             (core_clk),
    .gated_clk       (gated_clk),
    .reset_n         (core_reset_n),
    .sample_i        (sample_i),
    .sample_q        (sample_q),
    .sample_valid    (sample_valid),
    .sample_epoch    (sample_epoch),
    .vector_tracking (vector_tracking),
    .lane_reset_next (lane_reset_next),
    .out_valid       (out_valid),
    .out_epoch       (out_epoch),
    .out_data        (out_data)
  );

  // register file and ahb crossing
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_reset
    assign lane_reset[lane] = delay_state[lane] == 2'd0;
  end

  top_register_file u_register_file (
    .clk             (core_clk),
    .reset_n         (core_reset_n),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_wdata    (access_wdata[17:0]),
    .read_data       (file_read_data),
    .time_stamp      (time_stamp),
    .resync          (resync),
    .sync_event      (sync_event),
    .noroll_event    (noroll_event),
    .mismatch_event  (mismatch_event),
    .resync_arm      (resync_arm),
    .epoch_len       (epoch_len),
    .epoch_load      (epoch_load),
    .count_event     (count_event),
    .tracking        (tracking),
    .delay_overflow  (delay_overflow),
    .delay_underflow (delay_underflow),
    .grant           (grant),
    .grant_advance   (grant_advance),
    .lane_reset      (lane_reset),
    .skew_now        (skew_now),
    .irq_level       (irq_level)
  );

  top_register_access u_register_access (
    .clk                (core_clk),
    .reset_n            (core_reset_n),
    .crossing_reset_n   (core_crossing_reset_n),
    .request_toggle     (request_toggle),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_wdata      (request_wdata),
    .acknowledge_toggle (acknowledge_toggle),
    .read_data          (read_data),
    .core_ready         (core_ready),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_wdata       (access_wdata),
    .file_read_data     (file_read_data),
    .lane_request       (lane_request),
    .lane_write         (lane_write),
    .lane_address       (lane_address),
    .lane_read_data     (lane_read_data),
    .lane_read_reset    (lane_read_reset)
  );

  // ahb side
  top_ahb_slave u_ahb_slave (
    .hclk               (hclk),
    .reset_n            (ahb_reset_n),
    .crossing_reset_n   (ahb_crossing_reset_n),
    .hsel               (hsel),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .haddr              (haddr),
    .hwdata             (hwdata),
    .hready             (hready),
    .hrdata             (hrdata),
    .hreadyout          (hreadyout),
    .hresp              (hresp),
    .irq                (irq),
    .request_toggle     (request_toggle),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_wdata      (request_wdata),
    .acknowledge_toggle (acknowledge_toggle),
    .read_data          (read_data),
    .core_ready         (core_ready),
    .irq_level          (irq_level)
  );

endmodule
