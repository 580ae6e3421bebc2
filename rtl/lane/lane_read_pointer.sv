module lane_read_pointer (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [9:0]              write_gray,
  input  logic [9:0]              marker_pointer,
  input  logic                    marker_toggle,
  input  lane_pkg::window_mode_t  mode,
  input  logic [5:0]              move,
  input  logic                    prefetch,
  input  logic                    prefetch_side,
  input  logic [5:0]              prefetch_offset,
  input  logic                    checked,
  input  lane_pkg::index_flags_t  flags,
  input  logic                    park,
  input  logic                    record,
  input  logic [15:0]             fraction,
  output logic                    toggle_new,
  output logic                    parked_low,
  output logic                    parked_old,
  output logic                    fill_low,
  output logic                    fill_high,
  output logic [9:0]              fill,
  output logic [7:0]              address_even,
  output logic [7:0]              address_odd,
  output logic                    enable_even,
  output logic                    enable_odd,
  output logic                    access_parity,
  output lane_pkg::window_mode_t  access_mode,
  output logic                    access_prefetch,
  output logic                    access_side,
  output lane_pkg::index_flags_t  access_flags,
  output logic [15:0]             access_fraction
);

  import lane_pkg::*;

  // write pointer crossing
  logic [9:0] write_gray_sync;
  logic [9:0] write_binary;
  logic [9:0] write_pointer_q;

  rsmp_sync #(.WIDTH(10)) u_write_pointer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  for (genvar i = 0; i < 10; i++) begin : g_binary
    assign write_binary[i] = ^write_gray_sync[9:i];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
    end else begin
      write_pointer_q <= write_binary;
    end
  end

  // marker crossing
  logic toggle_sync;
  logic toggle_seen_q;
  logic [9:0] parked_base_q;
  logic [9:0] parked_fill;

  rsmp_sync #(.WIDTH(1)) u_marker_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (marker_toggle),
    .q     (toggle_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen_q <= 1'b0;
      parked_base_q <= '0;
    end else begin
      if (park || record) begin
        toggle_seen_q <= toggle_sync;
      end
      // the pointer is held for 8 lane cycles after the toggle
      if (park) begin
        parked_base_q <= marker_pointer;
      end
    end
  end

  assign toggle_new = toggle_sync ^ toggle_seen_q;
  assign parked_fill = write_pointer_q - parked_base_q;
  assign parked_low = parked_fill < 10'd4;
  assign parked_old = parked_fill > 10'd448;

  // base of index n
  logic [9:0] base_next;
  logic [9:0] base_q;

  always_comb begin
    unique case (mode)
      MODE_STEP:      base_next = base_q + 10'd1;
      MODE_ADVANCE:   base_next = base_q + 10'd2;
      MODE_PARK_LOW:  base_next = parked_base_q;
      MODE_PARK_HIGH: base_next = parked_base_q;
      MODE_JUMP:      base_next = base_q + 10'd1 + {{4{move[5]}}, move};
      default:        base_next = base_q;
    endcase
  end

  // index stage
  window_mode_t mode_q;
  logic prefetch_q;
  logic side_q;
  logic [5:0] offset_q;
  logic checked_q;
  index_flags_t flags_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_q <= '0;
      mode_q <= MODE_HOLD;
      prefetch_q <= 1'b0;
      side_q <= 1'b0;
      offset_q <= '0;
      checked_q <= 1'b0;
      flags_q <= '0;
    end else begin
      base_q <= base_next;
      mode_q <= mode;
      prefetch_q <= prefetch;
      side_q <= prefetch_side;
      offset_q <= prefetch_offset;
      checked_q <= checked;
      flags_q <= flags;
    end
  end

  // fill check, acted on two indices later
  logic [9:0] fill_value;

  assign fill_value = write_pointer_q - base_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= '0;
      fill_low <= 1'b0;
      fill_high <= 1'b0;
    end else begin
      fill <= fill_value;
      fill_low <= checked_q && (fill_value < 10'd4);
      fill_high <= checked_q && (fill_value > 10'd500);
    end
  end

  // read addresses, pair p and p + 1 with p = base + 1, or base - 1 when parked low
  logic parked;
  logic parity;
  logic [7:0] base_word;
  logic [7:0] even_sample;
  logic [7:0] odd_sample;
  logic [7:0] prefetch_sample;
  logic [7:0] even_word;
  logic [7:0] odd_word;

  assign parked = mode_q == MODE_PARK_LOW;
  assign parity = ~base_q[0];
  assign base_word = base_q[8:1];
  assign even_sample = parked ? base_word : base_word + 8'd1;
  assign odd_sample = parked ? base_word - {7'd0, ~base_q[0]} : base_word + {7'd0, base_q[0]};
  assign prefetch_sample = 8'((base_q[8:0] + {{3{offset_q[5]}}, offset_q}) >> 1);

  // the bank that holds sample p is not needed for a step and takes the prefetch
  assign even_word = (prefetch_q && !parity) ? prefetch_sample : even_sample;
  assign odd_word = (prefetch_q && parity) ? prefetch_sample : odd_sample;

  // read enables, by the words the window takes with this index
  // A step takes only p + 1 and a hold takes nothing, so the bank of sample p
  // is read only for a prefetch. Its output then holds the word it returned
  // as p + 1 at the index before, which the window does not use.
  logic need_high;
  logic need_low;

  assign need_high = mode_q != MODE_HOLD;
  assign need_low = prefetch_q || (need_high && mode_q != MODE_STEP);

  // address stage and access stage beside the macro's own register
  logic kill;
  logic parity_a_q;
  window_mode_t mode_a_q;
  logic prefetch_a_q;
  logic side_a_q;
  index_flags_t flags_a_q;
  logic [15:0] fraction_a_q;

  assign kill = fill_low || fill_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_even <= '0;
      address_odd <= '0;
      enable_even <= 1'b0;
      enable_odd <= 1'b0;
      parity_a_q <= 1'b0;
      mode_a_q <= MODE_HOLD;
      prefetch_a_q <= 1'b0;
      side_a_q <= 1'b0;
      flags_a_q <= '0;
      fraction_a_q <= '0;
      access_parity <= 1'b0;
      access_mode <= MODE_HOLD;
      access_prefetch <= 1'b0;
      access_side <= 1'b0;
      access_flags <= '0;
      access_fraction <= '0;
    end else begin
      address_even <= even_word;
      address_odd <= odd_word;
      enable_even <= parity ? need_high : need_low;
      enable_odd <= parity ? need_low : need_high;
      parity_a_q <= parity;
      mode_a_q <= mode_q;
      prefetch_a_q <= prefetch_q;
      side_a_q <= side_q;
      flags_a_q <= kill ? kill_flags(flags_q) : flags_q;
      fraction_a_q <= fraction;
      access_parity <= parity_a_q;
      access_mode <= mode_a_q;
      access_prefetch <= prefetch_a_q;
      access_side <= side_a_q;
      access_flags <= kill ? kill_flags(flags_a_q) : flags_a_q;
      access_fraction <= fraction_a_q;
    end
  end

endmodule
