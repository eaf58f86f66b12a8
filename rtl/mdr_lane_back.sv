module mdr_lane_back (
  input  logic          clk,
  input  logic          rst,
  input  logic          advance_next,
  input  logic          scan_en,
  input  logic          est_valid,
  input  logic          est_last,
  input  logic [47:0]   est_x,
  input  logic [131:0]  est_n25,
  output logic          res_valid,
  output logic          res_last,
  output logic [39:0]   res_data
);

  // stage of each partial result, counted from est_*
  localparam int WEIGHT_READY = 5;
  localparam int SCALED_READY = WEIGHT_READY + 2;
  localparam int MEAN_READY = WEIGHT_READY + 12;
  localparam int LATENCY = MEAN_READY + 6;

  // advance copy and stage clocks
  logic              advance;
  logic [LATENCY:1]  stage_clk;

  always_ff @(posedge clk) begin
    if (rst)
      advance <= 1'b0;
    else
      advance <= advance_next;
  end

  for (genvar i = 1; i <= LATENCY; i++) begin : g_gate
    mdr_clock_gate gate (
      .clk         (clk),
      .enable      (advance | rst),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[i])
    );
  end

  // weights
  logic [43:0] significand;
  logic [23:0] exponent;
  logic [3:0]  exponent_carry;

  for (genvar d = 0; d < 4; d++) begin : g_weight
    mdr_weight_unit weight_unit (
      .clk            (clk),
      .rst            (rst),
      .advance_next   (advance_next),
      .scan_en        (scan_en),
      .noise          (est_n25[d*33 +: 33]),
      .significand    (significand[d*11 +: 11]),
      .exponent       (exponent[d*6 +: 6]),
      .exponent_carry (exponent_carry[d])
    );
  end

  // combiner
  logic [47:0] sample_line [0:SCALED_READY];
  logic [18:0] weight_sum;
  logic [30:0] product_sum;
  logic [42:0] square_sum;
  logic [15:0] mean_line [MEAN_READY:LATENCY];
  logic [20:0] inverse;
  logic [1:0]  inverse_shift;

  mdr_combiner combiner (
    .clk            (clk),
    .rst            (rst),
    .advance_next   (advance_next),
    .scan_en        (scan_en),
    .significand    (significand),
    .exponent       (exponent),
    .exponent_carry (exponent_carry),
    .sample         (sample_line[SCALED_READY]),
    .weight_sum     (weight_sum),
    .product_sum    (product_sum),
    .square_sum     (square_sum),
    .mean           (mean_line[MEAN_READY]),
    .inverse        (inverse),
    .inverse_shift  (inverse_shift)
  );

  // residual
  logic [23:0] variance;

  mdr_residual residual (
    .clk           (clk),
    .rst           (rst),
    .advance_next  (advance_next),
    .scan_en       (scan_en),
    .weight_sum    (weight_sum),
    .product_sum   (product_sum),
    .square_sum    (square_sum),
    .mean          (mean_line[MEAN_READY]),
    .inverse       (inverse),
    .inverse_shift (inverse_shift),
    .variance      (variance)
  );

  // delay lines
  logic valid_line [0:LATENCY];
  logic last_line [0:LATENCY];

  assign valid_line[0] = est_valid;
  assign last_line[0] = est_last;
  assign sample_line[0] = est_x;

  for (genvar i = 1; i <= LATENCY; i++) begin : g_stage
    logic valid;
    logic last;

    always_ff @(posedge stage_clk[i]) begin
      if (rst) begin
        valid <= 1'b0;
        last <= 1'b0;
      end else begin
        valid <= valid_line[i-1];
        last <= last_line[i-1];
      end
    end

    assign valid_line[i] = valid;
    assign last_line[i] = last;

    if (i <= SCALED_READY) begin : g_sample
      logic [47:0] samples;

      always_ff @(posedge stage_clk[i]) begin
        samples <= sample_line[i-1];
      end

      assign sample_line[i] = samples;
    end

    if (i > MEAN_READY) begin : g_mean
      logic [15:0] mean;

      always_ff @(posedge stage_clk[i]) begin
        mean <= mean_line[i-1];
      end

      assign mean_line[i] = mean;
    end
  end

  assign res_valid = valid_line[LATENCY];
  assign res_last = last_line[LATENCY];
  assign res_data = {variance, mean_line[LATENCY]};

endmodule
