module mdr_combiner (
  input  logic        clk,
  input  logic        rst,
  input  logic        advance_next,
  input  logic        scan_en,
  input  logic [43:0] significand,
  input  logic [23:0] exponent,
  input  logic [47:0] sample,
  output logic [42:0] square_sum,
  output logic [37:0] linear_sum,
  output logic [15:0] mean,
  output logic [20:0] inverse,
  output logic [1:0]  inverse_shift
);

  localparam int STAGES = 10;
  localparam int RECIP_FIRST = 4;
  localparam int RECIP_LAST = 8;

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

  // common exponent
  logic [5:0]  exponent_die [4];
  logic [5:0]  exponent_01;
  logic [5:0]  exponent_23;
  logic [5:0]  exponent_min;
  logic [10:0] significand_1 [4];
  logic [5:0]  shift_1 [4];

  for (genvar d = 0; d < 4; d++) begin : g_exponent
    assign exponent_die[d] = exponent[d*6 +: 6];
  end

  assign exponent_01 = (exponent_die[1] < exponent_die[0]) ? exponent_die[1] : exponent_die[0];
  assign exponent_23 = (exponent_die[3] < exponent_die[2]) ? exponent_die[3] : exponent_die[2];
  assign exponent_min = (exponent_23 < exponent_01) ? exponent_23 : exponent_01;

  always_ff @(posedge stage_clk[1]) begin
    for (int d = 0; d < 4; d++) begin
      significand_1[d] <= significand[d*11 +: 11];
      shift_1[d] <= exponent_die[d] - exponent_min;
    end
  end

  // weights on the common exponent
  // the significand enters at bit 24 so that every shift up to 29 keeps its round and sticky bits
  logic [34:0] scaled [4];
  logic [16:0] weight_2 [4];

  for (genvar d = 0; d < 4; d++) begin : g_scale
    logic [16:0] kept;
    logic        round_up;

    assign scaled[d] = {significand_1[d], 24'd0} >> shift_1[d];
    assign kept = scaled[d][34:18];
    assign round_up = scaled[d][17] & ((|scaled[d][16:0]) | kept[0]);

    always_ff @(posedge stage_clk[2]) begin
      weight_2[d] <= kept + 17'(round_up);
    end
  end

  // weight sum and weighted samples
  logic [18:0] weight_sum_3;
  logic [28:0] product_3 [4];
  logic [11:0] sample_3 [4];

  always_ff @(posedge stage_clk[3]) begin
    weight_sum_3 <= 19'(weight_2[0]) + 19'(weight_2[1]) + 19'(weight_2[2]) + 19'(weight_2[3]);
    for (int d = 0; d < 4; d++) begin
      product_3[d] <= weight_2[d] * sample[d*12 +: 12];
      sample_3[d] <= sample[d*12 +: 12];
    end
  end

  // weighted squares
  logic [40:0] square_4 [4];

  always_ff @(posedge stage_clk[4]) begin
    for (int d = 0; d < 4; d++)
      square_4[d] <= product_3[d] * sample_3[d];
  end

  // weighted square sum
  logic [42:0] square_5;

  always_ff @(posedge stage_clk[5]) begin
    square_5 <= 43'(square_4[0]) + 43'(square_4[1]) + 43'(square_4[2]) + 43'(square_4[3]);
  end

  // normalizing reciprocal
  logic [1:0]  sum_shift;
  logic [18:0] sum_normalized;
  logic [20:0] reciprocal;

  assign sum_shift = weight_sum_3[18] ? 2'd2 : (weight_sum_3[17] ? 2'd1 : 2'd0);
  assign sum_normalized = weight_sum_3 << (2'd2 - sum_shift);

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
  logic [30:0] product_line [RECIP_FIRST-1:STAGES-1];
  logic [18:0] weight_sum_line [RECIP_FIRST-1:STAGES-1];
  logic [42:0] square_line [5:STAGES];
  logic [1:0]  sum_shift_line [RECIP_FIRST-1:STAGES];

  assign product_line[RECIP_FIRST-1] = 31'(product_3[0]) + 31'(product_3[1]) + 31'(product_3[2]) + 31'(product_3[3]);
  assign weight_sum_line[RECIP_FIRST-1] = weight_sum_3;
  assign square_line[5] = square_5;
  assign sum_shift_line[RECIP_FIRST-1] = sum_shift;

  for (genvar i = RECIP_FIRST; i <= STAGES; i++) begin : g_line
    logic [1:0] shift;

    always_ff @(posedge stage_clk[i]) begin
      shift <= sum_shift_line[i-1];
    end

    assign sum_shift_line[i] = shift;

    if (i < STAGES) begin : g_sum
      logic [30:0] product;
      logic [18:0] weight;

      always_ff @(posedge stage_clk[i]) begin
        product <= product_line[i-1];
        weight <= weight_sum_line[i-1];
      end

      assign product_line[i] = product;
      assign weight_sum_line[i] = weight;
    end

    if (i > 5) begin : g_square
      logic [42:0] square;

      always_ff @(posedge stage_clk[i]) begin
        square <= square_line[i-1];
      end

      assign square_line[i] = square;
    end
  end

  // mean product
  logic [51:0] mean_product_9;
  logic [20:0] reciprocal_9;

  always_ff @(posedge stage_clk[9]) begin
    mean_product_9 <= product_line[RECIP_LAST] * reciprocal;
    reciprocal_9 <= reciprocal;
  end

  // mean rounding
  logic [15:0] mean_kept;
  logic        mean_round;
  logic        mean_sticky;
  logic        mean_round_up;
  logic [15:0] mean_10;
  logic [37:0] linear_10;
  logic [20:0] reciprocal_10;

  always_comb begin
    case (sum_shift_line[9])
      2'd0: begin
        mean_kept = mean_product_9[47:32];
        mean_round = mean_product_9[31];
        mean_sticky = |mean_product_9[30:0];
      end
      2'd1: begin
        mean_kept = mean_product_9[48:33];
        mean_round = mean_product_9[32];
        mean_sticky = |mean_product_9[31:0];
      end
      default: begin
        mean_kept = mean_product_9[49:34];
        mean_round = mean_product_9[33];
        mean_sticky = |mean_product_9[32:0];
      end
    endcase
  end

  assign mean_round_up = mean_round & (mean_sticky | mean_kept[0]);

  // linear term of the residual, mean * S - 32 * P
  // the rounding increment enters as one more multiple of S, so the product need not wait for the rounded mean
  logic [37:0] mean_weight_sum;

  assign mean_weight_sum = mean_kept * weight_sum_line[9] + (mean_round_up ? 38'(weight_sum_line[9]) : 38'd0);

  always_ff @(posedge stage_clk[10]) begin
    mean_10 <= mean_kept + 16'(mean_round_up);
    linear_10 <= mean_weight_sum - 38'({product_line[9], 5'd0});
    reciprocal_10 <= reciprocal_9;
  end

  assign square_sum = square_line[STAGES];
  assign linear_sum = linear_10;
  assign mean = mean_10;
  assign inverse = reciprocal_10;
  assign inverse_shift = sum_shift_line[STAGES];

endmodule
