# target density
# The reduced outline leaves the cells outside the CAM fence less room. At 0.60 the
# placer raised its target to the uniform density of 0.63 (GPL-0302), which left no
# room to pull the ingress-to-table paths together: setup -317.1 ps and global-route
# overflow 143 at placement, against +27.4 ps and 1 at 0.68.
set density 0.68
