# larches_bfe: eight lanes, codebook in four fakeram_256x128

# Outline, frozen at RTL freeze
export DIE_AREA  = 0 0 196.128 123.120
export CORE_AREA = 2.16 2.16 193.968 120.960

export SRAM_NAMES = fakeram_256x128 fakeram7_64x28 fakeram7_64x21

export CLOCK_TRUNK_TARGET = u_lane_array.*
