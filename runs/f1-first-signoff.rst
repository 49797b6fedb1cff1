F1: first whole sign-off
========================

The layout flow ran from synthesis to the GDS and the views on a clean checkout
of c4df066 (23 taps), and the sign-off command then ran every check in both
modes. Clock trees were built on the cloned placement, routing left no
violation, and the ECO stage added one hold buffer. The verdict was FAIL, with
25 checks passed and four failed::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  gatesim      16 of 16 items passed
    PASS  ir           2 of 2 items passed
    FAIL  crossings    5 of 6 items passed
            fail unlisted/func: 2 crossings with no [[crossing]] entry: rst_n (asynchronous)
            to rst_pipe_q[0]$_DFF_P__clone2 (clk)
    FAIL  drc          3 of 5 items passed
            fail rule/M6.W.2: 126 of 'Max. vertical width of M6 : 640nm' ...
            fail rule/V7.M7.EN.1: 18 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...
    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught
    ERROR record       runs/signoff.csv has no row for belluno_cfr

.. list-table::
   :header-rows: 1

   * - Figure
     - F1
   * - Setup slack, func, SS
     - +31.0 ps
   * - Hold slack, func, FF
     - +10.3 ps
   * - Setup and hold slack, shift
     - +4.44 ns, +10.3 ps
   * - Cells placed (with fill left out), cell area
     - 54,976, 8,514.9 um2
   * - Utilization
     - 59.2%
   * - Router violations
     - 0
   * - Power on the workload, typical corner
     - 31.5 mW, of which 15.5 mW in the four SRAMs
   * - Static drop
     - 1.11% (7.8 mV)
   * - Lines and branches covered
     - 100%, 100%

Causes and fixes:

* Crossings: the cloning stage had copied the first flop behind the reset
  synchronizer, which takes the reset's asynchronous assertion, so copies
  could resolve it in different cycles. That flop now stays single
  (a4177cd) and only the second flop is copied.
* DRC: both rules fail on the power grid alone. The vertical M6 shapes are
  fill that the grid stage writes beside the SRAMs' straps, and the M7
  enclosure misses are on the M7 to M8 supply vias. The grid is being
  changed.
* Mutants: this commit predates the random full-range coefficients of the
  threshold run (108f7f5), which catch the surviving multiplier fault; the
  front-end run on that commit catches 26 of 30.
* Record: the figures are recorded with the next whole run.

The equivalence check of our own flow could not decide the cloned netlist
within its budget (1af83c5), while the sign-off command's equiv and rtl
checks passed on the final netlist. The rtl check rests 255 of 29,414 compare
points, all in clipper stages, on 20,000 random cycles.
