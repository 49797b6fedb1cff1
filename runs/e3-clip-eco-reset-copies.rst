E3: the ECO with two reset copies
=================================

With ``hresetn`` in the new term of ``data_valid_q`` and the counters' reset
on two new copies of ``rst_pipe_q[1]``, the ECO's final netlist was proved
equal to the patched synthesis, register copies paired (35 s), and the
scan shift through all 8 chains, the four-state reset check, the SLVT share
and the fanout check passed. Two checks of our own failed on faults of their
own, not of the layout:

* The views read-back stopped, because its netlist part now set the output
  loads again and was not given the load. The load is passed to it.
* The floorplan check read 96.2% utilization on the final DEF, whose fill it
  counts. For the ECO it reads the routed database before fill.

Setup at SS was met by only +6.0 ps, on the counter increment, which came out
17 gates deep from a synthesis at 889 ps. Its launching flop's clock arrived
26 ps after its capturing flop's:

.. code-block:: text

   u_clip_count.running1_q[1]$_SDFFE_PP0P_/CLK   208.80 (propagated)
   ...  eco_0520 to eco_0724, 17 cells
   u_clip_count.running1_q[7]$_SDFFE_PP0P_/D    1033.32 arrival
   clock network delay at the capture             182.82
                                   5.99   slack (MET)

The next run synthesizes the patch logic for a 600 ps clock, so that its
paths keep room for the wires and clock skew of the free sites they get.
