module mdr_noise_calc #(parameter int LANES = 2) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 gate_enable,
  input  logic                 box_valid,
  input  logic                 box_last,
  input  logic [LANES*12-1:0]  box_x,
  input  logic [LANES*20-1:0]  box_b1,
  input  logic [LANES*20-1:0]  box_b1_cross,
  input  logic [LANES*40-1:0]  box_b2_sum,
  input  logic [LANES*40-1:0]  box_b2_carry,
  input  logic [LANES*33-1:0]  box_bv_sum,
  input  logic [LANES*33-1:0]  box_bv_carry,
  input  logic [LANES*19-1:0]  box_bg,
  input  logic [LANES*33-1:0]  box_gain,
  input  logic [20:0]          box_floor,
  output logic                 est_valid,
  output logic                 est_last,
  output logic [LANES*12-1:0]  est_x,
  output logic [LANES*33-1:0]  est_n25
);

  logic [12:10]  stage_clk;

  logic                 product_valid;
  logic                 product_last;
  logic [LANES*12-1:0]  product_x;
  logic [20:0]          product_floor;
  logic [LANES*40-1:0]  b2_scaled;
  logic [LANES*33-1:0]  bv_scaled;
  logic [LANES*40-1:0]  square_parts;
  logic [LANES*13-1:0]  cross_high;
  logic [LANES*13-1:0]  cross_outer;
  logic [LANES*14-1:0]  cross_low;
  logic [LANES*18-1:0]  gain_low;
  logic [LANES*17-1:0]  gain_middle;
  logic [LANES*17-1:0]  gain_high;

  logic                 sum_valid;
  logic                 sum_last;
  logic [LANES*12-1:0]  sum_x;
  logic [20:0]          sum_floor;
  logic [LANES*41-1:0]  spread_next;
  logic [LANES*41-1:0]  noise_next;
  logic [LANES*41-1:0]  spread;
  logic [LANES*41-1:0]  noise;
  logic [LANES-1:0]     odd_next;
  logic [LANES-1:0]     odd;
  logic [LANES*33-1:0]  n25_next;

  for (genvar s = 10; s <= 12; s++) begin : stage
    mdr_clock_gate gate (
      .clk         (clk),
      .enable      (gate_enable),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );
  end

  // partial products
  always_ff @(posedge stage_clk[10]) begin
    if (rst) begin
      product_valid <= 1'b0;
      product_last <= 1'b0;
    end else begin
      product_valid <= box_valid;
      product_last <= box_last;
    end
  end

  // b1 is squared in three parts and the gain multiplied in three, to keep every multiplier of this stage small
  always_ff @(posedge stage_clk[10]) begin
    product_x <= box_x;
    product_floor <= box_floor;
    for (int l = 0; l < LANES; l++) begin
      b2_scaled[l*40 +: 40] <= box_b2_sum[l*40 +: 40] + box_b2_carry[l*40 +: 40];
      bv_scaled[l*33 +: 33] <= box_bv_sum[l*33 +: 33] + box_bv_carry[l*33 +: 33];
      square_parts[l*40 +: 40] <= {12'(box_b1[l*20+14 +: 6]) * 12'(box_b1[l*20+14 +: 6]),
                                   14'(box_b1[l*20+7 +: 7]) * 14'(box_b1[l*20+7 +: 7]),
                                   14'(box_b1[l*20 +: 7]) * 14'(box_b1[l*20 +: 7])};
      cross_high[l*13 +: 13] <= box_b1_cross[l*20+14 +: 6] * box_b1_cross[l*20+7 +: 7];
      cross_outer[l*13 +: 13] <= box_b1_cross[l*20+14 +: 6] * box_b1_cross[l*20 +: 7];
      cross_low[l*14 +: 14] <= box_b1_cross[l*20+7 +: 7] * box_b1_cross[l*20 +: 7];
      gain_low[l*18 +: 18] <= box_gain[l*33 +: 11] * box_bg[l*19 +: 7];
      gain_middle[l*17 +: 17] <= box_gain[l*33+11 +: 11] * box_bg[l*19+7 +: 6];
      gain_high[l*17 +: 17] <= box_gain[l*33+22 +: 11] * box_bg[l*19+13 +: 6];
    end
  end

  // spread and noise terms
  for (genvar l = 0; l < LANES; l++) begin : terms
    assign spread_next[l*41 +: 41] = 41'(b2_scaled[l*40 +: 40]) - 41'(square_parts[l*40 +: 40])
                                   - (41'(cross_high[l*13 +: 13]) << 22) - (41'(cross_outer[l*13 +: 13]) << 15)
                                   - (41'(cross_low[l*14 +: 14]) << 8);
    assign noise_next[l*41 +: 41] = (41'(bv_scaled[l*33 +: 33]) << 6) + (41'(gain_low[l*18 +: 18]) << 3)
                                  + (41'(gain_middle[l*17 +: 17]) << 10) + (41'(gain_high[l*17 +: 17]) << 16);

    // the lowest kept bit of spread + noise, for the tie rule of the next stage
    assign odd_next[l] = 1'((7'(spread_next[l*41 +: 7]) + 7'(noise_next[l*41 +: 7])) >> 6);
  end

  always_ff @(posedge stage_clk[11]) begin
    if (rst) begin
      sum_valid <= 1'b0;
      sum_last <= 1'b0;
    end else begin
      sum_valid <= product_valid;
      sum_last <= product_last;
    end
  end

  always_ff @(posedge stage_clk[11]) begin
    sum_x <= product_x;
    sum_floor <= product_floor;
    spread <= spread_next;
    noise <= noise_next;
    odd <= odd_next;
  end

  // the floor joins the last sum with just under half a step, plus one when the kept part is odd
  for (genvar l = 0; l < LANES; l++) begin : round
    logic [40:0]  total;

    assign total = spread[l*41 +: 41] + noise[l*41 +: 41] + {14'd0, sum_floor, odd[l], {5{~odd[l]}}};
    assign n25_next[l*33 +: 33] = total[38:6];
  end

  always_ff @(posedge stage_clk[12]) begin
    if (rst) begin
      est_valid <= 1'b0;
      est_last <= 1'b0;
    end else begin
      est_valid <= sum_valid;
      est_last <= sum_last;
    end
  end

  always_ff @(posedge stage_clk[12]) begin
    est_x <= sum_x;
    est_n25 <= n25_next;
  end

endmodule
