release-1.0: the release run
============================

Release 1.0 of the block and its flow is commit c14f918.

Release run
-----------

1. ``make signoff NUM_CORES=10`` in a fresh clone of c14f918 with an empty
   build folder, 06:07 to 08:43, without a stop or a step by hand (run
   signoff-06, where the stages, the ECO and the own scripts are recorded).
   Its sign-off run, with the pending file of c14f918, ended::

     SIGNOFF FAIL dorab_lsd (not signed off): 26 passed; failed: electrical; open: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   electrical failed only because its pending rows for slew and
   capacitance no longer had a miss under them. The project's own scripts:
   scan shift, four-state reset, SLVT share (13.4%), floorplan and scan
   rules and ``rc_correlation`` pass; ``stage_margins`` fails (8 endpoints).

2. In that clone, with ``signoff/pending`` replaced by the file of c6104dc
   less its record row (the rows for slew, capacitance, rc_correlation and
   the record removed; the stage_margins row kept), and nothing else
   changed: ``signoff run signoff/dorab_lsd.toml --record --out
   build/so_record -j 4``, 08:53 to 09:19::

     N/A   record       17 figures were written to runs/signoff.csv, not compared
     SIGNOFF PASS dorab_lsd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   The file it wrote is the committed ``runs/signoff.csv`` (82a855e).

3. Then ``signoff run signoff/dorab_lsd.toml --release --out
   build/so_release -j 4`` on the same build, 09:24 to 09:50::

     PASS  record       19 of 19 items passed, 0 s
     figures: ... setup_slack_ns=0.009261 hold_slack_ns=0.000871 timed_endpoints=47448 exceptions=18 excepted_endpoints=320 max_delays_ns=11.176
     SIGNOFF PASS dorab_lsd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

lock is not applicable in these runs only because the clone lies outside
the project's usual place, with no locked limits beside it; CI, from a
clone in that place, runs ``--only lock`` and compares them. The 28 passing
groups are placement, size, structure, design, grid, equiv, lvs, crossings,
rtl, electrical, parasitics, corners, slack, power, coverage, bench,
macros, constrained, clocks, sdc, exceptions, routing, ir, gatesim, drc,
mutants, goals and record.

Verdict
-------

``signoff`` signs the block off: SIGNOFF PASS with ``--release``. One
target of the specification is not met and stays in ``signoff/pending``:
the stage margins. ``scripts/stage_margins.tcl`` finds 8 chain-table
endpoints that meet the global route's margin (10 ps, chain-table derate
1.18) and fail setup after extraction before the ECO, by 2.6 to 23.0 ps.
``signoff`` does not run that script, so its verdict does not see the row.
Three settings of the margin have missed it (signoff-03, route-08 with
1.155, signoff-05 and signoff-06 with 1.18).

Main figures
------------

==========================  ==========================================
setup, SS                   +9.3 ps (func and shift), TT +245.8 ps
hold                        +0.9 ps at FF, +6.8 ps at SS, +5.6 ps at TT
slew, capacitance           no pin over a limit at SS, TT or FF
cells                       57,024 placed (49,036 synthesized), SLVT 13.4%
die                         242.688 x 152.280 um (36,956.5 um2)
wire                        499,461 um, 723,120 vias, 0 router violations
IR drop                     1.44% VDD, 1.36% VSS (estimates, SRAM models)
power                       52.0 mW at TT on the workload (estimate)
throughput                  850.3 Mpixel/s
RC table                    every judged layer within 3.5% of OpenRCX
hand-off views              read back within 0.31 ps and 0 fF (views-02)
==========================  ==========================================

Hand-off views
--------------

``make signoff`` wrote every view from the final database: GDS with fill,
abstract LEF, Liberty at SS, TT and FF (one corner per session, from
constraints without ``set_driving_cell`` or ``set_load``), the final
netlist, SPEF and the SDC of each mode. They were read back in views-02.
None of them is committed.

Known issue
-----------

The release's ECO sizes and buffers the drivers of every net over the slew
target, clock nets included. In this run it put a BUFx4f on the outputs of
two chain-table clock gates, and its second pass repaired the 20.3 ps of
hold that the shifted branches lost. The block is signed off with those two
buffers. Commit 89ab323, after the release, leaves clock nets out; its
clean rebuild is signoff-07.
