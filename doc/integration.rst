Integration notes
=================

Dorab-LSD is delivered to the SoC as one hard macro, ``dorab_lsd``, with a
die of 242.688 x 152.280 um. ``make views`` writes its GDS, the LEF
abstract, two Liberty views at each of the slow, typical and fast corners,
the final netlist, SPEF and the SDC of each mode. Figures on this page come
from run signoff-09, the clean ``make signoff`` of commit 8ba7b0b, unless
another run is named. The sign-off run passes on it, and so does every
script of the project's own. Commit 8ba7b0b is release 1.1, recorded on
that build (runs/release-1.1.rst).

The SRAMs have timing views at TT only, which the block's SDC derates by 10%
at SS and FF. No port arc passes through an SRAM, so the block's own Liberty
views do not rest on those estimates, but the internal slack on SRAM paths
does.

Pins
----

Signal pins are on M4 on the west and east edges and on M5 on the south
edge, each centred on a track of its layer. The north edge has no pins.
Positions are pin centres, measured from the die's lower-left corner, and
every pin reaches 0.084 um into the block from its edge. Pins are placed by
the tool near the logic that they serve, so the bits of a bus are not in
order along the edge. The LEF view of signoff-09 holds the same pins as
its DEF, with the same directions as its Liberty views (views-04).

The tables below are written from the final DEF by ``make pin-table
PIN_RUN=signoff-09`` (``scripts/pin_table.py``), which names the run in the
file that it writes.

.. include:: pins.rst

Clocks and resets
-----------------

``clk`` runs at up to 850 MHz and ``ring_clk`` at up to 100 MHz, and the two
are asynchronous (:doc:`clocking`). In functional use ``clk`` must run at
least five times as fast as ``ring_clk``: the main domain copies an offered
set of settings up to four ``clk`` periods after the offer, and a ring reset
can reload the held set one ``ring_clk`` period after it. In scan shift both run at 100 MHz. Port
budgets are measured against the clock edge as it arrives at the block's
registers, taken as the mean arrival over all registers of that clock
(macros and clock gates left out). The registers at the ports lie close to
that mean:

============  ==========  ==========  ==========  ========================================
clock         mean at SS  mean at TT  mean at FF  port registers, farthest from the mean
============  ==========  ==========  ==========  ========================================
``clk``       382.2 ps    287.3 ps    234.5 ps    32.1 ps at SS (96 registers)
``ring_clk``  236.6 ps    177.5 ps    145.2 ps    6.4 ps at SS (31 registers)
============  ==========  ==========  ==========  ========================================

Each reset pin is asynchronous at the block and is synchronized to its own
clock on assertion and on release (:doc:`interface`, resets). Its clock must
therefore run for at least four cycles while the pin is low. A domain's
valid and ready outputs are unknown until the second rising edge of its
clock with its reset pin low. A neighbour that leaves reset before the block
must ignore them for those two cycles, or leave reset after the block.

Power-up goes in this order:

#. Raise the supply with ``rst_n`` and ``ring_rst_n`` low, and start both
   clocks.
#. Keep ``rst_n`` low until ``ring_clk`` has made four rising edges with
   ``ring_rst_n`` low, and until ``clk`` has made four rising edges with
   ``rst_n`` low. This puts the ring domain in reset before the main domain
   asks it for settings.
#. Release ``rst_n`` and ``ring_rst_n`` in either order. The first byte
   that the ring takes after ``ring_rst_n`` is released must start a
   packet.
#. After its reset the main domain fetches the held settings from the ring
   domain, waiting for the ring domain to leave reset if it has not, and
   only then raises ``s_axis_pix_tready``. The first item on the segment
   stream is an abort trailer.

After power-up either reset can be asserted alone at any time, with the
outcome given in :doc:`interface`.

Port budgets
------------

The budgets below are those of the functional SDC, counted from the
reference clock edge at the block's registers. An input's maximum is the
time after that edge by which the SoC must have the input settled at the
block pin, and its minimum of 0 means that the SoC must hold the input until
that edge. An output's maximum is the time that the SoC may take from the
block pin to its own capturing register, setup included, and its minimum of
0 means that the output never changes before that edge.

.. list-table::
   :header-rows: 1
   :widths: 46 14 20 20

   * - ports
     - clock
     - input (ps)
     - output (ps)
   * - ``s_axis_pix_tdata``, ``s_axis_pix_tvalid``, ``s_axis_pix_tuser``,
       ``s_axis_pix_tlast``
     - ``clk``
     - 530 max, 0 min
     -
   * - ``s_axis_pix_tready``
     - ``clk``
     -
     - 530 max, 0 min
   * - ``m_axis_seg_tdata``, ``m_axis_seg_tvalid``, ``m_axis_seg_tlast``
     - ``clk``
     -
     - 590 max, 0 min
   * - ``m_axis_seg_tready``
     - ``clk``
     - 590 max, 0 min
     -
   * - ``ring_in_data``, ``ring_in_valid``, ``ring_out_ready``
     - ``ring_clk``
     - 4,000 max, 0 min
     -
   * - ``ring_out_data``, ``ring_out_valid``, ``ring_in_ready``
     - ``ring_clk``
     -
     - 4,000 max, 0 min
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - 470.4 max, 0 min
     - 470.4 max, 0 min
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``ring_clk``
     - 4,000 max, 0 min
     - 4,000 max, 0 min
   * - ``rst_n``, ``ring_rst_n``
     - none
     - 1,176 max from the pin to the first synchronizer stage, no hold
     -

In the shift mode every port but the resets has 4,000 ps, 40% of the 10 ns
period, in both directions. Inside the block the budgets were timed with
every input driven by a ``BUFx2_ASAP7_75t_L`` and every output loaded with
4 fF.

Every input lands on a register at the pin, except ``m_axis_seg_tready`` and
``ring_out_ready``. These two drive the load enables of the block's output
registers directly, and that path is timed against their budgets in the
table. All outputs come from registers.

Timing views
------------

The SDC of a mode times the block itself, from its netlist and SPEF,
against the port budgets above. The Liberty views stand for the block as
one cell when the SoC is timed around it. Each corner has two of them,
because a Liberty arc holds one delay. ``dorab_lsd_CORNER.lib`` takes each
clock-to-output arc from the longest path to that output, and the hold view
``dorab_lsd_CORNER_min.lib`` takes it from the shortest. The two files are
otherwise the same, and ``CORNER`` is ``slow``, ``typical`` or ``fast``.

.. list-table::
   :header-rows: 1
   :widths: 40 26 34

   * - check
     - timed at
     - view
   * - setup and hold at the block's ports
     - block level, with ``dorab_lsd.v`` and ``dorab_lsd.spef``
     - ``dorab_lsd.func.sdc`` or ``dorab_lsd.shift.sdc``
   * - setup at SoC registers that the block's outputs reach, and setup at
       the block's inputs
     - top level, the block as a cell
     - ``dorab_lsd_CORNER.lib``, read for max analysis
   * - hold at SoC registers that the block's outputs reach, and hold at
       the block's inputs
     - top level, the block as a cell
     - ``dorab_lsd_CORNER_min.lib``, read for min analysis

In OpenSTA each corner reads the pair as follows::

  read_liberty -corner slow -max dorab_lsd_slow.lib
  read_liberty -corner slow -min dorab_lsd_slow_min.lib

A Liberty view read alone serves both analyses with its longest paths, and
a hold check at an output is then optimistic. At SS the shortest path to
``s_axis_pix_tready`` is 287.8 ps shorter than the longest (views-02). The
shortest paths are in a file of their own because OpenSTA gives a second
clock-to-output group between the same two pins the delays of the first,
with or without ``min_delay_flag``, and so never times the shorter one
(views-03).

The Liberty views model the functional mode with ``scan_en`` held at 0. They
carry no on-chip variation of their own, so the SoC's derates apply to their
arcs as to any cell's. They are written without a driving cell on the clock
ports and hold the block's clock insertion delay as minimum and maximum
clock-tree paths. The setup and hold arcs of each input are the worst over
its paths and are the same in both views, as are the output transitions.
Read back against the block at each corner, the views of signoff-09 give
every setup and hold arc within 0.01 ps, every clock-to-output arc of both
views within 0.31 ps of the longest and shortest paths, and every input pin
capacitance exactly (views-04). The views of signoff-03 counted the 4 fF
port load twice (views-01), and the flow has written them without it since
810796f.

The port budgets count from the clock arrival at a reference register of
each clock, the one nearest the mean arrival over that clock's registers.
The constraints in ``constraints/`` find that register with a helper of the
sign-off tool (``/opt/signoff/sdc.tcl``), which an SoC's timer does not
have. ``make views`` therefore finds it on the final block with its SPEF and
all three corners loaded, and writes each mode's SDC with the register's
clock pin as the ``-reference_pin`` of every port delay. Each written file
names ``flow/views.tcl`` as its generator in its first line, and it sets the
clocks propagated, as the helper does when it measures them. The written
files must be read with the block's netlist and SPEF, because their
reference pins lie inside the block. Read so in plain OpenSTA, they give
every port's setup and hold slack as the original constraints do with the
helper, within 0.05 ps at each corner (0.00 ps on signoff-09, views-04).

Sign-off times each corner in a session of its own, in which the helper can
choose another register near the same mean. The budgets of the written
files can therefore count from an edge a few picoseconds away from the one
that sign-off used at a corner, up to 3.5 ps on the ring ports at SS in
views-03. ``make check-views`` reports the offset of each reference
register from the mean at every corner.

Programming
-----------

Settings are written over the register ring (see :doc:`interface`). A typical
sequence is:

#. Read STATUS until BUSY is 0.
#. Write T_LOW, T_HIGH, WIDTH, HEIGHT, MIN_LENGTH, MERGE_DX and MERGE_DY.
#. Write 1 to CONTROL.
#. The next frame that starts after BUSY has returned to 0 runs under the new
   set, and its trailer carries the new tag.

A frame that starts while the commit is still in flight may run under the old
set. The trailer's tag tells which.

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``. Their pins are the
straps of the block's own mesh on M8 and M9 (see the table of supply pins
above), and M8 and M9 carry nothing else.

Static IR drop was analysed at TT (0.7 V) with the power below and with each
net fed ideally at all ten of its M9 straps:

====  ==============  ===========================  =============  =====
rail  drop            worst at                     position (um)  limit
====  ==============  ===========================  =============  =====
VDD   10.1 mV, 1.44%  ``u_front_end.u_label_ram``  199.0, 130.4   2%
VSS   9.5 mV, 1.36%   ``u_front_end.u_label_ram``  199.0, 130.0   2%
====  ==============  ===========================  =============  =====

The drop of the SoC's grid down to the block's M9 straps adds to the block's
own. The block keeps its share within 2% of the supply on each rail, so the
SoC's budget for the block's region must leave those 2% free, and its grid
must feed every M9 strap. A grid that feeds fewer straps, or only M8, was
not analysed.

Power was computed at TT on the testbench's ``workload`` run (five frames at
one pixel per clock, segment stream always ready), in the functional mode
with ``clk`` at 1.176 ns and ``ring_clk`` at 10 ns. The activity comes from a
simulation without cell delays, so glitch power is left out.

==============================================  =========
part                                            power
==============================================  =========
clock network                                   6.2 mW
registers                                       4.2 mW
combinational logic                             1.8 mW
nine SRAMs, from their Liberty views            21.8 mW
nine SRAMs, 2 mW each by estimate               18.0 mW
total                                           52.0 mW
==============================================  =========

The SRAM Liberty views (``fakeram_256x128`` and ``fakeram7_256x32``) exist at
one corner only (TT, 0.7 V, 25 C), and their power tables are those of
abstract models. Sign-off counts each SRAM at what those tables give on the
workload (2.42 mW) plus the specification's estimate of 2 mW, 4.42 mW in
all. The SRAM rows, the total and both IR drops rest on these models and
are estimates. Power and IR drop at SS and FF were not computed.

Reserved M7 bands
-----------------

One third of the M7 tracks is reserved for the SoC's image buses, which cross
the block from north to south. Tracks are counted from the block's west edge.
The block puts no shape of its own in a band, power included, and its DEF
holds each band as an M7 obstruction over the full height of the die. The
LEF view of signoff-09 has none of its 4,221 M7 shapes inside a band
(views-04).

=========================  ===================================================
item                       value
=========================  ===================================================
M7 tracks                  3,792, track ``t`` at x = 0.016 + 0.064 ``t`` um
period                     48 tracks, 3.072 um
tracks in band ``k``       16, ``t`` = 48 ``k`` + 16 to 48 ``k`` + 31
bands                      79, ``k`` = 0 to 78
band ``k``                 x = 1.024 + 3.072 ``k`` to 2.016 + 3.072 ``k`` um,
                           0.992 um wide, y = 0 to 152.280 um
first band                 tracks 16 to 31, x = 1.024 to 2.016 um
last band                  tracks 3,760 to 3,775, x = 240.640 to 241.632 um
reserved                   1,264 of 3,792 tracks
free                       16 tracks west of the first band, 32 between bands
                           and 16 east of the last
=========================  ===================================================

A band spans the full width of its 16 wires at the minimum M7 width of
0.032 um, and the block may route on the free track next to it. The SoC's
bus wires must therefore be minimum-width wires on the band's tracks. The
block must be placed so that its M7 track grid coincides with the SoC's.

Scan
----

The block has full scan. Every flip-flop outside the five two-flop
synchronizers and the free spare cells is an SDFHx1 on one of nine chains,
11,136 in all, and every clock gate passes the clock while ``scan_en`` is
1. A spare flop that a change takes joins a chain, which lengthens that
chain by one and inverts its ``scan_out`` (Spare cells, below). The scan
ports are on the south edge, and chain ``n`` runs from ``scan_in[n]`` to
``scan_out[n]``. The chains of the final netlist of signoff-09, as traced
by ``scripts/scan_shift_sim.py``:

=====  ============  ======  ========
chain  clock         flops   polarity
=====  ============  ======  ========
0      ``clk``       1,368   true
1      ``clk``       1,368   true
2      ``clk``       1,368   true
3      ``clk``       1,369   inverted
4      ``clk``       1,368   true
5      ``clk``       1,368   true
6      ``clk``       1,368   true
7      ``clk``       1,369   inverted
8      ``ring_clk``  190     true
=====  ============  ======  ========

Each flop shifts through its inverting QN output, and the polarity column
gives the resulting sense of ``scan_out`` against ``scan_in``. The order of
the flops along each chain follows the clock tree and is recorded only in
the final netlist.

To shift, hold ``scan_en`` at 1 and run both clocks at 100 MHz. The shift
mode is timed with both clocks at 10 ns, and it meets setup and hold at SS,
TT and FF on signoff-09. The shift simulation of signoff-09 passes through
all nine chains with both reset pins held high. In functional use
``scan_en`` must be held at 0.

A change of ``scan_en`` is not timed in either mode, because each mode holds
it constant. Its buffer tree reaches every scan flop and clock gate, and its
settling time has not been measured, so the tester must leave time for it
before the next clock edge. ATPG has not been run, and no scan DEF or test
protocol is delivered (:doc:`verification`).

Spare cells
-----------

Since release 1.1 the placement stage adds spare cells for metal-only
changes, in 33 islands placed with the logic. Each island holds 18 spare
cells and one tie cell (:doc:`floorplan`, spare cells):

==========================================  =====
cell (LVT, ``_ASAP7_75t_L``)                count
==========================================  =====
SDFHx1 (scan flip-flop, output QN)          3
INVx1                                       4
BUFx2                                       2
NAND2x1, NOR2x1                             2 each
XOR2x2                                      1
AOI21x1, AOI22x1, OAI21x1, OAI22x1          1 each
TIELOx1                                     1
==========================================  =====

The block holds 594 spare cells in all (99 flops and 495 gates), about 1.2%
of its cells. Four islands sit among the chain table's close path, one on
the western bits of ``record_data_q``, three among the segment merge
registers, three among the segment output, two among the register ring's
registers, and 20 on a grid over the core, so that every logic cell lies
within 45 um of an island. Seven islands, enough for a change of 20 flops
and 60 gates, lie within 45 um of the middle of each of the close path, the
merge stage and the segment output. A change of that size at
``record_data_q`` reaches 60.7 um. ASAP7 has no multiplexer cell. A 2:1
multiplexer is an AOI22x1 with one inverter on the select and one on the
output, all three from the same island.

Centres are measured from the die's lower-left corner, as placed on run
spare-02. Every island is about 5 x 2 um.

=============  ==============================  ==============
island         serves                          centre (um)
=============  ==============================  ==============
``close1``     chain table, close path         138.5, 34.7
``close2``     chain table, close path         151.9, 36.0
``close3``     chain table, close path         159.5, 33.1
``close4``     chain table, close path         165.3, 31.3
``record1``    western ``record_data_q``       80.5, 39.6
``merge1``     segment merge                   187.0, 35.3
``merge2``     segment merge                   209.8, 34.5
``merge3``     segment merge                   229.5, 33.6
``output1``    segment output                  207.7, 65.9
``output2``    segment output                  218.6, 64.1
``output3``    segment output                  229.5, 62.5
``ring1``      register ring                   123.4, 114.3
``ring2``      register ring                   172.4, 102.5
``grid00``     grid, column 0, row 0           39.3, 27.1
``grid10``     grid, column 1, row 0           74.1, 22.5
``grid20``     grid, column 2, row 0           118.3, 23.3
``grid30``     grid, column 3, row 0           170.5, 25.4
``grid40``     grid, column 4, row 0           216.2, 22.3
``grid01``     grid, column 0, row 1           22.6, 52.6
``grid11``     grid, column 1, row 1           74.7, 50.4
``grid21``     grid, column 2, row 1           122.0, 51.8
``grid31``     grid, column 3, row 1           170.2, 52.1
``grid41``     grid, column 4, row 1           217.9, 57.7
``grid02``     grid, column 0, row 2           26.7, 94.6
``grid12``     grid, column 1, row 2           74.1, 95.1
``grid22``     grid, column 2, row 2           123.0, 95.5
``grid32``     grid, column 3, row 2           175.1, 91.3
``grid42``     grid, column 4, row 2           214.4, 84.8
``grid03``     grid, column 0, row 3           26.3, 128.3
``grid13``     grid, column 1, row 3           74.3, 126.8
``grid23``     grid, column 2, row 3           122.8, 131.0
``grid33``     grid, column 3, row 3           171.1, 130.1
``grid43``     grid, column 4, row 3           206.8, 128.0
=============  ==============================  ==============

Every instance of an island is named ``spare_ISLAND_CELL_N`` (for example
``spare_close2_nand2x1_1``) and its tie cell ``spare_ISLAND_tie``. Every
input of a free spare, including the clock, data, scan input and scan
enable of the flops, is on the island's tie net ``spare_ISLAND_low`` and so
held at 0. Every output is left open. The free spare flops are therefore on
no clock tree and no scan chain, and the nine chains of the Scan section
hold every SDFHx1 but these 99. No function of the RTL uses a spare. The
placed netlist of spare-01, spares included, is proved equal to the
synthesized one and to the RTL, and the scan shift simulation passes
through its nine chains.

The spare gates and the tie cells are dont_touch in the database, and the
spare flops are not. OpenROAD refuses to connect (ODB-0369) or disconnect
(ODB-0370) a pin of a dont_touch instance, so a change must clear the flag
on each spare gate that it takes before it rewires it.

Taking a spare
~~~~~~~~~~~~~~

A change takes a spare as follows:

#. Pick a free spare of the function needed in the nearest island. A spare
   is free while all its inputs are on its island's tie net and its outputs
   are open.
#. Clear dont_touch on a gate (``$inst setDoNotTouch 0`` in OpenROAD).
#. Disconnect each input from ``spare_ISLAND_low`` and connect it to its
   new net, then connect the output. Unused inputs of a taken gate stay on
   the tie net.
#. For a flop, connect ``CLK`` to a leaf net of its own domain's tree
   (``clk`` or ``ring_clk``) near the island. A register that loads with an
   enable shared by its neighbours takes the gated leaf net that clocks
   them, and any other takes a free leaf net, driven by a tree buffer and
   by no clock gate. It must not go on the root net, since the tree was
   balanced without it, nor on a net of the other domain, which the chain
   check below rejects.
#. To stay full scan, connect ``SE`` to the ``scan_en`` tree and put ``SI``
   and ``QN`` into the chain of a flop on the same leaf net, just before
   that flop, since chains follow the clock tree (:doc:`clocking`). The
   chain then holds one more flop. Every flop shifts through QN, so its
   ``scan_out`` changes polarity (chain 3 goes from 1,369 flops, inverted,
   to 1,370, true, and chain 0 from 1,368, true, to 1,369, inverted). The
   change must deliver its own chain table in the form of the one above,
   and the test patterns must follow it.
#. Route metal and vias only, and time the block again in both modes,
   scan shift included.
#. Run the floorplan check on the changed database with every taken spare
   named in ``CHECK_TAKEN``, for example::

     CHECK_DB=build/flow/6_eco.odb CHECK_TAKEN="spare_grid21_sdfhx1_1" \
         openroad -exit scripts/check_floorplan.tcl

The check treats a spare as taken as soon as any input is off its tie net
or an output is connected. A taken spare must be named in ``CHECK_TAKEN``,
and a named one must have its output connected and no input undriven. A
taken flop counts as a scan flop, so it must sit on a chain and be clocked
from that chain's domain. The eight ``clk`` chains must differ by at most
one flop, counting only the block's own flops, and each taken spare adds
one to its chain beyond that. The check prints every chain's length, the
chains whose ``scan_out`` is inverted and the chain of each taken spare. It
counts the islands' supply where the islands stand, taken spares included.
With no ``CHECK_TAKEN`` (as ``make check-floorplan`` and ``make signoff``
run it) any taken spare fails.

The base layers stay as they are, so the change can be checked against the
database before it with the sign-off's ``[frozen]`` table (``keep`` of
``base_layers``, with ``except`` naming the taken spares and a reason).
