signoff-09: clean ``make signoff`` of 8ba7b0b
=============================================

``make signoff NUM_CORES=12`` in a fresh clone of commit 8ba7b0b beside
the locked limits, with an empty build folder and an empty ``HOME``,
ran from 14:08 to 19:49 (5 h 41 min) without a stop or a step by hand, and
make exited 0. It is the first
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

Final stage and views
---------------------

From ``build/flow/reports/6_final.rpt``::

  slow     setup WNS    13.4 ps TNS       0.0 ps, hold WNS     6.0 ps TNS       0.0 ps
  fast     setup WNS   327.5 ps TNS       0.0 ps, hold WNS     3.0 ps TNS       0.0 ps
  typical  setup WNS   261.8 ps TNS       0.0 ps, hold WNS     7.3 ps TNS       0.0 ps
  cells 56691, cell area 9082.3 um2 without fill and taps
  router markers after fill 956   (the router's own check over the filled block; reported, not judged)

The final stage and the views took 18:50 to 19:15.

Sign-off
--------

The run inside ``make signoff`` (8ba7b0b's pending file, which is empty),
19:15 to 19:43::

  figures: bench_throughput_mpixel_s=850.3 ... cell_area_um2=9082.3 wire_length_um=4.98e+05 power_mw=51.934 period_ns=1.176 setup_slack_ns=0.013407 hold_slack_ns=0.003007 timed_endpoints=47448 exceptions=18 excepted_endpoints=320 max_delays_ns=11.176
  SIGNOFF PASS dorab_lsd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

lock ran against the locked limits and passed. Sign-off's hold at FF is
+3.0 ps, the flow's own figure: with the SDC read again on the extracted
parasitics, the flow and the sign-off take the port budgets from the same
register, and the input-port hold paths that failed on signoff-08 (-4.0 ps)
pass. Static IR drop is 1.44% on VDD and 1.36% on VSS.

Own scripts, in the same ``make signoff``::

  scan_shift_sim: PASS 9 chains, 11136 flops, build/flow/6_final.v
  reset_sim: PASS 1281 main and 149 ring samples, data with valid 2 main and 12 ring
  slvt_share: PASS SLVT 12.3% of standard cells, limit 35%, build/flow/6_final.v
  check_floorplan (6_final.odb): 0 failed
  rc_correlation: PASS, every judged layer within 10.0%
  stage_margins: PASS (target: no endpoint meets the global route's margin and fails after extraction)

Stage margins
-------------

From ``build/flow/stage_margins.log``, on this run's routed block before
the ECO::

  place  margin   20 ps: loss median   19.1, 99%  158.0, 99.9%  219.7, worst 4056.9 ps; 124 endpoints meet the margin here and fail after extraction
  cts    margin   20 ps: loss median    1.0, 99%   91.3, 99.9%  115.0, worst  182.1 ps; 122 endpoints meet the margin here and fail after extraction
  groute margin   10 ps: loss median   -0.8, 99%  108.2, 99.9%  130.6, worst  144.3 ps; 0 endpoints meet the margin here and fail after extraction
  chain-table clock: gated registers arrive 14.3 ps after the free ones at the clock tree, 14.0 at global route, 47.3 after extraction (+33.0 against the clock tree)
  chain-table path nets of 5 fF or more: 706, extracted wire capacitance 10112.4 fF against 8359.5 fF estimated (+21.0%); per net median 1.202, 90% 1.393, worst 1.578

The target is judged at the global route, whose repair the block is closed
against: 0 endpoints, with the gated-clock derates fitted on route-12
(fit-01), confirmed here on a block that they were not fitted on. The
placement and clock-tree rows are reported and not judged. Their repairs
work to the margins given in doc/flow.rst, and every later stage repairs
again. The gated-to-free gap after extraction is still 33.0 ps over the
tree stage's figure, against the 10 ps that the attempt at its cause aimed
for; the derates cover it in the estimate rather than removing it.

RC table on the final block, from ``build/flow/rc_correlation.log`` (C in
fF/um, error of the table against OpenRCX in percent; R within 0.2% on
every layer)::

  M2        16.2     29.77    29.77    -0.0    0.1586   0.1632    -2.8
  M3        24.8     31.31    31.32    -0.0    0.1354   0.1349    +0.4
  M4        25.6     18.04    18.04    +0.0    0.1802   0.1803    -0.0
  M5         9.0     19.00    19.00    -0.0    0.1461   0.1529    -4.5
  M6        17.3     11.87    11.87    -0.0    0.1706   0.1730    -1.4
  M7         7.1     12.50    12.51    -0.0    0.1475   0.1494    -1.3
  signal    89.7     22.57    22.52    +0.2    0.1581   0.1600    -1.2
  clock     10.3     16.10    16.11    -0.1    0.1615   0.1638    -1.4

Against signoff-07
------------------

signoff-07 is the last clean rebuild without the gated-clock derates.
Its power was not recorded, so power is compared with signoff-06.

===========================  ==============  ==============
figure                       signoff-07      signoff-09
===========================  ==============  ==============
setup before the ECO         -55.4 ps        -46.2 ps
cells after the ECO          57,020          56,691
SLVT share                   12.9%           12.3%
cells swapped to SLVT        789             412
drivers sized for slew       222             214
hold and slew buffers        254             347
setup, final                 +14.0 ps        +13.4 ps
hold at FF, final            +3.9 ps         +3.0 ps
power at TT (workload)       52.0 mW (s-06)  51.9 mW
stage margins at groute      6 endpoints     0 endpoints
===========================  ==============  ==============

With the derates the block comes out of the route 9.2 ps nearer to timing,
and the ECO swaps about half as many cells to SLVT. It adds 93 more hold
and slew buffers. signoff-07's hold before the ECO was not recorded, so
that difference is not traced to a cause here. The final block has 329
fewer cells.

Record and release runs
-----------------------

``signoff run signoff/dorab_lsd.toml --record --out build/so_record -j 3``
was started at 19:15 on this build, beside the sign-off run above, from a
second clone of 8ba7b0b whose ``build`` is the same folder (so that the
record it writes does not change the file that the first run's record
group reads). Every group that it finished passed, up to gatesim at 63
minutes, but with three threads DRC and mutants were still running at
20:35, when it was stopped, and it wrote no record.

The build folder was kept, and later the same day both runs were made on
it at twelve threads, in the first clone with nothing changed in it:
``--record`` from 21:09 to 21:37 (SIGNOFF PASS, 28 groups, the record
written) and ``--release`` from 21:37 to 22:03 (SIGNOFF PASS, 29 groups).
runs/release-1.1.rst gives their verdict lines.
