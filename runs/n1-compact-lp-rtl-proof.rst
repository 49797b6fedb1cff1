N1: release 1.6's filter bank against release 1.4's, and its mutants
=====================================================================

The proof of ``make compact-lp-rtl-proof`` (``tools/equiv_unit.sh``, at
4d9fb1e, 4 threads) took 1.6's filter bank, the one unit whose RTL 1.6
changes, against 1.4's. Its first tries in this run settled its settings:

.. list-table::
   :header-rows: 1

   * - Try
     - Settings
     - Outcome
   * - 1
     - reset of 2 ticks, clocks ``clk`` and ``hclk``, registers that no
       reset sets fixed at power-up
     - no answer in 945 s: no relation between the registers was found,
       and the checker named the unset registers as the likely cause
   * - 2
     - as 1, the unset registers picked after the reset
     - refused at once: with two clocks named, the reset's ticks are counted
       only where one clock drives every register
   * - 3
     - as 2, with one tick of each of the two clocks
     - no answer in 1,500 s
   * - 4
     - as 2, with ``clk`` alone named: in the unit ``hclk`` reaches only the
       SRAM's write clock pin, which both units share and which the checker
       compares at the pin
     - equivalent, the checker's certificate accepted, in about 6 minutes

The committed script takes try 4's settings, with a first step that proves
its synthesis of the 1.6 unit against the 1.6 RTL from any state. Run whole
from a clean folder, both steps passed in 396 s.

The first run of ``make compact-lp-rtl-proof-bad`` ended without a verdict:
make did not hand the script its wall budget, and the script stopped on the
unset variable with exit 1, the code that the rule takes for a difference
found. The rule's second guard, that the log must reach the step ``rtl``,
failed it, so the bad case did not pass on a false ground. The rule now passes the budget and also requires the
checker's own verdict line to read exit 1; the second run found the
difference in about a minute.

Then each of the 11 hand-made mutants of the changed lines
(``tests/cases/compact_lp_mutants/mutants.tsv``) went through the same
script, one after another, with a wall budget of 900 s, beside run F12's
layouts. The script ran by hand in a loop; the loop is not in the
repository, and ``make compact-lp-rtl-proof-bad`` runs only the first
mutant.

.. code-block:: text

   load_without_last_cycle          exit 1     9 s  NOT-EQUIVALENT (exit 1)
   load_a_cycle_late                exit 1     6 s  NOT-EQUIVALENT (exit 1)
   load_without_reset               exit 1     8 s  NOT-EQUIVALENT (exit 1)
   live_from_other_operand          exit 1     9 s  NOT-EQUIVALENT (exit 1)
   live_without_sign_bit            exit 1     9 s  NOT-EQUIVALENT (exit 1)
   last_cycle_from_other_operand    exit 1     8 s  NOT-EQUIVALENT (exit 1)
   register_on_other_gate           exit 1     8 s  NOT-EQUIVALENT (exit 1)
   gate_on_other_enable             exit 1     9 s  NOT-EQUIVALENT (exit 1)
   product_not_negated              exit 1     7 s  NOT-EQUIVALENT (exit 1)
   gate_never_holds                 exit 0   199 s  EQUIVALENT (exit 0)
   test_enable_tied_low             exit 0   200 s  EQUIVALENT (exit 0)

The proof found a difference in nine. The other two are equal to 1.4 in
what the proof claims: a gate that never holds is 1.4's ungated register,
and a test enable tied low differs only in scan mode, which the proof holds
off. Both fail the unit test of the gates in the simulator (``make
compact-lp-mutants``), which counts the cycles in which each gate holds and
ends with a scan shift cycle in which every gate must open. The
``load_without_reset`` mutant shows that picking unset registers after the
reset does not hide a product register that the reset fails to load.
