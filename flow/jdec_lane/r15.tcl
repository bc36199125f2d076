# spare-cell base of the 125 MHz lane: the 1.3 lane's settings with spare clusters
source flow/jdec_lane/r13.tcl

# cell padding
# With the clusters in place the router left six Metal1 markers on the output pins of sg13g2_and2_1 cells that
# abut a neighbour, and did not clear them in 12 minutes of retries. A free site on each side keeps them apart.
set padded_masters {sg13g2_and2_1}

# spare clusters
# The smallest grid over the lane's cells (1,530 x 809 um) that leaves no cell more than 180 um from a grid
# point is 3 by 7, 270 x 219 um. Points over the memories move to the nearest cell, and a cluster is added at
# any cell still beyond 180 um.
set spare_reach 180.0
set spare_clocks {core_clk}
set spare_sites {}
