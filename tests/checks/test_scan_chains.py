import hashlib
import os
import subprocess
import sys
import tempfile
import unittest

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "..", "scripts", "scan_chains.py")

# two chains: the first through a port buffer, a hold buffer and an inverter pair, the second
# with a stage through one inverter, as a flag added to a chain makes it
NETLIST = r"""module top (clk, scan_in, scan_out);
 input clk;
 input [1:0] scan_in;
 output [1:0] scan_out;
 wire a;
 wire \b[0] ;
 wire c;
 wire d;
 wire e;
 wire f;
 BUFx2_ASAP7_75t_R input1 (.A(scan_in[0]),
    .Y(a));
 SDFHx1_ASAP7_75t_R \one$_DFF_P_  (.CLK(clk),
    .QN(\b[0] ),
    .D(t),
    .SE(t),
    .SI(a));
 HB1xp67_ASAP7_75t_R hold1 (.A(\b[0] ),
    .Y(c));
 INVx1_ASAP7_75t_R inverter1 (.A(c),
    .Y(d));
 INVx1_ASAP7_75t_L inverter2 (.A(d),
    .Y(e));
 SDFHx1_ASAP7_75t_R two (.CLK(clk),
    .QN(scan_out[0]),
    .D(t),
    .SE(t),
    .SI(e));
 SDFHx1_ASAP7_75t_R flag (.CLK(clk),
    .QN(f),
    .D(t),
    .SE(t),
    .SI(scan_in[1]));
 INVx2_ASAP7_75t_R flag_inverter (.A(f),
    .Y(g));
 SDFHx1_ASAP7_75t_R three (.CLK(clk),
    .QN(h),
    .D(t),
    .SE(t),
    .SI(g));
 BUFx2_ASAP7_75t_R output1 (.A(h),
    .Y(scan_out[1]));
 SDFHx1_ASAP7_75t_R spare_g0_flop (.CLK(clk),
    .D(t),
    .SE(t),
    .SI(t));
endmodule
"""


class ScanChains(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.mkdtemp()
        self.description = os.path.join(self.folder, "chains.txt")

    def run_script(self, action, text, description=None):
        netlist = os.path.join(self.folder, "netlist.v")
        with open(netlist, "w") as out:
            out.write(text)
        return subprocess.run([sys.executable, SCRIPT, action, netlist, description or self.description],
                              capture_output=True, text=True)

    def test_chains_and_polarity(self):
        result = self.run_script("describe", NETLIST)
        self.assertEqual(result.returncode, 0, result.stderr)
        with open(self.description) as description:
            lines = description.read().splitlines()
        first = lines.index("chain 0")
        self.assertEqual(lines[first:first + 8], [
            "chain 0", "scan_in scan_in[0]", "scan_out scan_out[0]", "length 2", "input keep",
            "1 invert one$_DFF_P_", "2 invert two", "end chain 0"])
        second = lines.index("chain 1")
        self.assertEqual(lines[second + 4:second + 7], ["input keep", "1 keep flag", "2 invert three"])
        full = self.run_script("full-scan", NETLIST)
        self.assertEqual(full.returncode, 0, full.stdout)
        self.assertIn("4 scan flops drive a net", full.stdout)

    def test_flop_left_out(self):
        self.assertEqual(self.run_script("describe", NETLIST).returncode, 0)
        text = NETLIST.replace(".D(t),\n    .SE(t),\n    .SI(t));", ".QN(k),\n    .D(t),\n    .SE(t),\n    .SI(t));")
        with open(self.description) as description:
            kept = description.read()
        netlist = os.path.join(self.folder, "netlist.v")
        with open(netlist, "w") as out:
            out.write(text)
        digest = hashlib.sha256(text.encode()).hexdigest()
        with open(self.description, "w") as out:
            out.write("\n".join(f"sha256 {digest}" if line.startswith("sha256 ") else line
                                for line in kept.splitlines()) + "\n")
        result = subprocess.run([sys.executable, SCRIPT, "full-scan", netlist, self.description],
                                capture_output=True, text=True)
        self.assertEqual(result.returncode, 1)
        self.assertIn("missing  spare_g0_flop", result.stdout)

    def test_other_netlist(self):
        self.assertEqual(self.run_script("describe", NETLIST).returncode, 0)
        result = self.run_script("full-scan", NETLIST.replace("hold1", "hold2"))
        self.assertEqual(result.returncode, 2)
        self.assertIn("another netlist", result.stderr)

    def assert_fails(self, text, message):
        result = self.run_script("describe", text)
        self.assertEqual(result.returncode, 2, result.stdout)
        self.assertIn(message, result.stderr)

    def test_open_chain(self):
        self.assert_fails(NETLIST.replace(".SI(e)", ".SI(t)"), "one$_DFF_P_ reaches no SI pin")

    def test_fork(self):
        self.assert_fails(NETLIST.replace(".SI(t));\nendmodule", ".SI(e));\nendmodule"), "forks into")

    def test_flop_on_two_chains(self):
        text = NETLIST.replace(".SI(g));", ".SI(z));").replace(".Y(g));", ".Y(g));\n BUFx2_ASAP7_75t_R extra (.A(g), .Y(a));")
        self.assert_fails(text, "meets the chain from scan_in[0] at one$_DFF_P_")

    def test_loop(self):
        text = NETLIST.replace("output1 (.A(h)", "output1 (.A(z)").replace(".Y(g));", ".Y(g));\n BUFx2_ASAP7_75t_R back (.A(h), .Y(g));")
        self.assert_fails(text, "loops back to three")

    def test_unreadable(self):
        self.assert_fails(NETLIST.replace("endmodule", "always @(posedge clk) ;\nendmodule"), "cannot read")
        self.assert_fails(NETLIST.replace(" wire a;", " wire a;\n wire a`b;"), "cannot read")
        self.assert_fails(NETLIST.replace(".Y(a));", ".Y(a),\n    .Z(a));"), "unknown pins")


if __name__ == "__main__":
    unittest.main()
