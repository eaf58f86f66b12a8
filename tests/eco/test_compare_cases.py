import contextlib
import io
import tempfile
import unittest
from pathlib import Path

import compare_cases

RESET = f"{(4 << 96) | 4:027x}"
PIXEL = f"{(2000 << 12) | 2000:027x}"


def config_beat(address, value):
    return f"{(3 << 96) | (value << 16) | address:027x}"


class CompareCasesTest(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        root = Path(self.folder.name)
        self.released = root / "released"
        self.copy = root / "copy"
        for folder in (self.released, self.copy):
            folder.mkdir()
            self.write(folder, "plain", [RESET, config_beat(0x04, 32), PIXEL])
            self.write(folder, "floor", [RESET, config_beat(0x04, 0), PIXEL])

    def tearDown(self):
        self.folder.cleanup()

    def write(self, folder, name, stimulus, results=("0" * 27,)):
        (folder / f"{name}.in.hex").write_text("// cases\n" + "\n".join(stimulus) + "\n")
        (folder / f"{name}.out.hex").write_text("// cases\n" + "\n".join(results) + "\n")

    def problems(self):
        with contextlib.redirect_stdout(io.StringIO()):
            return compare_cases.compare(self.released, self.copy)

    def test_same_files_pass(self):
        self.assertEqual(self.problems(), [])

    def test_changed_result_fails(self):
        self.write(self.copy, "plain", [RESET, config_beat(0x04, 32), PIXEL], ["0" * 26 + "1"])
        self.assertEqual(self.problems(), ["plain.out.hex: differs from the released file"])

    def test_changed_stimulus_fails(self):
        self.write(self.copy, "plain", [RESET, config_beat(0x04, 33), PIXEL])
        self.assertEqual(self.problems(), ["plain.in.hex: differs from the released file"])

    def test_missing_file_fails(self):
        (self.copy / "plain.out.hex").unlink()
        self.assertEqual(len(self.problems()), 1)

    def test_floor_of_zero_may_differ(self):
        self.write(self.copy, "floor", [RESET, config_beat(0x04, 0), PIXEL, PIXEL], ["1" * 27])
        self.assertEqual(self.problems(), [])

    def test_floor_of_zero_at_another_address_does_not_count(self):
        self.write(self.released, "plain", [RESET, config_beat(0x03, 0), PIXEL])
        self.write(self.copy, "plain", [RESET, config_beat(0x03, 0), PIXEL, PIXEL])
        self.assertEqual(self.problems(), ["plain.in.hex: differs from the released file"])

    def test_empty_folder_fails(self):
        with contextlib.redirect_stdout(io.StringIO()):
            self.assertEqual(len(compare_cases.compare(self.copy / "none", self.copy)), 1)


if __name__ == "__main__":
    unittest.main()
