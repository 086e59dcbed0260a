signoff-10: ``make signoff`` of the release 1.2 flow
=====================================================

Built after 930f1af's ``make signoff`` had failed sign-off on a clean
checkout: 360 pins over the slew limit at SS, setup -6.24 ps on 14
endpoints, hold -0.27 ps at SS and -5.74 ps at TT.

How it ran
----------

``make signoff NUM_CORES=12`` started at 05:34 in a fresh clone of 930f1af
with an empty build folder and ran every stage once. While the detailed
route ran, and before the ECO began, the clone was moved to 8fa6760, whose
only flow change is ``flow/eco.tcl`` (2c54d5a: every pass that routes
routes the whole block again, and hold is timed at TT too), so the stages
up to the route are 930f1af's and the ECO is 8fa6760's. That make ended at
09:17 with ``SIGNOFF PASS`` and one own check failed (below). The clone
was then moved to acea8ca, which changes ``flow/eco.tcl`` again, and
``make signoff NUM_CORES=12`` was run once more in it on the same build
folder: by the content of their inputs it kept every stage up to the
route and ran the ECO, the final stage, the views, the sign-off run and
the own scripts again.

Stages up to the ECO
--------------------

From the stage reports::

  5_cts.rpt:    setup WNS 31.7 ps, TNS 0.0 ps at slow; hold WNS 12.5 ps at slow, 3.3 ps at fast
  6_groute.rpt: global route: setup WNS -20.0 ps, TNS -317.9 ps at slow, hold WNS 4.7 ps at slow, -3.8 ps at fast
                global route, repaired: setup WNS 69.6 ps, TNS 0.0 ps at slow, hold WNS 22.0 ps at slow, 7.8 ps at fast
  6_route.rpt:  routed, extracted: setup WNS -34.4 ps, TNS -6323.0 ps at slow, hold WNS -0.3 ps at slow, -11.6 ps at fast
                router violations 0

ECO of the first make (8fa6760)
-------------------------------

From ``reports/6_eco.rpt`` (swap rounds 2 to 4 left out)::

  ECO pass 1 on 6_route, spare cells 627
  before: setup WNS -34.4 ps at slow, hold WNS -11.6 ps (slow -0.3, fast -11.6, typical -5.7), 359 slew and 0 capacitance violations
  vt swap pass 1: 729 endpoints within the setup margin, 1695 cells to SLVT, 0 back to LVT for hold, SLVT 8200 of 57283 cells; setup WNS -20.8 ps
  vt swap pass 5: 29 endpoints within the setup margin, 0 cells to SLVT, 0 back to LVT for hold, SLVT 8213 of 57283 cells; setup WNS -6.2 ps
  after the swap: setup WNS -6.2 ps at slow, hold WNS -11.6 ps (slow -0.3, fast -11.6, typical -5.7), 360 slew and 0 capacitance violations
  slew sizing round 1: 194 drivers over 225 ps or their capacitance limit, 178 sized up
  slew sizing round 4: 21 drivers over 225 ps or their capacitance limit, 4 sized up
  slew buffers: 18, of them 12 beside a driver that has no larger size
  after sizing 197 drivers: setup WNS 5.2 ps at slow, hold WNS -11.6 ps (slow -0.3, fast -11.6, typical -5.7), 6 slew and 0 capacitance violations
  nets with changed pins or on new, resized or moved cells 518; wires removed from 56521 nets for the route of the whole block
  detailed route: 7 passes, violations 21636 4313 3709 130 3 1 0, 38.9 min
  cells swapped to SLVT 1708, sized up for slew or capacitance 197, sized up for setup 0, added (hold and slew buffers) 78, moved or resized 179, antenna nets 0
  after the route: setup WNS 2.8 ps at slow, hold WNS 4.4 ps (slow 14.9, fast 4.4, typical 10.2), 0 slew and 0 capacitance violations
  pass time 46.5 min
  ECO pass 2 on 6_eco1, spare cells 627
  nothing to fix, 6_eco2.odb is a copy of 6_eco1.odb
  ECO pass 3 on 6_eco2, spare cells 627
  nothing to fix, 6_eco.odb is a copy of 6_eco2.odb

The state after the swap is the failing build's sign-off to the last
digit: setup -6.2 ps, 360 slew pins, hold -0.3 ps at SS and -5.7 ps at TT.
That block is pass 1's swapped database, which a pass keeps when its route
fails, so on 930f1af pass 1's route in place failed and the later passes
changed nothing. Their logs were not read; the figures are the evidence.
Routed as a whole block, pass 1 routed clean in seven router passes and
kept its 197 sized drivers, 18 slew buffers and its hold buffers, and
passes 2 and 3 had nothing to fix.

Sign-off of the first make: ``SIGNOFF PASS dorab_lsd: 29 passed``, setup
+2.8 ps at SS and hold +4.4 ps, ``scan_shift_sim``, ``reset_sim``,
``slvt_share`` (14.3%), ``rc_correlation`` and ``stage_margins`` passed,
and ``check_floorplan`` on ``6_final.odb`` failed 99 items, one for each
spare flip-flop: ``spare flop spare_grid00_sdfhx1_1 is dont_touch``. The
ECO set dont_touch on every spare cell and net for its edits, and the
flag is kept in the database; acea8ca writes each database with the flags
that the spare cells and tie nets had when the pass began.

Second make (acea8ca)
---------------------

The ECO made the same edits and the same route as in the first make, line
for line in ``6_eco.rpt`` (pass 1 46.6 min, router passes 21636 4313 3709
130 3 1 0, setup +2.8 ps, hold +4.4 ps at FF, +10.2 ps at TT, +14.9 ps at
SS, no pin over a limit). Each database that it wrote has the 528 spare
gates and ties dont_touch and the 99 spare flops and 33 tie nets not (read
back from ``6_eco1_swap.odb``). From ``reports/6_final.rpt``::

  slow     setup WNS     2.8 ps TNS       0.0 ps, hold WNS    14.9 ps TNS       0.0 ps
  fast     setup WNS   303.2 ps TNS       0.0 ps, hold WNS     4.4 ps TNS       0.0 ps
  typical  setup WNS   235.3 ps TNS       0.0 ps, hold WNS    10.2 ps TNS       0.0 ps
  cells 57361, cell area 9171.7 um2 without fill and taps
  router markers after fill 848   (the router's own check over the filled block; reported, not judged)

The sign-off run inside the make (pending file empty)::

  figures: bench_throughput_mpixel_s=850.3 ... synth_cells=49036 die_area_um2=36957 core_area_um2=35993 cell_area_um2=9171.7 wire_length_um=5.0326e+05 power_mw=51.936 period_ns=1.176 setup_slack_ns=0.002764 hold_slack_ns=0.004385 timed_endpoints=47448 exceptions=18 excepted_endpoints=320 max_delays_ns=11.176
  SIGNOFF PASS dorab_lsd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

electrical (13 items) and slack (36 items) pass: no pin over a slew or
capacitance limit, and setup and hold met at SS, TT and FF in both modes.

Own scripts, in the same make::

  scan_shift_sim: PASS 9 chains, 11136 flops, build/flow/6_final.v
  reset_sim: PASS 1281 main and 149 ring samples, data with valid 2 main and 12 ring
  slvt_share: PASS SLVT 14.3% of standard cells, limit 35%, build/flow/6_final.v
  check_floorplan (6_final.odb): 0 failed
    ok   every spare input tied to its island's tie cell, every output open, gates dont_touch
  rc_correlation: PASS, every judged layer within 10.0%
  stage_margins: PASS (target: no endpoint meets the global route's margin and fails after extraction)

The second make ended at 10:38 without an error (make's exit status was
not captured; the log has no error line from make).

Stage margins (the same lines in both makes, which read the same
stages)::

  place  margin   20 ps: loss median   26.1, 99%  181.5, 99.9%  256.5, worst 4025.6 ps; 575 endpoints meet the margin here and fail after extraction
  cts    margin   20 ps: loss median    1.8, 99%  119.8, 99.9%  140.8, worst  209.5 ps; 575 endpoints meet the margin here and fail after extraction
  groute margin   10 ps: loss median   -0.5, 99%  102.3, 99.9%  114.5, worst  146.8 ps; 0 endpoints meet the margin here and fail after extraction
  chain-table clock: gated registers arrive 12.4 ps after the free ones at the clock tree, 16.9 at global route, 26.2 after extraction (+13.8 against the clock tree)

The judged global-route row is 0. The gated-to-free gap after extraction
is 26.2 ps, 13.8 ps over the tree stage's figure, against the aim of 10 ps
(cts-04: 31.6 ps, +19.3), so that aim is still missed.

Against signoff-09
------------------

===========================  ==============  ==============
figure                       signoff-09      signoff-10
===========================  ==============  ==============
setup, routed before ECO     -46.2 ps        -34.4 ps
hold at FF, routed           -29.8 ps        -11.6 ps
slew pins before the ECO     343             359
cells swapped to SLVT        412             1,708
SLVT share, final            12.3%           14.3%
setup, final                 +13.4 ps        +2.8 ps
hold at FF, final            +3.0 ps         +4.4 ps
cells, final                 56,691          57,361
cell area                    9,082.3 um2     9,171.7 um2
power at TT (workload)       51.9 mW         51.9 mW
ECO passes that routed       2               1
===========================  ==============  ==============

The final setup margin is 10.6 ps smaller than release 1.1's. The swap
ended at -6.2 ps on 29 endpoints with no LVT cell left on their paths, the
slew sizing then took setup to +5.2 ps, and the route to +2.8 ps. Pass 2
had nothing to fix, so no later pass worked on the last 2.8 ps.

Not run
-------

No ``--record`` or ``--release`` run was made, and this build is not a
clean run of one commit, so release 1.2 is not recorded.
