# command lines of the synthesis, layout and picture tools

PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
export PLATFORM_DIR

SYNTHESIZE = gatesyn tools/synth.tcl
SYNTHESIZE_LEVEL = gatesyn tools/synth_level.tcl
LAYOUT = laypnr -threads 4 -no_splash -exit
LAYOUT_NARROW = laypnr -threads 2 -no_splash -exit
PICTURE = QT_QPA_PLATFORM=offscreen openroad -threads 4 -no_splash -exit
GDS_MERGE = klayout -zz -r
SIGNOFF = signoff
