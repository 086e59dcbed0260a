Floorplan and sizes
===================

Size
----

``ENTRIES`` was set from the whole block's synthesis. The synthesized netlist
counts 47,495 cells at 64 entries and 48,066 at 66, nine macros included, so
66 entries come nearest the planned 48,000 cells. Each entry costs about 380
cells, of which about 80 are flip-flops. The chain table is about half of the
block, the front end about a quarter, and the merge stage, the queues and the
segment output most of the rest. The compare copies of the chain table's
token register (nine copies of 37 bits, see :doc:`spec`) took the frozen RTL
to 49,045 synthesized cells.

The outline is derived from the synthesized netlist. The cell area after the
swap to scan flip-flops is 7,847 um2 and the nine macros take 11,587 um2, so
at the starting utilization of 54% the core needs 35,993 um2. The core keeps
a margin of 1.08 um on the west, south and north and 1.85 um on the east. The
west margin is fixed, because a shifted macro row put an M5 strap over an
SRAM's pins. The floorplan
stage searches the outlines near that size for the one that best meets both
the 1.6:1 aspect and the utilization:

===========================  =========================
item                         value
===========================  =========================
die                          242.688 x 152.280 um (36,957 um2)
core                         239.760 x 150.120 um (35,993 um2)
aspect                       1.594 (die)
utilization at floorplan     53.99%
M7 bands                     79 bands of 16 tracks every 48
===========================  =========================

The die's width is a whole number of M7 band periods, so exactly one third of
the M7 tracks is reserved. The core's top edge sits on a multiple of 48 nm,
because the macros' M4 pins must land on M4 tracks when they are flush with
it.

Macros
------

The eight 256x128 macros stand upright in one row along the north edge, in
pipeline order from west to east, and the label RAM follows them. Their pins
are all on the left edge, so each depth pair of a line buffer faces its pins
across a 15 um channel, with the western macro mirrored. The pairs stand back
to back. The capture, write and window registers of each line buffer are
placed in its channel, so the 128-bit buses end within a few microns of the
pins and only the narrow pixel streams leave the channel.

======================  ===========  ==============
macro                   orientation  position (um)
======================  ===========  ==============
``u_luma_ram0``         MY           1.080, 67.200
``u_luma_ram1``         R0           32.800, 67.200
``u_smooth_ram0``       MY           49.520, 67.200
``u_smooth_ram1``       R0           81.240, 67.200
``u_mag_ram0``          MY           97.960, 67.200
``u_mag_ram1``          R0           129.680, 67.200
``u_mag_ram2``          MY           146.400, 67.200
``u_mag_ram3``          R0           178.120, 67.200
``u_label_ram``         MY           194.840, 109.200
======================  ===========  ==============

The filters, suppression and hysteresis lie south of the macro row. The plan
put the chain table at the east end of the band south of the macros. A fence
there was tried and made the loop 88 ps slower, and detailed placement could
not legalize 92 of its cells, so the chain table is left to the placer. It
settles in the middle and west of the band, with the merge stage and the
segment output to its east beside their pins. Synthesis is flat, because
keeping the chain table as a module of its own cost 55 ps at placement.

Pins
----

The pixel stream, the ring, both clocks and both resets are on the west edge,
the segment stream on the east edge and the scan ports on the south edge.
Pins are placed by query on M4 and M5 tracks.

Routing layers and power
------------------------

Signals route on M2 to M7. One third of the M7 tracks is reserved for the
SoC's image buses as bands of 16 adjacent tracks on a period of 48 tracks
across the whole width. Each band is an obstruction over the full width of
its 16 tracks' wires, so that a block wire on the next track keeps the
minimum spacing to a bus wire. The block puts no shape of its own in a band,
power included. M8 and M9 carry power only.

The grid has M1 and M2 rails, M5 and M6 straps, M7 only as via landings
outside the bands, and an M8 and M9 mesh whose straps are the block's supply
pins. The SRAMs' M4 supply pins are strapped from M5.
