T1: placing the spares and routing their ties
==============================================

The spare stage went through four tries on 1.1's final layout (the build of
run F7) before its tie nets routed clean with every other wire held. Each
try ran the stage by hand with 4 threads, outside the make flow, on the
scripts as they stood then. The grid and the mix were the plan's from the
first try: 81 clusters, 1,149 cells.

The first try created the spares at their anchors and let the detailed
placer legalize them with every cell of 1.1 locked. It moved 36 cells over
12 rows, ``spare_c15_flop_0`` by 7.4 um, because an SDFHx1 needs 25 free
sites in a row and few gaps are that long near the anchors, and 83 placed
cells were then more than 15 um from a full cluster. We replaced the
legalizer by our own planner (``spare/plan_clusters.py``), which reads the
free sites from the DEF and places one cell of each kind nearest the anchor,
widest first, then the second copies. The worst cell came to 14.69 um.

The tie nets were then routed in a session of their own, where every other
routed net was turned into a special net with its wires as fixed shapes.
That session stopped at once, three pins with no way in:

.. code-block:: text

   [ERROR DRT-0073] No access point for spare_c42_aoi21_0/A1 (AOI21x1_ASAP7_75t_L).
   3 pins have none (AOI21x1_ASAP7_75t_L/A1 N: 1, AOI21x1_ASAP7_75t_L/A2 N: 1,
   TIELOx1_ASAP7_75t_L/L FS: 1). Fixed metal, fill, blockages, neighbours or the
   die's edge shut them in.

Held M2 wires of 1.1 ran over those pins. Moving each such spare to the next
free site and trying again took five tries to reach the router, which then
left 115 violations after 21 rounds, 88 of them shorts. SDFHx1 and XOR2x1
have M2 shapes of their own, and fill had left 1.1's M2 wires free to cross
those sites.

The planner now checks both before it takes a site. A cell's M2 shapes must
stay 36 nm clear of 1.1's M2 wiring and vias, and every signal pin must have
an M2 track over it whose via landing is clear of that wiring by the
spacing rule. With that, the route closed at its first try in 7 s with no
violation, and no held net had to be freed:

.. code-block:: text

   spares routed at try 1
   splice_routes: 81 nets take the new wiring
   [INFO DRT-9905] check_wiring: 0 faults.

The worst cell is 14.88 um from a full cluster (14.69 um before, with two
sites now taken by the M2 rule), so the reach is met with 0.12 um to spare.
The whole stage, planner included, took 50 s, and a second run gave the same
DEF byte for byte.

The fallback stays in the stage. A try that still meets a pin with no way
in moves that spare, and one that leaves a violation beside a held wire
frees that wire for the next try, up to 12 tries. Neither was needed.
