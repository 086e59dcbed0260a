eco-04: the ECO routes the whole block again (trial on signoff-05)
===================================================================

signoff-05's ECO reroute did not finish clean in three attempts. This
record gives the cause that was found and the trial of the fix on
signoff-05's routed block (``6_route.odb`` with its SPEF, commit 6f15f41 up
to routing, whose stage inputs equal those of c14f918). Every OpenROAD
session of the trial ran with 10 threads, like the clean runs, in a scratch
folder; no other detailed route ran beside it.

Cause of the stalled reroutes
-----------------------------

The logs of all three attempts show the same sequence. The first
``detailed_route`` of the pass, with the wires of every untouched net kept,
stopped with::

  [ERROR DRT-1231] Pin u_chain_table.g_entry\[28\].u_entry.fxs\[2\]$_DFF_P_/SE does not have access point

after about three minutes of its first pass. That flip-flop, its master
(SDFHx1, LVT), its place and all its neighbours within 2 um are the same in
the routed block and in the ECO's placed block (read from both databases).
The stage then removed the wires of that cell's nets and called
``detailed_route`` again in the same session. The second call routed the
whole block again (19,850 violations in the routing stage's first pass;
20,143 to 24,826 here) and stayed at 3,017, 3,305 and 152 violations from
its sixth pass to its thirtieth. The 152 markers of the third attempt are
spread over the block: 34 lie within 1 um of a new or moved cell, 53
within 1 to 3 um, 53 within 3 to 10 um and 12 farther away.

Why a second ``detailed_route`` in one session does not converge was not
found. signoff-03's ECO took the same path once (19,412 to 0 violations)
with 95 hold buffers.

The fix
-------

``flow/eco.tcl`` (8567dcd, c14f918) no longer routes in place. After the
edits and the incremental global route, which now takes the global-route
stage's layer adjustments and resistance-aware layer assignment, it removes
every signal wire and routes the whole block from the guides in one
``detailed_route`` call, as the routing stage does. The guides of untouched
nets are those that the routing stage followed.

Pass 1, first version (8567dcd without its margin and setup sizing)
--------------------------------------------------------------------

::

  before: setup WNS -57.0 ps at slow, hold WNS -20.8 ps, 302 slew and 0 capacitance violations
  vt swap pass 9: 1 endpoints failing setup, 2 cells to SLVT, 0 back to LVT for hold, SLVT 7341 of 56766 cells; setup WNS 0.9 ps
  slew sizing round 1: 196 drivers over 225 ps or their capacitance limit, 178 sized up
  slew sizing round 4: 20 drivers over 225 ps or their capacitance limit, 2 sized up
  slew buffers: 3, of them 2 beside a driver that has no larger size
  after sizing 181 drivers: setup WNS 7.6 ps at slow, hold WNS -20.8 ps, 2 slew and 0 capacitance violations
  nets on new, resized or moved cells 751; wires removed from 56484 nets for the route of the whole block
  [INFO DRT-0199]   Number of violations = 20847.   (then 3470, 3010, 91, 11, 5, 5, 5, 0)
  cells swapped to SLVT 793, sized up for slew or capacitance 181, added (hold and slew buffers) 216, moved or resized 178, antenna nets 0
  after the route: setup WNS -7.6 ps at slow, hold WNS 2.7 ps, 8 slew and 0 capacitance violations

The route took 26 minutes (peak 27.0 GB) and ended with no violation in its
ninth pass, against the routing stage's 24 minutes and seventh pass.

Two misses were left, and each led to a change:

* Setup -7.6 ps on three endpoints (``compare_copy[97]``, ``[282]``,
  ``[23]``), all from ``g_entry[8].lxe[1]``. Every data-path cell on them
  is already SLVT, so the next pass's swap found nothing (``3 endpoints
  failing setup, 0 cells to SLVT``). The path runs through
  ``eco1_slew_35434``, the slew buffer that the pass put halfway to the far
  loads of ``_75465_``, and through ``_65372_`` (OAI21x1, no larger size,
  243 ps out). Fix: passes 1 and 2 swap to a 5 ps margin and then size
  data-path cells on the paths within it (see ``doc/flow.rst``). A trial of
  the sizing on this pass's extraction, stopped before its route, sized two
  cells and gave +6.5 ps.
* 8 slew pins. Timed at 230 ps on both blocks, the worst of them were
  between 233 and 243.6 ps before the ECO and rose by 7 to 16 ps, for
  example ``g_entry[11].lxe[9]/QN`` (a scan flip-flop, which keeps its
  size) from 240.6 to 251.2 ps: the sizing took them only down to its
  225 ps target where the driver could grow, and the buffers were put only
  over 250 ps. Fix: buffers go where sizing leaves a pin over 225 ps. On
  this pass's extraction that gave 17 buffers (13 beside a driver) in place
  of 2, and setup +6.1 ps before the route.

The second pass of this version was stopped during its route once these
misses were read. Pass 3 (swap alone, no route) was run once on pass 1's
result as its input and wrote the swapped database as its result, as
written.

What the trial does not show
----------------------------

The fixed ECO (c14f918) has not run on this block through its routes; its
first whole run is the clean rebuild that follows this record. The dry
trials above stop before the route, so their setup and slew figures are
timed with the new cells' nets on estimates.
