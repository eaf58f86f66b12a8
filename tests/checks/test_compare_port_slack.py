import os
import subprocess
import sys
import tempfile
import unittest

COMPARE = os.path.join(os.path.dirname(__file__), "..", "..", "scripts", "compare_port_slack.py")

FLAT = """# flat slow reference block/ref/CLK 287.60 329.75
m_axis_tdata[0] 145.88 153.25
rst_n 27.83 70.49
scan_en none none
"""

LIBERTY = """# liberty slow reference block/ref/CLK 287.60 329.75
m_axis_tdata[0] 145.29 152.97
rst_n 24.65 73.70
scan_en none none
"""


class ComparePortSlack(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.mkdtemp()

    def write(self, name, text):
        path = os.path.join(self.folder, name)
        with open(path, "w") as handle:
            handle.write(text)
        return path

    def run_compare(self, flat, liberty, *options):
        result = subprocess.run([sys.executable, COMPARE, self.write("flat.txt", flat),
                                 self.write("liberty.txt", liberty)] + list(options),
                                capture_output=True, text=True)
        return result.returncode, result.stdout

    def test_close_slacks_pass(self):
        code, output = self.run_compare(FLAT, LIBERTY)
        self.assertEqual(code, 0, output)
        self.assertIn("slow setup largest difference -3.18 ps at rst_n", output)
        self.assertIn("PASS  slow: 4 port slacks", output)

    def test_difference_beyond_tolerance_fails(self):
        code, output = self.run_compare(FLAT, LIBERTY, "--tolerance", "3")
        self.assertEqual(code, 1)
        self.assertIn("FAIL  rst_n setup differs by -3.18 ps", output)

    def test_missing_port_fails(self):
        code, output = self.run_compare(FLAT, LIBERTY.replace("rst_n 24.65 73.70\n", ""))
        self.assertEqual(code, 1)
        self.assertIn("FAIL  rst_n missing from the liberty report", output)

    def test_port_timed_in_one_view_fails(self):
        code, output = self.run_compare(FLAT, LIBERTY.replace("rst_n 24.65 73.70", "rst_n none 73.70"))
        self.assertEqual(code, 1)
        self.assertIn("FAIL  rst_n setup timed in one view only", output)

    def test_unparsed_line_fails(self):
        code, output = self.run_compare(FLAT, LIBERTY.replace("rst_n 24.65 73.70", "rst_n 24.65"))
        self.assertEqual(code, 1)
        self.assertIn("unparsed", output)

    def test_other_reference_fails(self):
        code, output = self.run_compare(FLAT, LIBERTY.replace("287.60", "305.00"))
        self.assertEqual(code, 1)
        self.assertIn("FAIL  reference arrivals differ", output)

    def test_empty_report_fails(self):
        code, output = self.run_compare(FLAT, "")
        self.assertEqual(code, 1)
        self.assertIn("FAIL", output)


if __name__ == "__main__":
    unittest.main()
