import os
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
build = os.environ["BUILD_DIR"]

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config

# cells from the kit's GDS and both lane blocks from the block's own; the memories keep their LEF
# abstract, as in release 1.0
lef = os.path.join(platform, "lef")
config.lef_files = [os.path.join(lef, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram_256x64.lef",
)] + [os.path.abspath(os.environ["BLOCK_LEF"])]
gds = os.path.join(platform, "gds")
config.macro_layout_files = [os.path.join(gds, "asap7sc7p5t_28_%s_220121a.gds" % vt) for vt in ("R", "L", "SL")] + [
    os.path.abspath(os.environ["BLOCK_GDS"])]
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.environ["LAYOUT_DEF"], options)

# the block must come in drawn, not as its abstract
lane = layout.cell("mdr_lane_back")
if lane is None or lane.is_empty() or lane.child_cells() == 0:
    # the batch run exits 0 on a SystemExit with a message, so the code is given alone
    print("mdr_lane_back is missing or empty in the merged layout", file=sys.stderr)
    sys.exit(1)

layout.write(os.path.join(build, "final.gds"))
print("wrote %s with %d cells, mdr_lane_back with %d child cells" % (
    os.path.join(build, "final.gds"), layout.cells(), lane.child_cells()))
