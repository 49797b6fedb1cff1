E2: the ECO with repair margins and a locked route
==================================================

This run repaired the new logic with 50 ps of setup margin and 15 ps of hold
margin, and kept every 1.0 cell locked through the route. No 1.0 cell moved
(the frozen check's ``cells_moved`` is 0), 503 cells were added and the two
tie cells of the ``hrdata`` bits were the only ones removed. Setup at SS
closed at +13.6 ps, on the counter increment, and hold at +5.2 ps.

Two checks failed on the layout and ruled it out:

* The fanout check found the counters' copy of ``rst_pipe_q[1]`` driving 39
  loads (8 direct, 31 behind inverters) against the limit of 24. The patch
  reads the reset at more places than one register may drive.
* The equivalence checker found the ECO netlist different from the patched
  synthesis at the next state of ``u_ahb_regs.data_valid_q``. The 1.0 next
  state holds the synchronous reset, and the patch's new term
  ``take & read`` did not, so a read of 0x028 during ``hresetn`` set the
  register.

The next run adds ``hresetn`` to the new term, and splits the counters' reset
loads over two copies of ``rst_pipe_q[1]`` of their own, each with one
inverter and at most 24 loads.
