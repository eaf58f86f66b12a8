import os
import subprocess
import sys
import tempfile
import unittest

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "..", "scripts", "worst_paths.py")

PATH = """Startpoint: die[1].estimator.column_sums.base_shift[0][4]$_DFF_P_
            (rising edge-triggered flip-flop clocked by clk)
Endpoint: lane[0].back.combiner.weight_2[2][3]$_DFF_P_
          (rising edge-triggered flip-flop clocked by clk)
Path Group: clk
Path Type: max

                                        0.0141   slack (MET)

"""


class WorstPaths(unittest.TestCase):
    def setUp(self):
        self.timing = tempfile.mkdtemp()
        for corner, report in (("SS", "setup.rpt"), ("FF", "hold.rpt")):
            os.makedirs(os.path.join(self.timing, "func", corner))
            self.write(corner, report, PATH * 5)

    def write(self, corner, report, text):
        with open(os.path.join(self.timing, "func", corner, report), "w") as handle:
            handle.write(text)

    def run_script(self):
        return subprocess.run([sys.executable, SCRIPT, self.timing, "--modes", "func"],
                              capture_output=True, text=True)

    def test_five_paths_give_tables(self):
        result = self.run_script()
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn("die 1, column sums to lane 0, combiner", result.stdout)
        self.assertIn("14.1", result.stdout)

    def test_short_report_fails(self):
        self.write("FF", "hold.rpt", PATH * 4)
        self.assertNotEqual(self.run_script().returncode, 0)

    def test_missing_report_fails(self):
        os.remove(os.path.join(self.timing, "func", "SS", "setup.rpt"))
        self.assertNotEqual(self.run_script().returncode, 0)

    def test_unreadable_slack_fails(self):
        self.write("SS", "setup.rpt", PATH.replace("0.0141", "n/a") * 5)
        self.assertNotEqual(self.run_script().returncode, 0)


if __name__ == "__main__":
    unittest.main()
