route-05-loss: where the global route's estimate loses to extraction
====================================================================

Scratch sessions on the databases of signoff-02 (commit 82fd1ff with the
ECO fix 30dc47c): the worst path of route-05 was reported once on
``6_groute.odb`` with ``estimate_parasitics -global_routing`` and once on
``6_route.odb`` with its OpenRCX SPEF, slow corner, same start and end
point. Neither session changed the design.

The path to ``u_chain_table.g_entry[0].u_entry.cur`` from
``g_entry[56].class_id[1]`` (cap in fF, times in ps; global route | extracted)::

  launch clock at the register      482.5  |   501.9   (+19.4)
  capture clock at the register    1576.1  |  1570.3   (-5.8)
  data path, clock to D            1005.8  |  1107.4   (+101.6)
  slack                              29.3  |   -97.6   (-126.9)

  net driven by        cap GR  cap RCX   stage delay GR  RCX
  _69081_ AND3x1        13.3    17.7           69.6     83.2
  _69082_ AND3x2        17.8    24.2           80.1     98.0
  _69083_ AO21x1         4.2     4.1           61.7     78.3  (input slew 108 -> 146)
  _78847_ OA21x2        11.7    14.2           71.6     76.9
  _78849_ BUFx2         18.7    23.2           66.1     75.9
  clkbuf_leaf_54_clk     9.8     9.5           39.0     46.4

Most of the loss is in the data path, not in the clock: the multi-fanout
nets of the chain-table loop carry 20 to 36% more capacitance after
extraction than the global route's estimate, and the slower slews carry
the loss into the next stages. Over the whole block the fitted RC table
is within 0.3% on signal capacitance (rc_correlation on signoff-02), so the
excess is local to the dense chain-table region, where the extracted
coupling to neighbouring wires is above the table's average. The clock
adds 25 ps (launch later, capture earlier), and route-05's figure of 38 ps
between gated and free chain-table registers is the clock part only. The
other direction of the loop, from the free register tree into an entry's
registers below a clock gate, fails by up to 78 ps for the same reason.

Second cause, at the clock port: the SDC drives every input with BUFx2,
and the clock tree builder parts the gated and the register trees at the
port, so the port's own late and early delays (113.9 and 74.1 ps in the
table above, 109.7 and 72.0 ps in signoff-02's own SS report) are not
common to any launch and capture pair, and common-path pessimism removal
gives back 0.0 ps on these paths.

Trials started on the same databases
------------------------------------

* Global route with ``repair_design -slew_margin 30 -cap_margin 30`` and
  setup margins of 60 and 100 ps (two sessions from ``5_cts.odb``, four
  threads each). Both were still in the first pass of repair_design after
  45 minutes (signoff-02's whole repair_design took a few minutes) and were
  stopped. No figure.
* ECO by sizing only (``repair_timing -skip_buffering -skip_gate_cloning``
  on the SPEF of route-05). Started inside the incremental global route, it
  stopped at once with::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_78848_/Y' and net '_42538_' at grid (74955, 50445): found route to 1 pins, expected 4

  A second try with ``estimate_parasitics -placement`` and the SPEF read
  again inside the session stopped the same way. A third try, with sizing
  before the session starts, crashed in the first sizing move::

    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
     3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*) in /usr/local/bin/openroad.bin
     4# odb::dbInst::swapMaster(odb::dbMaster*) in /usr/local/bin/openroad.bin

  So no sizing-only ECO has a figure. In the ECO of signoff-02,
  repair_design ran first (with EST-0027, the wire-load estimate) and the
  sizing that followed did not stop; why the order matters was not
  examined.

What follows
------------

* flow/eco.tcl keeps its repair order, which runs, and now keeps the
  routed database when its extracted setup after the ECO is worse than
  before it. That rule has not yet run.
* The data-path loss on the chain-table loop is about 100 ps and local;
  slew and capacitance margins of 30% on every net made repair_design at
  global route too slow, and the setup margins were never reached. Next candidates: a wire-capacitance factor for the
  chain table's nets only in the global-route estimate, or cell padding
  in the chain table's region at placement to lower the coupling; and a
  common clock root at the port so that the port delay is shared.
