module rsmp_lane #(
  parameter int NUM_LAGS = 4
) (
  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic        lane_valid,
  input  logic [11:0] lane_i,
  input  logic [11:0] lane_q,
  input  logic        lane_marker,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        rx_window,
  input  logic [1:0]  epoch_sync,
  input  logic        slip_go,
  input  logic        slip_ack,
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
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [3:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  import lane_pkg::*;

  localparam int CORRELATOR_COPIES = (NUM_LAGS + 7) / 8;

  // chains are stitched after synthesis
  assign scan_out = 4'd0;

  // resets
  logic test_enable;
  logic write_rst_n;
  logic lane_core_rst_n;
  logic read_rst_n;

  assign test_enable = test_mode | scan_en;

  rsmp_reset_sync u_lane_reset_sync (
    .clk       (lane_clk),
    .rst_n_in  (lane_rst_n),
    .test_mode (test_mode),
    .rst_n_out (write_rst_n)
  );

  rsmp_reset_sync u_read_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (lane_rst_n),
    .test_mode (test_mode),
    .rst_n_out (lane_core_rst_n)
  );

  assign read_rst_n = core_rst_n & lane_core_rst_n;

  // receive window on the free-running branches
  logic window_open_q;
  logic window_was_open_q;
  logic window_lane;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      window_open_q <= 1'b0;
      window_was_open_q <= 1'b0;
    end else begin
      window_open_q <= rx_window;
      window_was_open_q <= window_open_q;
    end
  end

  rsmp_sync #(.WIDTH(1)) u_window_sync (
    .clk   (lane_clk),
    .rst_n (write_rst_n),
    .d     (window_open_q),
    .q     (window_lane)
  );

  // clock gates at the clock inputs
  logic core_gated_clk;
  logic lane_gated_clk;

  rsmp_clock_gate u_core_gate (
    .clk         (core_clk),
    .enable      (window_open_q),
    .test_enable (test_enable),
    .gclk        (core_gated_clk)
  );

  rsmp_clock_gate u_lane_gate (
    .clk         (lane_clk),
    .enable      (window_lane),
    .test_enable (test_enable),
    .gclk        (lane_gated_clk)
  );

  // write side
  logic write_even;
  logic write_odd;
  logic [7:0] write_addr;
  logic [31:0] write_data;
  logic [9:0] write_gray;
  logic [9:0] marker_pointer;
  logic marker_toggle;

  lane_write u_write (
    .clk            (lane_gated_clk),
    .rst_n          (write_rst_n),
    .lane_valid     (lane_valid),
    .lane_i         (lane_i),
    .lane_q         (lane_q),
    .lane_marker    (lane_marker),
    .write_even     (write_even),
    .write_odd      (write_odd),
    .write_addr     (write_addr),
    .write_data     (write_data),
    .write_gray     (write_gray),
    .marker_pointer (marker_pointer),
    .marker_toggle  (marker_toggle)
  );

  // sample banks
  logic [7:0] address_even;
  logic [7:0] address_odd;
  logic enable_even;
  logic enable_odd;
  logic [31:0] read_even;
  logic [31:0] read_odd;

  rsmp_sram_2p u_bank_even (
    .write_clk  (lane_gated_clk),
    .write_en   (write_even),
    .write_addr (write_addr),
    .write_data (write_data),
    .read_clk   (core_gated_clk),
    .read_en    (enable_even),
    .read_addr  (address_even),
    .read_data  (read_even)
  );

  rsmp_sram_2p u_bank_odd (
    .write_clk  (lane_gated_clk),
    .write_en   (write_odd),
    .write_addr (write_addr),
    .write_data (write_data),
    .read_clk   (core_gated_clk),
    .read_en    (enable_odd),
    .read_addr  (address_odd),
    .read_data  (read_odd)
  );

  // lane state control
  read_state_t read_state;
  logic track;
  window_mode_t mode;
  logic [5:0] found_move;
  logic prefetch;
  logic prefetch_side;
  logic [5:0] prefetch_offset;
  logic park;
  logic record;
  logic checked;
  index_flags_t index_flags;
  logic zero;
  logic update;
  logic search_done;
  logic overflow;
  logic underflow;
  logic toggle_new;
  logic parked_low;
  logic parked_old;
  logic fill_low;
  logic fill_high;
  logic drop;
  logic advance;
  logic retard;
  logic [3:0] best_lag;

  lane_control #(.NUM_LAGS(NUM_LAGS)) u_control (
    .clk             (core_gated_clk),
    .rst_n           (read_rst_n),
    .window_reopened (~window_was_open_q),
    .epoch_sync      (epoch_sync),
    .fill_low        (fill_low),
    .fill_high       (fill_high),
    .toggle_new      (toggle_new),
    .parked_low      (parked_low),
    .parked_old      (parked_old),
    .drop            (drop),
    .advance         (advance),
    .retard          (retard),
    .best_lag        (best_lag),
    .state           (read_state),
    .track           (track),
    .mode            (mode),
    .found_move      (found_move),
    .prefetch        (prefetch),
    .prefetch_side   (prefetch_side),
    .prefetch_offset (prefetch_offset),
    .park            (park),
    .record          (record),
    .checked         (checked),
    .flags           (index_flags),
    .zero            (zero),
    .update          (update),
    .search_done     (search_done),
    .move            (delay_move),
    .overflow        (overflow),
    .underflow       (underflow)
  );

  // slip handshake
  logic mu_at_least_one;
  logic mu_negative;

  lane_slip u_slip (
    .core_clk        (core_clk),
    .clk             (core_gated_clk),
    .rst_n           (read_rst_n),
    .window_open     (window_open_q),
    .slip_go         (slip_go),
    .slip_ack        (slip_ack),
    .track           (track),
    .mu_at_least_one (mu_at_least_one),
    .mu_negative     (mu_negative),
    .slip_req        (slip_req),
    .slip_dir        (slip_dir),
    .drop            (drop),
    .advance         (advance),
    .retard          (retard)
  );

  // timing loop
  logic [20:0] early_magnitude;
  logic [20:0] late_magnitude;
  logic [3:0] kp;
  logic [4:0] ki;
  logic [15:0] fraction;
  logic [23:0] freq;

  lane_loop u_loop (
    .clk             (core_gated_clk),
    .rst_n           (read_rst_n),
    .test_enable     (test_enable),
    .early_magnitude (early_magnitude),
    .late_magnitude  (late_magnitude),
    .kp              (kp),
    .ki              (ki),
    .track           (track),
    .zero            (zero),
    .update          (update),
    .advance         (advance),
    .retard          (retard),
    .fraction        (fraction),
    .freq            (freq),
    .delay_frac      (delay_frac),
    .mu_at_least_one (mu_at_least_one),
    .mu_negative     (mu_negative)
  );

  // read pointer
  logic [9:0] fill;
  logic access_parity;
  window_mode_t access_mode;
  logic access_prefetch;
  logic access_side;
  index_flags_t access_flags;
  logic [15:0] access_fraction;

  lane_read_pointer u_pointer (
    .clk             (core_gated_clk),
    .rst_n           (read_rst_n),
    .write_gray      (write_gray),
    .marker_pointer  (marker_pointer),
    .marker_toggle   (marker_toggle),
    .mode            (mode),
    .move            (found_move),
    .prefetch        (prefetch),
    .prefetch_side   (prefetch_side),
    .prefetch_offset (prefetch_offset),
    .checked         (checked),
    .flags           (index_flags),
    .park            (park),
    .record          (record),
    .fraction        (fraction),
    .toggle_new      (toggle_new),
    .parked_low      (parked_low),
    .parked_old      (parked_old),
    .fill_low        (fill_low),
    .fill_high       (fill_high),
    .fill            (fill),
    .address_even    (address_even),
    .address_odd     (address_odd),
    .enable_even     (enable_even),
    .enable_odd      (enable_odd),
    .access_parity   (access_parity),
    .access_mode     (access_mode),
    .access_prefetch (access_prefetch),
    .access_side     (access_side),
    .access_flags    (access_flags),
    .access_fraction (access_fraction)
  );

  // bank capture and window
  logic [1:0][3:0][11:0] window;
  logic [6:0] window_tag;
  logic [15:0] window_fraction;
  index_flags_t window_flags;

  lane_window u_window (
    .clk             (core_gated_clk),
    .rst_n           (read_rst_n),
    .test_enable     (test_enable),
    .read_even       (read_even),
    .read_odd        (read_odd),
    .access_parity   (access_parity),
    .access_mode     (access_mode),
    .access_prefetch (access_prefetch),
    .access_side     (access_side),
    .access_flags    (access_flags),
    .access_fraction (access_fraction),
    .window          (window),
    .window_tag      (window_tag),
    .window_fraction (window_fraction),
    .window_flags    (window_flags)
  );

  // interpolator
  logic [1:0][11:0] sample;
  logic [CORRELATOR_COPIES-1:0][1:0][11:0] correlator_sample;
  // the accumulate flag is used inside the interpolator
  /* verilator lint_off UNUSEDSIGNAL */
  index_flags_t final_flags;
  /* verilator lint_on UNUSEDSIGNAL */

  lane_farrow #(.CORRELATOR_COPIES(CORRELATOR_COPIES)) u_farrow (
    .clk               (core_gated_clk),
    .rst_n             (read_rst_n),
    .window            (window),
    .window_tag        (window_tag),
    .window_fraction   (window_fraction),
    .window_flags      (window_flags),
    .sample            (sample),
    .sample_tag        (sample_tag),
    .correlator_sample (correlator_sample),
    .final_flags       (final_flags)
  );

  assign sample_i = sample[0];
  assign sample_q = sample[1];

  // pilot and correlator
  logic [NUM_LAGS-1:0][3:0] chip;
  logic [3:0] peak_lag;
  logic [20:0] peak_magnitude;

  lane_pilot #(.NUM_LAGS(NUM_LAGS)) u_pilot (
    .clk     (core_gated_clk),
    .rst_n   (read_rst_n),
    .present (final_flags.present),
    .epoch   (final_flags.epoch),
    .chip    (chip)
  );

  lane_correlator #(.NUM_LAGS(NUM_LAGS), .COPIES(CORRELATOR_COPIES)) u_correlator (
    .clk             (core_gated_clk),
    .rst_n           (read_rst_n),
    .test_enable     (test_enable),
    .sample          (correlator_sample),
    .chip            (chip),
    .first           (final_flags.first),
    .last            (final_flags.last),
    .search_done     (search_done),
    .early_magnitude (early_magnitude),
    .late_magnitude  (late_magnitude),
    .best_lag        (best_lag),
    .peak_lag        (peak_lag),
    .peak_magnitude  (peak_magnitude)
  );

  // east status registers on the free-running branch
  logic [1:0] state_code;

  always_comb begin
    if (!window_open_q || !window_was_open_q) begin
      state_code = 2'd3;
    end else if (read_state == READ_TRACK) begin
      state_code = 2'd2;
    end else begin
      state_code = 2'd1;
    end
  end

  always_ff @(posedge core_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      delay_state <= 2'd0;
      sample_valid <= 1'b0;
      sample_epoch <= 1'b0;
    end else begin
      delay_state <= state_code;
      sample_valid <= final_flags.valid && window_open_q;
      sample_epoch <= final_flags.epoch && window_open_q;
    end
  end

  // event flags on the core reset only. the lane reset clears their sources at once, and a single
  // register takes an event or misses it as a whole, where the event counters would take it bit by
  // bit.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      delay_overflow <= 1'b0;
      delay_underflow <= 1'b0;
    end else begin
      delay_overflow <= overflow && window_open_q;
      delay_underflow <= underflow && window_open_q;
    end
  end

  // register block
  lane_registers u_registers (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .state          (delay_state),
    .move           (delay_move),
    .fill           (fill),
    .delay_frac     (delay_frac),
    .freq           (freq),
    .peak_lag       (peak_lag),
    .peak_magnitude (peak_magnitude),
    .overflow       (delay_overflow),
    .underflow      (delay_underflow),
    .reg_rdata      (reg_rdata),
    .kp             (kp),
    .ki             (ki)
  );

endmodule
