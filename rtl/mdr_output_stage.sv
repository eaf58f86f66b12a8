module mdr_output_stage #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  reset_pending,
  input  logic                  scan_en,
  output logic                  advance_next,
  input  logic                  res_valid,
  input  logic                  res_last,
  input  logic [LANES*40-1:0]   res_data,
  output logic [79:0]           m_axis_tdata,
  output logic                  m_axis_tvalid,
  input  logic                  m_axis_tready,
  output logic                  m_axis_tlast
);

  // advance still lets one push through after the push that takes the count to 2. One lane pushes
  // in every other advancing cycle, so its count peaks at 2, and the two-lane peak of 3 is rounded
  // up to 4 entries to keep the pointers binary.
  localparam int DEPTH = (LANES == 2) ? 4 : 2;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  (* keep *)
  logic        advance;
  logic        gated_clk;
  logic        out_valid;
  logic        out_last;
  logic [79:0] out_data;
  logic        push;
  logic        pop;
  logic [COUNT_BITS-1:0]   count;
  logic [COUNT_BITS-1:0]   count_next;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] next_pointer;
  logic                    head_load;
  logic [79:0]             entry_data [DEPTH];
  logic [DEPTH-1:0]        entry_last;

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

  // output register
  generate
    if (LANES == 2) begin : two_lanes
      always_ff @(posedge gated_clk) begin
        if (rst) begin
          out_valid <= 1'b0;
          out_last <= 1'b0;
        end
        else begin
          out_valid <= res_valid;
          out_last <= res_last;
        end
      end

      always_ff @(posedge gated_clk) begin
        out_data <= res_data;
      end
    end
    else begin : one_lane
      logic        second;
      logic [39:0] first_result;

      // two positions make one output beat
      always_ff @(posedge gated_clk) begin
        if (rst) begin
          second <= 1'b0;
          out_valid <= 1'b0;
          out_last <= 1'b0;
        end
        else begin
          if (res_valid)
            second <= !second;
          out_valid <= res_valid & second;
          out_last <= res_last;
        end
      end

      always_ff @(posedge gated_clk) begin
        if (res_valid && !second)
          first_result <= res_data;
        out_data <= {res_data, first_result};
      end
    end
  endgenerate

  // skid fifo
  assign push = out_valid & advance;
  assign pop = m_axis_tvalid & m_axis_tready;

  assign count_next = count + COUNT_BITS'(push) - COUNT_BITS'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      m_axis_tvalid <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
    end
    else begin
      count <= count_next;
      m_axis_tvalid <= (count_next != '0) & ~reset_pending;
      if (push)
        write_pointer <= write_pointer + POINTER_BITS'(1);
      if (pop)
        read_pointer <= read_pointer + POINTER_BITS'(1);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : entry
    logic        entry_clk;
    logic        stored_last;
    logic [79:0] stored_data;

    mdr_clock_gate gate (
      .clk         (clk),
      .enable      ((push && write_pointer == POINTER_BITS'(i)) || rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (rst)
        stored_last <= 1'b0;
      else
        stored_last <= out_last;
    end

    always_ff @(posedge entry_clk) begin
      stored_data <= out_data;
    end

    assign entry_last[i] = stored_last;
    assign entry_data[i] = stored_data;
  end

  // head copy on the free clock
  // m_axis_tready arrives 370 ps into the cycle, too late for a clock gate's enable, so it only
  // selects between holding and loading the head
  assign next_pointer = read_pointer + POINTER_BITS'(1);
  assign head_load = pop || (count == '0 && push);

  always_ff @(posedge clk) begin
    if (rst)
      m_axis_tlast <= 1'b0;
    else if (head_load)
      m_axis_tlast <= (count >= COUNT_BITS'(2)) ? entry_last[next_pointer] : out_last;
  end

  always_ff @(posedge clk) begin
    if (head_load)
      m_axis_tdata <= (count >= COUNT_BITS'(2)) ? entry_data[next_pointer] : out_data;
  end

  // a stall drains to one entry before advance rises again, so latency after it is unchanged
  assign advance_next = (count <= COUNT_BITS'(1));

endmodule
