route-07: clock root at the port and a chain-table margin at global route
=========================================================================

Two changes to the flow, tried in scratch folders on the placed database
of route-06 (same placement as signoff-02), four threads for the tree and
global route, six for the detailed route:

* Tree stage: one BUFx16f beside the ``clk`` port takes the whole clock
  net before the tree is built. The tree builder still parts the clock
  gates (taken as macro sinks) from the free registers, but now below this
  buffer, so that the port's delay is common to every launch and capture
  pair and common-path pessimism removal credits it::

    [WARNING CTS-0041] Net "clk" has 1 sinks. Skipping...
    [INFO CTS-0011]  Clock net "clk_root" for macros has 273 sinks.
    [INFO CTS-0011]  Clock net "clk_root_regs" for registers has 2456 sinks.

* Global-route stage: during setup repair only, the cells on paths into
  chain-table registers that are within 150 ps of failing get a late data
  derate of 1.155 instead of the constraints' 1.05 (7,384 cells). On
  route-05 extraction added 20 to 36% capacitance to exactly these nets
  (route-05-loss). The derate is set back before hold repair and before
  any report.

Figures (slow corner, setup; hold at the fast corner)::

                                         route-06       root only      root and margin
  clock tree                             +20.5 / +3.5   +20.2 / +2.1   (same tree)
  global route, before repair            -30.0, TNS -2,065   -32.3, TNS -389    -32.3, TNS -389
  global route, repaired                 +11.6 / +8.0   +10.3 / +7.0   +51.6 / +7.9
  cell area after global route (um2)     20,727         20,746         20,752
  routed, extracted                      -99.0, TNS -45,206             -76.7, TNS -9,355
  routed hold (slow / fast)              -7.9 / -19.4                   -16.9 / -14.6

The root buffer cuts the total negative slack before repair by a factor of
five on the same placement; the margin leaves 41 ps more slack after repair
for 25 um2 of cell area. Together they gain 22 ps of worst slack and cut the
total by a factor of five after extraction. The root-only variant was not
routed, so the share of each change in the routed figure is not known.

The worst routed path is the chain-table loop again, from an entry's
first-run register (below its clock gate) to another entry's line flag (on
the free tree)::

  454.4 ^ u_chain_table.g_entry[52].u_entry.class_id[0]$_DFF_P_/CLK    (426.4 at global route)
  1532.8 ^ u_chain_table.g_entry[15].u_entry.cur$_SDFFE_PN0P_/D
  1510.8 ^ u_chain_table.g_entry[15].u_entry.cur$_SDFFE_PN0P_/CLK      (1512.0 at global route)
  7.1 clock reconvergence pessimism
  -76.7 slack (VIOLATED)

Mean late clock arrival at the scan flip-flops (slow corner), grouped by
whether a clock gate lies above them, on the tree stage's placement
estimate and on the extracted block of the root-and-margin variant:

==========================  =======  ===========  ===========
registers                   count    tree stage   routed
==========================  =======  ===========  ===========
chain table, free tree      830      387.3 ps     388.8 ps
chain table, gated          4,914    397.9 ps     433.3 ps
elsewhere, free tree        1,622    392.4 ps     388.3 ps
elsewhere, gated            3,580    392.6 ps     403.2 ps
==========================  =======  ===========  ===========

As in route-05, the subtrees below the chain table's clock gates grow by
about 35 ps after routing while the free tree stays put; the tree stage
leaves them 10.6 ps apart and extraction makes it 44.5 ps. That skew is now
the larger part of the loop's miss. Candidates for the tree stage, not yet
tried: stronger clock gates than ICGx1 (whose output slew is 83 to 100 ps
into a BUFx16f), or balancing the two trees on the global route's
parasitics.

Both changes are in the flow (commit 653ea2b). The routed block of the
root-and-margin variant is the input of the ECO trial eco-02.
