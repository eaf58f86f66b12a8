import contextlib
import io
import os
import subprocess
import sys
import tempfile
import textwrap
import unittest
from unittest import mock

SCRIPTS = os.path.join(os.path.dirname(__file__), "..", "..", "scripts")
sys.path.insert(0, SCRIPTS)
import check_floorplan  # noqa: E402
import layout_files  # noqa: E402

LEF = """
MACRO AND2x2_ASAP7_75t_SL
  CLASS CORE ;
  SIZE 0.324 BY 0.27 ;
END AND2x2_ASAP7_75t_SL
MACRO INVx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.162 BY 0.27 ;
END INVx1_ASAP7_75t_R
"""

LIBERTY = """
library (tiny) {
  leakage_power_unit : "1pW";
  cell (AND2x2_ASAP7_75t_SL) {
    leakage_power () {
      value : 9000;
    }
  }
  cell (INVx1_ASAP7_75t_R) {
    leakage_power () {
      value : 50;
    }
  }
}
"""


SPARE_SIZES = {"INVx2_ASAP7_75t_R": 0.216, "NAND2x1_ASAP7_75t_R": 0.324, "NOR2x1_ASAP7_75t_R": 0.324,
               "AO22x1_ASAP7_75t_R": 0.486, "SDFHx1_ASAP7_75t_R": 1.35, "BUFx4_ASAP7_75t_R": 0.378,
               "TIELOx1_ASAP7_75t_R": 0.162}
SPARE_ROLES = [("inverter_0", "INVx2_ASAP7_75t_R"), ("inverter_1", "INVx2_ASAP7_75t_R"),
               ("nand_0", "NAND2x1_ASAP7_75t_R"), ("nand_1", "NAND2x1_ASAP7_75t_R"),
               ("nor_0", "NOR2x1_ASAP7_75t_R"), ("nor_1", "NOR2x1_ASAP7_75t_R"), ("mux", "AO22x1_ASAP7_75t_R"),
               ("flop", "SDFHx1_ASAP7_75t_R"), ("buffer", "BUFx4_ASAP7_75t_R"), ("tie", "TIELOx1_ASAP7_75t_R")]


def spare_group(region, index, x, y):
    cells = []
    for role, master in SPARE_ROLES:
        cells.append(("spare_%s_g%d_%s" % (region, index, role), master, x, y))
        x += int(SPARE_SIZES[master] * 1000)
    return cells


def design(die, components):
    lines = ["VERSION 5.8 ;", "DESIGN tiny ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA %s ;" % " ".join("( %d %d )" % point for point in die),
             "ROW ROW_0 asap7sc7p5t 1080 1080 N DO 100 BY 1 STEP 54 0 ;",
             "COMPONENTS %d ;" % len(components)]
    for name, master, x, y in components:
        lines.append("- %s %s + PLACED ( %d %d ) N ;" % (name, master, x, y))
    lines += ["END COMPONENTS", "END DESIGN", ""]
    return "\n".join(lines)


class LayoutChecks(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.mkdtemp()
        self.lef = self.write("tiny.lef", LEF)
        self.flow = os.path.join(self.folder, "flow")
        os.mkdir(self.flow)
        self.write("flow/place.tcl", "set_routing_layers -signal M2-M9\n")

    def write(self, name, text):
        path = os.path.join(self.folder, name)
        with open(path, "w") as handle:
            handle.write(textwrap.dedent(text))
        return path

    def run_script(self, *words):
        result = subprocess.run([sys.executable] + list(words), capture_output=True, text=True)
        return result.returncode, result.stdout

    def test_floorplan_fails_on_a_rectangle(self):
        path = self.write("box.def", design([(0, 0), (160000, 100000)], [("u1", "INVx1_ASAP7_75t_R", 2000, 2000)]))
        code, output = self.run_script(os.path.join(SCRIPTS, "check_floorplan.py"), path, "--routed", path,
                                       "--stage", "floorplan", "--lef", self.lef, "--flow", self.flow)
        self.assertEqual(code, 1)
        self.assertIn("FAIL  outline", output)
        self.assertIn("FAIL  flow layers", output)

    def test_floorplan_fails_on_a_cell_in_the_notch(self):
        die = [(0, 0), (160000, 0), (160000, 65000), (96000, 65000), (96000, 100000), (0, 100000)]
        path = self.write("notch.def", design(die, [("u1", "INVx1_ASAP7_75t_R", 120000, 80000)]))
        code, output = self.run_script(os.path.join(SCRIPTS, "check_floorplan.py"), path, "--routed", path,
                                       "--stage", "floorplan", "--lef", self.lef, "--flow", self.flow)
        self.assertEqual(code, 1)
        self.assertIn("FAIL  notch cells", output)

    def test_floorplan_fails_on_a_signal_wire_on_m8(self):
        die = [(0, 0), (160000, 0), (160000, 65000), (96000, 65000), (96000, 100000), (0, 100000)]
        placed = design(die, [("u1", "INVx1_ASAP7_75t_R", 2000, 2000)])
        path = self.write("placed.def", placed)
        routed = self.write("routed.def", placed.replace("END DESIGN", "NETS 1 ;\n- n1 ( u1 A )\n"
                                                          "  + ROUTED M8 ( 3000 3000 ) ( 9000 * ) ;\nEND NETS\nEND DESIGN"))
        self.write("flow/place.tcl", "set_routing_layers -signal M2-M7\n")
        outputs = []
        for words in (("--routed", path), ("--routed", routed), ("--layers-only",)):
            target = routed if words == ("--layers-only",) else path
            outputs.append(self.run_script(os.path.join(SCRIPTS, "check_floorplan.py"), target, *words,
                                           "--stage", "floorplan", "--lef", self.lef, "--flow", self.flow))
        self.assertIn("PASS  wire layers", outputs[0][1])
        for code, output in outputs[1:]:
            self.assertEqual(code, 1, output)
            self.assertIn("FAIL  wire layers    signal wires on M8", output)
        self.assertNotIn("outline", outputs[2][1])

    def test_utilization_fails_on_an_unknown_cell(self):
        path = self.write("unknown.def", design([(0, 0), (160000, 100000)], [("u1", "NOSUCHCELL", 2000, 2000)]))
        code, output = self.run_script(os.path.join(SCRIPTS, "utilization.py"), path, "--lef", self.lef)
        self.assertEqual(code, 1)
        self.assertIn("NOSUCHCELL", output)

    def test_vt_mix_fails_on_too_much_slvt(self):
        cells = [("u%d" % i, "AND2x2_ASAP7_75t_SL" if i % 2 else "INVx1_ASAP7_75t_R", 2000 + 400 * i, 2000)
                 for i in range(10)]
        path = self.write("slvt.def", design([(0, 0), (160000, 100000)], cells))
        liberty = self.write("tiny.lib", LIBERTY)
        code, output = self.run_script(os.path.join(SCRIPTS, "vt_mix.py"), path, "--liberty", liberty)
        self.assertEqual(code, 1)
        self.assertIn("FAIL  SLVT 50.0%", output)


    def test_spares_fail_on_a_missing_group(self):
        sizes = {master: (width, 0.27, "CORE") for master, width in SPARE_SIZES.items()}
        sizes["INVx1_ASAP7_75t_R"] = (0.162, 0.27, "CORE")
        regions = {"left": (0.0, 0.0, 50.0, 60.0), "right": (50.0, 0.0, 100.0, 60.0)}
        logic = [("u1", "INVx1_ASAP7_75t_R", 10000, 20000), ("u2", "INVx1_ASAP7_75t_R", 90000, 40000)]
        whole = spare_group("left", 0, 25000, 30000) + spare_group("right", 0, 75000, 30000)
        outputs = []
        for components in (whole, whole[:len(SPARE_ROLES)]):
            path = self.write("spares.def", design([(0, 0), (100000, 60000)], logic + components))
            report = check_floorplan.Report()
            output = io.StringIO()
            with mock.patch.object(check_floorplan, "SPARE_GROUPS", 2), contextlib.redirect_stdout(output):
                check_floorplan.check_spares(report, layout_files.read_def(path), sizes, regions)
            outputs.append((report.failed, output.getvalue()))
        self.assertEqual(outputs[0][0], 0, outputs[0][1])
        failed, output = outputs[1]
        self.assertEqual(failed, 3)
        self.assertIn("FAIL  spare groups   1 groups (2 wanted)", output)
        self.assertIn("FAIL  spare regions  2 regions, 1 without a group, such as right", output)
        self.assertIn("FAIL  spare reach", output)
        self.assertIn("PASS  spare mix", output)


if __name__ == "__main__":
    unittest.main()
