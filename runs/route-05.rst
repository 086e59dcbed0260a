route-05: compare copies routed, the loss moves to the clock gates' subtrees
===========================================================================

The clean rebuild of commit 82fd1ff (signoff-02) gave each group of eight
chain-table entries its own copy of the token's compare fields, and every
stage from placement read the RC table fitted to OpenRCX. The global route
was repaired to +11.6 ps with zero overflow, and the detailed route ended
with no violation after six passes in 55 minutes on 10 threads, with 7% less
wire than route-04::

  global route: setup WNS -30.0 ps, TNS -2065.1 ps at slow, hold WNS 5.4 ps at slow, -6.1 ps at fast
  global route, repaired: setup WNS 11.6 ps, TNS 0.0 ps at slow, hold WNS 21.3 ps at slow, 8.0 ps at fast
  [INFO DRT-0199]   Number of violations = 0.
  Total wire length = 502762 um.
  routed, extracted: setup WNS -97.6 ps, TNS -41663.1 ps at slow, hold WNS -4.5 ps at slow, -18.9 ps at fast

The extracted figure is the same as route-04's, but the cause is not. The
broadcast that route-04 lost on now takes one buffer, and the worst path is
the same loop launched from an entry's first-run register, which sits below
its clock gate, into an entry's line flag on the free register tree::

  501.9 ^ u_chain_table.g_entry[56].u_entry.class_id[1]$_DFF_P_/CLK   (launch, below u_first_gate)
  1609.3 ^ u_chain_table.g_entry[0].u_entry.cur$_SDFFE_PN0P_/D
  1570.3 ^ u_chain_table.g_entry[0].u_entry.cur$_SDFFE_PN0P_/CLK      (capture, 394.3 after the edge)
  -97.6   slack (VIOLATED)

The data path takes 1,107 ps, and the launch clock arrives 108 ps after the
capture clock, which is the whole miss. The two paths part at the clock port: the
tree builder gave the clock gates a tree of their own and the registers
another (``clk_regs``), balanced by delay buffers on the estimate. So the
5% derates act on the whole of both paths, and common-path pessimism
removal gives nothing back. The late arrival at every scan flip-flop,
grouped by whether a clock gate lies above it, shows the gated subtrees
growing after routing while the free tree stays put:

==========================  =======  ===========  ===========  ===========
registers (slow, late)      count    CTS mean     routed mean  routed p95
==========================  =======  ===========  ===========  ===========
chain table, free tree      830      455.7 ps     453.9 ps     460.5 ps
chain table, gated          4,914    468.4 ps     492.0 ps     509.9 ps
elsewhere, free tree        1,737    448.6 ps     439.9 ps     462.8 ps
elsewhere, gated            3,655    454.0 ps     459.1 ps     481.2 ps
==========================  =======  ===========  ===========  ===========

The gated subtrees of the chain table (an ICGx1 and two levels of buffers)
came out 24 ps later on average and up to 30 ps
later at the top than the tree stage estimated. Together with the 13 ps
that the builder left between the two trees and the derates on two
unshared 450 ps paths, that is the miss.

A buffer at the clock pin that carries both trees was tried on the routed
block in a scratch session (parasitics of the port net left as extracted).
It moved the worst slack from -97.6 to -91.3 ps and the total from -41.7 to
-49.0 ns, because most of the difference at the port is the wire to the far
tree root, not the driver, so the buffer is not in the flow.

What follows: the ECO stage repairs the extracted block (signoff-02). The
structural fix is in the tree stage, by balancing the gated subtrees to the
free tree on better wire estimates for the short nets below each clock gate,
or by taking the loop's capture registers later on purpose. Neither has been
run yet.

==========================  ==============  ==============
figure                      route-04        route-05
==========================  ==============  ==============
setup WNS at SS, extracted  -97.3 ps        -97.6 ps
setup TNS, extracted        -35,786 ps      -41,663 ps
hold WNS at FF, extracted   -10.7 ps        -18.9 ps
slew violations             782             1,117
routed wire                 540,667 um      502,762 um
router passes               8               6
==========================  ==============  ==============
