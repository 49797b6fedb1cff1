D1: the compact derivative's first layout
=========================================

The first try ran 1.0's stages unchanged on the synthesis of 1.4's RTL in the
derivative's outline (core 155.52 x 95.58 um, die 159.84 x 99.90 um), with a
placement density of 0.70 in place of 0.65, at 8 threads, from the working
tree after ff521cb (its ``compact/compact.mk`` with the density added, as
committed in 1909eb5). The synthesis equals 1.4's netlist byte for byte (49,854 cells).

The layout closed in the flow at the first try. Global routing used 16.1% of
M2 to M7 (14.6% in 1.1), with no overflow, and its tightest area was in
iteration 1's multiply-accumulate array, as in 1.1:

.. code-block:: text

   clk: WNS 9.06 -> 23.62 ps, TNS 0.00 -> 0.00 ps          (cloning stage, ideal clocks)
   Total          2973068        479910           16.14%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (66.1, 42.2) (68.4, 44.5) um: 75% of what detailed routing can fill; 0.0% of the die is above 100%.
   [INFO GRT-0018] Total wirelength: 370912 um
   Design area 10149 um^2 68% utilization.

After extraction the flow's own timer read +26.8 ps of setup slack at SS and
+11.3 ps of hold at FF, and detailed routing ended with no violation.

The spare stage of 1.3, run on this layout with 1.3's grid (rows 13 um apart
from the south core edge, anchors 21 um apart) and the derivative's control
clusters, stopped at once:

.. code-block:: text

   plan_clusters: no free place for spare_c14_flop_1 near (125.16, 15.16)

At 68% the free sites come in short runs, and a spare flop needs 25 sites
with its M2 clear of the held wires. With a wider search for such a spare
(12 um and 48 rows), the stage placed 1,060 spares in 68 clusters and routed
their ties at the second try. The spare report then failed twice:

.. code-block:: text

   FAIL  reach: 219 of 57704 cells have no full cluster within 15 um (worst 18.93 um, cell input2312)
   FAIL  slave reach after the fix: 26 of 510 slave cells have no cluster with every kind unused within 15 um (worst 17.14 um, cell _078984_)

The worst cells stand along the north core edge: 1.3's next grid row would
lie 8.4 um past it and is dropped (review case Q3). The first call of the
hand-off also looped: the stage's spare folder was passed to make on the
command line, reached the sub-make that writes the spared layout's final
stage, and named that stage's own output, so the sub-make called itself.
The derivative now runs the stage with its own folder as the base, so that
the spare folder is ``build/compact/spare`` and the sub-make's final folder
is ``build/compact/spare/final``, as in 1.3.

Not run: sign-off and the checks of our own, which waited for a layout whose
spares pass.
