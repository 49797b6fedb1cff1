F11: the first one-call ``make signoff`` with release 1.6
=========================================================

``make signoff THREADS=8`` ran twice on clean checkouts with an empty
``build/``. Neither call ran to its end; the first found a fault in the
makefiles (review case X9), and the second was stopped to take the 1.6 RTL
proof into ``make signoff``. An earlier call at 7fcdc7f was cut off when its
machine stopped, after the layouts of 1.0 to 1.4; its log is lost.

First call, 86bdef3
-------------------

The layouts of 1.0 to 1.4 were built, and their final DEFs equal run F10's
byte for byte (8d659ec3ad54, bb36f8b0d94d, c346caab3e06, fa3ea8b0e601,
a7c5e9023725, the first 12 hexadecimal digits of each SHA-256). 1.5's layout
sub-make then stopped at once, 12 minutes after the start, exit 2:

.. code-block:: text

   cp -r build/compact/mrev/src/rtl build/compact/mrev/src/tb ... build/compact/compact_lp/src.new/
   cp: cannot stat 'build/compact/mrev/src/rtl': No such file or directory
   make[3]: *** [compact_lp/compact_lp.mk:20: build/compact/compact_lp/src/applied] Error 1

1.5's sub-make is handed 1.4's patched sources. 1.6's rule for its own
patched sources names them by a pattern substitution that, in that sub-make,
leaves 1.4's file names unchanged, so those files waited for a 1.6 copy in
1.5's folder, which cannot be made there. Runs L1 to L3 had 1.5's layout in
their build already, and CI builds no 1.5 layout, so neither saw it. Commit
7c32cf6 limits the rule to files inside 1.6's own copy.

Second call, 7c32cf6
--------------------

All seven layouts were built in 20 minutes, and their final DEFs equal the
earlier ones byte for byte: 1.0 to 1.5 run F10's (1.5 c3b3ba2a15a8), and
1.6 run L3's (5d2ea8f4b1c9; 8f6eeaae27cd before the spares). In the sign-off
lanes, 1.0 (29 checks) and 1.2 (30 checks) passed with SIGNOFF PASS, and
1.0's checks of our own and proofs passed. The call was stopped 64 minutes
after its start, in 1.1's sign-off, to put the proof of 1.6's filter bank
against 1.4's into ``make signoff`` (defb468); run F12 is the whole call at
that commit.
