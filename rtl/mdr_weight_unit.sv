module mdr_weight_unit (
  input  logic        clk,
  input  logic        rst,
  input  logic        advance_next,
  input  logic        scan_en,
  input  logic [32:0] noise,
  output logic [10:0] significand,
  output logic [5:0]  exponent,
  output logic        exponent_carry
);

  localparam int STAGES = 5;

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

  // leading one and normalization, in shifts of 16, 8, 4, 2 and 1
  // the noise is at least 25, so the leading one is never shifted out
  logic [32:0] shifted [6];
  logic [4:0]  zeros;
  logic [16:0] kept_1;
  logic        sticky_1;
  logic [5:0]  position_1;

  assign shifted[0] = noise;

  for (genvar k = 0; k < 5; k++) begin : g_normalize
    localparam int SHIFT = 16 >> k;

    assign zeros[4-k] = shifted[k][32 -: SHIFT] == '0;
    assign shifted[k+1] = zeros[4-k] ? shifted[k] << SHIFT : shifted[k];
  end

  always_ff @(posedge stage_clk[1]) begin
    kept_1 <= shifted[5][32:16];
    sticky_1 <= |shifted[5][15:0];
    position_1 <= 6'd32 - 6'(zeros);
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
  logic [5:0] exponent_line [1:STAGES];

  assign exponent_line[1] = position_1 + (overflow ? 6'd8 : 6'd7);

  for (genvar i = 2; i <= STAGES; i++) begin : g_exponent
    logic [5:0] value;

    always_ff @(posedge stage_clk[i]) begin
      value <= exponent_line[i-1];
    end

    assign exponent_line[i] = value;
  end

  // packing
  // a reciprocal of 2^11 leaves the low bits zero and stands for 1024 at one exponent less.
  // the combiner takes the carry apart from the exponent, so no select waits for it here.
  assign significand = {reciprocal[11] | reciprocal[10], reciprocal[9:0]};
  assign exponent = exponent_line[STAGES];
  assign exponent_carry = reciprocal[11];

endmodule
