L2: copies down to 23 loads, signed off, spare reach missed
============================================================

L2 rebuilt release 1.6 from synthesis with the assertions of f35b7cf (a held
register is compared with its product in the first held cycle after a load,
and the product must not change while the gate holds) and register copies
made down to 23 loads (``CLONE_MAX_LOADS=23``). Cloning copied 515 registers
(505 in 1.5), and every register of the final layout drives at most 23
loads. The layout closed at +25.1 ps of setup at SS and +11.7 ps of hold at
FF in the flow's own timing.

The sign-off command, run with ``-j 8 --record`` (30 minutes), passed every
check and measured **29.538 mW** on the workload:

.. code-block:: text

   PASS  bench        14 of 14 items passed, 481 s
   PASS  power        4 of 4 items passed, 1378 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... power_mw=29.538 ... setup_slack_ns=0.030371 hold_slack_ns=0.011715 ...
   SIGNOFF PASS belluno_cfr_compact_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Our own spare report failed on L2. The grid of 1.5 left 17 cells between
15.04 and 15.20 um from a full cluster, all between clusters 22, 23 and 34:

.. code-block:: text

   FAIL  reach: 17 of 57420 cells have no full cluster within 15 um (worst 15.20 um, cell _084208_)
   SPARE CELLS FAIL  1 fault

Cluster 34 had spread over 6.1 x 6.2 um, up to y 49.1 um, because the free
sites next to its anchor at y 41.3 um were taken (in 1.5 the same cluster
spanned 2.6 x 4.3 um). The cluster planner gained ``--gap-reach UM N``: after
the grid, each cell farther than UM from a full cluster gets one more cluster
at its place, at most N of them. 1.6 runs it with 14.5 um and 4, half a
micron inside the bound (run L3). The planner's output for the grid alone is
unchanged: run on L2's layout with the new option, it wrote L2's plan line for
line before the two new clusters.

While this sign-off ran, our equivalence run rebuilt L2's spare stage in the
same folder, because the planner's script had changed. That rebuild had no
gap option yet and gave a DEF of the same content; the sign-off had read the
DEF at its start. L2's figures in ``runs/signoff.csv`` were replaced by
L3's.
