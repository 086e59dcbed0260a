signoff-08: rebuild of bfb1d35 to the route, ECO of 5f67a95
=========================================================

``make signoff NUM_CORES=12`` in a fresh clone of commit bfb1d35 with an
empty build folder, started at 03:22. Synthesis, floorplan, grid,
placement, clock tree, global route and detailed route ran through without
a stop or a step by hand (03:22 to 05:59). The first ECO pass then showed,
before its route, that the net from the clock gate of ``g_entry[13]`` to
its subtree's BUFx16f was at 260 and 263 ps, over the 250 ps limit, and
that the ECO of bfb1d35 leaves clock nets alone. The run was stopped at
06:16, in the first pass's route. Commit 5f67a95 lets the ECO size the
driver of such a net (clock gates included); the clone was moved to it
with ``git pull`` and ``make signoff NUM_CORES=12`` was run again at
06:16. The stages' content stamps redid the ECO and everything after it
and kept the stages before it, whose inputs 5f67a95 does not change. This
run is therefore one clean build up to the detailed route and a second
invocation of ``make`` from the ECO on, not one uninterrupted ``make
signoff``.

Through routing the run repeats repeat-01 and route-13: the placed DEF and
the clock-tree database are byte for byte those of repeat-01's build B
(placed at seven threads; this run used twelve), and the global-route and
routed figures are those of route-13::

  placement: cells 50449, utilization 54.80%, worst slack max 24.16
  clock tree: setup WNS 20.5 ps, TNS 0.0 ps at slow; hold WNS 14.6 ps at slow, 2.3 ps at fast
  global route: setup WNS -29.5 ps, TNS -501.1 ps at slow, hold WNS 11.4 ps at slow, 0.0 ps at fast
  class derates: gated clock 960 cells 1.237, 960 nets 1.661
  global route, repaired: setup WNS 73.7 ps, TNS 0.0 ps at slow, hold WNS 16.6 ps at slow, 7.9 ps at fast
  routed, extracted: setup WNS -46.2 ps, TNS -1188.4 ps at slow, hold WNS -43.9 ps at slow, -29.8 ps at fast
  router violations 0, antenna nets 0, signal shapes in reserved M7 bands 0, on M8 and M9 0

Stage times: synthesis to placement 10 minutes, clock tree 14, global
route with its repairs 76, detailed route 56.

ECO
---

From ``build/flow/reports/6_eco.rpt`` (rounds 2 to 13 of the first swap
left out)::

  ECO pass 1 on 6_route
  before: setup WNS -46.2 ps at slow, hold WNS -43.9 ps, 343 slew and 0 capacitance violations
  vt swap pass 1: 163 endpoints within the setup margin, 377 cells to SLVT, 0 back to LVT for hold, SLVT 6906 of 56344 cells; setup WNS -22.0 ps
  after the swap: setup WNS 2.8 ps at slow, hold WNS -43.9 ps, 332 slew and 0 capacitance violations
  slew sizing round 1: 189 drivers over 225 ps or their capacitance limit, 168 sized up
  slew buffers: 23, of them 19 beside a driver that has no larger size
  after sizing 191 drivers: setup WNS 7.0 ps at slow, hold WNS -43.9 ps, 2 slew and 0 capacitance violations
  cells swapped to SLVT 412, sized up for slew or capacitance 191, sized up for setup 0, added (hold and slew buffers) 320, moved or resized 168, antenna nets 0
  after the route: setup WNS 4.1 ps at slow, hold WNS -1.4 ps, 0 slew and 0 capacitance violations
  ECO pass 2 on 6_eco1
  vt swap pass 1: 1 endpoints within the setup margin, 4 cells to SLVT, 0 back to LVT for hold, SLVT 6968 of 56664 cells; setup WNS 11.5 ps
  nets on new, resized or moved cells 37; wires removed from 56898 nets for the route of the whole block
  cells swapped to SLVT 4, sized up for slew or capacitance 0, sized up for setup 0, added (hold and slew buffers) 19, moved or resized 0, antenna nets 0
  after the route: setup WNS 9.4 ps at slow, hold WNS 3.0 ps, 5 slew and 0 capacitance violations
  ECO pass 3 on 6_eco2
  after the swap: setup WNS 9.4 ps at slow, hold WNS 3.0 ps, 5 slew and 0 capacitance violations
  no repair with new cells: 6_eco.odb is the swapped database

The hold that the route left (-43.9 ps at SS, -29.8 ps at FF) is closed:
pass 1 brought it to -1.4 ps and pass 2 to +3.0 ps. The two clock gates
over the target (``g_entry[13]`` and ``g_entry[21]``, ``last_clock``, at
263 and 231 ps) were sized up in pass 1's slew rounds (191 drivers against
189 without them), and no clock pin is over the limit after the route.
Pass 1 took 74 minutes and pass 2 58, each with a detailed route of the
whole block on twelve threads (peak about 27.6 GB).

**Miss: one net over the slew limit.** Pass 2 found no pin over 225 ps
before its route, so it sized nothing, but its route of the whole block
(56,898 nets, for 37 touched) gave net ``_20251_`` (a BUFx3 in SLVT with
ten loads) a longer path, and five of its loads are now over the 250 ps
limit. Pass 3 only swaps threshold voltages, and the driver is already
SLVT. A scratch session on ``6_eco.odb`` with ``6_eco.spef`` (func
constraints, SS), ``report_check_types -max_slew -violators``::

  _52810_/B1                            250.0  263.1  -13.1 (VIOLATED)
  _52551_/A2                            250.0  261.0  -11.0 (VIOLATED)
  _51718_/A1                            250.0  257.0   -7.0 (VIOLATED)
  _53165_/A2                            250.0  253.4   -3.4 (VIOLATED)
  _52935_/A2                            250.0  253.2   -3.2 (VIOLATED)

The cause is the ECO's design: each pass after the first routes every net
again, so a net that was inside the target before the route can leave it.
A fix (routing only the touched nets in pass 2, or a slew round inside
pass 3 with a local reroute) is not written yet.

Final stage::

  slow     setup WNS     9.4 ps TNS       0.0 ps, hold WNS     8.8 ps TNS       0.0 ps
  fast     setup WNS   316.9 ps TNS       0.0 ps, hold WNS     3.0 ps TNS       0.0 ps
  typical  setup WNS   241.9 ps TNS       0.0 ps, hold WNS     7.6 ps TNS       0.0 ps
  cells 56683, cell area 9081.3 um2 without fill and taps
  router markers after fill: 899   (the router's own check over the filled block; reported, not judged)

Against signoff-07 (the last clean rebuild, without the gated-clock
derates): 56,683 cells against 57,020; 412 cells swapped to SLVT in pass 1
against 789; 339 hold and slew buffers against 254 (the larger hold miss
after the route); setup +9.4 ps against +14.0 ps, hold +3.0 ps at FF
against +3.9 ps. Power and the SLVT share of the final netlist come from
the sign-off run and the own scripts, which were still running when this
record was written; they are not given here.

Sign-off
--------

The run inside ``make signoff`` (5f67a95's pending file, which is empty)::

  SIGNOFF FAIL dorab_lsd (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

* electrical fails on the five pins above, in both modes at SS
  (``_52810_/B1`` 0.2631 ns, at most 0.25).
* slack fails on hold at FF in both modes: ``scan_in[0]`` to
  ``u_chain_table.g_entry[51].u_entry.lxs[11]$_DFFE_PP_/SI`` at -4.0 ps,
  2 of 23,558 endpoints, 4.2 ps in all. The final stage's own timing gave
  hold +3.0 ps at FF, so the flow does not see this input-port hold path
  as sign-off does; the cause was not looked into.
* Every other group that ran passes, DRC, LVS, equiv, rtl, gatesim,
  crossings, clocks, sdc, power, IR and mutants among them; record passes
  against the committed ``runs/signoff.csv``.

The project's own scripts (scan shift, reset, SLVT share, floorplan rules,
``rc_correlation``, ``stage_margins``) were still running after the
sign-off run when this record was written, and their results are not
recorded. No record or release run was made on this build, and release 1.0
(c14f918) stays the signed-off block.
