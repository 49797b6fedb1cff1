S1: first synthesis
===================

The first synthesis of the full design at 31 taps ran at SS on LVT and SLVT
cells with the functional constraints. It gave 50,818 cells and 7,552 um2 of
cell area, with 9,454 flops (9,452 plain flops and the two flops of the reset
synchronizer) and 51 clock gates. Counting every flop as an SDFHx1 scan flop
(0.3645 um2) raises the area to 8,240.6 um2. With the four SRAMs (1,123.6 um2)
and a target of 54%, the core comes to 17,341 um2, which at 1.6:1 and snapped
to the rows and sites is 167.3 x 103.7 um.

Synthesis's own slack report, with ideal clocks and unbuffered fanout, was
-212.7 ps in the tap line (the slot phase fanning out to the pair select ahead
of the pre-add) and -176 ps on the AHB-Lite outputs. Its layout estimate was
+14.5 ps register to register. Placement (P1) decides which of these is real.
