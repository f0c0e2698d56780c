# larches_bfe6: six lanes, codebook in four banks of one fakeram_256x64 and one fakeram7_256x32

# Outline, derived from the first synthesis and frozen at the first full pass
include $(FLOW_SCRIPT_DIR)/larches_bfe6_outline.mk

export SRAM_NAMES = fakeram_256x64 fakeram7_256x32 fakeram7_64x28 fakeram7_64x21

export CLOCK_TRUNK_TARGET = u_bfe.u_lane_array.*
