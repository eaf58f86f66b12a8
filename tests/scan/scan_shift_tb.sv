module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 1 << 14;
  localparam int MAX_REPORTS = 10;

  logic        clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [95:0] s_axis_tdata = '0;
  logic        s_axis_tready;
  logic [79:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;

  sutlej_mdr dut (
    .clk,
    .rst_n         (1'b1),
    .s_axis_tdata,
    .s_axis_tvalid (1'b0),
    .s_axis_tready,
    .s_axis_tlast  (1'b0),
    .s_axis_tuser  (1'b0),
    .m_axis_tdata,
    .m_axis_tvalid,
    .m_axis_tready (1'b0),
    .m_axis_tlast,
    .scan_en       (1'b1),
    .scan_in,
    .scan_out
  );

  always #0.5 clk = ~clk;

  int          scan_flops;
  int          shortest;
  int          longest;
  int          length [CHAINS];
  logic [15:0] shifted [MAX_CYCLES];
  int          cycle = 0;
  int          errors = 0;

  // one shift, outputs seen after its edge
  task automatic shift(input logic [15:0] word);
    shifted[cycle] = word;
    scan_in = word;
    @(negedge clk);
    cycle++;
  endtask

  function automatic void report(input string text);
    errors++;
    if (errors <= MAX_REPORTS)
      $error("%s", text);
  endfunction

  initial begin
    string flops_file;
    int    file;
    int    total;
    int    flushed;
    logic  [15:0] settled;
    logic  [15:0] found;

    // chains balanced to within one flop
    if (!$value$plusargs("scan_flops=%s", flops_file))
      $fatal(1, "no +scan_flops file");
    file = $fopen(flops_file, "r");
    if (file == 0 || $fscanf(file, "%d", scan_flops) != 1 || scan_flops < CHAINS)
      $fatal(1, "cannot read the scan flop count from %s", flops_file);
    $fclose(file);
    shortest = scan_flops / CHAINS;
    longest = (scan_flops + CHAINS - 1) / CHAINS;
    flushed = 2 * longest + 8;

    // flush with zeros, then a rising step finds each chain's length
    repeat (flushed)
      shift('0);
    settled = scan_out;
    if ($isunknown(settled))
      $fatal(1, "scan_out %b still unknown after %0d shifts of zeros", settled, flushed);

    found = '0;
    for (int step = 1; step <= flushed && found != '1; step++) begin
      shift('1);
      for (int i = 0; i < CHAINS; i++)
        if (!found[i] && scan_out[i] !== settled[i]) begin
          found[i] = 1'b1;
          length[i] = step;
        end
    end

    total = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (!found[i]) begin
        report($sformatf("chain %0d: no change at scan_out within %0d shifts", i, flushed));
        continue;
      end
      total += length[i];
      if (length[i] < shortest || length[i] > longest)
        report($sformatf("chain %0d holds %0d flops, expected %0d to %0d", i, length[i], shortest, longest));
      if (settled[i] !== 1'(length[i] % 2))
        report($sformatf("chain %0d of %0d flops gave %b after zeros", i, length[i], settled[i]));
    end
    if (total != scan_flops)
      report($sformatf("chains hold %0d flops, the netlist %0d", total, scan_flops));
    if (errors != 0)
      $fatal(1, "scan chains broken, %0d errors", errors);

    // random words, every bit checked as it leaves its chain
    for (int word = 0; word < flushed; word++) begin
      shift(16'($urandom));
      for (int i = 0; i < CHAINS; i++) begin
        logic expected;
        expected = shifted[cycle - length[i]][i] ^ 1'(length[i] % 2);
        if (scan_out[i] !== expected)
          report($sformatf("chain %0d, shift %0d: scan_out %b, expected %b", i, cycle, scan_out[i], expected));
      end
    end

    if (errors != 0)
      $fatal(1, "%0d wrong bits at scan_out", errors);
    $display("scan shift: pass (%0d chains of %0d to %0d flops, %0d shifts)", CHAINS, shortest, longest, cycle);
    $finish;
  end

endmodule
