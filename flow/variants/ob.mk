# Attempt b at the specification's outline: attempt a with the area that the
# flow adds taken back. Synthesis maps for area, timing-driven placement
# keeps none of its trial buffers (design repair with its margins buffers
# what the placed wires need), and the cell keep-out round the macros is
# 1 um, since every SRAM signal pin is on met3 or met4, above the cells.

include flow/variants/oa.mk

export SYNTH_GOAL        = area
export PLACE_KEEP_RESIZE = 0
export MACRO_HALO        = 1.0
