# Dorab-LSD

Dorab-LSD is a streaming line-segment detector for the vision SoC. It takes
one 8-bit luma pixel per clock at 850 MHz on an AXI4-Stream slave, finds
straight edges with a 1-2-1 smoothing, Sobel, suppression and hysteresis
front end, links horizontal runs into chains in a 66-entry chain table, and
sends 64-bit segment descriptors on an AXI4-Stream master, each frame closed
by a trailer. Settings arrive over the SoC's byte-wide register ring on its
own 100 MHz clock. The block is one flat macro on ASAP7 with nine
single-port SRAMs, about 48,000 cells, closed at the slow corner (0.63 V,
100 C) with 5% on-chip variation.

<img src="runs/6_final.png" width="480" alt="routed block: nine SRAMs along the north edge, logic and routing in the band below">

The picture shows the cells of the routed block of run signoff-09 (commit
8ba7b0b; SRAMs grey, chain-table cells red, other cells blue, M7 bands
orange).

**Release 1.1** is commit 8ba7b0b (`runs/release-1.1.rst`). Its clean
rebuild, signoff-09, is one uninterrupted `make signoff NUM_CORES=12` from a
fresh clone of that commit with an empty build folder, 5 h 41 min without a
stop or a step by hand: routed with no router violation, filled, streamed
to GDS, with the hand-off views, the whole sign-off run and the project's
own scripts (`runs/signoff-09.rst`). make exited 0. The `--record` and
`--release` runs were then made on that build in the same clone, with
nothing changed in it, and `runs/signoff.csv` is the file that the record
run wrote.

**Status: signed off by `signoff`, every specification target met,
release 1.1 recorded.** The sign-off run inside that `make signoff` gives
`SIGNOFF PASS dorab_lsd: 29 passed`, lock included, with setup +13.4 ps at
SS and hold +3.0 ps at FF in both modes, no pin over a slew or capacitance
limit, DRC, LVS, IR, power, clocks, equivalence and the rest. The
`--release` run on the same build gives `SIGNOFF PASS dorab_lsd: 29 passed`, its
record group within 2% of the committed figures. `signoff/pending`
is empty. Every own script passes on the same build: scan shift,
four-state reset, SLVT share, floorplan and scan rules, the RC table
against OpenRCX, and the stage margins, where no endpoint that meets the
global route's margin fails after extraction. The hand-off views of that
build read back within 0.31 ps (`runs/views-04.rst`).

Since release 1.0 (c14f918, signoff-06) the flow has changed in four ways.
The placement stage mirrors cells in a pass of its own, in name order,
because `optimize_mirroring` gave a different placement on each run of the
same inputs; two builds are the same through global route
(`runs/repeat-01.rst`), and signoff-09 repeats them figure for figure. The
global-route stage adds late derates on the chain table's gated clock
subtrees, fitted to a routed block (`runs/fit-01.rst`), to its 1.18 data
derate, which took the stage-margin misses from 8 (signoff-06) to 0
(route-13, signoff-09). The ECO sizes the drivers of clock nets over the
slew target, sizes every pin over 225 ps in each pass that routes, and reads
the SDC again on the extracted parasitics so that its port budgets match
the sign-off's (`runs/signoff-08.rst`). The hand-off views carry each
mode's SDC with its reference pins resolved, and hold views from the
shortest paths (`runs/views-03.rst`).

**Toward release 1.2.** The main branch after release 1.1 changes the flow
as follows. Placement adds 33 islands of spare cells (627 cells with
their ties) for changes after tape-out (`doc/floorplan.rst`,
`runs/spare-02.rst`). The tree stage moves the chain table's clock gates to
their registers before the tree is built (`doc/clocking.rst`,
`runs/cts-03.rst`), and the global route keeps a double-spacing rule on the
six clock trunk nets. The ECO times hold at SS, TT and FF, keeps the spare
cells' dont_touch flags as placement set them, and routes the whole block
again after its edits, as in release 1.1 (`doc/flow.rst`,
`runs/eco-07.rst`). The first `make signoff` of this flow
(`runs/signoff-10.rst`) gives `SIGNOFF PASS dorab_lsd: 29 passed` with
setup +2.8 ps at SS and hold +4.4 ps at FF, and every own script passes;
its gated-to-free clock gap after extraction is 26.2 ps, 13.8 ps over the
tree stage's figure against an aim of 10 ps. It
ran in a clone moved from 930f1af to acea8ca between stages, not as one
clean run of one commit, and release 1.2 is not recorded, so the figures
below remain those of release 1.1. To build release 1.1 as signed off,
check out commit 8ba7b0b and run `make signoff` there; the main branch
builds the new flow with the same commands.

**RTL freeze.** The RTL is frozen at commit 82fd1ff. A later change to
`rtl/` needs a reason from a report, a review or a failing test.

## Targets and results

Figures come from run signoff-09 (the clean `make signoff` of commit
8ba7b0b, see `runs/signoff-09.rst`), unless another run is named.

| target | specification | measured | run |
|---|---|---|---|
| main clock at SS, 5% OCV, 35 ps uncertainty | 1.176 ns, slack >= 0 | +13.4 ps after the ECO (0 endpoints failing); -46.2 ps routed and extracted before it; +73.7 ps at global route | signoff-09 |
| hold at SS and FF, 8 ps uncertainty | >= 0 | +3.0 ps at FF, +6.0 ps at SS, +7.3 ps at TT | signoff-09 |
| slew | Liberty and SDC limits | no pin over at SS, TT or FF (343 pins over 250 ps before the ECO) | signoff-09 |
| capacitance | Liberty limits | no pin over | signoff-09 |
| ring clock | 10 ns, asynchronous | met in both modes | signoff-09 |
| modes | func and shift | both timed at SS, TT and FF | signoff-09 |
| port budgets | 530 ps pixel in, 590 ps segment out, 4 ns ring | in the SDC against the mean clock arrival; sdc and clocks checks pass | signoff-09 |
| throughput | 850 Mpixel/s | 850.3 Mpixel/s (testbench workload) | signoff-09 |
| size | about 48,000 cells | 49,036 synthesized (ENTRIES 66, with the compare copies), 50,449 placed with scan, 56,691 after the ECO | signoff-09 |
| SLVT share | at most 35% of cells | 12.3% of the final netlist | signoff-09 |
| outline | rectangle, 1.6:1, 54% | die 242.688 x 152.280 um (1.594, 36,956.5 um2), core 239.760 x 150.120 um, 54.80% at placement | signoff-09 |
| pins | pixel stream and ring west, segments east | floorplan check passes | signoff-09 |
| layers | signals M1 to M7, a third of M7 reserved, M8 and M9 power | no signal shape in the 79 bands or on M8 and M9 | signoff-09 |
| static IR drop | 2% per rail, 2 mW per SRAM | 1.44% (10.1 mV; estimate: each SRAM at its Liberty power plus 2 mW) | signoff-09 |
| RC correlation | placement and global-route R and C within 10% of OpenRCX | every judged layer (M2 to M7) within 4.5% in C and 0.1% in R, signal and clock estimates within 1.4%, on the final block | signoff-09 |
| stage margins | no endpoint that meets the global route's margin fails after extraction | 0 endpoints, with the gated-clock derates fitted on route-12 (8 on signoff-06 with the 1.18 data derate alone) | signoff-09, fit-01 |
| hand-off views | read back against the block | every arc, hold views included, within 0.31 ps and every pin capacitance exact at SS, TT and FF; written SDC gives every port slack to 0.00 ps in plain OpenSTA; no abstract shape in the M7 bands | views-04 |
| scan | full scan, nine chains | nine chains, 8 x 1,368 or 1,369 on clk and 190 on ring_clk; shift simulation passes | signoff-09 |
| DRC and LVS | no marker beyond a stock block's | both pass (DRC on 80 of 400 windows, as sign-off samples them) | signoff-09 |
| netlist against RTL | proved | proved, every flip-flop under its RTL name | signoff-09 |
| power | estimate | 51.9 mW at TT on the workload (39.8 mW of it the SRAMs' estimate) | signoff-09 |

## Building

Required tools: the installed ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys with its built-in slang front end,
Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with
NumPy, and the sign-off command `signoff`, which is the project's sign-off.

| command | does |
|---|---|
| `make place` | technology set-up, synthesis, floorplan, power grid, placement with scan |
| `make cts`, `make groute`, `make route`, `make eco`, `make final` | the later stages, each from the database of the one before |
| `make views` | the hand-off views: GDS, LEF, Liberty and hold views at SS, TT and FF, netlist, SPEF, SDC with its reference pins written out |
| `make signoff` | every stage, the views, then the whole `signoff run` and the project's own scripts |
| `make check-floorplan` | holds the floorplan and placed databases to the floorplan and scan rules |
| `make ci-flow` | the flow part of CI: placement, early sign-off run, floorplan check |
| `bash .ci/run` | everything CI runs |
| `signoff run signoff/dorab_lsd.toml --only lock,design,bench` | the testbench on the RTL |
| `python3 scripts/scan_shift_sim.py NETLIST` | scan shift through every chain |
| `python3 scripts/reset_sim.py` | four-state reset simulation of the RTL |
| `python3 scripts/slvt_share.py NETLIST` | SLVT share of the cells |
| `openroad -exit scripts/rc_correlation.tcl` | per-layer R and C of the flow's table against OpenRCX |
| `openroad -exit scripts/stage_margins.tcl` | slack lost by every endpoint from placement, clock tree and global route to the routed block |
| `make check-views` | reads the hand-off views back per corner against the block, the written SDC in plain OpenSTA against the original constraints, and the abstract against the M7 bands |
| `make tech-tables`, `make pin-table PIN_RUN=run` | regenerate the tables of `doc/flow.rst` and `doc/integration.rst` |

`build/` holds every result and is made from the committed files. Stages are
redone when the content of their inputs changes.

## Documents

The specification is in `doc/` (reStructuredText): `spec.rst` (algorithm),
`interface.rst` (ports, registers, resets), `clocking.rst`, `floorplan.rst`,
`flow.rst`, `integration.rst`, `verification.rst` and `design_review.rst`.
Run records are in `runs/`.
