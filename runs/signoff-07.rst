signoff-07: clean rebuild of 89ab323 (ECO without clock-net buffers)
===================================================================

``make signoff NUM_CORES=10`` in a fresh clone of commit 89ab323, 08:00 to
10:27, without a stop or a step by hand. It ran beside signoff-06's last
stages and its record and release runs, but no two detailed routes ran at
once. Its placement differs from signoff-06 in one flip-flop's orientation,
so its routed block differs: setup -55.4 ps before the ECO (signoff-06:
-57.0 ps).

ECO, from ``6_eco.rpt``::

  pass 1: cells swapped to SLVT 789, sized up for slew or capacitance 190, sized up for setup 3, added (hold and slew buffers) 224
  after the route: setup WNS 12.0 ps at slow, hold WNS 1.8 ps, 3 slew and 0 capacitance violations
  pass 2: sized up for slew or capacitance 32, added (hold and slew buffers) 30
  after the route: setup WNS 14.0 ps at slow, hold WNS 3.9 ps, 0 slew and 0 capacitance violations
  pass 3: nothing to fix

With clock nets left out, pass 1 no longer loses hold in its route
(+1.8 ps against -20.3 ps on signoff-06). Final: setup +14.0 ps at SS, hold
+3.9 ps at FF, +6.3 ps at TT; 57,020 cells; SLVT 12.9%.

Sign-off, with the pending file of 89ab323::

  SIGNOFF FAIL dorab_lsd (not signed off): 26 passed; failed: electrical; open: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

electrical failed only on the slew and capacitance pending rows, under which
nothing failed (removed in c6104dc); every other group passes. Own scripts:
scan shift, reset, SLVT share and ``rc_correlation`` (M2 to M7 within 3.4%)
pass; ``stage_margins`` fails with 6 endpoints (global route loses up to
150.8 ps, 99.9% 128.1 ps). No record or release run was made on this build.
