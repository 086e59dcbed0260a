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

<img src="runs/4_place.png" width="480" alt="placed block: nine SRAMs along the north edge, logic in the band below">

The picture is the placed block of run place-04 (SRAMs grey, chain-table
cells red, other cells blue, M7 bands orange).

**Status: not signed off.** The block has been placed and its clock tree
built. At global route the setup slack fell to -219 ps before repair and
came back to +10.2 ps after slew and timing repair (route-01); hold repair
there and the RC table's correlation with extraction come next, before
detailed routing. Detailed routing, GDS and the full
sign-off run are open, and so is every target below that needs them. The
RTL is not frozen yet.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| main clock at SS, 5% OCV, 35 ps uncertainty | 1.176 ns, slack >= 0 | +28.7 ps at placement (ideal clocks); +25.6 ps after the clock tree; at global route -219 ps before repair, +10.2 ps after | place-04, cts-01, route-01 |
| hold at SS and FF, 8 ps uncertainty | >= 0 | +1.0 ps after the clock tree (estimated wires, 8,572 hold buffers); -55.1 ps at FF at global route | cts-01, route-01 |
| ring clock | 10 ns, asynchronous | constrained; early sign-off passes | place-04 |
| modes | func and shift | both SDCs pass the early sign-off run | place-04 |
| port budgets | 530 ps pixel in, 590 ps segment out, 4 ns ring | in the SDC against the mean clock arrival; early sign-off passes | place-04 |
| throughput | 850 Mpixel/s | 850.3 Mpixel/s (testbench workload) | signoff bench, commit 4e1f2a7 |
| size | about 48,000 cells | 48,066 synthesized (ENTRIES 66), 49,815 placed | place-04 |
| SLVT share | at most 35% of cells | 13.9% | place-04 |
| outline | rectangle, 1.6:1, 54% | 242.688 x 152.280 um (1.594), 54.00% at floorplan | place-04 |
| pins | pixel stream and ring west, segments east | floorplan check passes | place-04 |
| layers | signals M1 to M7, a third of M7 reserved, M8 and M9 power | 1,264 of 3,792 M7 tracks in 79 bands, no block shape inside | place-04 |
| static IR drop | 2% per rail, 2 mW per SRAM | not run | |
| RC correlation | placement and global-route R and C within 10% of OpenRCX | not yet measured; the table is still the platform's | route-01 |
| stage margins | written per stage, covering the move to sign-off | not written | |
| scan | full scan, nine chains | 8 x 1,331 on clk, 190 on ring_clk; shift simulation passes on the placed netlist | place-04 |

## Building

Required tools: the installed ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys with its built-in slang front end,
Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with
NumPy, and the sign-off command `signoff`, which is the project's sign-off.

| command | does |
|---|---|
| `make place` | technology set-up, synthesis, floorplan, power grid, placement with scan |
| `make cts`, `make route`, `make eco`, `make final` | the later stages; route, ECO and final have not yet been run to their end |
| `make signoff` | every stage, then the whole `signoff run` and the project's own scripts |
| `make check-floorplan` | holds the floorplan and placed databases to the floorplan and scan rules |
| `make ci-flow` | the flow part of CI: placement, early sign-off run, floorplan check |
| `bash .ci/run` | everything CI runs |
| `signoff run signoff/dorab_lsd.toml --only lock,design,bench` | the testbench on the RTL |
| `python3 scripts/scan_shift_sim.py NETLIST` | scan shift through every chain |
| `python3 scripts/reset_sim.py` | four-state reset simulation of the RTL |
| `python3 scripts/slvt_share.py NETLIST` | SLVT share of the cells |

`build/` holds every result and is made from the committed files. Stages are
redone when the content of their inputs changes.

## Documents

The specification is in `doc/` (reStructuredText): `spec.rst` (algorithm),
`interface.rst` (ports, registers, resets), `clocking.rst`, `floorplan.rst`,
`integration.rst` and `design_review.rst`. Run records are in `runs/`.
