import os
import subprocess
import sys
import tempfile
import unittest

LEF_PINS = os.path.join(os.path.dirname(__file__), "..", "..", "scripts", "lef_pins.py")

# an L of 20 by 10 um with its top-right corner left out, as the abstract writes it
REFERENCE = """VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO block
  CLASS BLOCK ;
  FOREIGN block 0 0 ;
  ORIGIN 0 0 ;
  SIZE 20.000 BY 10.000 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.000 0.084 4.024 ;
    END
  END clk
  PIN data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.904 7.000 12.000 7.024 ;
    END
  END data[0]
  PIN ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 15.000 0.000 15.024 0.084 ;
    END
  END ready
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 1.000 1.000 3.000 5.000 ;
        RECT 1.000 6.000 3.000 9.000 ;
    END
  END VDD
  OBS
    LAYER OVERLAP ;
      RECT 0.000 0.000 20.000 6.000 ;
      RECT 0.000 6.000 12.000 10.000 ;
    LAYER M1 ;
      RECT 0.000 0.000 20.000 6.000 ;
      RECT 0.000 6.000 12.000 10.000 ;
    LAYER M4 ;
      RECT 0.000 6.000 11.904 10.000 ;
      RECT 11.904 6.000 12.000 6.900 ;
      RECT 11.904 7.100 12.000 10.000 ;
      RECT 0.000 0.000 20.000 6.000 ;
  END
END block

END LIBRARY
"""


class LefPins(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.mkdtemp()

    def write(self, name, text):
        path = os.path.join(self.folder, name)
        with open(path, "w") as handle:
            handle.write(text)
        return path

    def check(self, text, reference=REFERENCE, options=()):
        result = subprocess.run([sys.executable, LEF_PINS, self.write("reference.lef", reference),
                                 self.write("block.lef", text), *options], capture_output=True, text=True)
        return result.returncode, result.stdout

    def test_same_abstract_passes(self):
        code, output = self.check(REFERENCE)
        self.assertEqual(code, 0, output)
        self.assertIn("SIZE 20.000 BY 10.000, outline of 2 rectangles", output)
        self.assertIn("4 pins with 5 shapes equal", output)

    def test_other_obstruction_inside_passes(self):
        inside = REFERENCE.replace("""    LAYER M1 ;
      RECT 0.000 0.000 20.000 6.000 ;
      RECT 0.000 6.000 12.000 10.000 ;
""", """    LAYER M1 ;
      RECT 0.000 0.000 10.000 6.000 ;
""")
        code, output = self.check(inside)
        self.assertEqual(code, 0, output)

    def test_moved_pin_fails(self):
        code, output = self.check(REFERENCE.replace("RECT 15.000 0.000 15.024 0.084", "RECT 15.216 0.000 15.240 0.084"))
        self.assertEqual(code, 1)
        self.assertIn("FAIL  PIN ready: 1 shapes not in the reference (first M5 (15.216 0.000 15.240 0.084))", output)

    def test_pin_on_other_layer_fails(self):
        moved = REFERENCE.replace("""      LAYER M5 ;
        RECT 15.000""", """      LAYER M3 ;
        RECT 15.000""")
        code, output = self.check(moved)
        self.assertEqual(code, 1)
        self.assertIn("FAIL  PIN ready: 1 shapes not in the reference (first M3", output)

    def test_changed_size_fails(self):
        code, output = self.check(REFERENCE.replace("SIZE 20.000 BY 10.000", "SIZE 20.016 BY 10.000"))
        self.assertEqual(code, 1)
        self.assertIn("FAIL  SIZE 20.016 BY 10.000, the reference has 20.000 BY 10.000", output)

    def test_changed_direction_and_use_fail(self):
        changed = REFERENCE.replace("""    DIRECTION OUTPUT ;
    USE SIGNAL ;""", """    DIRECTION INOUT ;
    USE CLOCK ;""")
        code, output = self.check(changed)
        self.assertEqual(code, 1)
        self.assertIn("FAIL  PIN ready DIRECTION INOUT, the reference has OUTPUT", output)
        self.assertIn("FAIL  PIN ready USE CLOCK, the reference has SIGNAL", output)

    def test_missing_and_extra_pins_fail(self):
        code, output = self.check(REFERENCE.replace("PIN clk", "PIN clock").replace("END clk", "END clock"))
        self.assertEqual(code, 1)
        self.assertIn("FAIL  PIN clk missing", output)
        self.assertIn("FAIL  PIN clock is not in the reference", output)

    def test_changed_supply_strap_fails(self):
        code, output = self.check(REFERENCE.replace("RECT 1.000 6.000 3.000 9.000", "RECT 1.000 6.000 3.000 8.000"))
        self.assertEqual(code, 1)
        self.assertIn("FAIL  PIN VDD:", output)

    def test_own_grid_takes_other_supply_straps(self):
        straps = REFERENCE.replace("RECT 1.000 6.000 3.000 9.000", "RECT 4.000 1.000 6.000 9.000")
        code, output = self.check(straps, options=["--own-grid"])
        self.assertEqual(code, 0, output)
        self.assertIn("NOTE  PIN VDD: 2 shapes on M9, the reference 2", output)

    def test_own_grid_supply_on_other_layer_fails(self):
        code, output = self.check(REFERENCE.replace("""      LAYER M9 ;
        RECT 1.000 1.000 3.000 5.000 ;""", """      LAYER M8 ;
        RECT 1.000 1.000 3.000 5.000 ;"""), options=["--own-grid"])
        self.assertEqual(code, 1)
        self.assertIn("FAIL  PIN VDD on M8, the reference on M9", output)

    def test_own_grid_still_compares_signal_pins(self):
        moved = REFERENCE.replace("RECT 15.000 0.000 15.024 0.084", "RECT 15.216 0.000 15.240 0.084")
        code, output = self.check(moved, options=["--own-grid"])
        self.assertEqual(code, 1)
        self.assertIn("FAIL  PIN ready: 1 shapes not in the reference", output)

    def test_supply_shapes_in_other_ports_fail(self):
        split = REFERENCE.replace("""        RECT 1.000 1.000 3.000 5.000 ;
        RECT 1.000 6.000 3.000 9.000 ;""", """        RECT 1.000 1.000 3.000 5.000 ;
    END
    PORT
      LAYER M9 ;
        RECT 1.000 6.000 3.000 9.000 ;""")
        code, output = self.check(split)
        self.assertEqual(code, 1)
        self.assertIn("FAIL  PIN VDD: shapes grouped into other PORTs", output)

    def test_changed_outline_fails(self):
        code, output = self.check(REFERENCE.replace("""    LAYER OVERLAP ;
      RECT 0.000 0.000 20.000 6.000 ;
      RECT 0.000 6.000 12.000 10.000 ;""", """    LAYER OVERLAP ;
      RECT 0.000 0.000 20.000 10.000 ;"""))
        self.assertEqual(code, 1)
        self.assertIn("FAIL  OVERLAP outline (0.000 0.000 20.000 10.000)", output)

    def test_obstruction_in_the_notch_fails(self):
        code, output = self.check(REFERENCE.replace("RECT 0.000 6.000 12.000 10.000 ;\n    LAYER M4",
                                                    "RECT 0.000 6.000 14.000 10.000 ;\n    LAYER M4"))
        self.assertEqual(code, 1)
        self.assertIn("FAIL  M1 obstruction outside the outline differs from the reference at (12.000 6.000 14.000 10.000)",
                      output)

    def test_new_layer_obstructing_the_notch_fails(self):
        code, output = self.check(REFERENCE.replace("  END\nEND block", "    LAYER M7 ;\n      RECT 0.000 0.000 20.000 10.000 ;\n"
                                                    "  END\nEND block"))
        self.assertEqual(code, 1)
        self.assertIn("FAIL  M7 obstruction outside the outline", output)

    def test_truncated_file_fails(self):
        code, output = self.check(REFERENCE[:REFERENCE.index("  PIN VDD")])
        self.assertEqual(code, 1)
        self.assertIn("FAIL", output)
        self.assertIn("ends early", output)

    def test_file_without_end_fails(self):
        code, output = self.check(REFERENCE.replace("END LIBRARY\n", ""))
        self.assertEqual(code, 1)
        self.assertIn("no END LIBRARY", output)

    def test_unparsed_statement_fails(self):
        code, output = self.check(REFERENCE.replace("      LAYER M5 ;", "      LAYER M5 ;\n        POLYGON 1 1 2 2 3 1 ;"))
        self.assertEqual(code, 1)
        self.assertIn("unparsed POLYGON statement in PORT of ready", output)

    def test_missing_file_fails(self):
        result = subprocess.run([sys.executable, LEF_PINS, self.write("reference.lef", REFERENCE),
                                 os.path.join(self.folder, "absent.lef")], capture_output=True, text=True)
        self.assertEqual(result.returncode, 1)
        self.assertIn("FAIL", result.stdout)


if __name__ == "__main__":
    unittest.main()
