# PKTZ flow settings, narrow outline

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Netlist: the first outline's routed netlist without its buffers and fill
# make narrow-netlist writes it from the first outline's 6_final.odb.
export SYNTH_NETLIST_FILES = $(PKTZ_ROOT)/build/narrow/netlist/pktz.v

# Floorplan: the first outline less a strip of 6% of its width on the east
# The strip is 18.9 um wide. The core keeps the first outline's margins and
# site grid, 5,442 sites of 0.054 um from x = 1.08 um, so every row, track,
# macro and north, south and west pin falls where it did.
export DIE_AREA      = 0 0 296.03 175.935
export CORE_AREA     = 1.08 1.08 294.948 174.69
export OUTLINE_WIDTH = 296.03
# The first outline's 1.8 to 1 less the strip: 1.692 to 1
export OUTLINE_ASPECT = 1.692
# No strip is kept clear in this outline: it is the strip's width narrower.
export EAST_STRIP_PCT = 0

# Scan: the chains come with the netlist, in their frozen order
export PKTZ_SCAN_INSERT = 0

