import io
import json
import sys
import tempfile
import unittest
from contextlib import redirect_stdout
from pathlib import Path
from unittest import mock

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import hier_drop  # noqa: E402
import hier_timing  # noqa: E402

PINS = "# {view} func slow reference top_flop/CLK\nlane[0].back/est_x[0] input {setup} 40.00\nlane[0].back/res_valid output 120.00 none\n"
PATHS = "# {view} func slow\nsetup 8.00 a/D b/QN\nhold {hold} c/D d/QN\n"


class TimingTest(unittest.TestCase):
    def run_folder(self, flat_setup=100.0, model_setup=100.0, hold=2.0, model_pins=None):
        folder = tempfile.mkdtemp()
        for view, setup in (("flat", flat_setup), ("liberty", model_setup)):
            pins = PINS.format(view=view, setup="%.2f" % setup)
            if view == "liberty" and model_pins is not None:
                pins = model_pins
            Path(folder, "%s_func_slow.pins" % view).write_text(pins)
            Path(folder, "%s_func_slow.paths" % view).write_text(PATHS.format(view=view, hold="%.2f" % hold))
        Path(folder, "reference_func_slow.txt").write_text("own top_flop/CLK\n")
        arguments = ["hier_timing.py", folder, "--modes", "func", "--corners", "slow"]
        with mock.patch.object(sys, "argv", arguments), redirect_stdout(io.StringIO()) as out:
            status = hier_timing.main()
        return status, out.getvalue()

    def test_agreeing_views(self):
        status, text = self.run_folder()
        self.assertEqual(status, 0, text)

    def test_pin_apart(self):
        status, text = self.run_folder(model_setup=93.5)
        self.assertEqual(status, 1)
        self.assertIn("differs by -6.50 ps", text)

    def test_negative_hold(self):
        status, text = self.run_folder(hold=-0.5)
        self.assertEqual(status, 1)
        self.assertIn("flat hold slack -0.50 ps, below 0", text)

    def test_pin_in_one_view(self):
        status, text = self.run_folder(model_pins="# liberty func slow reference top_flop/CLK\n"
                                                  "lane[0].back/est_x[0] input 100.00 40.00\n")
        self.assertEqual(status, 1)
        self.assertIn("in one view only", text)

    def test_unparsed_line(self):
        status, text = self.run_folder(model_pins="# liberty func slow reference top_flop/CLK\nlane[0].back/est_x[0] 1\n")
        self.assertEqual(status, 1)
        self.assertIn("unparsed", text)


class DropTest(unittest.TestCase):
    def run_folder(self, folder, name, drops):
        path = Path(folder, name)
        (path / "ir").mkdir(parents=True)
        items = [{"name": "drop/%s" % net, "status": "pass", "text": "%g %% (at most 5), 1 mV" % value}
                 for net, value in drops.items()]
        (path / "report.json").write_text(json.dumps({"checks": {"ir": {"items": items}}}))
        return path

    def check(self, block_drop, top_vdd, top_vss, blocks=2, macros=52.0):
        folder = tempfile.mkdtemp()
        block = self.run_folder(folder, "block", {"VDD": block_drop, "VSS": block_drop})
        top = self.run_folder(folder, "top", {"VDD": top_vdd, "VSS": top_vss})
        watts = " ".join('"lane\\[%d\\].back" "%g"' % (index, macros / 2e3) for index in range(2))
        (top / "ir" / "VDD.tcl").write_text('set ::so::watts [list "buffer_1" "1e-06" %s]\n' % watts)
        header = "Instance,Terminal,Layer,X location,Y location,Voltage\n"
        for net in ("VDD", "VSS"):
            rows = "".join("lane\\[%d\\].back,%s,M1,10.0,20.0,0.6990\nbuffer_1,%s,M1,1.0,1.0,0.5\n" % (index, net, net)
                           for index in range(blocks))
            (top / "ir" / ("%s.voltage.csv" % net)).write_text(header + rows)
        top_def = Path(folder, "top.def")
        top_def.write_text("VERSION 5.8 ;\nDESIGN top ;\nCOMPONENTS 3 ;\n- lane\\[0\\].back mdr_lane_back + FIXED ( 0 0 ) N ;\n"
                           "- lane\\[1\\].back mdr_lane_back + FIXED ( 0 500 ) N ;\n- buffer_1 BUFx2_ASAP7_75t_R ;\n"
                           "END COMPONENTS\nEND DESIGN\n")
        arguments = ["hier_drop.py", str(block), str(top), str(top_def)]
        with mock.patch.object(sys, "argv", arguments), redirect_stdout(io.StringIO()) as out:
            status = hier_drop.main()
        return status, out.getvalue()

    def test_within_share(self):
        status, text = self.check(0.2, 1.8, 1.2)
        self.assertEqual(status, 0, text)

    def test_locked_limits(self):
        status, text = self.check(0.3, 2.3, 1.9)
        self.assertEqual(status, 0, text)

    def test_vdd_above_share(self):
        status, text = self.check(0.3, 2.34, 1.2)
        self.assertEqual(status, 1)
        self.assertIn("VDD: 2.6400% added at the blocks, above the tap's share of 2.63%", text)

    def test_vss_above_share(self):
        status, text = self.check(0.4, 1.8, 1.85)
        self.assertEqual(status, 1)
        self.assertIn("VSS: 2.2500% added at the blocks, above the tap's share of 2.23%", text)

    def test_top_vss_bound(self):
        status, text = self.check(0.2, 1.8, 1.95)
        self.assertEqual(status, 1)
        self.assertIn("VSS of the top alone: 1.9500%, above 1.90%", text)

    def test_missing_block_rows(self):
        status, text = self.check(0.2, 1.8, 1.2, blocks=1)
        self.assertEqual(status, 1)
        self.assertIn("lists no VDD terminal of lane[1].back", text)

    def test_blocks_without_power(self):
        status, text = self.check(0.2, 1.8, 1.2, macros=0.0)
        self.assertEqual(status, 1)
        self.assertIn("gives lane[0].back no power", text)


if __name__ == "__main__":
    unittest.main()
