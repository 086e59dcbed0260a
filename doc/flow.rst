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
place       place.tcl           ``4_place.odb``         scan swap, chains, pins, placement, repair
cts         cts.tcl             ``5_cts.odb``           root buffer, trees, SRAM clock pins, restitch
groute      groute.tcl          ``6_groute.odb``        global route, repair on its parasitics
route       route.tcl           ``6_route.odb``         detailed route, band check, extraction
eco         eco.tcl             ``6_eco.odb``           VT swap, sizing, hold repair, reroute
final       final.tcl           ``6_final.odb``         fill, router check, netlist, SPEF, GDS
views       views.tcl           ``views/``              abstract, timing models, hand-off copies
==========  ==================  ======================  ==================================================

Technology set-up
-----------------

``scripts/tech_setup.tcl`` writes the set-up from the installed ASAP7
platform and only removes or tightens what the kit offers:

* Synthesis exclusions are the kit's own list, plus every scan and clock-gate
  cell, DFFHQx4 (so that flops map to DFFHQNx1, which has a scan twin) and
  DFFASRHQNx1 (no scan flop has an asynchronous reset).
* The clock tree uses BUFx4 to BUFx16f in LVT, with BUFx16f at the root.
  Hold repair uses BUFx2 to BUFx4. Fill is the DECAP cells and the two
  fillers.
* Signals route on M2 to M7, clocks on M4 to M7. M8 and M9 are left to the
  supply mesh.
* The M7 reservation is 16 tracks of every 48 from the die's west edge.
* The RC table starts from the platform's correlation table, with M8 and M9
  given the extraction rules' resistance so that grid analysis can run.
  ``flow/rc_table.tcl`` then overrides M2 to M7 and the placement estimate
  with values fitted to OpenRCX on a routed block of this design (see RC
  table below).

Timing repair and margins
-------------------------

Each stage that changes the netlist repairs setup to a margin above zero,
because the next stage's parasitics are worse than its own. Hold is repaired
with both the slow and the fast corner loaded.

==========  =========================  ==============  =============
stage       parasitics                 setup margin    hold margin
==========  =========================  ==============  =============
place       placement estimate         20 ps           not repaired
cts         placement estimate         20 ps           5 ps
groute      global route               10 ps           8 ps
eco         OpenRCX extraction         0 ps (swap)     5 ps
==========  =========================  ==============  =============

The clock tree stage estimates clock wires with the table's M5 and M6
values rather than the platform's single clock value, because the tree is
routed on the middle layers.

Stage margins
-------------

``scripts/stage_margins.tcl`` times every endpoint of the routed block three
ways and reports how much slack each loses from placement and from global
route to sign-off. A stage's margin is covered when no endpoint loses more
than it. On the block of route-04 the losses were:

==============  ========  ========  ========  ========
from            median    99%       99.9%     worst
==============  ========  ========  ========  ========
placement       10.1 ps   166.2 ps  209.8 ps  464.3 ps
global route    -2.1 ps   93.6 ps   110.5 ps  134.2 ps
==============  ========  ========  ========  ========

On the rebuilt block (signoff-02, compared with the routed database of
route-05) global route loses up to 131.8 ps (99.9% 109.3 ps, median
-0.8 ps) and placement up to 439.5 ps, so neither margin is covered yet.
There the loss comes from the clock gates' subtrees in the chain table,
which arrive later after extraction than the tree stage estimated
(:doc:`clocking`).

The global route's margin of 10 ps is therefore not covered. The endpoints
that lose most sit behind the chain table's broadcast nets, which run side
by side over the whole table and carry far more coupling capacitance than
the table's average value per micron gives them. The placement figures
compare ideal clocks with the built tree, so they also hold the clock skew.

Chain-table margin. During setup repair at global route, and only there,
the cells on paths into chain-table registers that are within 150 ps of
failing see a late data derate of 1.155 instead of the constraints' 1.05.
Extraction added 20 to 36% capacitance to these nets on route-05, about
100 ps on the loop; the derate has the repair leave that margin on them
alone (route-07: +51.6 ps after repair against +10.3 ps without it, for
25 um2 of cell area). It is set back to the constraints' value before hold
repair and before any report. Until the margins are covered, the ECO stage
repairs what extraction shows.

RC table
--------

``scripts/rc_correlation.tcl`` fits each layer's resistance and capacitance
per micron to OpenRCX over every routed net, by least squares on the routed
length per layer and the via count per cut layer, and compares the table
with the fit. On the block of route-04 (55,578 nets, 540,668 um) the
platform's table is off by more than 10% on four layers:

=======  ==========  ========  =======  ==========  ========  =======
layer    table R     RCX R     error    table C     RCX C     error
=======  ==========  ========  =======  ==========  ========  =======
M2       46.23       29.76     +55.4%   0.1845      0.1592    +15.9%
M3       36.33       31.30     +16.0%   0.1540      0.1318    +16.8%
M4       20.31       18.05     +12.5%   0.1894      0.1816    +4.3%
M5       19.30       18.99     +1.6%    0.1716      0.1563    +9.8%
M6       11.86       11.87     -0.1%    0.1761      0.1703    +3.4%
M7       12.53       12.51     +0.2%    0.1470      0.1724    -14.7%
=======  ==========  ========  =======  ==========  ========  =======

Resistance is in ohm/um and capacitance in fF/um, with coupling capacitance
counted to ground. The fit's residual is 0.1% of the extracted resistance
and 12.4% of the capacitance (rms over the nets), so the layers' mean values
are well defined, while single nets scatter about them. ``RC_TABLE=FILE``
writes the fitted values as a table in the flow's units. The table fitted
on route-04 is committed as ``flow/rc_table.tcl`` and is read by every stage
from placement on. The check is run again on each new routed block, against
the table as loaded. On signoff-02 the fitted table holds M2 to M6 within
8.6% and the signal and clock estimates within 4.3%, while M7's capacitance
is 29.6% above the extracted value, so the M7 row is still open.

ECO stage
---------

The ECO stage reads the routed block with its extracted parasitics at SS
and FF and works in this order:

1. Setup, by threshold voltage. The kit's LVT and SLVT cells have the same
   outline and pin shapes and differ only in their threshold-voltage
   layers, so a swap changes neither placement nor wires, and the extracted
   parasitics stay exact. Each pass takes the worst path to every endpoint
   that fails setup and swaps the LVT cells of its data path (scan
   flip-flops included, clock-tree cells and clock gates not) to SLVT, while
   the SLVT share stays under 30% of the cells (the specification allows
   35%). A swapped cell that lies on a path failing hold beyond the hold
   slack before the ECO goes back to LVT and is not swapped again. The
   swapped database is written as ``6_eco_swap.odb``.
2. Hold, by the resizer with new cells; endpoints that it leaves get a
   delay buffer of their own.

Unchanged cells (same outline and place; a threshold-voltage swap counts as
unchanged) are locked during placement, so that only new and resized cells
move, and the wires of every net whose pins changed or moved are removed
and routed again. Nets that the hold repair makes are timed with a
wire-load estimate until they are routed, so the stage extracts the block
again at its end, and when setup is then more than 1 ps worse than after
the swap, the swapped database with the routed block's SPEF is taken as the
ECO's result and the report says so; the same holds when the router does
not finish without violations within 30 passes. When nothing needs new
cells the swapped database is the result. Slew is not repaired in the ECO:
drivers sized up by script before the incremental global route left the
detailed router with 4,062 violations after 64 passes (eco-02).

The earlier ECO repaired setup with the resizer's buffering on the wire-load
estimate, and setup fell from -97.6 to -181.7 ps once routed (signoff-02).
Repair by the resizer's sizing alone stopped inside the incremental global
route with RSZ-0074, and before it with signal 11 in the global router's
callback (runs/route-05-loss.rst). On route-06's block the swap alone took
setup from -99.0 to -33.5 ps, and on route-07's from -76.7 to -7.9 ps
(eco-02).

The router can stop with DRT-1231 (a pin without an access point) on a cell
beside the edits whose nets were left routed. The stage then removes the
wires of every net on the cells that the log names and routes again, at
most four times, and it writes the placed block before the first attempt.
