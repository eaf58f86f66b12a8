module mdr_gradient #(
  parameter int LANES = 2,
  parameter int POSITION_BITS = (LANES == 2) ? 1 : 2,
  parameter int TRAIL_BITS = (4 / LANES - 1) * LANES * 12
) (
  input  logic                      clk,
  input  logic                      scan_en,
  input  logic                      advance,
  input  logic                      gate_enable,
  input  logic                      in_valid,
  input  logic                      in_first,
  input  logic [POSITION_BITS-1:0]  in_position,
  input  logic [7:0]                in_address,
  input  logic [LANES*12-1:0]       in_x,
  input  logic [TRAIL_BITS-1:0]     in_trail_x,
  input  logic [POSITION_BITS-1:0]  read_position,
  input  logic [LANES*12-1:0]       read_x,
  input  logic [LANES*12-1:0]       up_x,
  input  logic                      up_restart,
  output logic [LANES*13-1:0]       grad
);

  localparam int POSITION_LAST = 4 / LANES - 1;

  logic [4:2]           stage_clk;
  logic                 line_read;
  logic                 line_write;
  logic [63:0]          line_word;
  logic [LANES*12-1:0]  horizontal_next;
  logic [LANES*12-1:0]  horizontal_2;
  logic [LANES*12-1:0]  horizontal_3;
  logic [LANES*14-1:0]  rise_base;
  logic [LANES*14-1:0]  fall_base;
  logic [LANES*12-1:0]  up;
  logic [LANES*13-1:0]  grad_next;

  for (genvar s = 2; s <= 4; s++) begin : stage
    mdr_clock_gate gate (
      .clk         (clk),
      .enable      (gate_enable),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );
  end

  // line memory
  assign line_read = in_valid & (in_position == '0) & advance;
  assign line_write = in_valid & (in_position == POSITION_BITS'(POSITION_LAST)) & advance;

  mdr_sram_256x64 line_memory (
    .clk        (clk),
    .scan_en    (scan_en),
    .read       (line_read),
    .write      (line_write),
    .address    (in_address),
    .write_data ({16'd0, in_x, in_trail_x}),
    .read_data  (line_word)
  );

  // horizontal term
  for (genvar l = 0; l < LANES; l++) begin : horizontal
    logic [11:0]  pixel;
    logic [11:0]  left;
    logic [12:0]  forward;
    logic [12:0]  backward;
    logic [11:0]  magnitude;

    assign pixel = in_x[l*12 +: 12];
    if (l == 0) begin : from_previous_beat
      assign left = in_trail_x[TRAIL_BITS-12 +: 12];
    end else begin : from_this_beat
      assign left = in_x[(l-1)*12 +: 12];
    end
    assign forward = {1'b0, pixel} - {1'b0, left};
    assign backward = {1'b0, left} - {1'b0, pixel};
    assign magnitude = forward[12] ? backward[11:0] : forward[11:0];

    if (l == 0) begin : line_start
      assign horizontal_next[l*12 +: 12] = in_first ? 12'd0 : magnitude;
    end else begin : within_beat
      assign horizontal_next[l*12 +: 12] = magnitude;
    end
  end

  always_ff @(posedge stage_clk[2]) begin
    horizontal_2 <= horizontal_next;
  end

  // line memory word, and the horizontal term added to the pixel for either sign of the difference
  always_ff @(posedge stage_clk[3]) begin
    horizontal_3 <= horizontal_2;
    up <= line_word[read_position*LANES*12 +: LANES*12];
    for (int l = 0; l < LANES; l++) begin
      rise_base[l*14 +: 14] <= 14'(horizontal_2[l*12 +: 12]) + 14'(read_x[l*12 +: 12]);
      fall_base[l*14 +: 14] <= 14'(horizontal_2[l*12 +: 12]) - 14'(read_x[l*12 +: 12]);
    end
  end

  // vertical term and sum
  for (genvar l = 0; l < LANES; l++) begin : vertical
    logic [13:0]  rising;
    logic [13:0]  falling;
    logic [12:0]  difference;

    assign difference = {1'b0, up_x[l*12 +: 12]} - {1'b0, up[l*12 +: 12]};
    assign rising = rise_base[l*14 +: 14] - 14'(up[l*12 +: 12]);
    assign falling = fall_base[l*14 +: 14] + 14'(up[l*12 +: 12]);
    assign grad_next[l*13 +: 13] = up_restart ? {1'b0, horizontal_3[l*12 +: 12]} : (difference[12] ? falling[12:0] : rising[12:0]);
  end

  always_ff @(posedge stage_clk[4]) begin
    grad <= grad_next;
  end

endmodule
