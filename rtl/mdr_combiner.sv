module mdr_combiner (
  input  logic        clk,
  input  logic        rst,
  input  logic        advance_next,
  input  logic        scan_en,
  input  logic [43:0] significand,
  input  logic [23:0] exponent,
  input  logic [3:0]  exponent_carry,
  input  logic [47:0] sample,
  output logic [18:0] weight_sum,
  output logic [30:0] product_sum,
  output logic [42:0] square_sum,
  output logic [15:0] mean,
  output logic [20:0] inverse,
  output logic [1:0]  inverse_shift
);

  localparam int STAGES = 12;
  localparam int RECIP_LAST = 10;
  localparam int TREE_ROWS = 12;
  localparam int TREE_WIDTH = 52;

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

  // common exponent
  // every pairwise difference is formed at once and the minimum picks its column, which is
  // shorter than a compare tree followed by a subtraction. the late carries only select
  // between a difference and its neighbours.
  logic [5:0]  exponent_die [4];
  logic [6:0]  difference [4][4];
  logic [3:0]  is_minimum;
  logic [10:0] significand_1 [4];
  logic [5:0]  shift_1 [4];

  for (genvar d = 0; d < 4; d++) begin : g_exponent
    assign exponent_die[d] = exponent[d*6 +: 6];

    for (genvar j = 0; j < 4; j++) begin : g_difference
      logic [6:0] same;
      logic [6:0] above;
      logic [6:0] below;

      assign same = {1'b0, exponent_die[d]} - {1'b0, exponent_die[j]};
      assign above = {1'b0, exponent_die[d]} - {1'b0, exponent_die[j]} + 7'd1;
      assign below = {1'b0, exponent_die[d]} - {1'b0, exponent_die[j]} - 7'd1;

      always_comb begin
        case ({exponent_carry[d], exponent_carry[j]})
          2'b01:   difference[d][j] = above;
          2'b10:   difference[d][j] = below;
          default: difference[d][j] = same;
        endcase
      end
    end
  end

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      is_minimum[m] = 1'b1;
      for (int j = 0; j < 4; j++) begin
        if (j < m && !difference[m][j][6])
          is_minimum[m] = 1'b0;
        if (j > m && difference[j][m][6])
          is_minimum[m] = 1'b0;
      end
    end
  end

  always_ff @(posedge stage_clk[1]) begin
    for (int d = 0; d < 4; d++) begin
      significand_1[d] <= significand[d*11 +: 11];
      shift_1[d] <= ({6{is_minimum[0]}} & difference[d][0][5:0]) | ({6{is_minimum[1]}} & difference[d][1][5:0])
                  | ({6{is_minimum[2]}} & difference[d][2][5:0]) | ({6{is_minimum[3]}} & difference[d][3][5:0]);
    end
  end

  // weights on the common exponent
  // the significand enters at bit 24 so that every shift up to 29 keeps its round and sticky bits.
  // the weight sum and the products take separate copies of each weight.
  logic [34:0] scaled [4];
  logic [16:0] weight_2 [4];
  logic [16:0] weight_copy_2 [4];

  for (genvar d = 0; d < 4; d++) begin : g_scale
    logic [16:0] kept;
    logic        round_up;

    assign scaled[d] = {significand_1[d], 24'd0} >> shift_1[d];
    assign kept = scaled[d][34:18];
    assign round_up = scaled[d][17] & ((|scaled[d][16:0]) | kept[0]);

    always_ff @(posedge stage_clk[2]) begin
      weight_2[d] <= kept + 17'(round_up);
      weight_copy_2[d] <= kept + 17'(round_up);
    end
  end

  // weight sum and weighted sample trees
  // the normalizing reciprocal looks up its seed straight from the sum, in this same stage
  logic [18:0]                          weight_total;
  logic [1:0]                           sum_shift;
  logic [18:0]                          sum_normalized;
  logic [TREE_ROWS-1:0][TREE_WIDTH-1:0] product_rows [4];
  logic [1:0][TREE_WIDTH-1:0]           product_words [4];
  logic [18:0]                          weight_sum_3;
  logic [1:0]                           sum_shift_3;
  logic [1:0][28:0]                     product_words_3 [4];
  logic [11:0]                          sample_3 [4];

  assign weight_total = 19'(weight_2[0]) + 19'(weight_2[1]) + 19'(weight_2[2]) + 19'(weight_2[3]);
  assign sum_shift = weight_total[18] ? 2'd2 : (weight_total[17] ? 2'd1 : 2'd0);
  assign sum_normalized = weight_total << (2'd2 - sum_shift);

  for (genvar d = 0; d < 4; d++) begin : g_product
    always_comb begin
      product_rows[d] = '0;
      for (int i = 0; i < 12; i++) begin
        if (sample[d*12+i])
          product_rows[d][i] = TREE_WIDTH'(weight_copy_2[d]) << i;
      end
    end

    assign product_words[d] = carry_save(product_rows[d], 12);
  end

  always_ff @(posedge stage_clk[3]) begin
    weight_sum_3 <= weight_total;
    sum_shift_3 <= sum_shift;
    for (int d = 0; d < 4; d++) begin
      product_words_3[d] <= {product_words[d][1][28:0], product_words[d][0][28:0]};
      sample_3[d] <= sample[d*12 +: 12];
    end
  end

  // weighted samples
  logic [28:0] product_4 [4];
  logic [11:0] sample_4 [4];

  always_ff @(posedge stage_clk[4]) begin
    for (int d = 0; d < 4; d++) begin
      product_4[d] <= product_words_3[d][0] + product_words_3[d][1];
      sample_4[d] <= sample_3[d];
    end
  end

  // weighted sample sum and weighted square trees
  logic [TREE_ROWS-1:0][TREE_WIDTH-1:0] square_rows [4];
  logic [1:0][TREE_WIDTH-1:0]           square_words [4];
  logic [30:0]                          product_sum_5;
  logic [1:0][40:0]                     square_words_5 [4];

  for (genvar d = 0; d < 4; d++) begin : g_square
    always_comb begin
      square_rows[d] = '0;
      for (int i = 0; i < 12; i++) begin
        if (sample_4[d][i])
          square_rows[d][i] = TREE_WIDTH'(product_4[d]) << i;
      end
    end

    assign square_words[d] = carry_save(square_rows[d], 12);
  end

  always_ff @(posedge stage_clk[5]) begin
    product_sum_5 <= 31'(product_4[0]) + 31'(product_4[1]) + 31'(product_4[2]) + 31'(product_4[3]);
    for (int d = 0; d < 4; d++)
      square_words_5[d] <= {square_words[d][1][40:0], square_words[d][0][40:0]};
  end

  // weighted squares
  logic [40:0] square_6 [4];

  always_ff @(posedge stage_clk[6]) begin
    for (int d = 0; d < 4; d++)
      square_6[d] <= square_words_5[d][0] + square_words_5[d][1];
  end

  // weighted square sum
  logic [42:0] square_sum_7;

  always_ff @(posedge stage_clk[7]) begin
    square_sum_7 <= 43'(square_6[0]) + 43'(square_6[1]) + 43'(square_6[2]) + 43'(square_6[3]);
  end

  // normalizing reciprocal
  logic [20:0] reciprocal;

  mdr_recip #(
    .IN_BITS  (19),
    .OUT_BITS (20)
  ) recip (
    .clk          (clk),
    .rst          (rst),
    .advance_next (advance_next),
    .scan_en      (scan_en),
    .operand      (sum_normalized),
    .result       (reciprocal)
  );

  // sums beside the reciprocal
  logic [18:0] weight_sum_line [3:STAGES];
  logic [1:0]  sum_shift_line [3:STAGES];
  logic [30:0] product_sum_line [5:STAGES];
  logic [42:0] square_sum_line [7:STAGES];
  logic [20:0] reciprocal_line [RECIP_LAST:STAGES];

  assign weight_sum_line[3] = weight_sum_3;
  assign sum_shift_line[3] = sum_shift_3;
  assign product_sum_line[5] = product_sum_5;
  assign square_sum_line[7] = square_sum_7;
  assign reciprocal_line[RECIP_LAST] = reciprocal;

  for (genvar i = 4; i <= STAGES; i++) begin : g_line
    logic [18:0] weight;
    logic [1:0]  shift;

    always_ff @(posedge stage_clk[i]) begin
      weight <= weight_sum_line[i-1];
      shift <= sum_shift_line[i-1];
    end

    assign weight_sum_line[i] = weight;
    assign sum_shift_line[i] = shift;

    if (i > 5) begin : g_product
      logic [30:0] product;

      always_ff @(posedge stage_clk[i]) begin
        product <= product_sum_line[i-1];
      end

      assign product_sum_line[i] = product;
    end

    if (i > 7) begin : g_square
      logic [42:0] square;

      always_ff @(posedge stage_clk[i]) begin
        square <= square_sum_line[i-1];
      end

      assign square_sum_line[i] = square;
    end

    if (i > RECIP_LAST) begin : g_reciprocal
      logic [20:0] held;

      always_ff @(posedge stage_clk[i]) begin
        held <= reciprocal_line[i-1];
      end

      assign reciprocal_line[i] = held;
    end
  end

  // mean product tree
  // half a unit of the mean rides in the correction row, so the mean needs no increment after the adder
  logic [22:0]                          reciprocal_padded;
  logic [TREE_ROWS-1:0][TREE_WIDTH-1:0] mean_rows;
  logic [1:0][TREE_WIDTH-1:0]           mean_words_11;

  assign reciprocal_padded = {1'b0, reciprocal, 1'b0};

  always_comb begin
    mean_rows = '0;
    for (int k = 0; k < 11; k++) begin
      logic [2:0] digit;

      digit = booth_digit(reciprocal_padded[2*k +: 3]);
      mean_rows[k] = booth_multiple(digit, TREE_WIDTH'(product_sum_line[RECIP_LAST])) << (2 * k);
      mean_rows[11][2*k] = digit[2];
    end
    mean_rows[11][31 + sum_shift_line[RECIP_LAST]] = 1'b1;
  end

  always_ff @(posedge stage_clk[11]) begin
    mean_words_11 <= carry_save(mean_rows, 12);
  end

  // mean adder and tie
  // a sum whose dropped bits are all zero was an exact tie, and round to even clears its last bit
  logic [TREE_WIDTH-1:0] mean_total;
  logic [15:0]           mean_kept;
  logic                  mean_tie;
  logic [15:0]           mean_12;

  assign mean_total = mean_words_11[0] + mean_words_11[1];

  always_comb begin
    case (sum_shift_line[11])
      2'd0: begin
        mean_kept = mean_total[47:32];
        mean_tie = mean_total[31:0] == '0;
      end
      2'd1: begin
        mean_kept = mean_total[48:33];
        mean_tie = mean_total[32:0] == '0;
      end
      default: begin
        mean_kept = mean_total[49:34];
        mean_tie = mean_total[33:0] == '0;
      end
    endcase
  end

  always_ff @(posedge stage_clk[12]) begin
    mean_12 <= {mean_kept[15:1], mean_kept[0] & !mean_tie};
  end

  assign weight_sum = weight_sum_line[STAGES];
  assign product_sum = product_sum_line[STAGES];
  assign square_sum = square_sum_line[STAGES];
  assign mean = mean_12;
  assign inverse = reciprocal_line[STAGES];
  assign inverse_shift = sum_shift_line[STAGES];

endmodule
