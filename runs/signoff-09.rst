signoff-09: clean ``make signoff`` of 8ba7b0b
=============================================

``make signoff NUM_CORES=12`` in a fresh clone of commit 8ba7b0b beside
the locked limits, with an empty build folder and an empty ``HOME``,
started at 14:08 and run without a stop or a step by hand. It is the first
run of the ECO of c882947 (slew sizing to the 225 ps target in every pass
that routes, a third pass that routes when the second pass's route leaves a
limit or hold unmet, and the SDC read again on the extracted parasitics).

Stages up to the ECO
--------------------

Through the detailed route the run repeats repeat-01, route-13 and
signoff-08 figure for figure (from ``build/flow/reports``)::

  placement: cells 50449, utilization 54.80%, worst slack max 24.16
  clock tree: setup WNS 20.5 ps, TNS 0.0 ps at slow; hold WNS 14.6 ps at slow, 2.3 ps at fast
  global route: setup WNS -29.5 ps, TNS -501.1 ps at slow, hold WNS 11.4 ps at slow, 0.0 ps at fast
  class derates: gated clock 960 cells 1.237, 960 nets 1.661
  global route, repaired: setup WNS 73.7 ps, TNS 0.0 ps at slow, hold WNS 16.6 ps at slow, 7.9 ps at fast
  routed, extracted: setup WNS -46.2 ps, TNS -1188.4 ps at slow, hold WNS -43.9 ps at slow, -29.8 ps at fast
  router violations 0, antenna nets 0, signal shapes in reserved M7 bands 0, on M8 and M9 0

Stage times: synthesis to placement 14:08 to 14:17 (9 minutes), clock tree
13, global route with its repairs 62, detailed route 58.

ECO
---

The first pass (from 16:30) gave the same edits as signoff-08's before its
route::

  ECO pass 1 on 6_route
  before: setup WNS -46.2 ps at slow, hold WNS -43.9 ps, 343 slew and 0 capacitance violations
  after the swap: setup WNS 2.8 ps at slow, hold WNS -43.9 ps, 332 slew and 0 capacitance violations
  slew buffers: 23, of them 19 beside a driver that has no larger size
  after sizing 191 drivers: setup WNS 7.0 ps at slow, hold WNS -43.9 ps, 2 slew and 0 capacitance violations
  nets on new, resized or moved cells 969; wires removed from 55952 nets for the route of the whole block

This record was written while the run was still in the first pass's
route; the rest of the run is not recorded here.
