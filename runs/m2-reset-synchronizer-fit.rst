M2: the reset synchronizer's metastability fit
==============================================

Run M1 gave no MTBF for the reset synchronizer, because the fit of its first
flop (``DFFASRHQNx1``) failed the script's bound. Below about 1e-16 s from
the critical release, the clock-to-QN delay stopped rising at about 174 ps
after the edge. This run shows that the flop causes the level and the
simulator does not, and it changes the node at which the script times this
flop. With that change ``make sync_mtbf`` passes and gives the reset
synchronizer an MTBF of about 10^16.0 years at 833 ps.

Cause
-----

In the test, D and SETN are tied high and RESETN rises near the rising clock
edge. When the clock rises with RESETN still low, the master's feedback pulls
its storage node (``N_M3_d``) high, which is the reset state. A release just
after the edge leaves the master latch between its two states. The slave is
open while the clock is high, so the slave node (``N_M15_g``, the gate of the
QN inverter) follows the master's output (``N_M8_d``) through the
transmission gate, and the slave's feedback NAND (``N_M14_d``) is off. The
master is the latch that goes metastable, and the slave only passes its
level on.

The waveforms below come from a deck 1e-18 s on the capture side of M1's
critical offset (volts, times after the clock edge):

.. list-table::
   :header-rows: 1

   * - Time (ps)
     - ``N_M3_d``
     - ``N_M8_d``
     - ``N_M15_g``
     - ``N_M14_d``
     - QN
   * - 0
     - 0.000
     - 0.629
     - 0.000
     - 0.629
     - 0.630
   * - 100
     - 0.275
     - 0.352
     - 0.337
     - 0.233
     - 0.498
   * - 173.6
     - 0.285
     - 0.353
     - 0.346
     - 0.032
     - 0.315
   * - 250
     - 0.277
     - 0.363
     - 0.353
     - 0.029
     - 0.131
   * - 300
     - 0.132
     - 0.492
     - 0.433
     - 0.014
     - 0.029
   * - 350
     - 0.018
     - 0.603
     - 0.584
     - 0.003
     - 0.002

The master hangs at 0.28 V and 0.35 V for about 250 ps. Its output is above
VDD/2 (0.315 V), and so is the slave node, so the QN inverter pulls QN
slowly through 0.315 V at 173.6 ps while the master is still undecided.
Every release closer than about 1e-16 s crosses at that time, which is the
level seen in M1. The same happens on the miss side. There, 1e-16 s before
the critical offset, QN falls to 0.26 V at 209 ps and then returns to VDD,
so the second stage can see a runt pulse when the master resolves late
toward reset. The request flop (``SDFHx1``) shows no such level, and its QN
at 50% keeps rising down to 4e-20 s (run M1).

Numerics
--------

To rule out the simulator, we repeated the reset sweep with a separate sweep
script (not in the repository) under three sets of options. It timed QN at
50% (M1's measure), the slave node at 90% of VDD and the master storage node
at 10% of VDD, bisected with a four-way split to a bracket of 0.8e-20 to 2.5e-20 s,
and swept from 1e-11 to 1e-19 s in half decades. The fits below run from
1e-19 to 1e-13 s.

.. list-table::
   :header-rows: 1

   * - Options
     - Critical offset (ps)
     - QN 50% at 1e-17 / 1e-19 s (ps)
     - tau, slave node (ps)
     - r2, slave node
     - tau, master node (ps)
     - Runs, time
   * - reltol 1e-5, step 0.5 ps (as the script)
     - -26.0344365
     - 173.50 / 173.63
     - 14.42
     - 0.99985
     - 15.40
     - 50, 102 s
   * - reltol 1e-6, vntol 1e-9, TMAX 0.05 ps
     - -26.0333312
     - 173.50 / 173.64
     - 14.61
     - 0.99960
     - 15.60
     - 72, 405 s
   * - reltol 1e-7, vntol 1e-9, gear, TMAX 0.05 ps, uic
     - -25.9929613
     - 173.56 / 173.69
     - 14.44
     - 0.99986
     - 15.42
     - 72, 455 s

QN at 50% stays at 173.6 to 173.7 ps in all three, so the level is in the
circuit. Above 1e-17 s every timed point of the three runs agrees to 0.12 ps.
Below it they differ by up to 5 ps at 1e-19 s, and the gear run gave one
missed point at 3.2e-18 s between two captured ones, so with those options
the critical offset is only defined to about 1e-18 s. The script's own
options stayed monotonic down to a bracket of 1.9e-20 s, and its fit window
starts at ten times the final bracket (6e-18 s in this run). Note that a
tighter ABSTOL could not be tried. With 1e-13 or less the operating point
failed, and with ``uic`` the transient stopped with "Timestep too small ...
trouble with node ...vjoin0#branch", on the zero-volt sources that join the
ports merged when the wire resistors are shorted. The gear run needed
``uic`` because its operating point failed at reltol 1e-7. At the script's
own options ``uic`` moved the timed points by less than 0.01 ps.

Fix
---

The script now times the reset flop where its slave node (``N_M15_g``)
rises through 90% of VDD (0.567 V). While the master's storage node is above
0.1 V, the slave node stays below 0.47 V (below 0.35 V on the miss side), so
it crosses only once the master has resolved toward capture. A point
counts as captured when that node ends above 90% of VDD and QN below 10%, as
missed when the node ends below 10% and QN above 90%. The nominal delay
(release 100 ps early) at that node is 123.5 ps, against 85.8 ps for QN at
50%, and T0 is taken against it. The request flop is timed at QN as before,
and its points are identical to M1's.

Two checks were added. The script stops when the probe node is not the gate
of a device that drives QN, so it cannot time a wrong node in another cell.
A fit also fails when tau over the deep half of its window and tau over the
shallow half are more than 25% apart, which names a delay that levels off
more directly than r2 does. ``--reset-probe qn`` times the reset flop at QN
as in M1.

Results
-------

The run is ``make sync_mtbf THREADS=4`` with ``BUILD`` pointing outside the
work tree. It took 132 s for 139 simulations.

.. code-block:: text

   cell                     transition     timed_at        tcq_ps    dt0_ps    tau_ps    T0_fs     r2   bend    points   extra_ps
   SDFHx1_ASAP7_75t_L       data_rise      QN 50%           78.47    19.403    12.170 3776.205 0.9996  1.063        20      171.9
   SDFHx1_ASAP7_75t_L       data_fall      QN 50%           77.57     7.281    11.866 4901.073 0.9996  1.075        20      162.0
   DFFASRHQNx1_ASAP7_75t_L  reset_release  N_M15_g 90%     123.53   -26.034    14.316 6779.126 0.9998  1.047        16      183.2
   reset              reset_release      833    706.8          1         16.0
   reset              reset_release      889    762.8          1         17.8
   PASS 139 simulations in 132 s, results in .../build/mtbf/sync_mtbf.tsv

.. list-table::
   :header-rows: 1

   * - Reset flop
     - M1
     - M2
   * - Timed at
     - QN, 50%
     - ``N_M15_g``, 90%
   * - Nominal delay (ps)
     - 85.82
     - 123.53
   * - tau (ps)
     - 4.959
     - 14.316
   * - T0 (ps)
     - 6591
     - 6.78
   * - r2
     - 0.8726
     - 0.9998
   * - Deep against shallow tau
     - 0.226
     - 1.047
   * - Extra delay reached in the window (ps)
     - 87.7
     - 183.2
   * - MTBF at 833 / 889 ps (years)
     - none
     - 10^16.0 / 10^17.8

The MTBF assumes at most one release of ``rst_n`` a second, because the
specification gives no rate and a reset is rare. The resolution time is the
first-to-second stage slack of run H1 (+706.8 ps at 833 ps). The master
node's own crossing gives a tau about 1 ps larger than the slave node's.
If we take 15.6 ps from the deepest measured point (183.2 ps at 1e-17 s),
the MTBF at 833 ps falls to 10^14.7 years, still far more than enough. The
request synchronizer keeps M1's figures (tau 12.2 ps, about 10^11.8 years at
833 ps).

The script was seen to fail on each bad input below. With
``--reset-probe qn`` it reproduces M1's reset row exactly and ends with
"FAIL DFFASRHQNx1_ASAP7_75t_L reset_release: poor fit, r2 0.8726 below 0.995,
tau 1.99 ps in the deep half of the window against 8.82 ps in the shallow
half, more than 25% apart" (144 s).

.. list-table::
   :header-rows: 1

   * - Option
     - Message
   * - ``--reset-cell DFFHQNx1_ASAP7_75t_L``
     - probe node N_M15_g of cell DFFHQNx1_ASAP7_75t_L does not drive QN
   * - ``--reset-cell NOSUCHCELL_ASAP7_75t_L``
     - cell NOSUCHCELL_ASAP7_75t_L not found
   * - ``--clock-stuck``
     - measurement tclk missing
   * - ``--ngspice /nonexistent/ngspice``
     - ngspice not found

What stays unchecked
--------------------

Everything M1 left out still holds: the shorted wire resistors, the missing
input gate, second-stage load and real waveforms, one corner without
mismatch or noise. The extra delay is measured up to 183 ps in the script
(about 250 ps in the separate sweep), and the MTBF extrapolates it to
707 ps. The release rate is an assumption. The runt on the miss side, the
second stage's response to it and the two plain flops behind the
synchronizer were not simulated. The probe node is named by the kit
netlist's transistor numbering, which the drive check covers only as far as
that name still gates a QN driver. The 25% bound on the bend was seen to fail
only together with r2, on M1's measure.
