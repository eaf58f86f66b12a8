module mdr_noise_estimator #(parameter int LANES = 2) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 advance_next,
  input  logic                 scan_en,
  input  logic                 pix_valid,
  input  logic                 pix_first,
  input  logic                 pix_last,
  input  logic [9:0]           pix_beat,
  input  logic                 pix_restart,
  input  logic [2:0]           pix_leak,
  input  logic [7:0]           pix_gain,
  input  logic [15:0]          pix_floor,
  input  logic [LANES*12-1:0]  pix_x,
  output logic                 est_valid,
  output logic                 est_last,
  output logic [LANES*12-1:0]  est_x,
  output logic [LANES*33-1:0]  est_n25
);

  localparam int STATE_BITS = 94;
  localparam int QUARTET_BEATS = 4 / LANES;
  localparam int POSITION_BITS = (LANES == 2) ? 1 : 2;
  localparam int TRAIL_BITS = (QUARTET_BEATS - 1) * LANES * 12;

  logic        advance;
  logic        gate_enable;
  logic [8:1]  stage_clk;

  logic [8:1]                valid;
  logic [8:1]                first;
  logic [8:1]                last;
  logic [POSITION_BITS-1:0]  position [8:1];
  logic [7:0]                address [8:1];
  logic [8:1]                restart;
  logic [2:0]                leak [8:1];
  logic [LANES*12-1:0]       x [8:1];

  logic [TRAIL_BITS-1:0]  trail_x;
  logic [7:0]             line_gain;
  logic [15:0]            line_floor;
  logic [10:0]            scaled_gain;
  logic [20:0]            scaled_floor;

  logic [LANES*13-1:0]                        grad;
  logic [LANES*STATE_BITS-1:0]                column_state;
  logic [QUARTET_BEATS*LANES*STATE_BITS-1:0]  window_history;

  logic                 box_valid;
  logic                 box_last;
  logic [LANES*12-1:0]  box_x;
  logic [LANES*20-1:0]  box_b1;
  logic [LANES*20-1:0]  box_b1_cross;
  logic [LANES*40-1:0]  box_b2_sum;
  logic [LANES*40-1:0]  box_b2_carry;
  logic [LANES*33-1:0]  box_bv_sum;
  logic [LANES*33-1:0]  box_bv_carry;
  logic [LANES*19-1:0]  box_bg;
  logic [LANES*33-1:0]  box_gain;
  logic [20:0]          box_floor;

  // advance copy
  always_ff @(posedge clk) begin
    if (rst)
      advance <= 1'b0;
    else
      advance <= advance_next;
  end

  assign gate_enable = advance | rst;

  for (genvar s = 1; s <= 8; s++) begin : stage
    mdr_clock_gate gate (
      .clk         (clk),
      .enable      (gate_enable),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );
  end

  // quartet trail and line configuration
  always_ff @(posedge stage_clk[1]) begin
    if (valid[1])
      trail_x <= TRAIL_BITS'({x[1], trail_x} >> (LANES*12));
    if (pix_valid & pix_first) begin
      line_gain <= pix_gain;
      line_floor <= pix_floor;
    end
  end

  // gain and floor scaled by 5 and 25 for the noise sum
  always_ff @(posedge stage_clk[2]) begin
    scaled_gain <= {line_gain, 2'd0} + 11'(line_gain);
    scaled_floor <= {line_floor, 4'd0} + {line_floor, 3'd0} + 21'(line_floor);
  end

  // beat sideband
  for (genvar s = 1; s <= 8; s++) begin : sideband
    logic                      stage_valid;
    logic                      stage_first;
    logic                      stage_last;
    logic [POSITION_BITS-1:0]  stage_position;
    logic [7:0]                stage_address;
    logic                      stage_restart;
    logic [2:0]                stage_leak;
    logic [LANES*12-1:0]       stage_x;

    if (s == 1) begin : from_input
      always_ff @(posedge stage_clk[s]) begin
        if (rst) begin
          stage_valid <= 1'b0;
          stage_first <= 1'b0;
          stage_last <= 1'b0;
        end else begin
          stage_valid <= pix_valid;
          stage_first <= pix_first;
          stage_last <= pix_last;
        end
      end

      always_ff @(posedge stage_clk[s]) begin
        stage_position <= pix_beat[POSITION_BITS-1:0];
        stage_address <= pix_beat[POSITION_BITS +: 8];
        stage_restart <= pix_restart;
        stage_leak <= pix_leak;
        stage_x <= pix_x;
      end
    end else begin : from_stage
      always_ff @(posedge stage_clk[s]) begin
        if (rst) begin
          stage_valid <= 1'b0;
          stage_first <= 1'b0;
          stage_last <= 1'b0;
        end else begin
          stage_valid <= valid[s-1];
          stage_first <= first[s-1];
          stage_last <= last[s-1];
        end
      end

      always_ff @(posedge stage_clk[s]) begin
        stage_position <= position[s-1];
        stage_address <= address[s-1];
        stage_restart <= restart[s-1];
        stage_leak <= leak[s-1];
        stage_x <= x[s-1];
      end
    end

    assign valid[s] = stage_valid;
    assign first[s] = stage_first;
    assign last[s] = stage_last;
    assign position[s] = stage_position;
    assign address[s] = stage_address;
    assign restart[s] = stage_restart;
    assign leak[s] = stage_leak;
    assign x[s] = stage_x;
  end

  mdr_gradient #(
    .LANES (LANES)
  ) gradient (
    .clk          (clk),
    .scan_en      (scan_en),
    .advance      (advance),
    .gate_enable  (gate_enable),
    .in_valid     (valid[1]),
    .in_first     (first[1]),
    .in_position  (position[1]),
    .in_address   (address[1]),
    .in_x         (x[1]),
    .in_trail_x   (trail_x),
    .read_position (position[2]),
    .read_x       (x[2]),
    .up_x         (x[3]),
    .up_restart   (restart[3]),
    .grad         (grad)
  );

  mdr_column_sums #(
    .LANES (LANES)
  ) column_sums (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .advance              (advance),
    .advance_next         (advance_next),
    .gate_enable          (gate_enable),
    .source_valid         (pix_valid),
    .source_position      (pix_beat[POSITION_BITS-1:0]),
    .read_valid           (valid[1]),
    .read_position        (position[1]),
    .read_address         (address[1]),
    .select_position      (position[2]),
    .base_leak            (leak[2]),
    .delta_x              (x[3]),
    .update_leak          (leak[3]),
    .update_x             (x[4]),
    .update_restart       (restart[4]),
    .grad                 (grad),
    .square_leak          (leak[4]),
    .round_restart        (restart[7]),
    .write_ahead_valid    (valid[7]),
    .write_ahead_position (position[7]),
    .write_valid          (valid[8]),
    .write_position       (position[8]),
    .write_address        (address[8]),
    .window_history       (window_history),
    .column_state         (column_state)
  );

  mdr_box_window #(
    .LANES (LANES)
  ) box_window (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .gate_enable      (gate_enable),
    .in_valid         (valid[8]),
    .in_first         (first[8]),
    .in_last          (last[8]),
    .in_x             (x[8]),
    .in_state         (column_state),
    .line_gain        (scaled_gain),
    .line_floor       (scaled_floor),
    .window_history   (window_history),
    .box_valid        (box_valid),
    .box_last         (box_last),
    .box_x            (box_x),
    .box_b1           (box_b1),
    .box_b1_cross     (box_b1_cross),
    .box_b2_sum       (box_b2_sum),
    .box_b2_carry     (box_b2_carry),
    .box_bv_sum       (box_bv_sum),
    .box_bv_carry     (box_bv_carry),
    .box_bg           (box_bg),
    .box_gain         (box_gain),
    .box_floor        (box_floor)
  );

  mdr_noise_calc #(
    .LANES (LANES)
  ) noise_calc (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .gate_enable  (gate_enable),
    .box_valid    (box_valid),
    .box_last     (box_last),
    .box_x        (box_x),
    .box_b1       (box_b1),
    .box_b1_cross (box_b1_cross),
    .box_b2_sum   (box_b2_sum),
    .box_b2_carry (box_b2_carry),
    .box_bv_sum   (box_bv_sum),
    .box_bv_carry (box_bv_carry),
    .box_bg       (box_bg),
    .box_gain     (box_gain),
    .box_floor    (box_floor),
    .est_valid    (est_valid),
    .est_last     (est_last),
    .est_x        (est_x),
    .est_n25      (est_n25)
  );

endmodule
