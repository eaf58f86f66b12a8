module mdr_noise_calc #(parameter int LANES = 2) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 gate_enable,
  input  logic                 box_valid,
  input  logic                 box_last,
  input  logic [LANES*12-1:0]  box_x,
  input  logic [LANES*20-1:0]  box_b1,
  input  logic [LANES*37-1:0]  box_b2,
  input  logic [LANES*30-1:0]  box_bv,
  input  logic [LANES*19-1:0]  box_bg,
  input  logic [7:0]           box_gain,
  input  logic [15:0]          box_floor,
  output logic                 est_valid,
  output logic                 est_last,
  output logic [LANES*12-1:0]  est_x,
  output logic [LANES*33-1:0]  est_n25
);

  logic [11:9]  stage_clk;

  logic                 product_valid;
  logic                 product_last;
  logic [LANES*12-1:0]  product_x;
  logic [20:0]          product_floor;
  logic [LANES*37-1:0]  product_b2;
  logic [LANES*30-1:0]  product_bv;
  logic [LANES*20-1:0]  square_high;
  logic [LANES*20-1:0]  square_low;
  logic [LANES*20-1:0]  square_cross;
  logic [LANES*17-1:0]  gain_high;
  logic [LANES*18-1:0]  gain_low;

  logic                 sum_valid;
  logic                 sum_last;
  logic [LANES*12-1:0]  sum_x;
  logic [20:0]          sum_floor;
  logic [LANES*40-1:0]  spread;
  logic [LANES*39-1:0]  noise;
  logic [LANES*40-1:0]  spread_next;
  logic [LANES*39-1:0]  noise_next;
  logic [LANES*33-1:0]  n25_next;

  for (genvar s = 9; s <= 11; s++) begin : stage
    mdr_clock_gate gate (
      .clk         (clk),
      .enable      (gate_enable),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );
  end

  // partial products
  always_ff @(posedge stage_clk[9]) begin
    if (rst) begin
      product_valid <= 1'b0;
      product_last <= 1'b0;
    end else begin
      product_valid <= box_valid;
      product_last <= box_last;
    end
  end

  // b1 is squared in 10-bit halves to keep every adder of this stage short
  always_ff @(posedge stage_clk[9]) begin
    product_x <= box_x;
    product_floor <= 21'(box_floor) * 21'd25;
    product_b2 <= box_b2;
    product_bv <= box_bv;
    for (int l = 0; l < LANES; l++) begin
      square_high[l*20 +: 20] <= box_b1[l*20+10 +: 10] * box_b1[l*20+10 +: 10];
      square_low[l*20 +: 20] <= box_b1[l*20 +: 10] * box_b1[l*20 +: 10];
      square_cross[l*20 +: 20] <= box_b1[l*20+10 +: 10] * box_b1[l*20 +: 10];
      gain_high[l*17 +: 17] <= box_gain * box_bg[l*19+10 +: 9];
      gain_low[l*18 +: 18] <= box_gain * box_bg[l*19 +: 10];
    end
  end

  // spread and noise terms
  for (genvar l = 0; l < LANES; l++) begin : terms
    logic [40:0]  b2;
    logic [40:0]  square;
    logic [38:0]  bv;
    logic [38:0]  gain_bg;

    assign b2 = 41'(product_b2[l*37 +: 37]);
    assign square = {1'b0, square_high[l*20 +: 20], square_low[l*20 +: 20]};
    assign spread_next[l*40 +: 40] = 40'((b2 << 2) + b2 - square - (41'(square_cross[l*20 +: 20]) << 11));

    assign bv = 39'(product_bv[l*30 +: 30]);
    assign gain_bg = (39'(gain_high[l*17 +: 17]) << 10) + 39'(gain_low[l*18 +: 18]);
    assign noise_next[l*39 +: 39] = (bv << 8) + (bv << 6) + (gain_bg << 5) + (gain_bg << 3);
  end

  always_ff @(posedge stage_clk[10]) begin
    if (rst) begin
      sum_valid <= 1'b0;
      sum_last <= 1'b0;
    end else begin
      sum_valid <= product_valid;
      sum_last <= product_last;
    end
  end

  always_ff @(posedge stage_clk[10]) begin
    sum_x <= product_x;
    sum_floor <= product_floor;
    spread <= spread_next;
    noise <= noise_next;
  end

  // rounding from the low six bits
  for (genvar l = 0; l < LANES; l++) begin : round
    logic [6:0]  low;
    logic        odd;
    logic        up;

    assign low = {1'b0, spread[l*40 +: 6]} + {1'b0, noise[l*39 +: 6]};
    assign odd = spread[l*40+6] ^ noise[l*39+6] ^ low[6];
    assign up = low[5] & ((|low[4:0]) | odd);
    assign n25_next[l*33 +: 33] = 33'(spread[l*40+6 +: 34]) + 33'(noise[l*39+6 +: 33]) + 33'(sum_floor) + 33'(low[6]) + 33'(up);
  end

  always_ff @(posedge stage_clk[11]) begin
    if (rst) begin
      est_valid <= 1'b0;
      est_last <= 1'b0;
    end else begin
      est_valid <= sum_valid;
      est_last <= sum_last;
    end
  end

  always_ff @(posedge stage_clk[11]) begin
    est_x <= sum_x;
    est_n25 <= n25_next;
  end

endmodule
