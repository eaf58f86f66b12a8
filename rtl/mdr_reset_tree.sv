module mdr_reset_tree #(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  (* keep *)
  output logic             input_reset,
  output logic             input_reset_pending,
  output logic             output_reset_pending,
  (* keep *)
  output logic [3:0]       estimator_reset,
  (* keep *)
  output logic [LANES-1:0] lane_reset,
  (* keep *)
  output logic             output_reset
);

  logic pin_stage;
  logic tree_stage;

  // port register and second stage
  always_ff @(posedge clk) begin
    pin_stage <= rst_n;
    tree_stage <= pin_stage;
  end

  // one active high copy per unit, kept apart for fan-out although they are equal
  always_ff @(posedge clk) begin
    input_reset <= ~tree_stage;
    estimator_reset <= {4{~tree_stage}};
    lane_reset <= {LANES{~tree_stage}};
    output_reset <= ~tree_stage;
  end

  // s_axis_tready falls in the cycle after rst_n is sampled low, so a beat offered right after a short
  // reset pulse waits for the end of the reset rather than being accepted and then dropped by it
  assign input_reset_pending = ~(rst_n & pin_stage & tree_stage);

  // m_axis_tvalid falls in that cycle too, so that a receiver leaving a short reset pulse with the
  // block never sees a beat withdrawn when the reset reaches the output stage
  assign output_reset_pending = ~(rst_n & pin_stage & tree_stage);

endmodule
