Runs
====

Every layout run that decided something has a record here. Figures are at SS
(0.63 V, 100 C) with 5% OCV and 25 ps setup uncertainty, from placement
parasitics and ideal clocks until a clock tree is built. Cell counts leave out
taps and fill. Runs E1 to E4 and H2 give the flow's own timer on the
extracted layout, and runs marked SIGNOFF the sign-off command's figures,
as do H1 and H3.

.. list-table::
   :header-rows: 1

   * - Run
     - Source
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - S1
     - RTL of e564bb5 before the AHB-Lite output change
     - synthesis
     - -212.7 (synthesis estimate)
     - 
     - 
     - 
     - 
     - 50,818
     - 7,552
   * - P1
     - S1's netlist
     - detailed placement
     - -126.9
     - -2,898.6
     - not run
     - not routed
     - not routed
     - 53,387
     - 9,704
   * - P2
     - 3bffbbc
     - detailed placement
     - +16.6
     - 0
     - not run
     - not routed
     - not routed
     - 53,895
     - 9,661
   * - G1
     - P1's placement, power grid of e5a025d
     - power grid on the placed design
     - 
     - 
     - 
     - 
     - 
     - 53,387
     - 
   * - P3
     - 16d18c6 (23 taps)
     - detailed placement
     - +10.9
     - 0
     - not run
     - not routed
     - not routed
     - 50,199
     - 9,150
   * - F1
     - c4df066
     - whole sign-off
     - +31.0
     - 0
     - +10.3
     - 0
     - 144 (grid)
     - 54,976
     - 8,515
   * - F2
     - 43b96c0
     - whole sign-off
     - +29.5
     - 0
     - +10.4
     - 0
     - 0
     - 54,769
     - 8,514
   * - F3
     - 6c282ad (build of F2)
     - whole sign-off, SIGNOFF PASS
     - +29.5
     - 0
     - +10.4
     - 0
     - 0
     - 54,769
     - 8,514
   * - S2
     - 3bffbbc at several filter lengths
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - see record
     - 
   * - S3
     - c1c57d4 at 31, 29, 25 and 23 taps
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - see record
     - 
   * - P4
     - a620698 (31 taps, S3's netlist)
     - detailed placement
     - +15.3
     - 0
     - not run
     - not routed
     - not routed
     - 51,849
     - 
   * - G2
     - a620698 (P4's placement)
     - drop with a 26 um feed
     - 
     - 
     - 
     - 
     - 
     - 51,849
     - 
   * - F4
     - a620698 (P4's build)
     - whole sign-off, SIGNOFF PASS
     - +31.8
     - 0
     - +9.8
     - 0
     - 0
     - 57,171
     - 8,865
   * - F5
     - 3f0d4fe, clean checkout and empty build
     - release 1.0, SIGNOFF PASS
     - +31.8
     - 0
     - +9.8
     - 0
     - 0
     - 57,171
     - 8,865

   * - E1
     - 5c069c6's final database, first ECO of release 1.1
     - ECO routed, setup failed, 7 cells moved
     - -12.6
     - -16.4
     - +5.1
     - 0
     - 0
     - 470 added
     - 
   * - E2
     - repair margins, locked route
     - ECO routed, fanout and equivalence failed
     - +13.6
     - 0
     - +5.2
     - 0
     - 0
     - 503 added
     - 
   * - E3
     - two reset copies
     - ECO routed, checks of our own passed
     - +6.0
     - 0
     - +6.3
     - 0
     - 0
     - 
     - 
   * - E4
     - 92921ae, patch synthesized for 600 ps
     - ECO routed, checks of our own passed
     - +27.2
     - 0
     - +8.3
     - 0
     - 0
     - 488 added
     - 
   * - E5
     - E4's database, 66b99e1
     - release 1.1 sign-off, SIGNOFF PASS, recorded
     - +31.8
     - 0
     - +7.7
     - 0
     - 0
     - 57,657
     - 8,935
   * - F6
     - 6ab52e2, clean checkout and empty build
     - releases 1.0 and 1.1, SIGNOFF PASS for both
     - +31.8 (both)
     - 0
     - +9.8 and +7.7
     - 0
     - 0
     - 57,171 and 57,657
     - 8,865 and 8,935
   * - H1
     - 29c1c30, on F6's build
     - grade at 833 ps, SIGNOFF FAIL (exceptions' reasons, no record rows)
     - +34.4
     - 0
     - +11.0
     - 0
     - 0
     - 59,362
     - 9,088
   * - H2
     - d93a2d6, on F6's build
     - grade with 1.1's outside budgets, final layout (flow's timer)
     - +26.2
     - 0
     - +11.3
     - 0
     - 0
     - 59,909
     - 10,344 (router)
   * - H3
     - 53c2cbd, on F6's build
     - grade, SIGNOFF PASS with ``--record``
     - +30.6
     - 0
     - +11.6
     - 0
     - 0
     - 59,909
     - 9,142
   * - H4
     - c18fb7b, on a working build with run F12's DEFs
     - the grade's load repair, SIGNOFF PASS for the grade and the repair
       with ``--record``
     - +30.6
     - 0
     - +11.6
     - 0
     - 0
     - 59,909
     - 9,142
   * - W1
     - a61223f, on F6's 1.0 database
     - ECO stage on a bad start database, stopped at its guard as it should
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - F7
     - e532b18, clean checkout and empty build
     - releases 1.0, 1.1 and 1.2, SIGNOFF PASS for all three
     - +31.8, +31.8, +30.6
     - 0
     - +9.8, +7.7, +11.6
     - 0
     - 0
     - 57,171, 57,657, 59,909
     - 8,865, 8,935, 9,142
   * - M1
     - transistor-level runs of the synchronizer flops at SS
     - 05d68ea: request synchronizer tau 12.2 ps, MTBF about 10^11.8
       years at 833 ps; reset flop fit failed (a listed miss)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - M2
     - 7650c30: the reset synchronizer's flop timed at the node that drives
       its output
     - reset synchronizer tau 14.3 ps, MTBF about 10^16.0 years at 833 ps;
       ``make sync_mtbf`` passes
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - T1
     - spare stage by hand on F7's 1.1 layout, four tries
     - tie nets routed with every other wire held, 0 violations, no net
       freed; worst reach 14.88 um
     - 
     - 
     - 
     - 0
     - 0
     - 58,806
     - 
   * - T2
     - the stage before the review's mix, uncommitted, with tie nets named
       after their tie cells
     - sign-off stopped in 9 checks on the name clash; after the rename
       every check passed but ``record``
     - +31.8
     - 0
     - +7.7
     - 0
     - 0
     - 58,806
     - 9,086.6
   * - T3
     - the stage and mix of 2ea6e63 on F7's build (its work folders since
       renamed, the DEF rebuilt byte for byte)
     - SIGNOFF PASS (29 checks, --record), own checks pass
     - +31.8
     - 0
     - +7.7
     - 0
     - 0
     - 58,806
     - 9,104.3
   * - F8
     - c60be98, clean checkout and empty build
     - releases 1.0, 1.1, 1.2 and 1.3, SIGNOFF PASS for all four
     - +31.8, +31.8, +30.6, +31.8
     - 0
     - +9.8, +7.7, +11.6, +7.7
     - 0
     - 0
     - 57,171, 57,657, 59,909, 58,806
     - 8,865, 8,935, 9,142, 9,104
   * - R1
     - the metal-fix stage of 6d7dba8 on F8's build of 1.3, before its
       held-wiring procedure was shared with the spare stage (the DEF
       rebuilt byte for byte since)
     - 17 nets routed with every other wire held, 0 violations; sign-off
       without the bench passed 24 checks, ``goals`` missing the bench's
       figures
     - +31.8
     - 0
     - +7.6
     - 0
     - 0
     - 58,806
     - 9,104.3
   * - R2
     - R1's layout with the testbench and model patches of e83b413
     - SIGNOFF PASS (29 checks, --record), own checks pass after the
       floorplan check's fill fix (c604422)
     - +31.8
     - 0
     - +7.6
     - 0
     - 0
     - 58,806
     - 9,104.3
   * - F9
     - bfdcb78, clean checkout and empty build; 1.4 then at fd28d9a in the
       same build
     - releases 1.0 to 1.3, SIGNOFF PASS; 1.4 stopped on its missing log
       folder, and after the fix SIGNOFF PASS (30 checks) with the same DEF
       as R1
     - +31.8, +31.8, +30.6, +31.8, +31.8
     - 0
     - +9.8, +7.7, +11.6, +7.7, +7.6
     - 0
     - 0
     - 57,171, 57,657, 59,909, 58,806, 58,806
     - 8,865, 8,935, 9,142, 9,104, 9,104
   * - D1
     - the derivative's first layout: 1.4's synthesis in the compact outline
       with 1.0's stages and a density of 0.70 (after ff521cb)
     - routed with no violation; the spare stage stopped on a flop with no
       free place, and with a wider search its report failed the reach
       (219 cells beyond 15 um)
     - +26.8 (flow)
     - 0
     - +11.3 (flow)
     - 0
     - 0
     - 57,704 before spares
     - 
   * - D2
     - D1 with copies linked into the chains where they add the least wire,
       and the derivative's spare grid
     - scan links 55.8 to 23.4 mm; spares within reach; a chain broken at a
       copy linked ahead of its first flop, caught by the floorplan and scan
       check
     - +27.1 (flow)
     - 0
     - +12.1 (flow)
     - 0
     - 0
     - 
     - 
   * - D3
     - 1909eb5 and 0be6ee4 in the working build
     - SIGNOFF PASS (29 checks, --record); every check of our own passed
     - +24.4
     - 0
     - +11.5
     - 0
     - 0
     - 58,687
     - 9,107.7
   * - F10
     - 4517df4, clean checkout and empty build, one ``make signoff`` call
     - releases 1.0 to 1.5, SIGNOFF PASS for all six, record checks passed;
       1.0 to 1.4 as F9 and 1.5 as D3, byte for byte
     - +31.8, +31.8, +30.6, +31.8, +31.8, +24.4
     - 0
     - +9.8, +7.7, +11.6, +7.7, +7.6, +11.5
     - 0
     - 0
     - 57,171, 57,657, 59,909, 58,806, 58,806, 58,687
     - 8,865, 8,935, 9,142, 9,104, 9,104, 9,108
   * - L1
     - first version of 0566249's patch and flow in the working build
     - SIGNOFF FAIL: bench (the first assertions at 0 ns in Verilator),
       coverage, goals, record; 29.641 mW
     - +19.9 (flow)
     - 0
     - +10.7 (flow)
     - 0
     - 0
     - 50,243 synthesized
     - 9,180.5
   * - L2
     - f35b7cf without the gap option, working build
     - SIGNOFF PASS (29 checks, --record, figures replaced by L3's); our
       spare report failed (17 cells up to 15.20 um)
     - +30.4
     - 0
     - +11.7
     - 0
     - 0
     - 58,760
     - 9,143.8
   * - L3
     - 0566249 in the working build
     - SIGNOFF PASS (29 checks, --record); every check of our own passed;
       29.538 mW
     - +30.4
     - 0
     - +11.7
     - 0
     - 0
     - 58,788
     - 9,147.9
   * - F11
     - 86bdef3, then 7c32cf6, clean checkouts and empty builds
     - first call: 1.0 to 1.4 laid out, then stopped at 1.5's layout by a
       make rule of 1.6 (review case X9); second call: all seven layouts, 1.0
       to 1.5 F10's DEFs and 1.6 L3's, SIGNOFF PASS for 1.0 and 1.2, then
       stopped to add the RTL proof
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - N1
     - 4d9fb1e: 1.6's filter bank against 1.4's, and the 11 mutants of the
       changed lines through the same proof
     - equivalent from a reset with scan off (396 s at 4 threads); a
       difference found in 9 mutants, the other 2 equal to 1.4 with scan off
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - F12
     - defb468, clean checkout and empty build
     - releases 1.0 to 1.6 in one call, SIGNOFF PASS for all seven, record
       checks passed; 1.0 to 1.5 F10's DEFs, 1.6 L3's; 29.538 mW for 1.6
     - +30.4 (1.6)
     - 0
     - +11.7 (1.6)
     - 0
     - 0
     - 58,788 (1.6)
     - 9,147.9 (1.6)
   * - F13
     - c18fb7b, clean checkout and empty build
     - releases 1.0 to 1.6 and the grade's load repair in one call, SIGNOFF
       PASS for all eight configurations, record checks passed; F12's DEFs,
       the repaired grade H4's; every check of our own on final databases
     - +30.6 (1.2)
     - 0
     - +11.6 (1.2)
     - 0
     - 0
     - 59,909 (1.2)
     - 9,141.8 (1.2)

Records
-------

.. toctree::
   :maxdepth: 1

   s1-first-synthesis
   p1-first-placement
   p2-placement-after-ahb-fix
   g1-power-grid
   s2-filter-length
   p3-placement-23-taps
   f1-first-signoff
   f2-signoff-after-grid-fix
   f3-signoff-pass
   s3-filter-length-frozen-rtl
   p4-placement-31-taps
   g2-feed-at-31-taps
   f4-signoff-31-taps
   f5-release-1.0
   e1-clip-eco-first-run
   e2-clip-eco-locked-route
   e3-clip-eco-reset-copies
   e4-clip-eco-fast-patch
   e5-clip-eco-signoff
   f6-release-1.1
   h1-grade-first-layout
   h2-grade-budgets
   h3-grade-signoff
   w1-eco-guard-bad-database
   f7-release-1.2
   m1-synchronizer-mtbf
   m2-reset-synchronizer-fit
   t1-spare-placement-and-ties
   t2-spare-first-signoff
   t3-spare-signoff
   f8-release-1.3
   r1-metal-fix-first-try
   r2-metal-fix-signoff
   f9-release-1.4
   d1-compact-first-layout
   d2-compact-scan-links-and-spare-grid
   d3-compact-signoff
   f10-release-1.5
   l1-compact-lp-first-layout
   l2-compact-lp-copies-to-23
   l3-compact-lp-signoff
   f11-first-call-with-1.6
   n1-compact-lp-rtl-proof
   f12-release-1.6
   h4-grade-load-repair
   f13-release-1.2-load-repair
