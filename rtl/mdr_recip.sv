module mdr_recip #(
  parameter int IN_BITS = 16,
  parameter int OUT_BITS = 11
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                advance_next,
  input  logic                scan_en,
  input  logic [IN_BITS-1:0]  operand,
  output logic [OUT_BITS:0]   result
);

  // short results take the interpolated seed as the estimate, long ones add a newton-raphson step.
  // the table widths below are checked over every operand for 16/11 and 19/20 only.
  localparam bit NEWTON = OUT_BITS > 12;
  localparam int ESTIMATE_STAGE = NEWTON ? 6 : 2;
  localparam int STAGES = ESTIMATE_STAGE + 2;
  localparam int INDEX_BITS = 6;
  localparam int ESTIMATE_BITS = OUT_BITS + 2;

  // seed tables, chord of 1/f over each segment
  localparam int BASE_BITS = NEWTON ? 2 * INDEX_BITS + 4 : 18;
  localparam int SLOPE_BITS = INDEX_BITS + 4;
  localparam int OFFSET_BITS = NEWTON ? INDEX_BITS + 4 : IN_BITS - 1 - INDEX_BITS;
  localparam int SLOPE_SHIFT = NEWTON ? INDEX_BITS + 5 : 8;
  localparam int SEED_SHIFT = NEWTON ? SLOPE_SHIFT : SLOPE_SHIFT + 5;
  localparam int SEED_BITS = NEWTON ? BASE_BITS : ESTIMATE_BITS;

  // product trees, wide enough for the newton-raphson update or the remainder test
  localparam int TREE_ROWS = 14;
  localparam int TREE_WIDTH = NEWTON ? SEED_BITS + OUT_BITS + 6 : IN_BITS + 1;

  // the direct estimate is biased low by 19/32 of a unit, so it is the floor of the quotient or one less
  function automatic int seed_base(int segment);
    int low_end;
    low_end = (1 << INDEX_BITS) + segment;
    if (NEWTON)
      return ((1 << (3 * INDEX_BITS + 4)) / low_end + 1) / 2;
    return (1 << (OUT_BITS + 12)) / low_end - 19;
  endfunction

  function automatic int seed_slope(int segment);
    int low_end;
    low_end = (1 << INDEX_BITS) + segment;
    if (NEWTON)
      return ((1 << (SLOPE_BITS + 2 * INDEX_BITS + 1)) / (low_end * (low_end + 1)) + 1) / 2;
    return ((1 << 22) + low_end * (low_end + 1) / 2) / (low_end * (low_end + 1));
  endfunction

  logic [BASE_BITS-1:0]  base_table [1 << INDEX_BITS];
  logic [SLOPE_BITS-1:0] slope_table [1 << INDEX_BITS];

  for (genvar i = 0; i < (1 << INDEX_BITS); i++) begin : g_seed
    assign base_table[i] = BASE_BITS'(seed_base(i));
    assign slope_table[i] = SLOPE_BITS'(seed_slope(i));
  end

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

  // seed lookup
  logic [INDEX_BITS-1:0]  index;
  logic [BASE_BITS-1:0]   base_1;
  logic [SLOPE_BITS-1:0]  slope_1;
  logic [OFFSET_BITS-1:0] offset_1;
  logic [IN_BITS-1:0]     operand_1;

  assign index = operand[IN_BITS-2 -: INDEX_BITS];

  always_ff @(posedge stage_clk[1]) begin
    base_1 <= base_table[index];
    slope_1 <= slope_table[index];
    offset_1 <= operand[IN_BITS-2-INDEX_BITS -: OFFSET_BITS];
    operand_1 <= operand;
  end

  // seed interpolation
  // the base enters the product's adder, so the drop is rounded up rather than down
  logic [BASE_BITS+SLOPE_SHIFT-1:0] interpolated;
  logic [SEED_BITS-1:0]             seed_2;
  logic [IN_BITS-1:0]               operand_2;

  assign interpolated = {base_1, SLOPE_SHIFT'(0)} - slope_1 * offset_1;

  always_ff @(posedge stage_clk[2]) begin
    seed_2 <= SEED_BITS'(interpolated >> SEED_SHIFT);
    operand_2 <= operand_1;
  end

  logic [ESTIMATE_BITS-1:0] estimate;
  logic [IN_BITS-1:0]       operand_estimate;

  if (NEWTON) begin : g_newton
    localparam int ERROR_BITS = IN_BITS + 3;
    localparam int STEP_BITS = OUT_BITS + 6 - 2 * INDEX_BITS;
    localparam int REFINED_BITS = OUT_BITS + 5;
    localparam int STEP_SHIFT = SEED_BITS;
    localparam int SEED_DIGITS = SEED_BITS / 2 + 1;
    localparam int STEP_DIGITS = STEP_BITS / 2;

    // newton-raphson error tree
    // only the low bits of operand * seed are kept, because the product is close to one
    logic [SEED_BITS+2:0]                 seed_padded;
    logic [TREE_ROWS-1:0][TREE_WIDTH-1:0] error_rows;
    logic [1:0][TREE_WIDTH-1:0]           error_words;
    logic [1:0][ERROR_BITS-1:0]           error_words_3;
    logic [SEED_BITS-1:0]                 seed_3;
    logic [IN_BITS-1:0]                   operand_3;

    assign seed_padded = {2'b0, seed_2, 1'b0};

    always_comb begin
      error_rows = '0;
      for (int k = 0; k < SEED_DIGITS; k++) begin
        logic [2:0] digit;

        digit = booth_digit(seed_padded[2*k +: 3]);
        error_rows[k] = booth_multiple(digit, TREE_WIDTH'(operand_2)) << (2 * k);
        error_rows[SEED_DIGITS][2*k] = digit[2];
      end
    end

    assign error_words = carry_save(error_rows, SEED_DIGITS + 1);

    always_ff @(posedge stage_clk[3]) begin
      error_words_3 <= {error_words[1][ERROR_BITS-1:0], error_words[0][ERROR_BITS-1:0]};
      seed_3 <= seed_2;
      operand_3 <= operand_2;
    end

    // newton-raphson error term
    // the complement stands in for the negation and makes the estimate err low, which the
    // remainder test absorbs
    logic [ERROR_BITS-1:0]       error;
    logic signed [STEP_BITS-1:0] step_4;
    logic [SEED_BITS-1:0]        seed_4;
    logic [IN_BITS-1:0]          operand_4;

    assign error = error_words_3[0] + error_words_3[1];

    always_ff @(posedge stage_clk[4]) begin
      step_4 <= ~error[ERROR_BITS-1 -: STEP_BITS];
      seed_4 <= seed_3;
      operand_4 <= operand_3;
    end

    // newton-raphson update tree, seed plus seed * step
    logic [STEP_BITS:0]                   step_padded;
    logic [TREE_ROWS-1:0][TREE_WIDTH-1:0] update_rows;
    logic [1:0][TREE_WIDTH-1:0]           update_words_5;
    logic [IN_BITS-1:0]                   operand_5;

    assign step_padded = {step_4, 1'b0};

    always_comb begin
      update_rows = '0;
      for (int k = 0; k < STEP_DIGITS; k++) begin
        logic [2:0] digit;

        digit = booth_digit(step_padded[2*k +: 3]);
        update_rows[k] = booth_multiple(digit, TREE_WIDTH'(seed_4)) << (2 * k);
        update_rows[STEP_DIGITS + 1][2*k] = digit[2];
      end
      update_rows[STEP_DIGITS] = TREE_WIDTH'(seed_4) << (STEP_SHIFT + REFINED_BITS - SEED_BITS);
    end

    always_ff @(posedge stage_clk[5]) begin
      update_words_5 <= carry_save(update_rows, STEP_DIGITS + 2);
      operand_5 <= operand_4;
    end

    // newton-raphson update
    logic [TREE_WIDTH-1:0]    refined;
    logic [ESTIMATE_BITS-1:0] estimate_6;
    logic [IN_BITS-1:0]       operand_6;

    assign refined = update_words_5[0] + update_words_5[1];

    always_ff @(posedge stage_clk[6]) begin
      estimate_6 <= refined[STEP_SHIFT+REFINED_BITS-1 -: ESTIMATE_BITS];
      operand_6 <= operand_5;
    end

    assign estimate = estimate_6;
    assign operand_estimate = operand_6;
  end else begin : g_direct
    assign estimate = seed_2;
    assign operand_estimate = operand_2;
  end

  // remainder tree, operand * (estimate + 1)
  // the estimate is floor(2^(IN+OUT) / operand) or one less, and the low bits of
  // operand * (estimate + 1) tell which
  localparam int CHECK_STAGE = ESTIMATE_STAGE + 1;
  localparam int ESTIMATE_DIGITS = ESTIMATE_BITS / 2 + 1;

  logic [2*ESTIMATE_DIGITS:0]           estimate_padded;
  logic [TREE_ROWS-1:0][TREE_WIDTH-1:0] check_rows;
  logic [1:0][TREE_WIDTH-1:0]           check_words;
  logic [1:0][IN_BITS:0]                check_words_check;
  logic [OUT_BITS:0]                    half_estimate;
  logic                                 estimate_odd;

  assign estimate_padded = {(2 * ESTIMATE_DIGITS - ESTIMATE_BITS)'(0), estimate, 1'b0};

  always_comb begin
    check_rows = '0;
    for (int k = 0; k < ESTIMATE_DIGITS; k++) begin
      logic [2:0] digit;

      digit = booth_digit(estimate_padded[2*k +: 3]);
      check_rows[k] = booth_multiple(digit, TREE_WIDTH'(operand_estimate)) << (2 * k);
      check_rows[ESTIMATE_DIGITS + 1][2*k] = digit[2];
    end
    check_rows[ESTIMATE_DIGITS] = TREE_WIDTH'(operand_estimate);
  end

  assign check_words = carry_save(check_rows, ESTIMATE_DIGITS + 2);

  always_ff @(posedge stage_clk[CHECK_STAGE]) begin
    check_words_check <= {check_words[1][IN_BITS:0], check_words[0][IN_BITS:0]};
    half_estimate <= estimate[ESTIMATE_BITS-1:1];
    estimate_odd <= estimate[0];
  end

  // final rounding
  logic [IN_BITS:0] check;
  logic             estimate_low;

  assign check = check_words_check[0] + check_words_check[1];
  assign estimate_low = (check != '0) && !check[IN_BITS];

  always_ff @(posedge stage_clk[STAGES]) begin
    if (estimate_low && !estimate_odd)
      result <= half_estimate;
    else
      result <= half_estimate + 1'b1;
  end

endmodule
