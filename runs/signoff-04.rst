signoff-04: slew margin in the flow; ECO pass 1 rerouted on M2 and M3 (stopped)
===============================================================================

``make groute`` and ``make route`` with ten threads in a fresh clone of
commit 2e54894, which adds the 20% slew margin at global route to the flow
of signoff-03. The ECO of commit a4d1483 (two passes, slew sizing) then ran
on the routed block. Its first pass lost setup and slew in the reroute, and
the run was stopped in the second pass. The routed block before the ECO is
the one the RC table of commit 6f15f41 was fitted on.

Up to routing
-------------

::

  global route: setup WNS -32.3 ps, TNS -389.0 ps at slow, hold WNS 12.5 ps at slow, -2.1 ps at fast
  global route, repaired: setup WNS 56.7 ps, TNS 0.0 ps at slow, hold WNS 16.9 ps at slow, 4.5 ps at fast
  Design area 20836 um^2 58% utilization.
  routed, extracted: setup WNS -48.2 ps, TNS -3514.9 ps at slow, hold WNS -26.2 ps at slow, -12.7 ps at fast
  router violations 0
  ECO pass 1 on 6_route
  before: setup WNS -48.2 ps at slow, hold WNS -26.2 ps, 218 slew and 0 capacitance violations

The global-route figures repeat route-08's, which ran the same stage with
four threads. The routed block has 218 slew pins against signoff-03's 1,172
at the same point.

ECO pass 1
----------

::

  vt swap pass 4: 1 endpoints failing setup, 2 cells to SLVT, ... SLVT 7088 of 56872 cells; setup WNS 0.3 ps
  slew sizing round 1: 160 drivers over 225 ps or their capacitance limit, 138 sized up
  slew buffers: 2, of them 1 beside a driver that has no larger size
  after sizing 140 drivers: setup WNS 0.3 ps at slow, hold WNS -26.2 ps, 2 slew and 0 capacitance violations
  cells swapped to SLVT 597, sized up for slew or capacitance 140, added (hold and slew buffers) 90, moved or resized 138, nets rerouted 384
  after: setup WNS -58.1 ps at slow, hold WNS 4.7 ps, 75 slew and 0 capacitance violations

The detailed route finished clean (6,895 violations in the first pass, 0
in the fifth), but the wires of the 384 nets on the sized cells had been
removed and were routed again from the incremental global route. That
session had neither the global-route stage's layer adjustments nor its
resistance-aware assignment, so the nets went down to M2 and M3::

  net of the sized driver   before the ECO                         after pass 1
  _51894_ (BUFx2 to BUFx4)  35.6 fF, M3 52 um, M4 41 um, M6 24 um   48.1 fF, M2 42 um, M3 120 um, M4 47 um
  _75351_ (BUFx3 to BUFx4)  46.1 fF, M6 93 um, M7 35 um             41.3 fF, M2 80 um, M3 87 um, M4 45 um

Their loads reached 457 ps. The sized cells themselves moved by less than
1 um. In the trial on route-08 (eco-03) the same step removed no wires
(its count was 0), so the problem did not show there; why the count
differs was not examined. Commit cef5b8a gives the ECO's incremental
route the same layer adjustments and ``-resistance_aware`` as the global
route stage. That left signoff-05's first ECO at 3,017 router violations,
and commit d657ebb went back to the plain incremental route and keeps the
wires of the nets on changed cells instead.

Pass 2 swapped 17 cells in eight rounds and reached -40.5 ps, where the
worst five endpoints had no LVT cell left. The run was stopped during its
sizing. Updating the clone to cef5b8a then brought in the new RC table, so
``make eco`` began to rebuild from the floorplan and was stopped too; the
final, views and sign-off stages did not run.

========================  ==========  ==========  ==========
signoff-04                setup (ps)  hold (ps)   slew pins
========================  ==========  ==========  ==========
routed, before the ECO    -48.2       -26.2       218
pass 1, after the swap    +0.3        -26.2       218
pass 1, rerouted          -58.1       +4.7        75
pass 2, after the swap    -40.5       +4.7        75
========================  ==========  ==========  ==========

RC table
--------

``scripts/rc_correlation.tcl`` on the routed block, against the table fitted
on route-04, with one thread::

  M5         9.1     18.99    19.00    -0.0    0.1563   0.1461    +7.0
  M6        17.0     11.87    11.87    +0.0    0.1703   0.1706    -0.1
  M7         7.1     12.50    12.51    -0.0    0.1724   0.1475   +16.9  FAIL
  signal    89.7     22.16    22.57    -1.8    0.1603   0.1581    +1.4
  clock     10.3     15.74    16.10    -2.2    0.1671   0.1615    +3.4

The fit written from it with ``RC_RUN=signoff-04`` is the committed
``flow/rc_table.tcl`` from commit 6f15f41 on.
