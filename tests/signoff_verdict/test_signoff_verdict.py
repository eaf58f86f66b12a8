import subprocess
import sys
import unittest
from pathlib import Path

HERE = Path(__file__).resolve().parent
SCRIPT = HERE.parents[1] / "scripts" / "signoff_verdict.py"

# The logs and reports beside this file are hand-made in sign-off's format, a few lines each.


class VerdictTest(unittest.TestCase):
    def verdict(self, level, log=None, report=None):
        arguments = [sys.executable, str(SCRIPT), level]
        if log:
            arguments += ["--log", str(HERE / log)]
        if report:
            arguments += ["--report", str(HERE / report)]
        done = subprocess.run(arguments, capture_output=True, text=True)
        lines = done.stdout.splitlines()
        self.assertEqual(len(lines), 1, done.stdout + done.stderr)
        return done.returncode, lines[0]

    def test_pass(self):
        code, line = self.verdict("mdr_lane_back", "pass.log", "pass.json")
        self.assertEqual(code, 0, line)
        self.assertTrue(line.startswith("PASS mdr_lane_back signoff (SIGNOFF PASS mdr_lane_back"), line)

    def test_open_is_no_pass(self):
        code, line = self.verdict("sutlej_mdr_2lane", "open.log", "open.json")
        self.assertEqual(code, 1)
        self.assertTrue(line.startswith("OPEN sutlej_mdr_2lane signoff (SIGNOFF OPEN"), line)

    def test_fail(self):
        code, line = self.verdict("sutlej_mdr_2lane", "fail.log", "fail.json")
        self.assertEqual(code, 1)
        self.assertTrue(line.startswith("FAIL sutlej_mdr_2lane signoff (SIGNOFF FAIL"), line)

    def test_report_alone(self):
        code, line = self.verdict("sutlej_mdr_2lane", report="open.json")
        self.assertEqual(code, 1)
        self.assertTrue(line.startswith("OPEN sutlej_mdr_2lane signoff"), line)

    def test_log_without_verdict(self):
        code, line = self.verdict("mdr_lane_back", "no_verdict.log")
        self.assertEqual(code, 1)
        self.assertIn("FAIL mdr_lane_back signoff (no verdict on the last line", line)

    def test_truncated_report(self):
        code, line = self.verdict("mdr_lane_back", "pass.log", "truncated.json")
        self.assertEqual(code, 1)
        self.assertIn("is not JSON", line)
        self.assertTrue(line.startswith("FAIL"), line)

    def test_missing_log(self):
        code, line = self.verdict("mdr_lane_back", "absent.log")
        self.assertEqual(code, 1)
        self.assertIn("cannot read", line)

    def test_log_and_report_apart(self):
        code, line = self.verdict("sutlej_mdr_2lane", "open.log", "fail.json")
        self.assertEqual(code, 1)
        self.assertIn("reads OPEN", line)
        self.assertTrue(line.startswith("FAIL"), line)

    def test_pass_of_another_level(self):
        code, line = self.verdict("sutlej_mdr_2lane", "pass.log")
        self.assertEqual(code, 1)
        self.assertIn("passes mdr_lane_back, not sutlej_mdr_2lane", line)

    def test_report_of_another_level(self):
        code, line = self.verdict("sutlej_mdr_2lane", report="pass.json")
        self.assertEqual(code, 1)
        self.assertTrue(line.startswith("FAIL"), line)

    def test_nothing_to_read(self):
        code, line = self.verdict("mdr_lane_back")
        self.assertEqual(code, 1)
        self.assertTrue(line.startswith("FAIL"), line)


if __name__ == "__main__":
    unittest.main()
