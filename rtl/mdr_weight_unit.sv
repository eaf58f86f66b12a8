module mdr_weight_unit (
  input  logic        clk,
  input  logic        rst,
  input  logic        advance_next,
  input  logic        scan_en,
  input  logic [32:0] noise,
  output logic [10:0] significand,
  output logic [5:0]  exponent
);

  localparam int STAGES = 6;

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

  // leading one and normalization
  logic [5:0]  position;
  logic [32:0] normalized;
  logic [16:0] kept_1;
  logic        sticky_1;
  logic [5:0]  position_1;

  always_comb begin
    position = '0;
    for (int i = 0; i < 33; i++) begin
      if (noise[i])
        position = 6'(i);
    end
  end

  assign normalized = noise << (6'd32 - position);

  always_ff @(posedge stage_clk[1]) begin
    kept_1 <= normalized[32:16];
    sticky_1 <= |normalized[15:0];
    position_1 <= position;
  end

  // round to 16 significant bits
  logic        round_up;
  logic [16:0] rounded;
  logic        overflow;
  logic [15:0] operand;

  assign round_up = kept_1[0] & (sticky_1 | kept_1[1]);
  assign rounded = {1'b0, kept_1[16:1]} + 17'(round_up);
  assign overflow = rounded[16];
  assign operand = overflow ? 16'h8000 : rounded[15:0];

  // reciprocal
  logic [11:0] reciprocal;

  mdr_recip #(
    .IN_BITS  (16),
    .OUT_BITS (11)
  ) recip (
    .clk          (clk),
    .rst          (rst),
    .advance_next (advance_next),
    .scan_en      (scan_en),
    .operand      (operand),
    .result       (reciprocal)
  );

  // exponent beside the reciprocal
  // both candidates are formed early, so the packing below is a plain select
  logic [5:0] exponent_low [1:STAGES];
  logic [5:0] exponent_high [1:STAGES];

  assign exponent_low[1] = position_1 + (overflow ? 6'd7 : 6'd6);
  assign exponent_high[1] = position_1 + (overflow ? 6'd8 : 6'd7);

  for (genvar i = 2; i <= STAGES; i++) begin : g_exponent
    logic [5:0] low;
    logic [5:0] high;

    always_ff @(posedge stage_clk[i]) begin
      low <= exponent_low[i-1];
      high <= exponent_high[i-1];
    end

    assign exponent_low[i] = low;
    assign exponent_high[i] = high;
  end

  // packing
  assign significand = reciprocal[11] ? 11'd1024 : reciprocal[10:0];
  assign exponent = reciprocal[11] ? exponent_low[STAGES] : exponent_high[STAGES];

endmodule
