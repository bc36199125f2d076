# spare-cell base of the 125 MHz lane: the 1.3 lane's settings with spare clusters
source flow/jdec_lane/r13.tcl

# cell padding
# With the clusters in place the router left six Metal1 markers on the output pins of sg13g2_and2_1 cells that
# abut a neighbour, and did not clear them in 12 minutes of retries. A free site on each side keeps them apart.
set padded_masters {sg13g2_and2_1}

# spare clusters
# Every cell must end within 180 um of a cluster. Legalization and repair move cells and clusters by up to about
# 10 um from where global placement put them, so clusters are placed for 170 um: on the smallest grid over the
# lane's cells that leaves no cell farther than that from a grid point, with points over the memories moved to
# the nearest cell, and one more cluster at any cell or pin still beyond reach.
set spare_reach 170.0
set spare_target 180.0
set spare_clocks {core_clk}
set spare_sites {}
