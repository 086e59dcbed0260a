Flow
====

The block is built by ``make`` from the checkout. OpenROAD-flow-scripts
synthesizes the RTL at the slow corner, and the project's own Tcl stages in
``flow/`` take the netlist from floorplan to GDS. Each stage reads the
database of the one before it and writes its own under ``build/flow``, and a
stage is redone only when the content of one of its inputs changes.

==========  ==================  ======================  ==================================================
stage       script              database                work
==========  ==================  ======================  ==================================================
tech        tech_setup.tcl      ``build/tech/*.tcl``    cell lists, layers, M7 bands, tracks, RC table
synth       ORFS                ``1_synth.v``           synthesis at SS, LVT and SLVT, no adder map
floorplan   floorplan.tcl       ``2_floorplan.odb``     outline, macros, M7 band obstructions, taps
pdn         pdn.tcl             ``3_pdn.odb``           M1 to M9 grid, SRAM straps
place       place.tcl           ``4_place.odb``         scan swap, chains, pins, placement, spares, repair
cts         cts.tcl             ``5_cts.odb``           gate moves, root buffer, trees, SRAM clocks, restitch
groute      groute.tcl          ``6_groute.odb``        global route, repair on its parasitics
route       route.tcl           ``6_route.odb``         detailed route, band check, extraction
eco         eco.tcl             ``6_eco.odb``           VT swap, sizing, hold repair, reroute
final       final.tcl           ``6_final.odb``         fill, router check, netlist, SPEF, GDS
views       views.tcl           ``views/``              abstract, timing and hold models, SDC, copies
==========  ==================  ======================  ==================================================

Technology set-up
-----------------

``scripts/tech_setup.tcl`` builds the technology set-up from the installed
ASAP7 platform (``$FLOW_HOME/platforms/asap7``). It runs in ``tclsh`` alone
(``make tech``) and writes ``build/tech``, which every OpenROAD stage sources
through ``flow/setup.tcl``. Synthesis reads the kit through ORFS with the same
threshold flavours and corner, and takes only its exclusion list from the
set-up. The set-up only removes or tightens what the kit offers, and it stops
with an error when a file, a layer or a cell that it expects is missing.

================  ==================================================  ========================================
output            read from the kit                                   content
================  ==================================================  ========================================
``files.tcl``     ``lef/asap7_tech_1x_201209.lef``,                   views, and Liberty for the slow (SS),
                  ``lef/asap7sc7p5t_28_{L,SL}_1x_220121a.lef``,       fast (FF) and typical (TT) corners, with
                  the two SRAM LEFs and ``.lib`` files, and           LVT ahead of SLVT
                  ``lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}``
                  ``_{LVT,SLVT}_{SS,FF,TT}_nldm_*``
``cells.tcl``     the cell LEFs and the slow-corner Liberty           cell lists, and the synthesis exclusions
                                                                      again as ``dont_use.txt``
``layers.tcl``    layer names from the technology LEF                 signal, clock, supply and pin layers
``m7_bands.tcl``  the technology LEF, ``openRoad/make_tracks.tcl``    M7 pitch, width, first track and bands
``tracks.tcl``    ``openRoad/make_tracks.tcl``                        the kit's track grid, unchanged
``rc.tcl``        ``setRC.tcl``                                       layer and via R and C
================  ==================================================  ========================================

The script checks that every cell of the two cell LEFs, apart from the tap,
filler and decap cells, has a slow-corner Liberty view, that M1 to M9 are
routing layers, that M7 is vertical, and that the kit's M7 track pitch equals
the layer's LEF pitch.

``rc.tcl`` is the kit's ``setRC.tcl`` with two additions. M8 and M9 get a
resistance of 8.4 and 8.9 ohm/um, typed in from the kit's OpenRCX rules
(``rcx_patterns.rules``), because ``setRC.tcl`` has none for them and grid
analysis needs one. The project's fitted table, ``flow/rc_table.tcl``, then
overrides M2 to M7 and the signal and clock estimates (see RC table below).

Cell lists
~~~~~~~~~~

The block uses the LVT and SLVT flavours, with LVT listed first so that flops
and clock buffers map to LVT. SLVT is held to 35% of the cells, and the RVT
flavour is not read.

Synthesis exclusions are the kit's four patterns and five of the project's,
matched against the slow-corner Liberty. The Makefile hands the list to ORFS
in place of the kit's own, and every OpenROAD stage applies it with
``set_dont_use``. A cell is counted under the first pattern that it matches.

.. include:: tech/synthesis_exclusions.rst

The kit bars the fractional drives to ease pin access and congestion, and
leaves the scan flops and clock gates to later steps. The placement stage
swaps in the scan flops, and the clock gates come only from the
``lsd_clock_gate`` wrapper, which instantiates ICGx1 by name. The project
adds these:

* DFFHQx4 and DFFLQx4 are the kit's only flops with a true Q output. They
  are barred so that every flop maps to a DFFHQN cell, which has a scan twin.
* DFFASRHQNx1 is barred because no scan flop has an asynchronous reset. The
  RTL must therefore bring every reset to its flops synchronously.
* The latches DHL and DLL are barred because a latch cannot join a scan
  chain. Note that ORFS still maps an inferred latch to DHLx1 or DLLx1
  through the kit's latch map, so such a latch is caught only at placement,
  where the scan swap stops on every sequential cell other than a DFFHQN
  flop outside the synchronizers. Falling-edge DFFLQN flops stop there too.

The physical lists hold LVT cells only.

.. include:: tech/cell_lists.rst

The kit names no clock-tree list. The tree builder may use only the four LVT
buffers above, so the tree stays out of the SLVT share, and the ECO's
threshold swap leaves clock cells as they are. BUFx16f is the buffer beside
the ``clk`` port that takes the whole clock net, and the buffer beside each
SRAM's clock pin, which loads 25 fF (:doc:`clocking`).

The kit's hold buffer is BUFx2. In this flow the resizer's hold repair picks
its buffers from every cell that is not excluded, and only the ECO stage
takes the first cell of the hold list, BUFx2, for the delay buffers that it
adds itself. BUFx3 and BUFx4 are listed, and no stage uses them.

Fill is the kit's seven cells. The final stage takes each in every flavour
that the block uses, because the placer fills a gap only with cells of its
neighbours' implant. FILLERxp5 is the only one-site filler, so it stays in
the fill list although synthesis bars the fractional cells. Taps are placed
every 25 um and at both ends of every row, and each tie load gets its own
tie cell.

Layer stack
~~~~~~~~~~~

Widths and directions come from the kit's technology LEF, tracks from its
``make_tracks.tcl``, and the use of each layer from ``layers.tcl`` and the
grid in ``flow/pdn.tcl``. A vertical layer's tracks are spaced in x and a
horizontal layer's in y. M2 has seven tracks in each 0.270 um cell row,
0.036 um apart and 0.045 um across the rails.

.. include:: tech/layers.rst

Signals route on M2 to M7 and clocks on M4 to M7, which are the kit's own
limits. M1 carries the cells' pins and the rails, and the router reaches it
only for pin access. Block pins are placed on M4 and M5 tracks. M8 and M9
carry the supply mesh and nothing else, and the route stage stops when a
signal shape reaches them. On M3, M4 and M7 the grid has only the landings
of its stacked vias, and on M7 these lie outside the reserved bands.

M7 reservation
~~~~~~~~~~~~~~

One third of the M7 tracks belongs to the SoC's image buses, which cross the
block. Tracks are counted from the die's west edge (x = 0), and tracks 16 to
31 of every 48 are reserved, so every band has 16 free tracks on each side.
The floorplan stage writes each band as an M7 obstruction over the full
height of the die and the full width of its 16 wires, so that a block wire
on the next track keeps exactly the minimum spacing to the bus beside it.

.. include:: tech/m7_bands.rst

The floorplan stage makes the die's width a whole number of band periods, so
the reserved share is exactly one third on any block. This block's die,
242.688 x 152.280 um, is 79 periods wide. It holds 3,792 M7 tracks, and its
79 bands take 1,264 of them. The last band ends at x = 241.632 um, with its
16 free tracks between it and the east edge. The power grid keeps every M7
shape out of the bands, and the route stage stops when a signal shape lies
in one.

Using the flow
--------------

Each stage in the table at the top of this page is a make target of the same
name, and a target first builds every earlier stage whose inputs changed.
``make views`` writes the hand-off views, and ``make signoff`` builds every
stage and the views and then runs sign-off. ``make check-floorplan`` holds
the floorplan and placed databases to the floorplan and scan rules, and
``make ci-flow`` is the flow part of CI. ``make tech-tables`` rewrites the
tables of the technology set-up in ``doc/tech``. ``NUM_CORES`` sets the
threads of every OpenROAD session (4 unless given).

The same inputs at the same thread count give the same block through
global route: the same DEF, the same saved global routes and the same
reported figures (repeat-01). The placement stage mirrors cells in its own
pass, in name order, because ``optimize_mirroring`` visits cells in an
order taken from object addresses and flipped a different cell on each
run. The global-route databases of two such runs still differ in one freed
object slot, whose source was not found. Detailed routing has not been run
twice on the same database.

A block that takes the flow sets these entries. The stage scripts name the
top module and its constraint files directly, so those names change as well.

===================  =================================================  ====================================
setting              where                                              this block
===================  =================================================  ====================================
top and sources      ``top`` and ``files`` in ``design.json``, package  ``dorab_lsd``, 24 files
                     first
clocks               ``clocks`` in ``design.json``,                     ``clk`` 1.176 ns, ``ring_clk`` 10 ns
                     ``ABC_CLOCK_PERIOD_IN_PS`` in ``flow/config.mk``
constraints          ``constraints/TOP.func.sdc`` for synthesis and     ``dorab_lsd.func.sdc``,
                     every stage, ``TOP.shift.sdc`` for the views and   ``dorab_lsd.shift.sdc``
                     sign-off, ``flow.sdc`` in ``design.json``,
                     ``SDC_FILE`` in ``flow/config.mk``
macros               ``macros`` in ``design.json`` and in               ``fakeram_256x128``,
                     ``scripts/tech_setup.tcl``, ``ADDITIONAL_LEFS``    ``fakeram7_256x32``
                     and ``ADDITIONAL_LIBS`` in ``flow/config.mk``
corner and flavours  ``CORNER`` and ``ASAP7_USE_VT`` in                 ``WC``, ``LVT SLVT``
                     ``flow/config.mk``, ``vts`` in
                     ``scripts/tech_setup.tcl``
outline              ``utilization``, ``aspect`` and ``margin`` in      54.0%, 1.6, 1.08 um
                     ``flow/floorplan.tcl``
macro placement      ``macro_role_pattern`` in ``flow/names.tcl``,      nine SRAMs in one row,
                     ``macro_order`` and ``channel`` in                 15 um channels
                     ``flow/floorplan.tcl``
pins                 ``west_ports``, ``east_ports`` and                 stream and ring west,
                     ``south_ports`` in ``flow/floorplan.tcl``          segments east, scan south
scan                 the chain split in ``flow/place.tcl``,             eight ``clk`` chains and
                     ``sync_flop_pattern`` in ``flow/names.tcl``        one ``ring_clk`` chain
===================  =================================================  ====================================

Timing repair and margins
-------------------------

Each stage that changes the netlist repairs setup to a margin above zero,
because the next stage's parasitics are worse than its own. Hold is repaired
with both the slow and the fast corner loaded.

==========  =========================  =======================  =============
stage       parasitics                 setup margin             hold margin
==========  =========================  =======================  =============
place       placement estimate         20 ps                    not repaired
cts         placement estimate         20 ps                    5 ps
groute      global route               10 ps, chain-table       8 ps
                                       derate 1.18, gated
                                       clock derates
eco         OpenRCX extraction         0 ps (swap)              5 ps
==========  =========================  =======================  =============

The clock tree stage estimates clock wires with the table's M5 and M6
values rather than the platform's single clock value, because the tree is
routed on the middle layers.

Slews are repaired to 200 ps at global route, 20% inside the constraints'
250 ps, because extraction gives the long nets of the chain table more
capacitance than the estimate. On route-07's tree 1,139 pins were over the
limit after extraction without the margin and 214 with it (route-08).

Chain-table margin. During setup repair at global route, and only there,
the cells of the worst path to every chain-table register see a late data
derate of 1.18 instead of the constraints' 1.05. Their loop nets have the
estimated length after routing but about 20% more capacitance, because the
table's broadcast wires run side by side and couple more than the layer's
average (route-12: 701 nets, +20.8%). The derate is the smallest tried at
which no endpoint of route-08's block that met the margin at global route
failed after extraction (1.155 left 75, margin-01).

The data derate cannot see the launch clock. After extraction the table's
gated registers arrive 46.3 ps after the free ones, where the tree stage
and the global route both estimate 14 ps (route-12). The chain table's
clock gates and the buffers below them therefore see late clock derates
during the same repair, 1.237 on the cells and 1.661 on the nets, from
``flow/margins.tcl``. ``make fit-margins FIT_DIR=... FIT_RUN=...``
(``scripts/fit_margins.tcl``) writes that file from a routed block: each
derate is 1.05 times the 90th percentile of the ratio of extracted to
estimated delay over the class (fit-01, on route-12). Both margins are set
back to the constraints' values before hold repair and before any report.

A double-spacing rule on the loop nets and the gated clock nets, set after
repair with a new global route, was tried twice and did not converge
(route-10 on M2 to M7, route-11 on M4 to M7), so every net keeps the
default rule.

Stage margins
-------------

``scripts/stage_margins.tcl`` times every endpoint at three stages, each on
its own database in a session of its own, and compares it by name with the
routed and extracted block before the ECO (``6_route.odb`` with its SPEF).
The ECO's result is not used, because every endpoint passes there. At
global route an endpoint meets the margin when its slack with the
chain-table derate is at least 10 ps. The target is that no such endpoint
fails setup after extraction. Placement (ideal clocks) and the clock tree
stage are reported only.

=====================  ========  ========  ========  ========  ===================
margin-01, route-08    median    99%       99.9%     worst     meet, then fail
=====================  ========  ========  ========  ========  ===================
placement, 20 ps       23.2 ps   188.0 ps  230.1 ps  4,020 ps  241
clock tree, 20 ps      1.4 ps    93.2 ps   113.5 ps  148.8 ps  244
global route, 10 ps    -0.7 ps   102.2 ps  115.5 ps  131.6 ps  75 (derate 1.155)
=====================  ========  ========  ========  ========  ===================

The placement's worst loss is the scan input of a ``ring_clk`` register with
more than 5 ns of slack at both stages.

On the run of release 1.0, with the 1.18 derate alone, the target is missed
by 8 endpoints, all in the chain table (signoff-06):

=====================  ========  ========  ========  ========  ===================
signoff-06             median    99%       99.9%     worst     meet, then fail
=====================  ========  ========  ========  ========  ===================
placement, 20 ps       19.8 ps   173.9 ps  221.7 ps  4,038 ps  346
clock tree, 20 ps      1.3 ps    101.7 ps  128.7 ps  171.0 ps  344
global route, 10 ps    -0.7 ps   112.7 ps  132.4 ps  152.0 ps  8 (derate 1.18)
=====================  ========  ========  ========  ========  ===================

The script also reports the chain table's gated-to-free arrival gap at the
clock tree, at global route and after extraction, and the wire
capacitance of the nets on the table's worst paths after extraction
against the global route's estimate. On route-12, with the stage's present
margins applied to its global-route view:

=====================  ========  ========  ========  ========  ===================
route-12               median    99%       99.9%     worst     meet, then fail
=====================  ========  ========  ========  ========  ===================
global route, 10 ps    -0.9 ps   112.9 ps  128.8 ps  145.9 ps  9 (derate 1.18)
same, clock derates    -0.9 ps   112.9 ps  128.8 ps  145.9 ps  0 (fit-01)
=====================  ========  ========  ========  ========  ===================

The clock derates were fitted on this block, and the block was repaired
without them. route-13 repairs with them and meets the target on a second
block:

=====================  ========  ========  ========  ========  ===================
route-13               median    99%       99.9%     worst     meet, then fail
=====================  ========  ========  ========  ========  ===================
global route, 10 ps    -0.8 ps   108.2 ps  130.6 ps  144.3 ps  0
=====================  ========  ========  ========  ========  ===================

The clean rebuild of 8ba7b0b (signoff-09) rebuilds route-13's block figure for
figure, and its clean ``make signoff`` meets the target:

=====================  ========  ========  ========  ========  ===================
signoff-09             median    99%       99.9%     worst     meet, then fail
=====================  ========  ========  ========  ========  ===================
placement, 20 ps       19.1 ps   158.0 ps  219.7 ps  4,057 ps  124
clock tree, 20 ps      1.0 ps    91.3 ps   115.0 ps  182.1 ps  122
global route, 10 ps    -0.8 ps   108.2 ps  130.6 ps  144.3 ps  0
=====================  ========  ========  ========  ========  ===================

Only the global-route row is judged, because every later stage repairs
again. After extraction the gated chain-table registers arrive 47.3 ps
after the free ones, 33.0 ps more than at the tree stage, and the table's
path nets carry 21.0% more wire capacitance than the global route
estimates. The derates account for both in the estimate and do not remove
them.

With the clock gates moved to their registers (cts-04, not yet through the
ECO) the global-route row stays at 0 endpoints, the gap after extraction
is 31.6 ps, and the placement and tree-stage rows rise to 1,004 endpoints,
because the routed block fails setup on that many chain-table registers
before the ECO. The derates of ``flow/margins.tcl`` are still fit-01's,
since the fit on cts-04 stopped with GRT-0263.

RC table
--------

``scripts/rc_correlation.tcl`` fits each layer's resistance and capacitance
per micron to OpenRCX over every routed net, by least squares on the routed
length per layer and the via count per cut layer, and compares the table
with the fit. Layers with less than 1% of the wire are not judged and keep
the platform's values, and so do M1, M8 and M9, which carry no signal wire.
The placement estimate has one value for signal and one for clock wires,
and each is held to the fitted layers weighted by the length that those
nets have on them. The target is 10% on every judged layer and on both
estimates.

``RC_TABLE=FILE RC_RUN=NAME`` writes the fit as a table. The committed
``flow/rc_table.tcl`` is generated that way from the routed block of
signoff-04 (commit 2e54894, before its ECO) and says so in its header. The
previous table, fitted on route-04, held M2 to M6 within 7% on that block
and M7's capacitance 16.9% high (0.1724 against 0.1475 fF/um).

============  ========  ==========  ==========  ==========  ==========
signoff-04    share     table R     fitted R    table C     fitted C
============  ========  ==========  ==========  ==========  ==========
M2            16.3%     29.77       29.77       0.1586      0.1586
M3            24.9%     31.31       31.31       0.1354      0.1354
M4            25.6%     18.04       18.04       0.1802      0.1802
M5            9.1%      19.00       19.00       0.1461      0.1461
M6            17.0%     11.87       11.87       0.1706      0.1706
M7            7.1%      12.51       12.51       0.1475      0.1475
signal        89.7%     22.57       22.57       0.1581      0.1581
clock         10.3%     16.10       16.10       0.1615      0.1615
============  ========  ==========  ==========  ==========  ==========

Resistance is in ohm/um and capacitance in fF/um, with coupling capacitance
counted to ground. The fit's residual is 0.2% of the extracted resistance
and 13.4% of the capacitance (rms over the nets), so the layers' mean values
are well defined, while single nets scatter about them.

On the final block of signoff-09 (commit 8ba7b0b, 6_final.odb, 497,997 um of
routed wire) every judged layer is within 4.5% and both estimates within
1.4%:

============  ========  ==========  ==========  ========  ==========  ==========  ========
signoff-09    share     table R     OpenRCX R   error     table C     OpenRCX C   error
============  ========  ==========  ==========  ========  ==========  ==========  ========
M2            16.2%     29.77       29.77       -0.0%     0.1586      0.1632      -2.8%
M3            24.8%     31.31       31.32       -0.0%     0.1354      0.1349      +0.4%
M4            25.6%     18.04       18.04       +0.0%     0.1802      0.1803      -0.0%
M5            9.0%      19.00       19.00       -0.0%     0.1461      0.1529      -4.5%
M6            17.3%     11.87       11.87       -0.0%     0.1706      0.1730      -1.4%
M7            7.1%      12.50       12.51       -0.0%     0.1475      0.1494      -1.3%
signal        89.7%     22.57       22.52       +0.2%     0.1581      0.1600      -1.2%
clock         10.3%     16.10       16.11       -0.1%     0.1615      0.1638      -1.4%
============  ========  ==========  ==========  ========  ==========  ==========  ========

ECO stage
---------

The ECO stage runs three times. Pass 1 reads the routed block with its
extracted parasitics at SS, TT and FF, repairs setup, hold, slew and
capacitance, routes the whole block again and writes ``6_eco1``. Pass 2 does the same on pass
1's result and extraction and writes ``6_eco2``. Pass 3 swaps threshold
voltages for setup on pass 2's extraction and writes ``6_eco``; it changes no
wire, unless pass 2's route left a pin over the slew or capacitance limit or
an endpoint failing hold. Then pass 3 repairs and routes as passes 1 and 2
do, since no later pass would see the miss: on signoff-08, pass 2's route
left five pins of net ``_20251_`` at 253 to 263 ps, and pass 3, which then
only swapped, kept them. A pass that finds nothing to fix copies its input.
A pass works in this order:

1. Setup by threshold voltage. The kit's LVT and SLVT cells have the same
   outline and pin shapes and differ only in their threshold-voltage
   layers, so a swap changes neither placement nor wires, and the extracted
   parasitics stay exact. Each round takes the worst path to every endpoint
   that fails setup and swaps the LVT cells of its data path (scan
   flip-flops included, clock-tree cells and clock gates not) to SLVT, while
   the SLVT share stays under 30% of the cells (the specification allows
   35%). A swapped cell that lies on a path failing hold beyond the hold
   slack before the pass goes back to LVT and is not swapped again.
2. Slew and capacitance (every pass that routes), inside the incremental
   global route. The driver of every net with a pin over 225 ps, or over its
   capacitance limit, takes the next larger cell of its function and
   threshold voltage, for up to four rounds. A driver still over 225 ps
   that has no larger size (or is a scan flip-flop, which keeps its size)
   gets a BUFx4f beside it that takes the whole net, and a net whose far
   loads alone are over 225 ps gets one halfway to them. With buffers only
   over 250 ps, nets left between 225 and 250 ps rose by up to 16 ps in the
   route after the pass, from the larger loads of the sized cells, and 8
   pins were over the limit (eco-04). Clock nets get no buffer: the first
   whole run of this ECO buffered the outputs of two chain-table clock
   gates, and the branches behind them failed hold by 20.3 ps after the
   route (signoff-06), since a new net is timed on a wire-load estimate
   until it is routed. Since 5f67a95 the driver of a clock net over the
   target is sized up like any other, clock gates included (the ICG cells
   are kept from synthesis's and the resizer's choice, not from sizing).
   Sizing makes no new net, so the hold repair after it times the moved
   branch on its extracted wires. Between 89ab323 and 5f67a95 clock nets
   were left out of sizing too, and on the routed block of 9f9c016 one
   chain-table gate (``g_entry[13]``, an ICGx1 59 um from its subtree's
   BUFx16f) kept its net at 263 ps, over the 250 ps limit. Since c882947
   this step runs in every pass that routes whenever a pin is over the
   225 ps target; before, it ran only when a pin was over the 250 ps limit.
   On signoff-08, pass 2 routed for hold with no pin over 250 ps and so
   sized nothing, and the far loads of net ``_20251_`` (a BUFx3 driving
   ten loads over 70 um) went from 234.6 to 244.2 ps on pass 1's
   extraction to 253.4 to 263.1 ps on pass 2's: a route of the whole block
   moves nets that the pass did not touch.
3. Setup by sizing (every pass that routes). A path within the setup margin that
   has no LVT cell left is sized: on the worst path to each such endpoint
   the data-path cell with the longest delay that has a larger size of its
   function and threshold voltage takes it on trial, and keeps it only when
   the endpoint gains and the block's worst slack does not drop; up to
   three cells are tried per endpoint and eight rounds are run. The nets
   keep their extracted wires, so this timing is exact until the route.
4. Hold (every pass that routes), by the resizer with new cells and a 5 ps
   margin, at SS, TT and FF; endpoints that it leaves get a delay buffer of
   their own. The sign-off judges hold at all three corners, and TT hold is
   not bounded by the other two.

A pass that routes swaps and sizes to a setup margin of 5 ps, which the
route after it may take; pass 3, when it only swaps, swaps to 0 ps on the
last extraction, which stays exact. On signoff-05's block, pass 1 without the margin and the sizing
came out of its route at -7.6 ps on three paths with no LVT cell left, one
of them through a slew buffer that the pass had added; sizing two cells on
them gave +6.5 ps on the same extraction (eco-04).

The port budgets refer each port to a register near its clock's mean
arrival, which the constraints' helper measures when the SDC is read. Each
pass, and the final stage, read the SDC again once the extracted parasitics
are in, as the sign-off reads it. Read before the parasitics only, the
helper picked a register whose extracted arrival at FF is 11.1 ps later
than that of the sign-off's pick, so hold on paths from input ports looked
11.1 ps better in the flow than in the sign-off: on signoff-08's ECO result,
+7.2 ps in a session of the ECO's kind against -4.0 ps in the sign-off, from
``scan_in[0]`` to a chain-table scan input, and -3.8 ps with the SDC read
again (a scratch session on that database; the figure is the flow's worst
hold at FF). The routing stage's own summary line still reads the SDC
before the parasitics only, so its hold figures on port paths keep this
offset; the ECO does not use them.

Route after the edits
~~~~~~~~~~~~~~~~~~~~~

Unchanged cells (same outline and place; a threshold-voltage swap counts as
unchanged) are locked during placement, so that only new and resized cells
move. The incremental global route takes the global-route stage's layer
adjustments and resistance-aware layer assignment, so that the nets of new
and resized cells get guides of the same kind as the rest.

The pass then removes every signal wire and routes the whole block again
from the global route's guides, with the same options as the routing stage
and at most 30 router passes. The guides of the nets that the edits did
not touch are those that the routing stage followed. The nets with a pin
added or taken away, or on a new, resized or moved cell, are written to
``reports/6_ecoN_changed_nets.rpt``. ``reports/6_eco.rpt`` gives their
count, the violations after each router pass, and the time of the route
and of the pass. A pass keeps its new cells only when the router finishes
without violations and every net is routed. Otherwise its swapped
database, with its input's SPEF, is its result, and the report gives the
reason: the router's error, the violations left, or unrouted nets. The
block is extracted after each route, and the next pass works on that
extraction.

The whole block is routed, not only the changed nets among the kept wires
of the rest, for three reasons. Routes of the whole block converged in 7
to 9 router passes in every ECO pass from signoff-06 to signoff-09. Routes
in place have stopped with DRT-1231 on this block (eco-01) and stayed at
3,017 violations after it (signoff-05), and a failed route cannot be
retried in its own session: a second detailed route after one that ended
with violations stays stuck even when every wire has been removed, while a
new session routes the same database clean (eco-07). And a route in place
saves no time: on signoff-09's block it took about as long (eco-05: 2 h
12 min for the ECO at eight threads against 2 h 21 min at twelve) and left
setup 5.8 ps lower.

Spare cells and fill
~~~~~~~~~~~~~~~~~~~~

Spare cells (instances named ``spare_*``) stay exactly as placed. The
resizer is told not to touch them or their nets, the swaps and sizing skip
them, placement keeps them locked, and a pass stops with an error when a
spare cell is missing or its master, place or orientation has changed
(seen to fail on a scratch block in eco-05). The resizer keeps its
dont_touch flag in the database, so each database that a pass writes
carries the flags that the spare cells and their tie nets had when the
pass began: the gates and ties dont_touch, the flops and the tie nets not
(doc/floorplan.rst), which ``make check-floorplan`` holds the final block
to. Release 1.1's block has no spare cells.

The final stage inserts fill after the ECO, so the routed block has none.
A pass that routes and finds fill or decap cells (class CORE SPACER) in its
input removes them before its edits, so that new and resized cells find
free sites. After a clean route it puts fill back as the final stage does,
each fill cell in every threshold flavour that the block uses. The swapped
database keeps the input's fill. eco-06 ran pass 2 once on a filled copy of
eco-05's pass 1 result: the same edits and nets as on the unfilled block, a
clean route, and every row filled again from end to end.

DRT-1231
~~~~~~~~

From 8567dcd to 8ba7b0b, and again from 2c54d5a, every pass that routes
removes every signal wire and routes the block again. Routed in place, the
router had stopped with DRT-1231 (a pin without an access point) on the scan-enable pin of a
chain-table flip-flop, in eco-01 and in each of signoff-05's three attempts.
On signoff-09's block three routes in place (eco-05's two passes and
eco-06) finished without it, and the two flip-flops named then had neither
a changed neighbour nor a changed net there. The cause was not found
(eco-05).

The router computes access points once for each class of cells with the
same master, orientation and offset to the tracks, on the first cell of the
class, and the check that validates them sees only that cell's own shapes.
A cell placed beside a flip-flop therefore cannot take an access point from
it, and a conflict with a neighbour becomes a router violation that the
later passes repair. The router raises DRT-1231 when a routing window takes
in a pin of a net that it routes and none of the pin's access points lies
inside the window. Should it stop a pass, the route is ended, the pass
falls back to its swapped database, and the report gives the router's
message; the route is not retried in the same session (eco-07).

The incremental global route removes the detailed wires of every net that
it routes again (eco-05). If the OpenROAD build of signoff-05 did the same,
the passes of d657ebb and 57df143, which were meant to keep the wires of
changed nets, kept no more wires than the passes of 4759cb9 to 930f1af.

Earlier repairs
~~~~~~~~~~~~~~~

Setup was first repaired with the resizer's buffering on the wire-load
estimate, and it fell from -97.6 to -181.7 ps once routed (signoff-02).
Repair by the resizer's sizing alone stopped inside the incremental global
route with RSZ-0074 (route-05-loss). Slew sizing before the incremental
route began left the detailed router with 4,062 violations (eco-02).
