import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.join(os.path.dirname(__file__), "..", "..")
CHECK = os.path.join(ROOT, "scripts", "check_memory_clocks.py")
TARGETS = os.path.join(ROOT, "flow", "memory_clock_targets.txt")


def targets():
    kinds = {}
    memories = []
    with open(TARGETS) as handle:
        for line in handle:
            words = line.split("#", 1)[0].split()
            if words and words[0] == "kind":
                kinds[words[1]] = float(words[3])
            elif words and words[0] == "memory":
                memories.append((words[1], words[2]))
    return kinds, memories


def report(reference=320.0, shift=None, slew=None, drop=None, extra=""):
    """A report with every memory at its target lead, less the changes named."""
    kinds, memories = targets()
    lines = ["database /tmp/clock_tree.odb", "parasitics placement", "reference %.2f" % reference]
    for name, kind in memories:
        if name == drop:
            continue
        middle = reference - kinds[kind] + (shift[1] if shift and shift[0] == name else 0)
        pin_slew = slew[1] if slew and slew[0] == name else 36.0
        lines.append("memory %s %s early %.2f late %.2f slew %.2f hold_buffers 0"
                     % (name, kind, middle - 16, middle + 16, pin_slew))
    return "\n".join(lines) + "\n" + extra


class MemoryClocks(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.mkdtemp()
        self.memories = [name for name, _ in targets()[1]]

    def run_check(self, text, name="memory_clocks.rpt"):
        path = os.path.join(self.folder, name)
        if text is not None:
            with open(path, "w") as handle:
                handle.write(text)
        result = subprocess.run([sys.executable, CHECK, path, "--targets", TARGETS, "--pending", os.devnull], capture_output=True, text=True)
        return result.returncode, result.stdout

    def test_targets_name_twelve_memories(self):
        self.assertEqual(len(self.memories), 12)

    def test_memories_on_target_pass(self):
        code, output = self.run_check(report())
        self.assertEqual(code, 0, output)
        self.assertEqual(output.count("PASS"), 12)

    def test_early_memory_fails(self):
        code, output = self.run_check(report(shift=(self.memories[0], -16.0)))
        self.assertEqual(code, 1)
        self.assertIn("FAIL  %s" % self.memories[0], output)

    def test_late_memory_fails(self):
        code, output = self.run_check(report(shift=(self.memories[-1], 15.5)))
        self.assertEqual(code, 1)
        self.assertIn("FAIL  %s" % self.memories[-1], output)

    def test_edge_of_the_window_passes(self):
        code, output = self.run_check(report(shift=(self.memories[-1], 15.0)))
        self.assertEqual(code, 0, output)

    def test_slow_edge_fails(self):
        code, output = self.run_check(report(slew=(self.memories[3], 61.0)))
        self.assertEqual(code, 1)
        self.assertIn("slew 61.0 ps (at most 60)", output)

    def test_missing_memory_fails(self):
        code, output = self.run_check(report(drop=self.memories[5]))
        self.assertEqual(code, 1)
        self.assertIn("FAIL  %s" % self.memories[5], output)
        self.assertIn("missing from the report", output)

    def test_unparsed_line_fails(self):
        code, output = self.run_check(report(extra="memory %s fakeram_256x64 early n/a\n" % self.memories[8]))
        self.assertEqual(code, 1)
        self.assertIn("unparsed", output)

    def test_report_without_reference_fails(self):
        text = "".join(line for line in report().splitlines(True) if not line.startswith("reference"))
        code, output = self.run_check(text)
        self.assertEqual(code, 1)
        self.assertIn("no register mean", output)

    def test_missing_report_fails(self):
        code, output = self.run_check(None, "absent.rpt")
        self.assertEqual(code, 1)
        self.assertIn("cannot read", output)

    def test_unknown_memory_fails(self):
        code, output = self.run_check(report(extra="memory spare.macro fakeram_256x64 early 1 late 2 slew 3 hold_buffers 0\n"))
        self.assertEqual(code, 1)
        self.assertIn("is no memory with a target", output)


if __name__ == "__main__":
    unittest.main()
