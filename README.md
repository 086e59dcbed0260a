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

The picture shows the cells of the routed block of release 1.0 (run
signoff-06; SRAMs grey, chain-table cells red, other cells blue, M7 bands
orange).

**Release 1.0** is commit c14f918. Its release run, signoff-06, is one
uninterrupted `make signoff` from a fresh clone of that commit: routed with
no router violation, filled, streamed to GDS, with the hand-off views, the
whole sign-off run and the project's own scripts (`runs/signoff-06.rst`,
`runs/release-1.0.rst`).

**Status: signed off by `signoff`, with one specification target open.**
On the build of the release run, `signoff run signoff/dorab_lsd.toml
--release` gives `SIGNOFF PASS dorab_lsd: 28 passed`, and `--record` wrote
the committed `runs/signoff.csv`: setup +9.3 ps at SS and hold +0.9 ps at
FF in both modes, no pin over a slew or capacitance limit, DRC, LVS, IR,
power, clocks, equivalence and the rest. The sign-off run inside that
`make signoff` itself ended FAIL, only because two pending rows (slew and
capacitance) no longer had a miss under them; they were removed before the
record and release runs (`runs/release-1.0.rst`). The specification's
stage-margin target is not met and stays in `signoff/pending`: eight
chain-table endpoints meet the global route's margin and fail after
extraction before the ECO (`scripts/stage_margins.tcl`, which `signoff`
does not run). The project's other scripts pass on the release run: scan
shift, four-state reset, SLVT share, floorplan and scan rules, and the RC
table against OpenRCX on the final block.

After the release, 89ab323 keeps clock nets out of the ECO's slew sizing and
buffering: in the release run two slew buffers went on clock-gate outputs,
and the next pass repaired the hold that they cost (signoff-06). Its clean
rebuild, signoff-07, passes every group but the two obsolete pending rows
with setup +14.0 ps and hold +3.9 ps, and its stage margins miss on 6
endpoints; no record or release run was made on it.

Main has since changed the flow in two places, and no clean `make signoff`
of it has been run, so release 1.0 stays the signed-off block. The
placement stage mirrors cells in a pass of its own, in name order, because
`optimize_mirroring` gave a different placement on each run of the same
inputs; two builds are now the same through global route in their DEF,
their saved routes and every reported figure, and their databases differ
only in one freed object slot (`runs/repeat-01.rst`). The global-route
stage adds late clock derates on the chain table's gated clock subtrees,
fitted to a routed block, to its 1.18 data derate (`runs/fit-01.rst`). A
block repaired with them and routed meets the stage-margin target: no
endpoint that meets the global route's margin fails after extraction, and
setup before the ECO is -46.2 ps against -78.2 ps without them
(`runs/route-13.rst`). That block was not taken through the ECO and
sign-off, and no clean `make signoff` of main has been run, so the target
is met in a run of the flow but not yet in a release. A double-spacing
rule on the table's loop and gated clock nets did not let the global route
converge (`runs/route-10.rst`, `runs/route-11.rst`). The hand-off views
now carry each mode's SDC with its reference pins resolved and hold views
from the shortest paths (`runs/views-03.rst`).

A rebuild of main for release 1.1 (signoff-08, `runs/signoff-08.rst`) ran
cleanly from an empty build through the detailed route, with the same
figures as route-13. Its ECO was stopped once and rerun at 5f67a95, which
lets the ECO size the driver of a clock net over the slew target (a
chain-table clock gate drove its subtree at 263 ps). The ECO closed the
routed block's hold (-43.9 ps at SS, -29.8 ps at FF) to +3.0 ps, with setup
+9.4 ps at SS, but the second pass's route of the whole block left one net
with five pins at 253 to 263 ps, over the 250 ps limit. Its sign-off run
ends `SIGNOFF FAIL` on that slew miss and on hold at FF (-4.0 ps on two
endpoints from `scan_in[0]`, a path the flow's own timing gave as met).
That build is therefore not a release, and release 1.1 is not made.

**RTL freeze.** The RTL is frozen at commit 82fd1ff. A later change to
`rtl/` needs a reason from a report, a review or a failing test.

## Targets and results

Figures come from the release run signoff-06 (`make signoff` at commit
c14f918, see `runs/signoff-06.rst`), unless another run is named.

| target | specification | measured | run |
|---|---|---|---|
| main clock at SS, 5% OCV, 35 ps uncertainty | 1.176 ns, slack >= 0 | +9.3 ps after the ECO (0 endpoints failing); -57.0 ps routed and extracted before it; +65.9 ps at global route | signoff-06 |
| hold at SS and FF, 8 ps uncertainty | >= 0 | +0.9 ps at FF, +6.8 ps at SS, +5.6 ps at TT | signoff-06 |
| slew | Liberty and SDC limits | no pin over at SS, TT or FF (302 pins over 250 ps before the ECO) | signoff-06 |
| capacitance | Liberty limits | no pin over | signoff-06 |
| ring clock | 10 ns, asynchronous | met in both modes | signoff-06 |
| modes | func and shift | both timed at SS, TT and FF | signoff-06 |
| port budgets | 530 ps pixel in, 590 ps segment out, 4 ns ring | in the SDC against the mean clock arrival; sdc and clocks checks pass | signoff-06 |
| throughput | 850 Mpixel/s | 850.3 Mpixel/s (testbench workload) | signoff-06 |
| size | about 48,000 cells | 49,036 synthesized (ENTRIES 66, with the compare copies), 50,449 placed with scan, 57,024 after the ECO | signoff-06 |
| SLVT share | at most 35% of cells | 13.4% of the final netlist | signoff-06 |
| outline | rectangle, 1.6:1, 54% | die 242.688 x 152.280 um (1.594, 36,956.5 um2), core 239.760 x 150.120 um, 54.80% at placement | signoff-06 |
| pins | pixel stream and ring west, segments east | floorplan check passes | signoff-06 |
| layers | signals M1 to M7, a third of M7 reserved, M8 and M9 power | no signal shape in the 79 bands or on M8 and M9 | signoff-06 |
| static IR drop | 2% per rail, 2 mW per SRAM | 1.44% (10.1 mV; estimate: each SRAM at its Liberty power plus 2 mW) | signoff-06 |
| RC correlation | placement and global-route R and C within 10% of OpenRCX | every judged layer (M2 to M7) within 3.5% in C and 0.1% in R, signal and clock estimates within 0.2%, on the final block | signoff-06 |
| stage margins | no endpoint that meets the global route's margin fails after extraction | 0 on route-13, with the fitted gated-clock derates (8 on signoff-06 and 9 on route-12 with the 1.18 data derate alone); not yet in a clean `make signoff` | route-13, fit-01 |
| hand-off views | read back against the block | every arc within 0.31 ps and every pin capacitance exact at SS, TT and FF; no abstract shape in the M7 bands | views-02 |
| scan | full scan, nine chains | nine chains, 8 x 1,368 or 1,369 on clk and 190 on ring_clk; shift simulation passes | signoff-06 |
| DRC and LVS | no marker beyond a stock block's | both pass (DRC on 80 of 400 windows, as sign-off samples them) | signoff-06 |
| netlist against RTL | proved | proved, every flip-flop under its RTL name | signoff-06 |
| power | estimate | 52.0 mW at TT on the workload (39.8 mW of it the SRAMs' estimate) | signoff-06 |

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
