import sys

import pya

# the cell keeps its name and its places, and holds no shapes and no instances
layout = pya.Layout()
layout.read(gds)
target = layout.cell(cell)
if target is None:
    print("no cell %s in %s" % (cell, gds))
    sys.exit(1)
target.clear()
layout.write(output)
print("%s: %s emptied" % (output, cell))
