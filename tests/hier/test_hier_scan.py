import io
import re
import sys
import tempfile
import unittest
from contextlib import redirect_stdout
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import hier_scan  # noqa: E402
from scan_chains import NetlistError, Netlist, read_description  # noqa: E402

BLOCK = """module lane_block(clk, scan_in, scan_out);
  input clk;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire x_out, y_out, z_out;
  SDFHx1_ASAP7_75t_R x (.CLK(clk), .D(1'b0), .SE(1'b1), .SI(scan_in[0]), .QN(x_out));
  BUFx2_ASAP7_75t_R x_buffer (.A(x_out), .Y(scan_out[0]));
  SDFHx1_ASAP7_75t_R \\y.reg  (.CLK(clk), .D(1'b0), .SE(1'b1), .SI(scan_in[1]), .QN(y_out));
  SDFHx1_ASAP7_75t_R z (.CLK(clk), .D(1'b0), .SE(1'b1), .SI(y_out), .QN(z_out));
  assign scan_out[1] = z_out;
endmodule
"""

TOP = """module top(clk, scan_in, scan_out);
  input clk;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire a_out, a_inverted, b_in, b_out, seg_out;
  SDFHx1_ASAP7_75t_R a (.CLK(clk), .D(1'b0), .SE(1'b1), .SI(scan_in[0]), .QN(a_out));
  INVx1_ASAP7_75t_R a_inverter (.A(a_out), .Y(a_inverted));
  lane_block \\lane[0].back  (.clk(clk), .scan_in({ scan_in[1], a_inverted }), .scan_out({ seg_out, b_in }));
  SDFHx1_ASAP7_75t_R b (.CLK(clk), .D(1'b0), .SE(1'b1), .SI(b_in), .QN(b_out));
  assign scan_out[0] = b_out;
  assign scan_out[1] = seg_out;
endmodule
"""


class HierScanTest(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.root = Path(self.folder.name)

    def tearDown(self):
        self.folder.cleanup()

    def files(self, top=TOP, block=BLOCK):
        (self.root / "top.v").write_text(top)
        (self.root / "block.v").write_text(block)
        return str(self.root / "top.v"), str(self.root / "block.v")

    def describe(self, top, block):
        top_netlist, block_netlist = Netlist(top), Netlist(block)
        blocks, segments, chains = hier_scan.describe(top_netlist, block_netlist, "lane_block")
        path = str(self.root / "scan.txt")
        hier_scan.write(top_netlist, block_netlist, blocks, chains, path)
        return path

    def test_chains_through_the_block(self):
        path = self.describe(*self.files())
        header, chains = read_description(path)
        self.assertEqual(header["flops"], "5")
        self.assertEqual(chains[0]["input"], "keep")
        self.assertEqual(chains[0]["flops"], [("a", False), ("lane[0].back/x", True), ("b", True)])
        self.assertEqual(chains[1]["input"], "keep")
        self.assertEqual(chains[1]["flops"], [("lane[0].back/y.reg", True), ("lane[0].back/z", True)])

    def test_full_scan(self):
        top, block = self.files()
        path = self.describe(top, block)
        with redirect_stdout(io.StringIO()) as out:
            self.assertEqual(hier_scan.full_scan(top, block, "lane_block", path), 0)
        text = Path(path).read_text().replace("2 invert lane[0].back/z\n", "")
        text = text.replace("length 2\n", "length 1\n").replace("flops 5", "flops 4")
        Path(path).write_text(text)
        with redirect_stdout(io.StringIO()) as out:
            self.assertEqual(hier_scan.full_scan(top, block, "lane_block", path), 1)
        self.assertIn("missing  lane[0].back/z", out.getvalue())

    def test_plain_flop(self):
        top, block = self.files()
        path = self.describe(top, block)
        Path(block).write_text(BLOCK.replace("endmodule", "  DFFHQNx1_ASAP7_75t_R w (.CLK(clk), .D(1'b0), .QN());\nendmodule"))
        text = re.sub(r"^sha256 \S+$", "sha256 " + hier_scan.combined_sha256([top, block]), Path(path).read_text(), flags=re.M)
        Path(path).write_text(text)
        with redirect_stdout(io.StringIO()) as out:
            self.assertEqual(hier_scan.full_scan(top, block, "lane_block", path), 1)
        self.assertIn("no scan  lane[0].back/w (DFFHQNx1_ASAP7_75t_R)", out.getvalue())

    def test_fork_into_the_block(self):
        top = TOP.replace("scan_in({ scan_in[1], a_inverted })", "scan_in({ a_inverted, a_inverted })")
        with self.assertRaisesRegex(NetlistError, "forks"):
            self.describe(*self.files(top=top))

    def test_segment_to_another_output(self):
        block = BLOCK.replace("assign scan_out[1] = z_out;", "assign scan_out[1] = x_out;")
        with self.assertRaises(NetlistError):
            self.describe(*self.files(block=block))

    def test_stale_description(self):
        top, block = self.files()
        path = self.describe(top, block)
        Path(block).write_text(BLOCK.replace("x_buffer", "x_buffer_2"))
        with self.assertRaisesRegex(NetlistError, "other netlists"):
            hier_scan.full_scan(top, block, "lane_block", path)


if __name__ == "__main__":
    unittest.main()
