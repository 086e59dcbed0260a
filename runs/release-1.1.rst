release-1.1: the release run
============================

Release 1.1 of the block and its flow is commit 8ba7b0b. The commit that
adds this record also commits the ``runs/signoff.csv`` that the record run
below wrote; nothing else in the block or its flow differs from 8ba7b0b.

Release run
-----------

1. ``make signoff NUM_CORES=12`` in a fresh clone of 8ba7b0b beside the
   locked limits, with an empty build folder and an empty ``HOME``, 14:08
   to 19:49, without a stop or a step by hand, and make exited 0 (run
   signoff-09, where the stages, the ECO and the own scripts are recorded).
   ``signoff/pending`` of 8ba7b0b is empty and was not changed. Its
   sign-off run ended::

     SIGNOFF PASS dorab_lsd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   The project's own scripts in the same make: scan shift, four-state
   reset, SLVT share (12.3%), floorplan and scan rules, ``rc_correlation``
   and ``stage_margins`` (0 endpoints) all pass.

2. In that clone, on the same build and with nothing changed in the
   clone: ``signoff run signoff/dorab_lsd.toml --record --out
   build/so_record -j 12``, 21:09 to 21:37 the same day (the build
   folder was kept)::

     PASS  lock         2 of 2 items passed, 0 s
     N/A   record       17 figures were written to runs/signoff.csv, not compared
     figures: bench_throughput_mpixel_s=850.3 bench_workload_start_ns=495.7 bench_workload_end_ns=72748 bench_cycles=64905 synth_cells=49036 die_area_um2=36957 core_area_um2=35993 cell_area_um2=9082.3 wire_length_um=4.98e+05 power_mw=51.934 period_ns=1.176 setup_slack_ns=0.013407 hold_slack_ns=0.003007 timed_endpoints=47448 exceptions=18 excepted_endpoints=320 max_delays_ns=11.176
     SIGNOFF PASS dorab_lsd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   The file it wrote is the committed ``runs/signoff.csv``. Against release
   1.0's file it changes five figures: cell area 9108.64 to 9082.32 um2,
   hold slack 0.000871 to 0.003007 ns, power 52.0081 to 51.9338 mW, setup
   slack 0.009261 to 0.013407 ns and wire length 499,461 to 497,997 um.

3. Then ``signoff run signoff/dorab_lsd.toml --release --out
   build/so_release -j 12`` on the same build, 21:37 to 22:03 (four of
   its group lines and its last two lines; every group passed)::

     PASS  lock         2 of 2 items passed, 0 s
     PASS  drc          3 of 3 items passed, 1501 s
     PASS  mutants      2 of 2 items passed, 1538 s
     PASS  record       19 of 19 items passed, 0 s
     figures: bench_throughput_mpixel_s=850.3 ... cell_area_um2=9082.3 wire_length_um=4.98e+05 power_mw=51.934 period_ns=1.176 setup_slack_ns=0.013407 hold_slack_ns=0.003007 timed_endpoints=47448 exceptions=18 excepted_endpoints=320 max_delays_ns=11.176
     SIGNOFF PASS dorab_lsd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

lock ran against the locked limits in every one of these runs. The 29
passing groups of the release run are lock, placement, size, structure,
design, grid, bench, macros, crossings, coverage, equiv, electrical,
parasitics, slack, corners, lvs, rtl, power, exceptions, clocks,
constrained, sdc, gatesim, ir, routing, drc, mutants, goals and record.

Verdict
-------

``signoff`` signs the block off: SIGNOFF PASS with ``--release``.
``signoff/pending`` is empty at 8ba7b0b and here. Every target of the
specification is met on this build, the stage margins included: no
endpoint that meets the global route's margin fails after extraction
(``scripts/stage_margins.tcl``, which ``signoff`` does not run; it passes
in step 1).

Main figures
------------

==========================  ==========================================
setup, SS                   +13.4 ps (func and shift), TT +261.8 ps
hold                        +3.0 ps at FF, +6.0 ps at SS, +7.3 ps at TT
slew, capacitance           no pin over a limit at SS, TT or FF
cells                       56,691 placed (49,036 synthesized), SLVT 12.3%
die                         242.688 x 152.280 um (36,956.5 um2)
wire                        497,997 um, 0 router violations
IR drop                     1.44% VDD, 1.36% VSS (estimates, SRAM models)
power                       51.9 mW at TT on the workload (estimate)
throughput                  850.3 Mpixel/s
RC table                    every judged layer within 4.5% of OpenRCX
stage margins               0 endpoints at global route
hand-off views              read back within 0.31 ps and 0 fF (views-04)
==========================  ==========================================

Hand-off views
--------------

``make signoff`` wrote every view from the final database: GDS with fill,
abstract LEF, Liberty and hold views at SS, TT and FF (one corner per
session, from constraints without ``set_driving_cell`` or ``set_load``),
the final netlist, SPEF and the SDC of each mode with its reference pins
written out. ``make check-views`` read them back on this build and passed
(views-04). None of them is committed.

Mutants
-------

The record and release runs leave the same three survivors as earlier
runs (``lsd_chain_entry.sv`` line 56, ``lsd_chain_order.sv`` line 29,
``lsd_chain_table.sv`` line 175). doc/verification.rst gives the argument
for each; no test catches them, and they stay listed there.
