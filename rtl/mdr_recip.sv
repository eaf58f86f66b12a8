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

  // the seed and step widths below are checked over every operand for 16/11 and 19/20 only
  localparam int STAGES = 5;
  localparam int INDEX_BITS = (OUT_BITS + 4) / 4;
  localparam int BASE_FRACTION = 2 * INDEX_BITS + 3;
  localparam int SLOPE_BITS = INDEX_BITS + 4;
  localparam int OFFSET_BITS = INDEX_BITS + 4;
  localparam int ERROR_BITS = IN_BITS + 3;
  localparam int STEP_BITS = OUT_BITS + 6 - 2 * INDEX_BITS;
  localparam int REFINED_BITS = OUT_BITS + 5;
  localparam int ESTIMATE_BITS = OUT_BITS + 2;

  // piecewise-linear seed, chord of 1/f over each segment
  function automatic int seed_base(int segment);
    int low_end;
    low_end = (1 << INDEX_BITS) + segment;
    return ((1 << (BASE_FRACTION + INDEX_BITS + 1)) / low_end + 1) / 2;
  endfunction

  function automatic int seed_slope(int segment);
    int low_end;
    low_end = (1 << INDEX_BITS) + segment;
    return ((1 << (SLOPE_BITS + 2 * INDEX_BITS + 1)) / (low_end * (low_end + 1)) + 1) / 2;
  endfunction

  logic [BASE_FRACTION:0] base_table [1 << INDEX_BITS];
  logic [SLOPE_BITS-1:0]  slope_table [1 << INDEX_BITS];

  for (genvar i = 0; i < (1 << INDEX_BITS); i++) begin : g_seed
    assign base_table[i] = (BASE_FRACTION + 1)'(seed_base(i));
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

  // seed lookup
  logic [INDEX_BITS-1:0]  index;
  logic [BASE_FRACTION:0] base_1;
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
  logic [SLOPE_BITS+OFFSET_BITS-1:0] drop;
  logic [BASE_FRACTION:0]            seed_2;
  logic [IN_BITS-1:0]                operand_2;

  assign drop = slope_1 * offset_1;

  always_ff @(posedge stage_clk[2]) begin
    seed_2 <= base_1 - (BASE_FRACTION + 1)'(drop >> (INDEX_BITS + 5));
    operand_2 <= operand_1;
  end

  // newton-raphson error term
  // only the low bits of operand * seed are formed, because the product is close to one.
  // the complement stands in for the negation and makes the estimate err low, which the
  // remainder test absorbs.
  logic [ERROR_BITS-1:0]       product_low;
  logic signed [STEP_BITS-1:0] step_3;
  logic [BASE_FRACTION:0]      seed_3;
  logic [IN_BITS-1:0]          operand_3;

  assign product_low = operand_2 * seed_2;

  always_ff @(posedge stage_clk[3]) begin
    step_3 <= ~product_low[ERROR_BITS-1 -: STEP_BITS];
    seed_3 <= seed_2;
    operand_3 <= operand_2;
  end

  // newton-raphson update
  logic signed [BASE_FRACTION+STEP_BITS+1:0] correction;
  logic [REFINED_BITS-1:0]                   refined;
  logic [ESTIMATE_BITS-1:0]                  estimate_4;
  logic [IN_BITS-1:0]                        operand_4;

  assign correction = $signed({1'b0, seed_3}) * step_3;
  assign refined = {seed_3, (REFINED_BITS - BASE_FRACTION - 1)'(0)} + REFINED_BITS'(correction >>> (BASE_FRACTION + 1));

  always_ff @(posedge stage_clk[4]) begin
    estimate_4 <= refined[REFINED_BITS-1 -: ESTIMATE_BITS];
    operand_4 <= operand_3;
  end

  // remainder test and final rounding
  // estimate_4 is floor(2^(IN+OUT) / operand) or one less, and the low bits of
  // operand * (estimate + 1) tell which
  logic [IN_BITS:0]    check;
  logic                estimate_low;
  logic [OUT_BITS:0]   half_estimate;
  logic [OUT_BITS:0]   half_estimate_up;

  assign check = operand_4 * estimate_4 + operand_4;
  assign estimate_low = (check != '0) && !check[IN_BITS];
  assign half_estimate = estimate_4[ESTIMATE_BITS-1:1];
  assign half_estimate_up = half_estimate + 1'b1;

  always_ff @(posedge stage_clk[5]) begin
    if (estimate_low && !estimate_4[0])
      result <= half_estimate;
    else
      result <= half_estimate_up;
  end

endmodule
