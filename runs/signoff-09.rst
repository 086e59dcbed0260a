signoff-09: clean ``make signoff`` of 8ba7b0b
=============================================

``make signoff NUM_CORES=12`` in a fresh clone of commit 8ba7b0b beside
the locked limits, with an empty build folder and an empty ``HOME``,
started at 14:08 and run without a stop or a step by hand. It is the first
run of the ECO of c882947 (slew sizing to the 225 ps target in every pass
that routes, a third pass that routes when the second pass's route leaves a
limit or hold unmet, and the SDC read again on the extracted parasitics).

Stages up to the ECO
---

From ``build/flow/reports/6_eco.rpt`` (the first swap's rounds 2 to 13
left out)::

  ECO pass 1 on 6_route
  before: setup WNS -46.2 ps at slow, hold WNS -43.9 ps, 343 slew and 0 capacitance violations
  vt swap pass 1: 163 endpoints within the setup margin, 377 cells to SLVT, 0 back to LVT for hold, SLVT 6906 of 56344 cells; setup WNS -22.0 ps
  after the swap: setup WNS 2.8 ps at slow, hold WNS -43.9 ps, 332 slew and 0 capacitance violations
  slew buffers: 23, of them 19 beside a driver that has no larger size
  after sizing 191 drivers: setup WNS 7.0 ps at slow, hold WNS -43.9 ps, 2 slew and 0 capacitance violations
  nets on new, resized or moved cells 969; wires removed from 55952 nets for the route of the whole block
  cells swapped to SLVT 412, sized up for slew or capacitance 191, sized up for setup 0, added (hold and slew buffers) 323, moved or resized 168, antenna nets 0
  after the route: setup WNS 8.2 ps at slow, hold WNS -0.9 ps, 0 slew and 0 capacitance violations
  ECO pass 2 on 6_eco1
  before: setup WNS 8.2 ps at slow, hold WNS -0.9 ps, 0 slew and 0 capacitance violations
  slew sizing round 1: 23 drivers over 225 ps or their capacitance limit, 22 sized up
  slew sizing round 2: 2 drivers over 225 ps or their capacitance limit, 1 sized up
  slew sizing round 3: 1 drivers over 225 ps or their capacitance limit, 0 sized up
  slew buffers: 1, of them 0 beside a driver that has no larger size
  after sizing 23 drivers: setup WNS 10.1 ps at slow, hold WNS -0.9 ps, 0 slew and 0 capacitance violations
  nets on new, resized or moved cells 102; wires removed from 56843 nets for the route of the whole block
  cells swapped to SLVT 0, sized up for slew or capacitance 23, sized up for setup 0, added (hold and slew buffers) 24, moved or resized 22, antenna nets 0
  after the route: setup WNS 13.4 ps at slow, hold WNS 3.0 ps, 0 slew and 0 capacitance violations
  ECO pass 3 on 6_eco2
  before: setup WNS 13.4 ps at slow, hold WNS 3.0 ps, 0 slew and 0 capacitance violations
  nothing to fix, 6_eco.odb is a copy of 6_eco2.odb

Pass 1 (16:30 to 17:45) made the same edits as signoff-08's pass 1. Pass 2
(17:45 to 18:47) is where c882947 acts: with hold at -0.9 ps it routes, and
it now sizes the 23 drivers whose pins were between 225 and 250 ps, where
signoff-08's pass 2 sized none. After its route of the whole block no pin
is over the limit (signoff-08: five pins of one net at 253 to 263 ps), and
pass 3 had nothing to fix. The ECO took 2 h 20 min, two detailed routes of
the whole block at twelve threads.

This record was written while the final stage, the views and the sign-off
run were still to come; the rest of the run is not recorded here.
