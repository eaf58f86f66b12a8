import os
import subprocess
import sys
import tempfile
import unittest

GATE = os.path.join(os.path.dirname(__file__), "..", "..", "scripts", "flow_gate.py")

CLEAN = {
    "floorplan.log": "read constraints/flow.sdc\n",
    "place.log": "read constraints/flow.sdc\n",
    "clock_tree.log": "read constraints/flow.sdc\n",
    "route.log": "read constraints/flow.sdc\n",
    "routed.odb": "",
    "route_constraints.rpt": "",
    "route_checks.rpt": "placement legal\nsupply VDD connected\nsupply VSS connected\nunrouted 0 \n",
    "route_drc.rpt": "",
    "route_timing.rpt": "wns max 0.00\ntns max 0.00\nworst slack min 6.43\n",
}


class FlowGate(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.mkdtemp()
        self.build = os.path.join(self.folder, "build")
        os.mkdir(self.build)
        self.pending = os.path.join(self.folder, "pending")
        for name, text in CLEAN.items():
            self.write(name, text)

    def write(self, name, text):
        with open(os.path.join(self.build, name), "w") as handle:
            handle.write(text)

    def run_gate(self, *options):
        result = subprocess.run([sys.executable, GATE, self.build, "--pending", self.pending, *options],
                                capture_output=True, text=True)
        return result.returncode, result.stdout

    def test_clean_route_passes(self):
        code, output = self.run_gate()
        self.assertEqual(code, 0, output)
        self.assertIn("last stage reached: route", output)

    def test_negative_setup_slack_fails(self):
        self.write("route_timing.rpt", "wns max -12.50\ntns max -310.00\nworst slack min 6.43\n")
        code, output = self.run_gate()
        self.assertEqual(code, 1)
        self.assertIn("FAIL  setup          worst negative setup slack -12.50", output)

    def test_pending_row_opens_the_item(self):
        self.write("route_timing.rpt", "wns max -12.50\ntns max -310.00\nworst slack min 6.43\n")
        with open(self.pending, "w") as handle:
            handle.write("sutlej_mdr:flow:setup  the reciprocal stage misses by 12 ps\n")
        code, output = self.run_gate()
        self.assertEqual(code, 0, output)
        self.assertIn("OPEN  setup", output)

    def test_unmatched_constraint_fails(self):
        self.write("route.log", "[WARNING STA-0366] port 'm_axis_tdat[0]' not found.\n")
        code, output = self.run_gate()
        self.assertEqual(code, 1)
        self.assertIn("FAIL  unmatched", output)

    def test_missing_report_fails(self):
        os.remove(os.path.join(self.build, "route_checks.rpt"))
        code, output = self.run_gate()
        self.assertEqual(code, 1)
        self.assertIn("FAIL  placement      cannot be judged", output)

    def test_metal_eco_row_opens_only_the_metal_eco_stage(self):
        with open(self.pending, "w") as handle:
            handle.write("sutlej_mdr_eco:flow:setup  the registered zero test misses by 61 ps\n")
        code, output = self.run_gate()
        self.assertEqual(code, 0, output)
        for name in CLEAN:
            os.remove(os.path.join(self.build, name))
        self.write("metal_eco.log", "read constraints/flow.sdc\n")
        self.write("final.odb", "")
        self.write("metal_eco_constraints.rpt", "")
        self.write("metal_eco_checks.rpt", CLEAN["route_checks.rpt"])
        self.write("metal_eco_drc.rpt", "")
        self.write("metal_eco_timing.rpt", "wns max -61.28\ntns max -500.00\nworst slack min 8.53\n")
        code, output = self.run_gate("--metal-eco")
        self.assertEqual(code, 0, output)
        self.assertIn("OPEN  setup", output)
        self.assertIn("last stage reached: metal_eco", output)
        os.remove(self.pending)
        code, output = self.run_gate("--metal-eco")
        self.assertEqual(code, 1)
        self.assertIn("FAIL  setup", output)


if __name__ == "__main__":
    unittest.main()
