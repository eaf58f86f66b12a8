module mdr_residual (
  input  logic        clk,
  input  logic        rst,
  input  logic        advance_next,
  input  logic        scan_en,
  input  logic [18:0] weight_sum,
  input  logic [30:0] product_sum,
  input  logic [42:0] square_sum,
  input  logic [15:0] mean,
  input  logic [20:0] inverse,
  input  logic [1:0]  inverse_shift,
  output logic [23:0] variance
);

  localparam int STAGES = 6;
  localparam int TREE_ROWS = 12;
  localparam int TREE_WIDTH = 53;

  // advance copy and stage clocks
  logic             advance;
  logic [STAGES:1]  stage_clk;

  always_ff @(posedge clk) begin
    if (rst)
      advance <= 1'b0;
    else
      advance <= advance_next;
  end

  for (genvar i = 1; i <= STAGES; i++) begin : g_gate
    mdr_clock_gate gate (
      .clk         (clk),
      .enable      (advance | rst),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[i])
    );
  end

  // three-to-two reduction of the rows to a sum word and a carry word
  function automatic logic [1:0][TREE_WIDTH-1:0] carry_save(logic [TREE_ROWS-1:0][TREE_WIDTH-1:0] rows, int count);
    logic [TREE_ROWS-1:0][TREE_WIDTH-1:0] level;
    int groups;

    level = rows;
    while (count > 2) begin
      groups = count / 3;
      for (int g = 0; g < groups; g++) begin
        logic [TREE_WIDTH-1:0] first;
        logic [TREE_WIDTH-1:0] second;
        logic [TREE_WIDTH-1:0] third;

        first = level[3*g];
        second = level[3*g+1];
        third = level[3*g+2];
        level[2*g] = first ^ second ^ third;
        level[2*g+1] = ((first & second) | (first & third) | (second & third)) << 1;
      end
      for (int k = 0; k < count % 3; k++)
        level[2*groups+k] = level[3*groups+k];
      count = 2 * groups + count % 3;
    end
    return level[1:0];
  endfunction

  // radix-4 booth digit of a three-bit window of the multiplier, as {negative, double, single}
  function automatic logic [2:0] booth_digit(logic [2:0] window);
    case (window)
      3'b001, 3'b010: return 3'b001;
      3'b011:         return 3'b010;
      3'b100:         return 3'b110;
      3'b101, 3'b110: return 3'b101;
      default:        return 3'b000;
    endcase
  endfunction

  // a negative multiple is only complemented here, and its one is added in the correction row
  function automatic logic [TREE_WIDTH-1:0] booth_multiple(logic [2:0] digit, logic [TREE_WIDTH-1:0] multiplicand);
    logic [TREE_WIDTH-1:0] multiple;

    multiple = ({TREE_WIDTH{digit[0]}} & multiplicand) | ({TREE_WIDTH{digit[1]}} & (multiplicand << 1));
    return digit[2] ? ~multiple : multiple;
  endfunction

  // residual sum
  // sum W*(16x - M)^2 is formed as 256*sum W*x^2 + M*(M*sum W - 32*sum W*x), so the weights never
  // wait for the mean. the sum is below 2^51, so its low bits are exact although the terms are not.

  // linear term tree, M*S - 32*P
  logic [18:0]                          mean_padded;
  logic [2:0]                           mean_digits [9];
  logic [TREE_ROWS-1:0][TREE_WIDTH-1:0] linear_rows;
  logic [1:0][TREE_WIDTH-1:0]           linear_words;
  logic [1:0][37:0]                     linear_words_1;
  logic [2:0]                           mean_digits_1 [9];
  logic [42:0]                          square_1;
  logic [20:0]                          inverse_1;
  logic [1:0]                           shift_1;

  assign mean_padded = {2'b0, mean, 1'b0};

  for (genvar k = 0; k < 9; k++) begin : g_mean_digit
    assign mean_digits[k] = booth_digit(mean_padded[2*k +: 3]);
  end

  always_comb begin
    linear_rows = '0;
    for (int k = 0; k < 9; k++) begin
      linear_rows[k] = booth_multiple(mean_digits[k], TREE_WIDTH'(weight_sum)) << (2 * k);
      linear_rows[10][2*k] = mean_digits[k][2];
    end
    linear_rows[9] = ~TREE_WIDTH'(product_sum) << 5;
    linear_rows[10][5] = 1'b1;
  end

  assign linear_words = carry_save(linear_rows, 11);

  always_ff @(posedge stage_clk[1]) begin
    linear_words_1 <= {linear_words[1][37:0], linear_words[0][37:0]};
    mean_digits_1 <= mean_digits;
    square_1 <= square_sum;
    inverse_1 <= inverse;
    shift_1 <= inverse_shift;
  end

  // linear term adder
  logic [37:0] linear_2;
  logic [2:0]  mean_digits_2 [9];
  logic [42:0] square_2;
  logic [20:0] inverse_2;
  logic [1:0]  shift_2;

  always_ff @(posedge stage_clk[2]) begin
    linear_2 <= linear_words_1[0] + linear_words_1[1];
    mean_digits_2 <= mean_digits_1;
    square_2 <= square_1;
    inverse_2 <= inverse_1;
    shift_2 <= shift_1;
  end

  // residual sum tree
  // the sign-extended linear term keeps each row exact modulo 2^53, and half a unit of the
  // rounded sum rides in the correction row
  logic [TREE_ROWS-1:0][TREE_WIDTH-1:0] total_rows;
  logic [1:0][TREE_WIDTH-1:0]           total_words;
  logic [1:0][51:0]                     total_words_3;
  logic [20:0]                          inverse_3;
  logic [1:0]                           shift_3;

  always_comb begin
    total_rows = '0;
    for (int k = 0; k < 9; k++) begin
      total_rows[k] = booth_multiple(mean_digits_2[k], TREE_WIDTH'(signed'(linear_2))) << (2 * k);
      total_rows[10][2*k] = mean_digits_2[k][2];
    end
    total_rows[9] = TREE_WIDTH'({square_2, 8'd0});
    total_rows[10][19] = 1'b1;
  end

  assign total_words = carry_save(total_rows, 11);

  always_ff @(posedge stage_clk[3]) begin
    total_words_3 <= {total_words[1][51:0], total_words[0][51:0]};
    inverse_3 <= inverse_2;
    shift_3 <= shift_2;
  end

  // residual adder and tie
  // a sum whose dropped bits are all zero was an exact tie, and round to even clears its last bit
  logic [51:0] total;
  logic        total_tie;
  logic [22:0] inverse_padded;
  logic [31:0] total_4;
  logic [2:0]  inverse_digits_4 [11];
  logic [1:0]  shift_4;

  assign total = total_words_3[0] + total_words_3[1];
  assign total_tie = total[19:0] == '0;
  assign inverse_padded = {1'b0, inverse_3, 1'b0};

  always_ff @(posedge stage_clk[4]) begin
    total_4 <= {total[51:21], total[20] & !total_tie};
    for (int k = 0; k < 11; k++)
      inverse_digits_4[k] <= booth_digit(inverse_padded[2*k +: 3]);
    shift_4 <= shift_3;
  end

  // scaling tree
  logic [TREE_ROWS-1:0][TREE_WIDTH-1:0] scaled_rows;
  logic [1:0][TREE_WIDTH-1:0]           scaled_words_5;
  logic [1:0]                           shift_5;

  always_comb begin
    scaled_rows = '0;
    for (int k = 0; k < 11; k++) begin
      scaled_rows[k] = booth_multiple(inverse_digits_4[k], TREE_WIDTH'(total_4)) << (2 * k);
      scaled_rows[11][2*k] = inverse_digits_4[k][2];
    end
    scaled_rows[11][19 + shift_4] = 1'b1;
  end

  always_ff @(posedge stage_clk[5]) begin
    scaled_words_5 <= carry_save(scaled_rows, 12);
    shift_5 <= shift_4;
  end

  // variance adder, tie and saturation
  logic [TREE_WIDTH-1:0] scaled;
  logic [32:0]           variance_kept;
  logic                  variance_tie;
  logic [23:0]           variance_6;

  assign scaled = scaled_words_5[0] + scaled_words_5[1];

  always_comb begin
    case (shift_5)
      2'd0: begin
        variance_kept = scaled[52:20];
        variance_tie = scaled[19:0] == '0;
      end
      2'd1: begin
        variance_kept = {1'b0, scaled[52:21]};
        variance_tie = scaled[20:0] == '0;
      end
      default: begin
        variance_kept = {2'b0, scaled[52:22]};
        variance_tie = scaled[21:0] == '0;
      end
    endcase
  end

  always_ff @(posedge stage_clk[6]) begin
    if (|variance_kept[32:24])
      variance_6 <= '1;
    else
      variance_6 <= {variance_kept[23:1], variance_kept[0] & !variance_tie};
  end

  assign variance = variance_6;

endmodule
