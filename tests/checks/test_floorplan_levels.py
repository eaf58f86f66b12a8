"""The lane block's floorplan check and the tap's utilization and layer checks, each on a good and a bad DEF."""
import contextlib
import io
import os
import subprocess
import sys
import tempfile
import textwrap
import unittest

SCRIPTS = os.path.join(os.path.dirname(__file__), "..", "..", "scripts")
sys.path.insert(0, SCRIPTS)
import check_floorplan  # noqa: E402
import layout_files  # noqa: E402
import tap_check_floorplan  # noqa: E402

LEF = """
MACRO SQUARE10
  CLASS CORE ;
  SIZE 10.0 BY 10.0 ;
END SQUARE10
MACRO TAPCELL_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.108 BY 0.27 ;
END TAPCELL_ASAP7_75t_R
MACRO mdr_lane_back
  CLASS BLOCK ;
  SIZE 112.32 BY 58.32 ;
END mdr_lane_back
"""


def pin(name, direction, layer, box, place):
    return ("- %s + NET %s + DIRECTION %s + USE SIGNAL\n  + PORT\n    + LAYER %s ( %d %d ) ( %d %d )\n"
            "    + PLACED ( %d %d ) N ;" % ((name, name, direction, layer) + box + place))


def lane_def(cells=43, pins=None, wires=None):
    """A block of the specification's outline: 212 rows inside a 0.54 um margin, one M5 strap, M8 supply pins."""
    lines = ["VERSION 5.8 ;", "DESIGN mdr_lane_back ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 112320 58320 ) ;"]
    lines += ["ROW ROW_%d asap7sc7p5t 540 %d N DO 2060 BY 1 STEP 54 0 ;" % (i, 540 + 270 * i) for i in range(212)]
    lines.append("COMPONENTS %d ;" % cells)
    for i in range(cells):
        lines.append("- u%d SQUARE10 + PLACED ( %d %d ) N ;" % (i, 1000 + 10000 * (i % 11), 1000 + 11000 * (i // 11)))
    lines.append("END COMPONENTS")
    if pins is None:
        pins = [pin("in_a", "INPUT", "M4", (0, -12, 100, 12), (0, 1020)),
                pin("clk", "INPUT", "M4", (0, -12, 100, 12), (0, 29004)),
                pin("in_b", "INPUT", "M4", (0, -12, 100, 12), (0, 57324)),
                pin("out_a", "OUTPUT", "M5", (-12, 0, 12, 100), (10020, 0))]
    supply = ["- %s + NET %s + SPECIAL + DIRECTION INOUT + USE %s\n  + PORT\n    + LAYER M8 ( -56000 -400 ) "
              "( 56000 400 )\n    + FIXED ( 56160 %d ) N ;" % (net, net, use, y)
              for net, use, y in (("VDD", "POWER", 10000), ("VSS", "GROUND", 20000))]
    lines.append("PINS %d ;" % (len(pins) + 2))
    lines += pins + supply
    lines.append("END PINS")
    lines += ["SPECIALNETS 1 ;", "- VDD ( * VDD ) + USE POWER",
              "  + ROUTED M5 216 + SHAPE STRIPE ( 20028 798 ) ( 20028 57522 ) ;", "END SPECIALNETS"]
    if wires is None:
        wires = ["+ ROUTED M2 ( 1000 1000 ) ( 5000 * )", "NEW M7 ( 5000 1000 ) ( * 9000 )"]
    lines += ["NETS 1 ;", "- n1 ( u0 A ) ( u1 Y )", "  " + "\n  ".join(wires) + " ;", "END NETS",
              "END DESIGN", ""]
    return "\n".join(lines)


class LaneFloorplan(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.mkdtemp()
        self.lef = self.write("cells.lef", LEF)
        self.flow = self.write("place.tcl", "set_routing_layers -signal M2-M7 -clock M4-M7\n")

    def write(self, name, text):
        path = os.path.join(self.folder, name)
        with open(path, "w") as handle:
            handle.write(textwrap.dedent(text))
        return path

    def check(self, placed, routed=None):
        placed_path = self.write("placed.def", placed)
        routed_path = self.write("routed.def", routed or placed)
        result = subprocess.run([sys.executable, os.path.join(SCRIPTS, "lane_check_floorplan.py"), placed_path,
                                 "--routed", routed_path, "--flow", self.flow, "--lef", self.lef],
                                capture_output=True, text=True)
        return result.returncode, result.stdout + result.stderr

    def test_passes_on_the_specification_floorplan(self):
        code, output = self.check(lane_def())
        self.assertEqual(code, 0, output)
        self.assertIn("PASS  utilization    67.5% of the core", output)

    def test_fails_on_an_output_pin_on_the_north_edge(self):
        pins = [pin("in_a", "INPUT", "M4", (0, -12, 100, 12), (0, 1020)),
                pin("clk", "INPUT", "M4", (0, -12, 100, 12), (0, 29004)),
                pin("in_b", "INPUT", "M4", (0, -12, 100, 12), (0, 57324)),
                pin("out_a", "OUTPUT", "M5", (-12, -100, 12, 0), (10020, 58320))]
        code, output = self.check(lane_def(pins=pins))
        self.assertEqual(code, 1, output)
        self.assertIn("FAIL  pin sides      1 pins off their edge or layer, such as out_a", output)

    def test_fails_on_an_output_pin_on_a_strap_column(self):
        pins = [pin("in_a", "INPUT", "M4", (0, -12, 100, 12), (0, 1020)),
                pin("clk", "INPUT", "M4", (0, -12, 100, 12), (0, 29004)),
                pin("in_b", "INPUT", "M4", (0, -12, 100, 12), (0, 57324)),
                pin("out_a", "OUTPUT", "M5", (-12, 0, 12, 100), (20076, 0))]
        code, output = self.check(lane_def(pins=pins))
        self.assertEqual(code, 1, output)
        self.assertIn("FAIL  pin straps     1 output pins", output)

    def test_fails_on_a_signal_wire_on_m8(self):
        wires = ["+ ROUTED M2 ( 1000 1000 ) ( 5000 * )", "NEW M8 ( 5000 1000 ) ( * 9000 )"]
        code, output = self.check(lane_def(), lane_def(wires=wires))
        self.assertEqual(code, 1, output)
        self.assertIn("FAIL  wire layers    signal wires on M8", output)

    def test_fails_on_signal_layers_up_to_m8_in_the_flow(self):
        self.write("place.tcl", "set_routing_layers -signal M2-M8 -clock M4-M7\n")
        code, output = self.check(lane_def())
        self.assertEqual(code, 1, output)
        self.assertIn("FAIL  flow layers", output)

    def test_fails_on_utilization_off_its_figure(self):
        code, output = self.check(lane_def(cells=30))
        self.assertEqual(code, 1, output)
        self.assertIn("FAIL  utilization    47.1% of the core", output)


class TapUtilizationAndLayers(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.mkdtemp()

    def write(self, name, text):
        path = os.path.join(self.folder, name)
        with open(path, "w") as handle:
            handle.write(text)
        return path

    def measure(self, top_cells, block_cells):
        """An L of 322.434 by 201.420 um with two blocks; each block counted by its own cells."""
        sizes = layout_files.read_lef_sizes([self.write("cells.lef", LEF)])
        die = [(0, 0), (322434, 0), (322434, 130950), (193482, 130950), (193482, 201420), (0, 201420)]
        top = ["VERSION 5.8 ;", "DESIGN tap ;", "UNITS DISTANCE MICRONS 1000 ;",
               "DIEAREA %s ;" % " ".join("( %d %d )" % point for point in die),
               "ROW ROW_0 asap7sc7p5t 1080 1080 N DO 100 BY 1 STEP 54 0 ;",
               "COMPONENTS %d ;" % (top_cells + 2),
               "- lane\\[1\\].back mdr_lane_back + FIXED ( 207792 8640 ) N ;",
               "- lane\\[0\\].back mdr_lane_back + FIXED ( 207792 69120 ) N ;"]
        top += ["- t%d SQUARE10 + PLACED ( 2000 2000 ) N ;" % i for i in range(top_cells)]
        top += ["END COMPONENTS", "END DESIGN", ""]
        block = ["VERSION 5.8 ;", "DESIGN mdr_lane_back ;", "UNITS DISTANCE MICRONS 1000 ;",
                 "DIEAREA ( 0 0 ) ( 112320 58320 ) ;", "COMPONENTS %d ;" % (block_cells + 1),
                 "- tap0 TAPCELL_ASAP7_75t_R + PLACED ( 540 540 ) N ;"]
        block += ["- b%d SQUARE10 + PLACED ( 1000 1000 ) N ;" % i for i in range(block_cells)]
        block += ["END COMPONENTS", "END DESIGN", ""]
        report = check_floorplan.Report()
        output = io.StringIO()
        with contextlib.redirect_stdout(output):
            tap_check_floorplan.check_utilization(
                report, "placed util", layout_files.read_def(self.write("top.def", "\n".join(top))),
                layout_files.read_def(self.write("block.def", "\n".join(block))), sizes,
                check_floorplan.PLACED_UTILIZATION)
        return report.failed, output.getvalue()

    def test_utilization_counts_the_blocks_by_their_cells(self):
        # 270 top cells and two blocks of 43 give 35,600 um2 on 54,730 um2 of L core
        failed, output = self.measure(270, 43)
        self.assertEqual(failed, 0, output)
        self.assertIn("PASS  placed util    65.0% of the L core, measured with 2 blocks of 4300.0 um2", output)

    def test_utilization_fails_off_its_figure(self):
        failed, output = self.measure(420, 43)
        self.assertEqual(failed, 1, output)
        self.assertIn("FAIL  placed util    92.5% of the L core", output)

    def test_layers_fail_on_a_signal_wire_on_m8(self):
        routed = "\n".join(["VERSION 5.8 ;", "DESIGN tap ;", "UNITS DISTANCE MICRONS 1000 ;",
                            "DIEAREA ( 0 0 ) ( 10000 10000 ) ;", "NETS 1 ;", "- n1 ( u0 A ) ( u1 Y )",
                            "  + ROUTED M3 ( 1000 1000 ) ( 5000 * )", "  NEW M8 ( 5000 1000 ) ( * 9000 ) ;",
                            "END NETS", "END DESIGN", ""])
        flow = self.write("place.tcl", "set_routing_layers -signal M2-M7 -clock M4-M7\n")
        report = check_floorplan.Report()
        output = io.StringIO()
        with contextlib.redirect_stdout(output):
            check_floorplan.check_layers(report, layout_files.read_def(self.write("routed.def", routed)), [flow])
        self.assertEqual(report.failed, 1, output.getvalue())
        self.assertIn("FAIL  wire layers    signal wires on M8", output.getvalue())


if __name__ == "__main__":
    unittest.main()
