import os
import subprocess
import sys
import tempfile
import unittest

PORT_SPEF = os.path.join(os.path.dirname(__file__), "..", "..", "scripts", "port_spef.py")

BLOCK = """*SPEF "ieee 1481-1999"
*DESIGN "sutlej_mdr"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*NAME_MAP
*1 rst_n
*2 _000002_
*3 input2
*4 reset\\.sync\\$_DFF_P_

*PORTS
rst_n I

*D_NET *1 0.0030
*CONN
*P rst_n I
*I *3:A I *D BUFx2_ASAP7_75t_R
*CAP
1 rst_n 0.0010
2 *1:1 0.0010
3 *3:A 0.0005
4 *1:1 *2:1 0.0005
*RES
1 rst_n *1:1 10.0
2 *1:1 *3:A 20.0
*END

*D_NET *2 0.0010
*CONN
*I *3:Y O *D BUFx2_ASAP7_75t_R
*I *4:D I *D SDFHx1_ASAP7_75t_R
*CAP
1 *2:1 0.0010
*RES
1 *3:Y *2:1 5.0
2 *2:1 *4:D 5.0
*END
"""


class PortSpef(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.mkdtemp()
        self.output = os.path.join(self.folder, "ports.spef")

    def run_script(self, text):
        source = os.path.join(self.folder, "block.spef")
        with open(source, "w") as handle:
            handle.write(text)
        result = subprocess.run([sys.executable, PORT_SPEF, source, "block", "top", self.output],
                                capture_output=True, text=True)
        return result.returncode, result.stdout + result.stderr

    def test_port_net_moves_to_the_top(self):
        code, output = self.run_script(BLOCK)
        self.assertEqual(code, 0, output)
        with open(self.output) as handle:
            text = handle.read()
        self.assertIn('*DESIGN "top"', text)
        self.assertIn("*D_NET rst_n 0.0030", text)
        self.assertIn("*I block/input2:A I *D BUFx2_ASAP7_75t_R", text)
        self.assertIn("4 rst_n:1 block/_000002_:1 0.0005", text)
        self.assertIn("2 rst_n:1 block/input2:A 20.0", text)
        self.assertNotIn("_000002_ 0.0010", text)

    def test_port_without_net_fails(self):
        code, output = self.run_script(BLOCK.replace("*PORTS\nrst_n I\n", "*PORTS\nrst_n I\nclk I\n"))
        self.assertEqual(code, 1)
        self.assertIn("no net for 1 ports: clk", output)

    def test_unparsed_line_fails(self):
        code, output = self.run_script(BLOCK.replace("3 *3:A 0.0005", "3 *3:A"))
        self.assertEqual(code, 1)
        self.assertIn("unparsed line in net rst_n", output)


if __name__ == "__main__":
    unittest.main()
