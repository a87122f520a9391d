// Output requantizer

module requantizer #(
  parameter int TAG_BITS = 8
) (
  input  logic                clk,
  input  logic                rst,

  input  logic [5:0]          shift,
  input  logic [49:0]         round_up,
  input  logic [49:0]         round_down,
  input  logic                clear,

  input  logic                in_valid,
  input  logic [31:0]         in_sum,
  input  logic [31:0]         in_bias,
  input  logic [15:0]         in_scale,
  input  logic [TAG_BITS-1:0] in_tag,

  output logic                out_valid,
  output logic [7:0]          out_data,
  output logic [TAG_BITS-1:0] out_tag
);

  localparam int STAGES = 8;

  // Valids and tags alongside the data
  logic [STAGES-1:0]               valid;
  logic [STAGES-1:0][TAG_BITS-1:0] tag;

  always_ff @(posedge clk) begin
    if (rst)
      valid <= '0;
    else
      valid <= {valid[STAGES-2:0], in_valid};
  end

  always_ff @(posedge clk) begin
    tag <= {tag[STAGES-2:0], in_tag};
  end

  // Add the bias, low 24 bits
  logic [24:0] low_sum;
  logic [7:0]  sum_high;
  logic [7:0]  bias_high;
  logic [15:0] scale_1;

  always_ff @(posedge clk) begin
    low_sum   <= {1'b0, in_sum[23:0]} + {1'b0, in_bias[23:0]};
    sum_high  <= in_sum[31:24];
    bias_high <= in_bias[31:24];
    scale_1   <= in_scale;
  end

  // Add the bias, high bits with the carry, giving the exact 33-bit sum
  logic [32:0] value;
  logic [15:0] scale_2;

  always_ff @(posedge clk) begin
    value[23:0]  <= low_sum[23:0];
    value[32:24] <= {sum_high[7], sum_high} + {bias_high[7], bias_high} + {8'd0, low_sum[24]};
    scale_2      <= scale_1;
  end

  // Form the partial products, bytes of the sum by bytes of the scale
  logic [2:0][1:0][15:0] low_product;
  logic [1:0][16:0]      high_product;
  logic                  negative;

  always_ff @(posedge clk) begin
    for (int part = 0; part < 3; part++) begin
      for (int half = 0; half < 2; half++)
        low_product[part][half] <= value[8 * part +: 8] * scale_2[8 * half +: 8];
    end
    for (int half = 0; half < 2; half++)
      high_product[half] <= 17'($signed(value[32:24]) * $signed({1'b0, scale_2[8 * half +: 8]}));
    negative <= value[32];
  end

  // Reduce the products and the rounding term to two rows
  logic [49:0] row_sum;
  logic [49:0] row_carry;

  always_ff @(posedge clk) begin
    logic [49:0] row_1;
    logic [49:0] row_2;
    logic [49:0] row_3;
    logic [49:0] row_4;
    logic [49:0] row_5;
    logic [49:0] sum_a;
    logic [49:0] carry_a;
    logic [49:0] sum_b;
    logic [49:0] carry_b;
    row_1     = {high_product[1][16], high_product[1], low_product[1][1], low_product[0][0]};
    row_2     = {10'd0, low_product[2][1], low_product[0][1], 8'd0};
    row_3     = {{9{high_product[0][16]}}, high_product[0], low_product[1][0], 8'd0};
    row_4     = {18'd0, low_product[2][0], 16'd0};
    row_5     = negative ? round_down : round_up;
    sum_a     = row_1 ^ row_2 ^ row_3;
    carry_a   = ((row_1 & row_2) | (row_1 & row_3) | (row_2 & row_3)) << 1;
    sum_b     = sum_a ^ carry_a ^ row_4;
    carry_b   = ((sum_a & carry_a) | (sum_a & row_4) | (carry_a & row_4)) << 1;
    row_sum   <= sum_b ^ carry_b ^ row_5;
    row_carry <= ((sum_b & carry_b) | (sum_b & row_5) | (carry_b & row_5)) << 1;
  end

  // Add the two rows, low half
  logic [25:0] low_total;
  logic [24:0] sum_upper;
  logic [24:0] carry_upper;

  always_ff @(posedge clk) begin
    low_total   <= {1'b0, row_sum[24:0]} + {1'b0, row_carry[24:0]};
    sum_upper   <= row_sum[49:25];
    carry_upper <= row_carry[49:25];
  end

  // Add the two rows, high half
  logic [49:0] total;

  always_ff @(posedge clk) begin
    total[24:0]  <= low_total[24:0];
    total[49:25] <= sum_upper + carry_upper + {24'd0, low_total[25]};
  end

  // Shift right, giving zero for shifts of 49 or more, which always round to zero
  logic [49:0] shifted;

  always_ff @(posedge clk) begin
    if (clear)
      shifted <= '0;
    else
      shifted <= $signed(total) >>> shift;
  end

  // Saturate to INT8
  always_ff @(posedge clk) begin
    if (!shifted[49] && (shifted[48:7] != '0))
      out_data <= 8'd127;
    else if (shifted[49] && (shifted[48:7] != '1))
      out_data <= 8'd128;
    else
      out_data <= shifted[7:0];
  end

  assign out_valid = valid[STAGES-1];
  assign out_tag   = tag[STAGES-1];

endmodule
