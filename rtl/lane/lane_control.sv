module lane_control #(
  parameter int NUM_LAGS = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    window_reopened,
  input  logic [1:0]              epoch_sync,
  input  logic                    fill_low,
  input  logic                    fill_high,
  input  logic                    toggle_new,
  input  logic                    parked_low,
  input  logic                    parked_old,
  input  logic                    drop,
  input  logic                    advance,
  input  logic                    retard,
  input  logic [3:0]              best_lag,
  output lane_pkg::read_state_t   state,
  output logic                    track,
  output lane_pkg::window_mode_t  mode,
  output logic [5:0]              found_move,
  output logic                    prefetch,
  output logic                    prefetch_side,
  output logic [5:0]              prefetch_offset,
  output logic                    park,
  output logic                    record,
  output logic                    checked,
  output lane_pkg::index_flags_t  flags,
  output logic                    zero,
  output logic                    update,
  output logic                    search_done,
  output logic [5:0]              move,
  output logic                    overflow,
  output logic                    underflow
);

  import lane_pkg::*;

  localparam int CENTRE = NUM_LAGS / 2;

  logic [1:0] epoch_sync_q;
  read_state_t state_q;
  logic [2:0] wait_q;
  logic parked_q;
  logic ready_q;
  logic dumping_q;
  logic [7:0] count_q;
  logic pending_q;
  logic [4:0] countdown_q;
  logic [5:0] move_q;

  read_state_t state_next;
  logic [2:0] wait_next;
  logic parked_next;
  logic ready_next;
  logic dumping_next;
  logic [7:0] count_next;
  logic pending_next;
  logic [4:0] countdown_next;
  logic [5:0] move_next;

  logic epoch;
  logic resync;
  logic active;
  logic fill_failed;
  logic restart;
  logic start;
  logic in_dump;
  logic accumulate;
  logic [7:0] count;

  assign epoch = epoch_sync_q == 2'b01;
  assign resync = epoch_sync_q == 2'b11;
  assign active = (state_q == READ_SEARCH) || (state_q == READ_TRACK);
  assign fill_failed = !window_reopened && active && (fill_low || fill_high);
  assign restart = window_reopened || resync || fill_failed;
  assign found_move = 6'(CENTRE) - {2'b00, best_lag};

  always_comb begin
    state_next = state_q;
    wait_next = wait_q;
    parked_next = parked_q;
    ready_next = ready_q;
    dumping_next = dumping_q;
    pending_next = pending_q;
    countdown_next = countdown_q;
    move_next = move_q;
    mode = MODE_HOLD;
    prefetch = 1'b0;
    prefetch_side = 1'b0;
    prefetch_offset = '0;
    park = 1'b0;
    record = 1'b0;
    zero = 1'b0;
    update = 1'b0;
    search_done = 1'b0;
    start = 1'b0;

    // Seven cycles cover the window copy into lane_clk, the write of a held
    // sample at the first gated lane edge and the marker synchronizer, each
    // one cycle late at worst, so an old marker is recorded, not parked on.
    if (restart) begin
      state_next = READ_ACQUIRE;
      wait_next = 3'd7;
      parked_next = 1'b0;
      ready_next = 1'b0;
      dumping_next = 1'b0;
      pending_next = 1'b0;
      move_next = '0;
    end else begin
      unique case (state_q)
        READ_ACQUIRE: begin
          if (wait_q != 3'd0) begin
            // let the synchronizers settle, then take the toggle as it stands
            wait_next = wait_q - 3'd1;
            record = wait_q == 3'd1;
          end else if (parked_q && ready_q && epoch && !parked_low && !parked_old) begin
            state_next = READ_SEARCH;
            mode = MODE_PARK_HIGH;
            zero = 1'b1;
            start = 1'b1;
            dumping_next = 1'b1;
            parked_next = 1'b0;
            ready_next = 1'b0;
          end else if (toggle_new) begin
            park = 1'b1;
            parked_next = 1'b1;
            ready_next = 1'b0;
          end else if (parked_q && (epoch || parked_old)) begin
            parked_next = 1'b0;
            ready_next = 1'b0;
          end else if (parked_q) begin
            mode = MODE_PARK_LOW;
            ready_next = 1'b1;
          end
        end
        READ_SEARCH: begin
          mode = MODE_STEP;
          if (pending_q) begin
            countdown_next = countdown_q - 5'd1;
            // fetch x[m'-1] and x[m'] in the two indices before the move
            if (countdown_q == 5'd2) begin
              prefetch = 1'b1;
              prefetch_side = found_move[0];
              prefetch_offset = 6'd1 + found_move + {5'd0, found_move[0]};
            end
            if (countdown_q == 5'd1) begin
              prefetch = 1'b1;
              prefetch_side = ~found_move[0];
              prefetch_offset = 6'd1 + found_move - {5'd0, found_move[0]};
            end
            if (countdown_q == 5'd0) begin
              state_next = READ_TRACK;
              mode = MODE_JUMP;
              zero = 1'b1;
              start = 1'b1;
              pending_next = 1'b0;
              move_next = found_move;
              search_done = 1'b1;
            end
          end
        end
        READ_TRACK: begin
          if (advance) begin
            mode = MODE_ADVANCE;
          end else if (retard) begin
            mode = MODE_HOLD;
          end else begin
            mode = MODE_STEP;
          end
          if (pending_q) begin
            countdown_next = countdown_q - 5'd1;
            if (countdown_q == 5'd0) begin
              update = 1'b1;
              pending_next = 1'b0;
            end
          end
        end
        default: begin
          state_next = READ_ACQUIRE;
        end
      endcase
    end

    // dump of 256 accumulated samples, update 32 indices after its last one
    in_dump = (state_next == READ_TRACK) || ((state_next == READ_SEARCH) && (dumping_q || start));
    count = start ? 8'd0 : count_q;
    accumulate = in_dump && !drop;
    count_next = count + {7'd0, accumulate};
    if (accumulate && (count == 8'd255)) begin
      pending_next = 1'b1;
      countdown_next = 5'd31;
      dumping_next = 1'b0;
    end
  end

  assign track = state_next == READ_TRACK;
  assign checked = (state_next == READ_SEARCH) || (state_next == READ_TRACK);

  always_comb begin
    flags = '0;
    flags.present = 1'b1;
    flags.epoch = epoch;
    flags.valid = checked && !drop;
    flags.accumulate = accumulate;
    flags.first = accumulate && (count == 8'd0);
    flags.last = accumulate && (count == 8'd255);
  end

  assign overflow = fill_failed && fill_high;
  assign underflow = fill_failed && fill_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_sync_q <= '0;
      state_q <= READ_ACQUIRE;
      wait_q <= 3'd7;
      parked_q <= 1'b0;
      ready_q <= 1'b0;
      dumping_q <= 1'b0;
      count_q <= '0;
      pending_q <= 1'b0;
      countdown_q <= '0;
      move_q <= '0;
    end else begin
      epoch_sync_q <= epoch_sync;
      state_q <= state_next;
      wait_q <= wait_next;
      parked_q <= parked_next;
      ready_q <= ready_next;
      dumping_q <= dumping_next;
      count_q <= count_next;
      pending_q <= pending_next;
      countdown_q <= countdown_next;
      move_q <= move_next;
    end
  end

  assign state = state_q;
  assign move = move_q;

endmodule
