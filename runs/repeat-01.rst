repeat-01: the same inputs give the same block through global route
===================================================================

signoff-06 and signoff-07 built identical inputs at ten threads, and their
placements differed in the orientation of one flip-flop. Their routed blocks
then differed by 1.6 ps of setup slack.

First difference
----------------

Two clean builds of commit b648f1b were run side by side at seven threads
each (``make groute NUM_CORES=7`` in two clones, build folders A and B).
Synthesis, floorplan and power grid came out byte for byte the same, and
the placed netlists were the same. The placed DEFs differed in one line::

  A  u_chain_table.u_order.g_slot\[60\].next_slot\[6\]$_DFFE_PP_ ... PLACED ( 174798 15930 ) S ;
  B  u_chain_table.u_order.g_slot\[60\].next_slot\[6\]$_DFFE_PP_ ... PLACED ( 174798 15930 ) FS ;

The placement logs agree up to the last step, ``optimize_mirroring``::

  A  [INFO DPL-0020] Mirrored 17366 instances   HPWL after 365954.4 u
  B  [INFO DPL-0020] Mirrored 17365 instances   HPWL after 365954.8 u

A third placement from the same floorplan (B again, with A still running)
mirrored 17365 cells to 365954.5 um, a third result.

Cause
-----

``optimize_mirroring`` visits its candidate cells in an order built from a
hash map keyed by net object addresses, sorted by an unstable sort on
half-perimeter length, and flips each cell greedily against the boxes that
its earlier flips have changed. Addresses differ from one process to the
next, so the visiting order, and with it the flip of a cell whose two
orientations tie on length, changes from run to run whatever the thread
count. No thread-dependent step, time limit or seed was involved.

Fix
---

The placement stage now mirrors cells in a pass of its own
(``flow/place.tcl``, mirroring). It visits every core cell in name order,
counts the half-perimeter length of each of its nets with 100 pins or
fewer, and keeps a flip only where that length strictly falls. On this
block it flips 14,800 of 50,376 cells for 3,694 um less wire, against
17,366 cells and 3,732 um for the stock command, in 14 seconds.

Result
------

Two clean builds of commit dc4c744 were run side by side at seven threads
each (A and B, then C for the global-route stage), and compared file by
file:

===========================  ==========================================
database                     first build against second
===========================  ==========================================
``1_synth.v``                same bytes
``2_floorplan.odb``          same bytes
``3_pdn.odb``                same bytes
``4_place.odb``, ``.def``    same bytes (A and B)
``5_cts.odb``                same bytes (A and B)
``6_groute.segments``        same bytes (B and C)
``6_groute.odb``             same DEF, 4 bytes longer in C
===========================  ==========================================

A started its global-route stage with a later edit of the stage script,
so B's clock-tree database was copied to C and the stage of dc4c744 was run
again there, at seven threads, while a detailed route ran beside it. B and
C report the same figures::

  global route: setup WNS -29.5 ps, TNS -501.1 ps at slow, hold WNS 11.4 ps at slow, 0.0 ps at fast
  global route, repaired: setup WNS 49.0 ps, TNS 0.0 ps at slow, hold WNS 16.6 ps at slow, 7.9 ps at fast

The two global-route databases write the same DEF (cells, nets,
placement and rules) and hold the same number of route guides (691,240),
and their saved global routes are the same file. The database files
themselves differ, also after each is read and written again: one list of
object identifiers in C holds 50 entries where B's holds 49, with the same
49 in the same order and one more at its end. It has the form of a table's
list of freed slots, so one of the stage's repair commands created and
removed one more object in C than in B on its way to the same result.
Which command, and whether the extra freed slot changes the numbering of
objects made in later stages, was not found. Detailed routing was not
run twice, so whether the routed blocks repeat is not shown here.
