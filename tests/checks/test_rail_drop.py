import json
import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.join(os.path.dirname(__file__), "..", "..")
CHECK = os.path.join(ROOT, "scripts", "rail_drop.py")


def report(vdd="2.5412 % (at most 2.6), 17.8 mV at memory_clock_buffer_8 (108.81, 173.61)",
           vss="2.1012 % (at most 2.6), 14.7 mV at memory_clock_buffer_11 (121.5, 173.88)"):
    items = []
    for net, text in (("VDD", vdd), ("VSS", vss)):
        if text is not None:
            items.append({"name": "drop/" + net, "status": "pass", "text": text})
    return {"name": "sutlej_mdr_1p5g", "checks": {"ir": {"status": "pass", "items": items}}}


class RailDrop(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.mkdtemp()

    def run_check(self, content, *options):
        if content is not None:
            with open(os.path.join(self.folder, "report.json"), "w") as handle:
                handle.write(content if isinstance(content, str) else json.dumps(content))
        result = subprocess.run([sys.executable, CHECK, self.folder, *options], capture_output=True, text=True)
        return result.returncode, result.stdout

    def test_drop_within_bound_passes(self):
        code, output = self.run_check(report())
        self.assertEqual(code, 0, output)
        self.assertIn("PASS", output)

    def test_drop_at_bound_passes(self):
        code, output = self.run_check(report(vss="2.17 % (at most 2.6), 15.2 mV at x (1, 2)"))
        self.assertEqual(code, 0, output)

    def test_drop_above_bound_fails(self):
        code, output = self.run_check(report(vss="2.1712 % (at most 2.6), 15.2 mV at x (1, 2)"))
        self.assertEqual(code, 1, output)
        self.assertIn("FAIL", output)

    def test_vdd_is_not_judged(self):
        code, output = self.run_check(report(vdd="2.9000 % (at most 2.6), 20.3 mV at x (1, 2)"))
        self.assertEqual(code, 0, output)

    def test_other_net_and_bound(self):
        code, output = self.run_check(report(), "--net", "VDD", "--max", "2.5")
        self.assertEqual(code, 1, output)
        self.assertIn("drop/VDD", output)

    def test_missing_report_fails(self):
        code, output = self.run_check(None)
        self.assertEqual(code, 1, output)
        self.assertIn("cannot read", output)

    def test_truncated_report_fails(self):
        code, output = self.run_check(json.dumps(report())[:200])
        self.assertEqual(code, 1, output)
        self.assertIn("not JSON", output)

    def test_report_without_ir_check_fails(self):
        code, output = self.run_check({"name": "sutlej_mdr_1p5g", "checks": {"power": {"status": "pass"}}})
        self.assertEqual(code, 1, output)
        self.assertIn("no ir check", output)

    def test_missing_net_fails(self):
        code, output = self.run_check(report(vss=None))
        self.assertEqual(code, 1, output)

    def test_repeated_net_fails(self):
        content = report()
        content["checks"]["ir"]["items"].append({"name": "drop/VSS", "status": "pass", "text": "1.0 %"})
        code, output = self.run_check(content)
        self.assertEqual(code, 1, output)

    def test_unparsable_figure_fails(self):
        for text in ("", "cannot run: no sources on VSS", "nan %", "2,10 %", None):
            content = report()
            content["checks"]["ir"]["items"][1]["text"] = text
            code, output = self.run_check(content)
            self.assertEqual(code, 1, "%r: %s" % (text, output))

    def test_report_not_an_object_fails(self):
        code, output = self.run_check("[1, 2]")
        self.assertEqual(code, 1, output)


if __name__ == "__main__":
    unittest.main()
