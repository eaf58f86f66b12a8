module mdr_input_stage #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  reset_pending,
  input  logic                  advance_next,
  input  logic                  scan_en,
  input  logic [95:0]           s_axis_tdata,
  input  logic                  s_axis_tvalid,
  output logic                  s_axis_tready,
  input  logic                  s_axis_tlast,
  input  logic                  s_axis_tuser,
  output logic                  pix_valid,
  output logic                  pix_first,
  output logic                  pix_last,
  output logic [9:0]            pix_beat,
  output logic                  pix_restart,
  output logic [2:0]            pix_leak,
  output logic [7:0]            pix_gain,
  output logic [15:0]           pix_floor,
  output logic [4*LANES*12-1:0] pix_x
);

  (* keep *)
  logic        advance;
  logic        gated_clk;
  logic        phase;
  logic        phase_next;
  logic        advance_copy_next;
  logic        accept;
  logic        load;
  logic        decode;
  logic        beat_valid;
  logic        beat_last;
  logic        beat_user;
  logic [95:0] beat_data;
  logic        config_beat;
  logic        pixel_beat;
  logic        line_beat;
  logic        first;
  logic        counted_last;
  logic        restart;
  logic [8:0]  beat_count;
  logic [8:0]  last_beat;
  logic        resync;
  logic        restart_pending;
  logic [10:0] line_width;
  logic [10:0] shadow_width;
  logic [2:0]  shadow_leak;
  logic [7:0]  shadow_gain;
  logic [15:0] shadow_floor;

  // own advance copy, kept apart from the equal copies of the other units
  always_ff @(posedge clk) begin
    if (rst)
      advance <= 1'b0;
    else
      advance <= advance_next;
  end

  mdr_clock_gate gate (
    .clk         (clk),
    .enable      (advance | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // accept phase, used only with one lane
  assign phase_next = !rst && (advance ? !phase : phase);

  always_ff @(posedge gated_clk) begin
    if (rst)
      phase <= 1'b0;
    else
      phase <= !phase;
  end

  // ready from next-state values, so the port is driven straight from a flop
  assign advance_copy_next = !rst && advance_next;

  always_ff @(posedge clk) begin
    if (LANES == 1)
      s_axis_tready <= advance_copy_next && !reset_pending && !phase_next;
    else
      s_axis_tready <= advance_copy_next && !reset_pending;
  end

  assign accept = s_axis_tvalid & s_axis_tready;

  // input register
  assign load = (LANES == 2) || !phase;

  always_ff @(posedge gated_clk) begin
    if (rst)
      beat_valid <= 1'b0;
    else if (load)
      beat_valid <= accept;
  end

  always_ff @(posedge gated_clk) begin
    if (load) begin
      beat_data <= s_axis_tdata;
      beat_last <= s_axis_tlast;
      beat_user <= s_axis_tuser;
    end
  end

  // beat decode, once per beat
  assign decode = (LANES == 2) || phase;
  assign config_beat = decode & beat_valid & beat_user;
  assign pixel_beat = decode & beat_valid & !beat_user;
  assign line_beat = pixel_beat & !resync;
  assign first = (beat_count == 9'd0);
  assign counted_last = !first && (beat_count == last_beat);
  assign restart = restart_pending || (shadow_width != line_width);

  mdr_config_parser parser (
    .clk         (clk),
    .rst         (rst),
    .advance     (advance),
    .scan_en     (scan_en),
    .config_beat (config_beat),
    .pixel_beat  (pixel_beat),
    .beat_last   (beat_last),
    .address     (beat_data[7:0]),
    .value       (beat_data[31:16]),
    .width       (shadow_width),
    .leak        (shadow_leak),
    .gain        (shadow_gain),
    .noise_floor (shadow_floor)
  );

  // column count, counted last beat and resync
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      beat_count <= 9'd0;
      resync <= 1'b0;
      restart_pending <= 1'b1;
    end
    else if (pixel_beat) begin
      if (resync) begin
        if (beat_last) begin
          resync <= 1'b0;
          restart_pending <= 1'b1;
        end
      end
      else begin
        beat_count <= counted_last ? 9'd0 : beat_count + 9'd1;
        if (counted_last && !beat_last)
          resync <= 1'b1;
        if (first)
          restart_pending <= 1'b0;
      end
    end
  end

  // line configuration, loaded at each line's first beat
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      line_width <= 11'd1024;
      last_beat <= 9'd511;
      pix_restart <= 1'b1;
      pix_leak <= 3'd4;
      pix_gain <= 8'd16;
      pix_floor <= 16'd16;
    end
    else if (line_beat && first) begin
      line_width <= shadow_width;
      last_beat <= shadow_width[9:1] - 9'd1;
      pix_restart <= restart;
      pix_leak <= shadow_leak;
      pix_gain <= shadow_gain;
      pix_floor <= shadow_floor;
    end
  end

  // pixel outputs
  generate
    if (LANES == 2) begin : two_lanes
      always_ff @(posedge gated_clk) begin
        if (rst) begin
          pix_valid <= 1'b0;
          pix_first <= 1'b0;
          pix_last <= 1'b0;
          pix_beat <= 10'd0;
        end
        else begin
          pix_valid <= line_beat;
          pix_first <= line_beat & first;
          pix_last <= line_beat & counted_last;
          pix_beat <= {1'b0, beat_count};
        end
      end

      always_ff @(posedge gated_clk) begin
        pix_x <= beat_data;
      end
    end
    else begin : one_lane
      logic second_valid;
      logic second_last;

      // lane 0 leaves in the decode cycle and lane 1 in the next
      always_ff @(posedge gated_clk) begin
        if (rst) begin
          second_valid <= 1'b0;
          second_last <= 1'b0;
        end
        else if (phase) begin
          second_valid <= line_beat;
          second_last <= line_beat & counted_last;
        end
      end

      always_ff @(posedge gated_clk) begin
        if (rst) begin
          pix_valid <= 1'b0;
          pix_first <= 1'b0;
          pix_last <= 1'b0;
          pix_beat <= 10'd0;
        end
        else if (phase) begin
          pix_valid <= line_beat;
          pix_first <= line_beat & first;
          pix_last <= 1'b0;
          pix_beat <= {beat_count, 1'b0};
        end
        else begin
          pix_valid <= second_valid;
          pix_first <= 1'b0;
          pix_last <= second_last;
          pix_beat <= pix_beat | 10'd1;
        end
      end

      always_ff @(posedge gated_clk) begin
        pix_x <= phase ? beat_data[47:0] : beat_data[95:48];
      end
    end
  endgenerate

endmodule
