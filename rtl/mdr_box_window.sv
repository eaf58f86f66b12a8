module mdr_box_window #(parameter int LANES = 2) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 gate_enable,
  input  logic                 in_valid,
  input  logic                 in_first,
  input  logic                 in_last,
  input  logic [LANES*12-1:0]  in_x,
  input  logic [LANES*94-1:0]  in_state,
  input  logic [10:0]          line_gain,
  input  logic [20:0]          line_floor,
  output logic [4*94-1:0]      window_history,
  output logic                 box_valid,
  output logic                 box_last,
  output logic [LANES*12-1:0]  box_x,
  output logic [LANES*20-1:0]  box_b1,
  output logic [LANES*20-1:0]  box_b1_cross,
  output logic [LANES*40-1:0]  box_b2_sum,
  output logic [LANES*40-1:0]  box_b2_carry,
  output logic [LANES*33-1:0]  box_bv_sum,
  output logic [LANES*33-1:0]  box_bv_carry,
  output logic [LANES*19-1:0]  box_bg,
  output logic [LANES*33-1:0]  box_gain,
  output logic [20:0]          box_floor
);

  localparam int HISTORY = 4 / LANES;
  localparam int AHEAD = 2 / LANES;

  logic                 window_clk;
  logic                 box_clk;
  logic [LANES*94-1:0]  history_state [HISTORY];
  logic [LANES*12-1:0]  history_x [HISTORY];
  logic [HISTORY-1:0]   history_valid;
  logic [HISTORY-1:0]   history_first;
  logic [HISTORY-1:0]   history_last;
  logic [HISTORY-1:0]   first_next;
  logic [HISTORY-1:0]   last_next;
  logic [LANES*94-1:0]  slot_state [-AHEAD:AHEAD];
  logic                 line_end;
  logic                 emit;
  logic                 shift;
  logic [LANES*20-1:0]  b1_next;
  logic [LANES*40-1:0]  b2_sum_next;
  logic [LANES*40-1:0]  b2_carry_next;
  logic [LANES*33-1:0]  bv_sum_next;
  logic [LANES*33-1:0]  bv_carry_next;
  logic [LANES*19-1:0]  bg_next;

  function automatic logic [79:0] carry_save(input logic [39:0] a, b, c, d, e);
    logic [39:0] sum;
    logic [39:0] carry;

    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    {sum, carry} = {sum ^ carry ^ d, ((sum & carry) | (sum & d) | (carry & d)) << 1};
    {sum, carry} = {sum ^ carry ^ e, ((sum & carry) | (sum & e) | (carry & e)) << 1};
    return {sum, carry};
  endfunction

  function automatic logic [79:0] times_five(input logic [79:0] parts);
    return carry_save(parts[79:40], parts[39:0], parts[79:40] << 2, parts[39:0] << 2, '0);
  endfunction

  mdr_clock_gate window_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  mdr_clock_gate box_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (box_clk)
  );

  // the middle beat leaves once its right neighbours arrive, or alone at the line end
  assign line_end = |history_last[AHEAD-1:0];
  assign emit = history_valid[AHEAD-1] & (in_valid | line_end);

  // with one lane the column before the last leaves first, so an empty beat is shifted in to bring the last column up
  assign shift = in_valid | (emit & line_end & ~history_last[AHEAD-1]);

  always_comb begin
    first_next = history_first;
    last_next = history_last;
    if (rst) begin
      first_next = '0;
      last_next = '0;
    end else if (shift) begin
      first_next = HISTORY'({history_first, in_valid & in_first});
      last_next = HISTORY'({history_last, in_valid & in_last});
    end else if (emit) begin
      last_next[AHEAD-1] = 1'b0;
    end
  end

  always_ff @(posedge window_clk) begin
    history_first <= first_next;
    history_last <= last_next;
    if (rst)
      history_valid <= '0;
    else if (shift)
      history_valid <= HISTORY'({history_valid, in_valid});
    else if (emit)
      history_valid[AHEAD-1] <= 1'b0;
  end

  always_ff @(posedge window_clk) begin
    if (shift) begin
      history_state[0] <= in_state;
      history_x[0] <= in_x;
      for (int i = 1; i < HISTORY; i++) begin
        history_state[i] <= history_state[i-1];
        history_x[i] <= history_x[i-1];
      end
    end
  end

  // history, newest column first
  for (genvar i = 0; i < HISTORY; i++) begin : history_columns
    for (genvar l = 0; l < LANES; l++) begin : lane
      assign window_history[(i*LANES + LANES-1-l)*94 +: 94] = history_state[i][l*94 +: 94];
    end
  end

  // beats around the leaving one
  for (genvar j = -AHEAD; j <= AHEAD; j++) begin : slot
    if (j == AHEAD) begin : incoming
      assign slot_state[j] = in_state;
    end else begin : held
      assign slot_state[j] = history_state[AHEAD-1-j];
    end
  end

  // box sums, edges repeated
  for (genvar l = 0; l < LANES; l++) begin : box
    logic [93:0]  column [5];
    logic [79:0]  b2_parts;
    logic [79:0]  bv_parts;
    logic [79:0]  b2_scaled;
    logic [79:0]  bv_scaled;

    for (genvar o = -2; o <= 2; o++) begin : tap
      localparam int COLUMN = l + o;
      localparam int BEAT = (COLUMN >= 0) ? COLUMN / LANES : -((LANES - 1 - COLUMN) / LANES);
      localparam int LANE = COLUMN - BEAT * LANES;
      localparam int REACH = (BEAT < 0) ? -BEAT : BEAT;

      if (REACH == 0) begin : direct
        assign column[o+2] = slot_state[BEAT][LANE*94 +: 94];
      end else begin : edge_select
        logic [REACH:0]  wanted;
        logic [REACH:0]  choice_next;
        logic [REACH:0]  choice [4];
        logic [93:0]     source [REACH+1];

        // a line start on the left or a line end on the right replaces the tap, the one nearest the middle winning
        assign wanted[0] = 1'b1;
        assign source[0] = slot_state[BEAT][LANE*94 +: 94];
        for (genvar i = 1; i <= REACH; i++) begin : candidate
          localparam int EDGE = (BEAT < 0) ? BEAT + i : BEAT - i;

          if (BEAT < 0) begin : line_start
            assign wanted[i] = first_next[AHEAD-1-EDGE];
            assign source[i] = slot_state[EDGE][0 +: 94];
          end else begin : line_stop
            assign wanted[i] = last_next[AHEAD-1-EDGE];
            assign source[i] = slot_state[EDGE][(LANES-1)*94 +: 94];
          end
        end

        for (genvar i = 0; i < REACH; i++) begin : rank
          assign choice_next[i] = wanted[i] & ~|wanted[REACH:i+1];
        end
        assign choice_next[REACH] = wanted[REACH];

        // the selects are registered beside the window, one copy per field
        always_ff @(posedge window_clk) begin
          for (int f = 0; f < 4; f++)
            choice[f] <= choice_next;
        end

        always_comb begin
          column[o+2] = '0;
          for (int i = 0; i <= REACH; i++) begin
            column[o+2][16:0] |= choice[0][i] ? source[i][16:0] : 17'd0;
            column[o+2][43:17] |= choice[1][i] ? source[i][43:17] : 27'd0;
            column[o+2][59:44] |= choice[2][i] ? source[i][59:44] : 16'd0;
            column[o+2][93:60] |= choice[3][i] ? source[i][93:60] : 34'd0;
          end
        end
      end
    end

    // b2 and bv leave in carry-save form, already times five, and are added up behind the window
    assign b2_parts = carry_save(40'(column[0][93:60]), 40'(column[1][93:60]), 40'(column[2][93:60]),
                                 40'(column[3][93:60]), 40'(column[4][93:60]));
    assign bv_parts = carry_save(40'(column[0][43:17]), 40'(column[1][43:17]), 40'(column[2][43:17]),
                                 40'(column[3][43:17]), 40'(column[4][43:17]));

    assign b1_next[l*20 +: 20] = 20'(column[0][16:0]) + 20'(column[1][16:0]) + 20'(column[2][16:0])
                               + 20'(column[3][16:0]) + 20'(column[4][16:0]);
    assign bg_next[l*19 +: 19] = 19'(column[0][59:44]) + 19'(column[1][59:44]) + 19'(column[2][59:44])
                               + 19'(column[3][59:44]) + 19'(column[4][59:44]);
    assign b2_scaled = times_five(b2_parts);
    assign bv_scaled = times_five(bv_parts);
    assign b2_sum_next[l*40 +: 40] = b2_scaled[40 +: 40];
    assign b2_carry_next[l*40 +: 40] = b2_scaled[0 +: 40];
    assign bv_sum_next[l*33 +: 33] = bv_scaled[40 +: 33];
    assign bv_carry_next[l*33 +: 33] = bv_scaled[0 +: 33];
  end

  always_ff @(posedge box_clk) begin
    if (rst) begin
      box_valid <= 1'b0;
      box_last <= 1'b0;
    end else begin
      box_valid <= emit;
      box_last <= emit & history_last[AHEAD-1];
    end
  end

  // b1 and the gain are registered once per product group to split their load
  // the first pair of a line loads its gain and floor, so that the tail of the previous line keeps the old values
  always_ff @(posedge box_clk) begin
    box_x <= history_x[AHEAD-1];
    box_b1 <= b1_next;
    box_b1_cross <= b1_next;
    box_b2_sum <= b2_sum_next;
    box_b2_carry <= b2_carry_next;
    box_bv_sum <= bv_sum_next;
    box_bv_carry <= bv_carry_next;
    box_bg <= bg_next;
    if (emit & history_first[AHEAD-1]) begin
      box_gain <= {LANES*3{line_gain}};
      box_floor <= line_floor;
    end
  end

endmodule
