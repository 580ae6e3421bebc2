module lane_horner_step #(
  parameter int COPIES = 2
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [1:0][17:0]         multiplicand,
  input  logic [15:0]              multiplier,
  input  logic [17:0]              addend,
  output logic [COPIES-1:0][17:0]  result
);

  import lane_pkg::*;

  logic [16:0] digits;
  logic [7:0] negative;
  logic [8:0][31:0] rows;

  assign digits = {multiplier, 1'b0};

  // radix-4 booth rows, copy 0 of the multiplicand feeds rows 0 to 3
  for (genvar i = 0; i < 8; i++) begin : g_row
    logic one;
    logic two;
    logic [17:0] operand;
    logic [18:0] magnitude;
    logic [18:0] selected;

    assign operand = multiplicand[i / 4];
    assign one = digits[2*i+1] ^ digits[2*i];
    assign two = (digits[2*i+2] & ~digits[2*i+1] & ~digits[2*i]) | (~digits[2*i+2] & digits[2*i+1] & digits[2*i]);
    assign negative[i] = digits[2*i+2] & ~(digits[2*i+1] & digits[2*i]);
    assign magnitude = ({19{one}} & {operand[17], operand}) | ({19{two}} & {operand, 1'b0});
    assign selected = magnitude ^ {19{negative[i]}};

    if (i == 0) begin : g_first
      assign rows[i] = {13'd0, ~selected[18], selected[17:0]};
    end else begin : g_next
      assign rows[i] = ({13'd0, ~selected[18], selected[17:0]} << (2 * i)) | ({31'd0, negative[i-1]} << (2 * i - 2));
    end
  end

  // addend with the rounding bit
  assign rows[8] = {addend, 1'b1, 13'd0};

  // carry-save tree
  logic [31:0] level1_sum [3];
  logic [31:0] level1_carry [3];
  logic [31:0] level2_sum [2];
  logic [31:0] level2_carry [2];
  logic [31:0] level3_sum;
  logic [31:0] level3_carry;
  logic [31:0] tree_sum;
  logic [31:0] tree_carry;

  for (genvar j = 0; j < 3; j++) begin : g_level1
    assign level1_sum[j] = carry_save_sum(rows[3*j], rows[3*j+1], rows[3*j+2]);
    assign level1_carry[j] = carry_save_carry(rows[3*j], rows[3*j+1], rows[3*j+2]);
  end

  assign level2_sum[0] = carry_save_sum(level1_sum[0], level1_carry[0], level1_sum[1]);
  assign level2_carry[0] = carry_save_carry(level1_sum[0], level1_carry[0], level1_sum[1]);
  assign level2_sum[1] = carry_save_sum(level1_carry[1], level1_sum[2], level1_carry[2]);
  assign level2_carry[1] = carry_save_carry(level1_carry[1], level1_sum[2], level1_carry[2]);

  assign level3_sum = carry_save_sum(level2_sum[0], level2_carry[0], level2_sum[1]);
  assign level3_carry = carry_save_carry(level2_sum[0], level2_carry[0], level2_sum[1]);

  assign tree_sum = carry_save_sum(level3_sum, level3_carry, level2_carry[1]);
  assign tree_carry = carry_save_carry(level3_sum, level3_carry, level2_carry[1]);

  // partial-product stage
  logic [31:0] sum_q;
  logic [31:0] carry_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_q <= '0;
      carry_q <= '0;
    end else begin
      sum_q <= tree_sum;
      carry_q <= tree_carry;
    end
  end

  // final-add stage
  // the low half only carries into the result
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] total;
  /* verilator lint_on UNUSEDSIGNAL */

  assign total = sum_q + carry_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
    end else begin
      for (int k = 0; k < COPIES; k++) begin
        result[k] <= total[31:14];
      end
    end
  end

endmodule
