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
  input  logic [7:0]           line_gain,
  input  logic [15:0]          line_floor,
  output logic [4*94-1:0]      window_history,
  output logic                 box_valid,
  output logic                 box_last,
  output logic [LANES*12-1:0]  box_x,
  output logic [LANES*20-1:0]  box_b1,
  output logic [LANES*37-1:0]  box_b2,
  output logic [LANES*30-1:0]  box_bv,
  output logic [LANES*19-1:0]  box_bg,
  output logic [7:0]           box_gain,
  output logic [15:0]          box_floor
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
  logic [LANES*94-1:0]  slot_state [-AHEAD:AHEAD];
  logic                 slot_first [-AHEAD:AHEAD];
  logic                 slot_last [-AHEAD:AHEAD];
  logic                 line_end;
  logic                 emit;
  logic                 shift;
  logic [LANES*20-1:0]  b1_next;
  logic [LANES*37-1:0]  b2_next;
  logic [LANES*30-1:0]  bv_next;
  logic [LANES*19-1:0]  bg_next;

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

  always_ff @(posedge window_clk) begin
    if (rst) begin
      history_valid <= '0;
      history_first <= '0;
      history_last <= '0;
    end else if (shift) begin
      history_valid <= HISTORY'({history_valid, in_valid});
      history_first <= HISTORY'({history_first, in_valid & in_first});
      history_last <= HISTORY'({history_last, in_valid & in_last});
    end else if (emit) begin
      history_valid[AHEAD-1] <= 1'b0;
      history_last[AHEAD-1] <= 1'b0;
    end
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
      assign slot_first[j] = 1'b0;
      assign slot_last[j] = 1'b0;
    end else begin : held
      assign slot_state[j] = history_state[AHEAD-1-j];
      assign slot_first[j] = history_first[AHEAD-1-j];
      assign slot_last[j] = history_last[AHEAD-1-j];
    end
  end

  // box sums, edges repeated
  for (genvar l = 0; l < LANES; l++) begin : box
    logic [93:0]  column [5];
    logic [19:0]  b1;
    logic [36:0]  b2;
    logic [29:0]  bv;
    logic [18:0]  bg;

    for (genvar o = -2; o <= 2; o++) begin : tap
      localparam int COLUMN = l + o;
      localparam int BEAT = (COLUMN >= 0) ? COLUMN / LANES : -((LANES - 1 - COLUMN) / LANES);
      localparam int LANE = COLUMN - BEAT * LANES;

      always_comb begin
        column[o+2] = slot_state[BEAT][LANE*94 +: 94];
        for (int b = BEAT + 1; b <= 0; b++) begin
          if (slot_first[b])
            column[o+2] = slot_state[b][0 +: 94];
        end
        for (int b = BEAT - 1; b >= 0; b--) begin
          if (slot_last[b])
            column[o+2] = slot_state[b][(LANES-1)*94 +: 94];
        end
      end
    end

    always_comb begin
      b1 = '0;
      b2 = '0;
      bv = '0;
      bg = '0;
      for (int o = 0; o < 5; o++) begin
        b1 = b1 + 20'(column[o][16:0]);
        bv = bv + 30'(column[o][43:17]);
        bg = bg + 19'(column[o][59:44]);
        b2 = b2 + 37'(column[o][93:60]);
      end
    end

    assign b1_next[l*20 +: 20] = b1;
    assign b2_next[l*37 +: 37] = b2;
    assign bv_next[l*30 +: 30] = bv;
    assign bg_next[l*19 +: 19] = bg;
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

  // the first pair of a line loads its gain and floor, so that the tail of the previous line keeps the old values
  always_ff @(posedge box_clk) begin
    box_x <= history_x[AHEAD-1];
    box_b1 <= b1_next;
    box_b2 <= b2_next;
    box_bv <= bv_next;
    box_bg <= bg_next;
    if (emit & history_first[AHEAD-1]) begin
      box_gain <= line_gain;
      box_floor <= line_floor;
    end
  end

endmodule
