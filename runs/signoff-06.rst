signoff-06: clean rebuild of c14f918, release 1.0
=================================================

``make signoff NUM_CORES=10`` in a fresh clone of commit c14f918 with an
empty build folder, started at 06:07 and ended at 08:43 (2 h 36 min)
without a stop or a step by hand: synthesis, floorplan, grid, placement,
clock tree, global route, detailed route, the three ECO passes, final,
views, the whole ``signoff run signoff/dorab_lsd.toml -j 10`` and the
project's own scripts. No other detailed route ran on the machine during
its four detailed routes. Beside it ran scratch trials with two to five
threads (route-09's global route, timing probes), and from 08:00 the next
clean rebuild (signoff-07) with ten. This run is release 1.0 (see
release-1.0).

Through routing the run repeats signoff-05 exactly: the synthesized
netlist and the placed DEF are byte for byte the same, and so are the
routed figures::

  placement: cells 50449, utilization 54.80%, worst slack max 24.24
  clock tree: setup WNS 20.2 ps, TNS 0.0 ps at slow; hold WNS 14.3 ps at slow, 2.3 ps at fast
  global route: setup WNS -29.4 ps, TNS -859.3 ps at slow, hold WNS 10.0 ps at slow, -3.2 ps at fast
  global route, repaired: setup WNS 65.9 ps, TNS 0.0 ps at slow, hold WNS 21.1 ps at slow, 7.5 ps at fast
  routed, extracted: setup WNS -57.0 ps, TNS -4988.3 ps at slow, hold WNS -20.8 ps at slow, -14.9 ps at fast
  router violations 0, antenna nets 0, signal shapes in reserved M7 bands 0, on M8 and M9 0

ECO
---

From ``build/flow/reports/6_eco.rpt`` (rounds 2 to 11 of the first swap
left out)::

  ECO pass 1 on 6_route
  before: setup WNS -57.0 ps at slow, hold WNS -20.8 ps, 302 slew and 0 capacitance violations
  vt swap pass 1: 430 endpoints within the setup margin, 962 cells to SLVT, 0 back to LVT for hold, SLVT 7510 of 56766 cells; setup WNS -17.7 ps
  after the swap: setup WNS 7.5 ps at slow, hold WNS -20.8 ps, 297 slew and 0 capacitance violations
  slew sizing round 1: 196 drivers over 225 ps or their capacitance limit, 178 sized up
  slew buffers: 19, of them 15 beside a driver that has no larger size
  after sizing 197 drivers: setup WNS 7.5 ps at slow, hold WNS -20.8 ps, 2 slew and 0 capacitance violations
  nets on new, resized or moved cells 782; wires removed from 56469 nets for the route of the whole block
  cells swapped to SLVT 999, sized up for slew or capacitance 197, sized up for setup 0, added (hold and slew buffers) 232, moved or resized 178, antenna nets 0
  after the route: setup WNS -7.4 ps at slow, hold WNS -20.3 ps, 5 slew and 0 capacitance violations
  ECO pass 2 on 6_eco1
  vt swap pass 1: 24 endpoints within the setup margin, 52 cells to SLVT, 3 back to LVT for hold, SLVT 7615 of 56998 cells; setup WNS -0.0 ps
  slew buffers: 4, of them 1 beside a driver that has no larger size
  after sizing 16 drivers: setup WNS -0.0 ps at slow, hold WNS -20.1 ps, 0 slew and 0 capacitance violations
  setup sizing round 1: 4 endpoints within 5 ps, 3 cells sized up; setup WNS 17.5 ps
  cells swapped to SLVT 49, sized up for slew or capacitance 16, sized up for setup 3, added (hold and slew buffers) 26, moved or resized 15, antenna nets 0
  after the route: setup WNS 9.3 ps at slow, hold WNS 0.9 ps, 0 slew and 0 capacitance violations
  ECO pass 3 on 6_eco2
  nothing to fix, 6_eco.odb is a copy of 6_eco2.odb

Both routes of the whole block finished clean: pass 1 from 21,140
violations in its first pass to 0 in its fifth, pass 2 from 21,822 to 0 in
its seventh, 25 and 28 minutes on 10 threads (peak 27.0 and 25.4 GB).

Pass 1's hold after its route, -20.3 ps, came from the ECO itself. Two of
its 19 slew buffers went on the outputs of chain-table clock gates
(``g_entry[13]`` and ``g_entry[22]``, ``last_clock``, 224 to 250 ps), which
shifted those branches by about 25 ps; three scan paths from
``g_entry[22]`` to ``g_entry[21]`` (flip-flop output straight to the next
scan input) then failed hold at SS and FF. Pass 2's hold repair fixed
them. The two BUFx4f cells stay in the tree of this block. The flow leaves
clock nets out of the ECO's sizing and buffering since 89ab323, after this
release.

Final stage::

  slow     setup WNS     9.3 ps TNS       0.0 ps, hold WNS     6.8 ps TNS       0.0 ps
  fast     setup WNS   306.6 ps TNS       0.0 ps, hold WNS     0.9 ps TNS       0.0 ps
  typical  setup WNS   243.0 ps TNS       0.0 ps, hold WNS     5.6 ps TNS       0.0 ps
  cells 57024, cell area 9108.6 um2 without fill and taps
  router markers after fill: 949   (the router's own check over the filled block; reported, not judged)

Sign-off
--------

The run inside ``make signoff``, with the pending file of c14f918::

  SIGNOFF FAIL dorab_lsd (not signed off): 26 passed; failed: electrical; open: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

* electrical failed only on its two pending rows, for slew and
  capacitance, under which nothing failed any more (``nothing fails under
  the pending row ...: remove the row``). No pin is over a slew or
  capacitance limit at SS, TT or FF. The rows are removed (c6104dc), and
  ``signoff run --only electrical,slack`` on this build then passed both
  groups.
* slack passes in both modes at every corner. Setup +9.3 ps at SS, hold
  +0.9 ps at FF (func and shift alike); TT setup +245.8 ps, hold +5.6 ps.
* Passing groups include DRC (80 of 400 windows; 0 violations, 48,060
  markers of 18 rules that stock blocks break too), LVS, routing (499,461
  um, 723,120 vias, 0 router violations), grid, IR (1.44%, 10.1 mV), power
  (52.0 mW at TT on the workload, 39.8 mW of it the SRAMs' estimate),
  clocks (skew 124.3 ps, clock slew at most 43.7 ps, port skew 35.3 ps),
  gatesim, equiv, rtl, crossings, sdc, exceptions (18, 320 endpoints),
  constrained (47,448 endpoints), bench (850.3 Mpixel/s), coverage (99.8%
  lines, 99.5% branches) and mutants (93.3%, control 95.0%).
* lock is not applicable here only because the clone lies outside the
  project's usual place; CI compares it.

Own scripts: scan shift through 9 chains of 11,136 flops passes; the
four-state reset simulation passes; SLVT 13.4% of standard cells (7,619);
the floorplan and scan rules pass on ``6_final.odb``; ``rc_correlation``
passes on ``6_final.odb`` (every judged layer M2 to M7 within 3.5% in C and
0.1% in R, signal and clock estimates within 0.2%); ``stage_margins``
fails with the same 8 endpoints as signoff-05 (global route loses up to
152.0 ps, 99.9% 132.4 ps).

The record and release runs on this build follow in release-1.0.
