module mdr_residual (
  input  logic        clk,
  input  logic        rst,
  input  logic        advance_next,
  input  logic        scan_en,
  input  logic [42:0] square_sum,
  input  logic [37:0] linear_sum,
  input  logic [15:0] mean,
  input  logic [20:0] inverse,
  input  logic [1:0]  inverse_shift,
  output logic [23:0] variance
);

  localparam int STAGES = 3;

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

  // residual sum
  // sum W*(16x - M)^2 is formed as 256*sum W*x^2 + M*(M*sum W - 32*sum W*x), so the weights never
  // wait for the mean. the sum is below 2^51, so its low 51 bits are exact although the terms are not.
  logic signed [54:0] correction;
  logic [50:0]        total_1;
  logic [20:0]        inverse_1;
  logic [1:0]         shift_1;

  assign correction = $signed({1'b0, mean}) * $signed(linear_sum);

  always_ff @(posedge stage_clk[1]) begin
    total_1 <= {square_sum, 8'd0} + correction[50:0];
    inverse_1 <= inverse;
    shift_1 <= inverse_shift;
  end

  // residual rounding and scaling
  // the rounding increment is added as one more multiple of the inverse
  logic [30:0] total_kept;
  logic        total_round_up;
  logic [51:0] scaled_2;
  logic [1:0]  shift_2;

  assign total_kept = total_1[50:20];
  assign total_round_up = total_1[19] & ((|total_1[18:0]) | total_kept[0]);

  always_ff @(posedge stage_clk[2]) begin
    scaled_2 <= total_kept * inverse_1 + (total_round_up ? 52'(inverse_1) : 52'd0);
    shift_2 <= shift_1;
  end

  // variance rounding and saturation
  logic [31:0] variance_kept;
  logic        variance_round;
  logic        variance_sticky;
  logic        variance_round_up;
  logic        saturate;
  logic [23:0] variance_3;

  always_comb begin
    case (shift_2)
      2'd0: begin
        variance_kept = scaled_2[51:20];
        variance_round = scaled_2[19];
        variance_sticky = |scaled_2[18:0];
      end
      2'd1: begin
        variance_kept = {1'b0, scaled_2[51:21]};
        variance_round = scaled_2[20];
        variance_sticky = |scaled_2[19:0];
      end
      default: begin
        variance_kept = {2'b0, scaled_2[51:22]};
        variance_round = scaled_2[21];
        variance_sticky = |scaled_2[20:0];
      end
    endcase
  end

  assign variance_round_up = variance_round & (variance_sticky | variance_kept[0]);
  assign saturate = (|variance_kept[31:24]) | ((&variance_kept[23:0]) & variance_round_up);

  always_ff @(posedge stage_clk[3]) begin
    if (saturate)
      variance_3 <= '1;
    else
      variance_3 <= variance_kept[23:0] + 24'(variance_round_up);
  end

  assign variance = variance_3;

endmodule
