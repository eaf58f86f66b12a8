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

  `include "scan_chains.svh"

  int          shortest;
  int          longest;
  int          length [CHAINS];
  logic [15:0] shifted [MAX_CYCLES];
  int          cycle = 0;
  int          errors = 0;
  int          flop_errors = 0;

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

  function automatic logic chain_inverts(input int chain);
    return INPUT_INVERTS[chain] ^ (^(STAGE_INVERTS[chain] & ((LONGEST'(1) << LENGTH[chain]) - 1)));
  endfunction

  // every listed flop against the value the description predicts for it
  // A scan flop stores its SI value and shows the complement at QN.
  function automatic void check_flops();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [LONGEST-1:0] outputs;
      logic inversion;
      outputs = chain_outputs(chain);
      inversion = INPUT_INVERTS[chain];
      for (int position = 1; position <= LENGTH[chain]; position++) begin
        logic expected;
        expected = ~(shifted[cycle - position][IN_BIT[chain]] ^ inversion);
        if (outputs[position - 1] !== expected) begin
          flop_errors++;
          report($sformatf("chain %0d, shift %0d: flop %0d gives %b at QN, the description %b",
                           chain, cycle, position, outputs[position - 1], expected));
        end
        inversion ^= STAGE_INVERTS[chain][position - 1];
      end
    end
  endfunction

  initial begin
    int    total;
    int    flushed;
    logic  [15:0] settled;
    logic  [15:0] found;

    // the description: its chains balanced to within one flop
    if (LISTED_CHAINS != CHAINS)
      $fatal(1, "the description lists %0d chains, the block has %0d", LISTED_CHAINS, CHAINS);
    total = 0;
    shortest = LONGEST;
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      total += LENGTH[i];
      shortest = LENGTH[i] < shortest ? LENGTH[i] : shortest;
      longest = LENGTH[i] > longest ? LENGTH[i] : longest;
      if (IN_BIT[i] != i || OUT_BIT[i] != i)
        report($sformatf("chain %0d runs from scan_in[%0d] to scan_out[%0d]", i, IN_BIT[i], OUT_BIT[i]));
    end
    if (total != LISTED_FLOPS || longest != LONGEST)
      report($sformatf("chains hold %0d flops, longest %0d, the description gives %0d, longest %0d",
                       total, longest, LISTED_FLOPS, LONGEST));
    if (longest - shortest > 1)
      report($sformatf("chains of %0d to %0d flops, not balanced to within one", shortest, longest));
    if (errors != 0)
      $fatal(1, "scan chain description inconsistent, %0d errors", errors);
    flushed = 2 * longest + 8;

    // flush with zeros, then a rising step finds each chain's length
    repeat (flushed)
      shift('0);
    settled = scan_out;
    if ($isunknown(settled))
      $fatal(1, "scan_out %b still unknown after %0d shifts of zeros", settled, flushed);
    for (int i = 0; i < CHAINS; i++)
      if (settled[i] !== chain_inverts(i))
        report($sformatf("chain %0d gave %b after zeros, the description %b", i, settled[i], chain_inverts(i)));
    check_flops();

    found = '0;
    for (int step = 1; step <= flushed && found != '1; step++) begin
      shift('1);
      for (int i = 0; i < CHAINS; i++)
        if (!found[i] && scan_out[i] !== settled[i]) begin
          found[i] = 1'b1;
          length[i] = step;
        end
    end

    for (int i = 0; i < CHAINS; i++) begin
      if (!found[i])
        report($sformatf("chain %0d: no change at scan_out within %0d shifts", i, flushed));
      else if (length[i] != LENGTH[i])
        report($sformatf("chain %0d holds %0d flops, the description %0d", i, length[i], LENGTH[i]));
    end
    if (errors != 0)
      $fatal(1, "scan chains differ from the description, %0d errors", errors);

    // random words, every bit checked as it leaves its chain and every flop after each shift
    for (int word = 0; word < flushed; word++) begin
      shift(16'($urandom));
      for (int i = 0; i < CHAINS; i++) begin
        logic expected;
        expected = shifted[cycle - LENGTH[i]][i] ^ chain_inverts(i);
        if (scan_out[i] !== expected)
          report($sformatf("chain %0d, shift %0d: scan_out %b, expected %b", i, cycle, scan_out[i], expected));
      end
      check_flops();
    end

    if (errors != 0)
      $fatal(1, "scan chains differ from the description, %0d errors (%0d at flops)", errors, flop_errors);
    $display("scan shift: pass (%0d chains of %0d to %0d flops, %0d flops checked after each of %0d shifts, %0d shifts)",
             CHAINS, shortest, longest, LISTED_FLOPS, flushed, cycle);
    $finish;
  end

endmodule
