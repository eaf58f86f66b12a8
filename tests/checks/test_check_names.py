import os
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "tools"))

import check_names


class CheckNames(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.mkdtemp()
        os.makedirs(os.path.join(self.folder, "tools"))
        os.makedirs(os.path.join(self.folder, "runs"))

    def write(self, name, text):
        with open(os.path.join(self.folder, name), "w") as handle:
            handle.write(text)

    def test_clean_files_pass(self):
        self.write("runs/record.rst", "The equivalence check proved the netlist.\n")
        self.assertEqual(check_names.hits(self.folder, ["runs/record.rst"]), [])

    def test_tool_name_outside_tools_fails(self):
        self.write("runs/record.rst", "ran %s on the netlist\n" % check_names.NAMES[3])
        self.assertEqual(len(check_names.hits(self.folder, ["runs/record.rst"])), 1)

    def test_tool_name_inside_tools_passes(self):
        self.write("tools/README.rst", "%s runs the layout\n" % check_names.NAMES[1])
        self.assertEqual(check_names.hits(self.folder, ["tools/README.rst"]), [])

    def test_shared_folder_fails(self):
        self.write("runs/record.rst", "cp %s/lock/limits.toml signoff/\n" % check_names.FOLDERS[0])
        self.assertEqual(len(check_names.hits(self.folder, ["runs/record.rst"])), 1)


if __name__ == "__main__":
    unittest.main()
