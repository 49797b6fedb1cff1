M1: metastability of the clk synchronizers at SS
================================================

Review case K3 asked for the resolution time of the two synchronizers on
``clk``, which lose about 56 ps of it at 833 ps. This run is ``make
sync_mtbf THREADS=4`` as of the commit that adds it. It simulates the first
flop of each synchronizer at transistor level in ngspice, from the kit's LVT
cell netlists and its SS model card (0.63 V, 100 C, as the SS Liberty files
name), sweeps the data (or the reset's release) against the clock edge down
to 1e-19 s from the critical offset, and fits the clock-to-output delay to
``a - tau ln(delta)``. It took 132 s. The first call of the make target
failed at once, because the decks named the cell netlists by a path relative
to the work folder while ngspice ran inside it ("Could not find include file
build/mtbf/SDFHx1_ASAP7_75t_L.sp"). The script now makes the folder's path
absolute, and the run below is the second call. Earlier development runs of
the script outside the repository are not recorded.

.. code-block:: text

   cell                     transition        tcq_ps    dt0_ps    tau_ps    T0_fs     r2    points   extra_ps
   SDFHx1_ASAP7_75t_L       data_rise          78.47    19.403    12.170 3776.205 0.9996        20      171.9
   SDFHx1_ASAP7_75t_L       data_fall          77.57     7.281    11.866 4901.073 0.9996        20      162.0
   DFFASRHQNx1_ASAP7_75t_L  reset_release      85.82   -26.034     4.959 6590668.381 0.8726        16       87.7
   FAIL DFFASRHQNx1_ASAP7_75t_L reset_release: poor fit, r2 0.8726 below 0.995

The settings request synchronizer's first flop (``SDFHx1``) fits cleanly:
tau is 12.2 ps and T0 3.8 ps on a rising request. With the resolution time
that timing leaves (+685.0 ps at 833 ps on the grade's first layout, and
about 741 ps at 889 ps) and a request that toggles at most once every 8
``hclk`` cycles (31.25 MHz), the MTBF is about 10^11.8 years at 833 ps and
10^13.8 years at 889 ps. The faster clock costs two orders of magnitude and
leaves many more than enough.

The reset synchronizer's fit fails the script's bound (r2 0.87 against
0.995): below about 1e-16 s from the critical release, the delay stops
rising at 87.7 ps above nominal. Whether that is the flop's recovery
behaviour or a numerical effect is not known, so no MTBF is given for it,
and the target ends with the failure above, which stays in as a listed miss
with a row of our own in ``tb/pending``. With that row in place, a whole sign-off run
of the grade on the layout of run F7 (the same build, ``-j 8``) still gave
SIGNOFF PASS with 30 checks, record included, so the sign-off command leaves
the project's own row alone.

What the estimate leaves out: the cells' wire resistors are shorted (their
capacitors are kept), which moved the request flop's nominal delay by
0.4 ps; the NOR2 in front of the request flop, the real load of the second
stage and real input waveforms are not in the decks; one corner, no
mismatch and no noise; and the extra delay is measured up to about 170 ps
only, while the MTBF extrapolates the fit to the full resolution time. The
script was seen to fail on a cell name that the netlist lacks, on a clock
that never rises (``--clock-stuck``) and on a missing ngspice.
