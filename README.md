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

The picture shows the cells of the routed block of run signoff-03 (SRAMs
grey, chain-table cells red, other cells blue, M7 bands orange).

**Status: not signed off.** The last complete run is still signoff-03, one uninterrupted `make signoff` from a clean checkout of commit 385ba8c: routed with no router violation, filled, streamed to GDS, with the hand-off views, the whole sign-off run and the project's own scripts. Setup and hold are met in both modes at SS, TT and FF there (setup +0.9 ps at SS, hold +3.3 ps at FF), 26 groups of checks pass, and 1,100 pins over the 250 ps slew limit and one pin over its capacitance limit stay open. The flow has changed since: a 20% slew margin at global route, an RC table refitted on signoff-04 (every layer within 4.0% of OpenRCX on signoff-05's routed block), a chain-table derate of 1.18 at global route (8 endpoints left that meet the global route's margin and fail after extraction, from 75), stage margins timed on each stage's own database, an ECO in two passes with driver sizing for slew, and timing models without the doubled port load. No complete run of this flow has finished: signoff-05's ECO reroute stopped at about 3,000 router violations in two attempts, and at 152 with hold alone in a third, so the changes are recorded by stage in `runs/` and the open items stand in `signoff/pending`.

**RTL freeze.** The RTL is frozen at commit 82fd1ff. A later change to
`rtl/` needs a reason from a report, a review or a failing test.

## Targets and results

Figures come from run signoff-03, the clean rebuild with `make signoff` at
commit 385ba8c (see `runs/signoff-03.rst`), unless another run is named.

| target | specification | measured | run |
|---|---|---|---|
| main clock at SS, 5% OCV, 35 ps uncertainty | 1.176 ns, slack >= 0 | +0.9 ps after the ECO (0 endpoints failing); -77.3 ps routed and extracted before it; +42.8 ps at global route | signoff-03 |
| hold at SS and FF, 8 ps uncertainty | >= 0 | +3.3 ps at FF, +12.1 ps at SS | signoff-03 |
| slew | Liberty and SDC limits | 1,100 pins over 250 ps at SS (116 at TT, 32 at FF), worst 358.4 ps | signoff-03 |
| capacitance | Liberty limits | one pin over: 23.21 fF against 23.04 fF at SS | signoff-03 |
| ring clock | 10 ns, asynchronous | met in both modes | signoff-03 |
| modes | func and shift | both timed at SS, TT and FF | signoff-03 |
| port budgets | 530 ps pixel in, 590 ps segment out, 4 ns ring | in the SDC against the mean clock arrival; sdc and clocks checks pass | signoff-03 |
| throughput | 850 Mpixel/s | 850.3 Mpixel/s (testbench workload) | signoff-03 |
| size | about 48,000 cells | 49,036 synthesized (ENTRIES 66, with the compare copies), 50,451 placed with scan, 56,426 after the ECO | signoff-03 |
| SLVT share | at most 35% of cells | 13.0% of the final netlist | signoff-03 |
| outline | rectangle, 1.6:1, 54% | die 242.688 x 152.280 um (1.594), core 239.760 x 150.120 um, 53.99% at floorplan | signoff-02 |
| pins | pixel stream and ring west, segments east | floorplan check passes | signoff-03 |
| layers | signals M1 to M7, a third of M7 reserved, M8 and M9 power | no signal shape in the 79 bands or on M8 and M9 | signoff-03 |
| static IR drop | 2% per rail, 2 mW per SRAM | 1.44% on VDD, 1.36% on VSS (estimate: each SRAM at its Liberty power plus 2 mW) | signoff-03 |
| RC correlation | placement and global-route R and C within 10% of OpenRCX | table of signoff-03: M7 C +20.8% fails; refitted table: every layer within 4.0%, estimates within 0.3%, on the routed block (the final block's check has not run) | signoff-03, signoff-05 |
| stage margins | no endpoint that meets the global route's margin fails after extraction | 8 endpoints do (chain-table derate 1.18); 10 on signoff-03 and 75 on route-08 with 1.155 | signoff-05, margin-01 |
| hand-off views | read back against the block | setup and hold arcs within 0.01 ps; clock-to-output 13.1 ps slow and inputs 4 fF heavy from a doubled port load, fixed in the flow and not yet rerun | views-01 |
| scan | full scan, nine chains | nine chains, 8 x 1,368 or 1,369 on clk and 190 on ring_clk; shift simulation passes | signoff-03 |
| DRC and LVS | no marker beyond a stock block's | both pass (DRC on 80 of 400 windows, as sign-off samples them) | signoff-03 |
| netlist against RTL | proved | proved, every flip-flop under its RTL name | signoff-03 |
| power | estimate | 52.0 mW at TT on the workload | signoff-03 |

## Building

Required tools: the installed ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys with its built-in slang front end,
Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with
NumPy, and the sign-off command `signoff`, which is the project's sign-off.

| command | does |
|---|---|
| `make place` | technology set-up, synthesis, floorplan, power grid, placement with scan |
| `make cts`, `make groute`, `make route`, `make eco`, `make final` | the later stages, each from the database of the one before |
| `make views` | the hand-off views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC |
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
| `make check-views` | reads the hand-off views back per corner against the block, and the abstract against the M7 bands |
| `make tech-tables`, `make pin-table PIN_RUN=run` | regenerate the tables of `doc/flow.rst` and `doc/integration.rst` |

`build/` holds every result and is made from the committed files. Stages are
redone when the content of their inputs changes.

## Documents

The specification is in `doc/` (reStructuredText): `spec.rst` (algorithm),
`interface.rst` (ports, registers, resets), `clocking.rst`, `floorplan.rst`,
`flow.rst`, `integration.rst`, `verification.rst` and `design_review.rst`.
Run records are in `runs/`.
