module mdr_residual (
  input  logic        clk,
  input  logic        rst,
  input  logic        advance_next,
  input  logic        scan_en,
  input  logic [47:0] sample,
  input  logic [67:0] weight,
  input  logic [15:0] mean,
  input  logic [20:0] inverse,
  input  logic [1:0]  inverse_shift,
  output logic [23:0] variance
);

  localparam int STAGES = 7;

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

  // weights and scaling factor beside the sums
  logic [20:0] inverse_line [0:6];
  logic [1:0]  shift_line [0:6];
  logic [67:0] weight_line [0:2];

  assign inverse_line[0] = inverse;
  assign shift_line[0] = inverse_shift;
  assign weight_line[0] = weight;

  for (genvar i = 1; i <= 6; i++) begin : g_line
    logic [20:0] factor;
    logic [1:0]  shift;

    always_ff @(posedge stage_clk[i]) begin
      factor <= inverse_line[i-1];
      shift <= shift_line[i-1];
    end

    assign inverse_line[i] = factor;
    assign shift_line[i] = shift;

    if (i <= 2) begin : g_weight
      logic [67:0] weights;

      always_ff @(posedge stage_clk[i]) begin
        weights <= weight_line[i-1];
      end

      assign weight_line[i] = weights;
    end
  end

  // deviation from the mean
  // 16 * x and the mean both stay below 2^16, so the magnitude fits 16 bits
  logic [15:0] deviation_1 [4];

  for (genvar d = 0; d < 4; d++) begin : g_deviation
    logic [15:0] scaled_sample;

    assign scaled_sample = {sample[d*12 +: 12], 4'd0};

    always_ff @(posedge stage_clk[1]) begin
      if (scaled_sample >= mean)
        deviation_1[d] <= scaled_sample - mean;
      else
        deviation_1[d] <= mean - scaled_sample;
    end
  end

  // squares
  logic [31:0] square_2 [4];

  always_ff @(posedge stage_clk[2]) begin
    for (int d = 0; d < 4; d++)
      square_2[d] <= deviation_1[d] * deviation_1[d];
  end

  // weighted squares
  logic [48:0] weighted_3 [4];

  always_ff @(posedge stage_clk[3]) begin
    for (int d = 0; d < 4; d++)
      weighted_3[d] <= weight_line[2][d*17 +: 17] * square_2[d];
  end

  // residual sum
  logic [50:0] total_4;

  always_ff @(posedge stage_clk[4]) begin
    total_4 <= 51'(weighted_3[0]) + 51'(weighted_3[1]) + 51'(weighted_3[2]) + 51'(weighted_3[3]);
  end

  // residual rounding
  logic [30:0] total_kept;
  logic        total_round_up;
  logic [30:0] rounded_5;

  assign total_kept = total_4[50:20];
  assign total_round_up = total_4[19] & ((|total_4[18:0]) | total_kept[0]);

  always_ff @(posedge stage_clk[5]) begin
    rounded_5 <= total_kept + 31'(total_round_up);
  end

  // scaling
  logic [51:0] scaled_6;

  always_ff @(posedge stage_clk[6]) begin
    scaled_6 <= rounded_5 * inverse_line[5];
  end

  // variance rounding and saturation
  logic [31:0] variance_kept;
  logic        variance_round;
  logic        variance_sticky;
  logic        variance_round_up;
  logic        saturate;
  logic [23:0] variance_7;

  always_comb begin
    case (shift_line[6])
      2'd0: begin
        variance_kept = scaled_6[51:20];
        variance_round = scaled_6[19];
        variance_sticky = |scaled_6[18:0];
      end
      2'd1: begin
        variance_kept = {1'b0, scaled_6[51:21]};
        variance_round = scaled_6[20];
        variance_sticky = |scaled_6[19:0];
      end
      default: begin
        variance_kept = {2'b0, scaled_6[51:22]};
        variance_round = scaled_6[21];
        variance_sticky = |scaled_6[20:0];
      end
    endcase
  end

  assign variance_round_up = variance_round & (variance_sticky | variance_kept[0]);
  assign saturate = (|variance_kept[31:24]) | ((&variance_kept[23:0]) & variance_round_up);

  always_ff @(posedge stage_clk[7]) begin
    if (saturate)
      variance_7 <= '1;
    else
      variance_7 <= variance_kept[23:0] + 24'(variance_round_up);
  end

  assign variance = variance_7;

endmodule
