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

The picture shows the cells of the routed block of run signoff-02 (SRAMs
grey, chain-table cells red, other cells blue, M7 bands orange).

**Status: not signed off.** The frozen RTL was rebuilt from a clean checkout by `make signoff` (signoff-02): routed with no router violation, filled, streamed to GDS, with the hand-off views and the whole sign-off run. 25 groups of checks pass, the proof against the RTL among them. Setup at SS misses by 97.6 ps after detailed routing (route-05), because the clock gates' subtrees in the chain table arrive 38 ps later after extraction than the tree stage estimated, and by 181.7 ps after the ECO stage, whose slew buffers were sized on a wire-load estimate. Hold misses by 2 ps at FF on one endpoint, 404 pins exceed the slew limit, and the RC table misses its 10% on M7. The open items stand in `signoff/pending`.

**RTL freeze.** The RTL is frozen at commit 82fd1ff. A later change to
`rtl/` needs a reason from a report, a review or a failing test.

## Targets and results

Figures come from run signoff-02, the clean rebuild of the frozen RTL with
`make signoff` (commits 82fd1ff and 30dc47c, see `runs/signoff-02.rst`),
unless another run is named.

| target | specification | measured | run |
|---|---|---|---|
| main clock at SS, 5% OCV, 35 ps uncertainty | 1.176 ns, slack >= 0 | -181.7 ps after the ECO (2,328 endpoints); -97.6 ps routed and extracted before it; +11.6 ps at global route | signoff-02, route-05 |
| hold at SS and FF, 8 ps uncertainty | >= 0 | -2.0 ps at FF (1 endpoint), +22.0 ps at SS | signoff-02 |
| slew | Liberty and SDC limits | 404 pins over 250 ps at SS, worst 596 ps | signoff-02 |
| ring clock | 10 ns, asynchronous | met in both modes | signoff-02 |
| modes | func and shift | both timed at SS, TT and FF | signoff-02 |
| port budgets | 530 ps pixel in, 590 ps segment out, 4 ns ring | in the SDC against the mean clock arrival; sdc and clocks checks pass | signoff-02 |
| throughput | 850 Mpixel/s | 850.3 Mpixel/s (testbench workload) | signoff-02 |
| size | about 48,000 cells | 49,045 synthesized (ENTRIES 66, with the compare copies), 56,733 routed | signoff-02 |
| SLVT share | at most 35% of cells | 11.7% of the final netlist | signoff-02 |
| outline | rectangle, 1.6:1, 54% | die 242.688 x 152.280 um (1.594), core 239.760 x 150.120 um, 53.99% at floorplan | signoff-02 |
| pins | pixel stream and ring west, segments east | floorplan check passes | signoff-02 |
| layers | signals M1 to M7, a third of M7 reserved, M8 and M9 power | no signal shape in the 79 bands or on M8 and M9 | route-05 |
| static IR drop | 2% per rail, 2 mW per SRAM | 1.44% (estimate, SRAMs at 2 mW) | signoff-02 |
| RC correlation | placement and global-route R and C within 10% of OpenRCX | M2 to M6 within 8.6%, signal and clock estimates within 4.3%; M7 C +29.6% fails | signoff-02 |
| stage margins | written per stage, covering the move to sign-off | global route loses up to 131.8 ps against its 10 ps margin, placement up to 439.5 ps against 20 ps | signoff-02 |
| scan | full scan, nine chains | nine chains, 8 x 1,368 or 1,369 on clk and 190 on ring_clk; shift simulation passes | signoff-02 |
| DRC and LVS | no marker beyond a stock block's | both pass (DRC on 80 of 400 windows, as sign-off samples them) | signoff-02 |
| netlist against RTL | proved | proved, every flip-flop under its RTL name; the check failed only on its two pending rows, now removed | signoff-02 |
| power | estimate | 51.7 mW at TT on the workload | signoff-02 |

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
| `openroad -exit scripts/stage_margins.tcl` | slack lost by every endpoint from placement and global route to sign-off |

`build/` holds every result and is made from the committed files. Stages are
redone when the content of their inputs changes.

## Documents

The specification is in `doc/` (reStructuredText): `spec.rst` (algorithm),
`interface.rst` (ports, registers, resets), `clocking.rst`, `floorplan.rst`,
`flow.rst`, `integration.rst`, `verification.rst` and `design_review.rst`.
Run records are in `runs/`.
