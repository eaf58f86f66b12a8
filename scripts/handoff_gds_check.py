import re
import sys

import pya

failures = []


def fail(message):
    failures.append(message)
    print("FAIL  %s" % message)


def shape_counts(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        size = cell.shapes(index).size()
        if size:
            info = layout.get_info(index)
            counts["%d/%d" % (info.layer, info.datatype)] = size
    return counts


def children(cell):
    """Instances by cell name, without the suffix that the merge gives the block's copies of kit cells."""
    names = {}
    for instance in cell.each_inst():
        name = re.sub(r"\$\d+$", "", instance.cell.name)
        names[name] = names.get(name, 0) + instance.size()
    return names


def placements(path, master):
    """Places of the block's instances in the DEF, in microns, from its COMPONENTS section."""
    found = {}
    units = None
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+%s\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)" % re.escape(master))
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if not inside:
                inside = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = pattern.match(line)
            if match:
                name, x, y, orientation = match.groups()
                found[name.replace("\\", "")] = (int(x) / units, int(y) / units, orientation)
    if units is None:
        raise ValueError("%s: no UNITS line" % path)
    return found


tap = pya.Layout()
tap.read(gds)
tops = tap.top_cells()
print("%s: %d cells, top cells %s" % (gds, tap.cells(), " ".join(cell.name for cell in tops[:5])))
if len(tops) != 1:
    fail("%d top cells, not one" % len(tops))
if not tops:
    sys.exit(1)
top = tops[0]

# the block's cell, drawn and not an abstract
cell = tap.cell(block)
if cell is None:
    fail("no cell %s" % block)
else:
    counts = shape_counts(tap, cell)
    names = children(cell)
    print("%s: %d shapes on %d layers, %d instances of %d cells, %s um" % (
        block, sum(counts.values()), len(counts), sum(names.values()), len(names), cell.dbbox().to_s()))
    if cell.is_empty() or not names or not counts:
        fail("%s is empty or holds no cells" % block)

    # the same cell in the block's own GDS
    own = pya.Layout()
    own.read(block_gds)
    reference = own.cell(block)
    if reference is None:
        fail("no cell %s in %s" % (block, block_gds))
    else:
        if shape_counts(own, reference) != counts:
            fail("%s holds other shapes than in %s" % (block, block_gds))
        if children(reference) != names:
            fail("%s holds other instances than in %s" % (block, block_gds))
        if reference.dbbox() != cell.dbbox():
            fail("%s spans %s, but %s in %s" % (block, cell.dbbox().to_s(), reference.dbbox().to_s(), block_gds))

    # every instance in the top at its place in the DEF
    expected = placements(layout_def, block)
    drawn = []
    for instance in top.each_inst():
        if instance.cell.name != block:
            continue
        trans = instance.trans
        steps = [pya.Vector()]
        if instance.is_regular_array():
            steps = [instance.a * a + instance.b * b for a in range(instance.na) for b in range(instance.nb)]
        for step in steps:
            drawn.append((round((trans.disp.x + step.x) * tap.dbu, 3), round((trans.disp.y + step.y) * tap.dbu, 3),
                          trans.rot == 0 and not trans.is_mirror()))
    wanted = sorted((round(x, 3), round(y, 3), orientation == "N") for x, y, orientation in expected.values())
    print("%s placed %d times in %s, %d in the DEF" % (block, len(drawn), top.name, len(expected)))
    if not expected:
        fail("the DEF places no %s" % block)
    if sorted(drawn) != wanted:
        fail("the places of %s differ from the DEF: %s against %s" % (block, sorted(drawn), wanted))

# no other placed cell empty but the listed ones
allowed = set(empty.split()) if "empty" in globals() else set()
used = set()
for index in top.each_child_cell():
    used.add(index)
pending = list(used)
while pending:
    child = tap.cell(pending.pop())
    for index in child.each_child_cell():
        if index not in used:
            used.add(index)
            pending.append(index)
hollow = sorted(tap.cell(index).name for index in used if tap.cell(index).is_empty())
for name in hollow:
    if name in allowed:
        print("empty %s, listed" % name)
    else:
        fail("placed cell %s is empty" % name)

# A SystemExit that carries a message leaves the batch mode with status 0, so the status is given
# as a number.
if failures:
    sys.exit(1)
print("PASS  %s holds %s drawn as in %s, at its %d places in the DEF" % (gds, block, block_gds, len(expected)))
