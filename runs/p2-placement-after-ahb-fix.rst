P2: placement after the AHB-Lite output change
==============================================

This run is the CI flow on a clean checkout of 3bffbbc. Synthesis gave 51,517
cells and 7,519.6 um2, and the outline derived from it is 166.6 x 103.7 um at
54.0%. After placement, scan stitching and repair the design has 53,895 cells
(9,180 of them SLVT, 17.0%) at 56.0% utilization.

Setup at SS is met with +16.6 ps and no failing endpoint, against the goal of
-45 ps for this stage. The equivalence check proved the placed, scan-stitched
netlist equal to the RTL with scan held off (66 s), and the floorplan and scan
check passed. The early sign-off run on the placed design is in the CI log of
this run.

Not checked in this run: hold (no FF repair before the clock tree), clock
trees, routing and the register fanout limit, since broadcast registers are not
cloned yet.
