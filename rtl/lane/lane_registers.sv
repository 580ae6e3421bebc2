module lane_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [3:0]  reg_addr,
  // only the LOOP fields are writable
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]  state,
  input  logic [5:0]  move,
  input  logic [9:0]  fill,
  input  logic [15:0] delay_frac,
  input  logic [23:0] freq,
  input  logic [3:0]  peak_lag,
  input  logic [20:0] peak_magnitude,
  input  logic        overflow,
  input  logic        underflow,
  output logic [31:0] reg_rdata,
  output logic [3:0]  kp,
  output logic [4:0]  ki
);

  localparam logic [3:0] WORD_LOOP = 4'd0;
  localparam logic [3:0] WORD_STATE = 4'd1;
  localparam logic [3:0] WORD_MU = 4'd2;
  localparam logic [3:0] WORD_OVERFLOWS = 4'd3;
  localparam logic [3:0] WORD_UNDERFLOWS = 4'd4;
  localparam logic [3:0] WORD_PEAK = 4'd5;
  localparam logic [3:0] WORD_FREQ = 4'd6;

  // east inputs, only the LOOP fields of the write data are kept
  logic valid_q;
  logic write_q;
  logic [3:0] address_q;
  logic [3:0] kp_data_q;
  logic [4:0] ki_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      write_q <= 1'b0;
      address_q <= '0;
      kp_data_q <= '0;
      ki_data_q <= '0;
    end else begin
      valid_q <= reg_valid;
      write_q <= reg_write;
      address_q <= reg_addr;
      kp_data_q <= reg_wdata[3:0];
      ki_data_q <= reg_wdata[12:8];
    end
  end

  logic write;
  logic read;

  assign write = valid_q && write_q;
  assign read = valid_q && !write_q;

  // LOOP
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kp <= 4'd4;
      ki <= 5'd14;
    end else if (write && (address_q == WORD_LOOP)) begin
      kp <= kp_data_q;
      ki <= ki_data_q;
    end
  end

  // event counters, an event in the cycle of a clearing write is counted
  logic [15:0] overflows_q;
  logic [15:0] underflows_q;
  logic [15:0] overflows_base;
  logic [15:0] underflows_base;

  assign overflows_base = (write && (address_q == WORD_OVERFLOWS)) ? 16'd0 : overflows_q;
  assign underflows_base = (write && (address_q == WORD_UNDERFLOWS)) ? 16'd0 : underflows_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflows_q <= '0;
      underflows_q <= '0;
    end else begin
      overflows_q <= overflows_base + {15'd0, overflow};
      underflows_q <= underflows_base + {15'd0, underflow};
    end
  end

  // read data
  logic [31:0] read_data;

  always_comb begin
    unique case (address_q)
      WORD_LOOP:       read_data = {19'd0, ki, 4'd0, kp};
      WORD_STATE:      read_data = {6'd0, fill, 2'd0, move, 6'd0, state};
      WORD_MU:         read_data = {16'd0, delay_frac};
      WORD_OVERFLOWS:  read_data = {16'd0, overflows_q};
      WORD_UNDERFLOWS: read_data = {16'd0, underflows_q};
      WORD_PEAK:       read_data = {3'd0, peak_magnitude, 4'd0, peak_lag};
      WORD_FREQ:       read_data = {8'd0, freq};
      default:         read_data = 32'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (read) begin
      reg_rdata <= read_data;
    end
  end

endmodule
