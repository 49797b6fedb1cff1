W1: the ECO stage on a database with one more tied bit
======================================================

The ECO stage of release 1.1 binds the clip counters to the ``hrdata`` bits
that 1.0 ties low, and stops if 1.0's database ties another set than the ten
that the patch was synthesized for (16, 19 to 21, 23 and 26 to 29, 31). This
run shows that guard failing, with ``make eco-guard-bad`` as of a61223f on
the final database of run F6.

The target copies 1.0's final database with ``hrdata[17]``'s output buffer
moved onto the net that holds ``hrdata[16]`` low
(``tests/cases/clip_eco_bad/tie_extra_bit.tcl``), runs the ECO stage on the
copy, and passes only if the stage fails with the message below. It did,
18 s after the start:

.. code-block:: text

   hrdata[17] now reads net2764
   Error: clip_eco.tcl, 190 1.0 ties hrdata bits 16 17 19 20 21 23 26 27 28 29 31 low,
   and the patch was synthesized for another set
   eco-guard-bad: the ECO stage stopped on a start database with hrdata[17] tied low

Only one bad database was tried: a tied bit added. A database that ties
fewer bits takes the same comparison of the whole list.
