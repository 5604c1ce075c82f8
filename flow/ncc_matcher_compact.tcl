# Matcher top in the compact outline (release 1.4), by stage
#
# Release 1.2's settings hold unless they are set again here.

source flow/ncc_matcher.tcl

# Floorplan
# The partition row's width and 511 rows: 3,590.88 x 1,946.70 um, under the
# die area goal of 7,000,000 um2. A ratio of 1.84 would round to 514 rows.
set core_rows 511

# Macros
# At the east end the strip must hold the broadcast gap, a region macro, two
# halos, the integral pair with its channel and a margin to the north edge.
# The row grid leaves 1.2's gap (147.42 um) and channel (58.88 um) exactly
# as placed, and the upper integral row lands 39.98 um below the core's
# edge (43.76 in 1.2) with any margin setting from 35.2 to 38.8 um.
set north_margin 38.0

# Pins
# Stream and result pins stay beside the strip, not the partitions.
set side_pins_in_strip 1

# ECO
# The compact top keeps release 1.4's margins and no delay cells at its
# result outputs, whose hold in flat timing stays +0.050 ns at the fast
# corner. With 1.2's present margins its ECO routed 381 nets again and left
# 109 of them for the extractor to read only in part, after the mend stage.
set eco_hold_margin 0.05
unset eco_port_hold_ports
