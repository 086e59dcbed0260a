eco-02: setup by threshold-voltage swap on the routed block
==========================================================

ASAP7's LVT and SLVT cells have the same outline and the same pin shapes;
their LEF views differ only in the threshold-voltage layers of the
obstructions (``diff`` of the two LEF files with the suffix removed shows
nothing else). A swap between them therefore changes neither placement nor
wires, and the block's extracted parasitics stay exact. The ECO stage was
rewritten around that (commits 653ea2b and 385ba8c); these are its trials in
scratch sessions, on databases of route-06 and route-07.

Parasitics kept
---------------

In a session with the route's SPEF read, the output nets of ten cells on
the worst paths were measured before and after the swap: their capacitance
stayed within 1% (16.648 to 16.777 fF on ``wire193``, the rest unchanged),
the change being the SLVT pin capacitance. A first trial on the global
route's estimate instead of a SPEF was misleading: there the swap dropped
the swapped nets' wire parasitics (``_46801_`` fell from 36.7 to 6.8 fF)
and showed a false gain, so the swap is only judged on extracted blocks.

Swap alone
----------

Each pass takes the worst path to every endpoint failing setup at SS and
swaps the LVT cells of its data path to SLVT, reverting any swapped cell
found on a path failing hold beyond the hold slack before the swap::

  route-06 block, scan flip-flops not swapped, 8 passes:   -99.0 -> -59.0 ps, SLVT 8,332 of 56,117 cells
  route-06 block, scan flip-flops swapped too, 8 passes:   -99.0 -> -33.5 ps, SLVT 9,791 (17.4%)
  route-07 block, 8 passes:                                -76.7 -> -7.9 ps,  SLVT 7,364
  route-07 block, up to 30 passes (stopped after 12):      -76.7 -> +0.7 ps,  SLVT 7,380 of 56,328 (13.1%)

No swapped cell had to go back to LVT for hold beyond two in the first pass
on route-07. Each pass takes under a minute on two threads. On route-06 the
worst remaining path is all SLVT between its scan flip-flops and still
misses by 33.5 ps, with the launch clock 58 ps later than the capture clock
(route-07 describes that skew).

Slew sizing, dropped
--------------------

The first route-07 trial also sized up the driver of every net with a pin
over the 250 ps slew limit, in the database before the incremental global
route: 178 cells in three steps took the violations from 1,128 to 186. The
hold repair then inserted 125 buffers for 182 endpoints. The detailed route
that followed did not converge::

  [INFO DRT-0199]   Number of violations = 4062.   (passes 50 to 64 alike)
  Error: eco.tcl, 441 ECO routing left 4062 violations

The violations (1,892 shorts, 1,501 end-of-line keep-outs) lie in the chain
table's region. The sized cells were changed before the global router's
incremental session began, so it was not told of their new pin shapes; that
is the likely cause, not proven. The sizing step was removed; slew stays
open. The stage now also keeps the swapped database when the router does
not finish clean within 30 passes.

Hold repair
-----------

The second route-07 trial (swap to +0.7 ps, no sizing) repaired hold with
125 buffers, and the detailed route stopped once with DRT-1231 and was
restarted by the stage. That session was stopped in its second routing
attempt, because signoff-03's detailed route was starting and two routes
do not fit in memory (route-06). The hold result therefore comes from
signoff-03.

In signoff-03 the stage swapped 767 cells in its first pass and 90 more in
the next 18 (setup -77.3 to -1.8 ps, SLVT 13.1%), then repaired hold with
95 buffers and routed them clean after one DRT-1231 restart; after its own
extraction setup was +0.9 ps and hold +3.3 ps (runs/signoff-03.rst).
