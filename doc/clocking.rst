Clocks, resets and crossings
============================

Clocks
------

==========  =========  ========  ==================================================
clock       func       shift     drives
==========  =========  ========  ==================================================
``clk``     1.176 ns   10 ns     everything but the ring node and the ring half of
                                 the configuration crossing
``ring_clk`` 10 ns     10 ns     ring node, staged and held settings, commit side
                                 of the crossing
==========  =========  ========  ==================================================

The two clocks are asynchronous. In scan shift both run at 100 MHz with
``scan_en`` held at 1. Setup uncertainty is 35 ps and hold uncertainty 8 ps on
both clocks in both modes, with 5% early and late derates on cells and nets.

Clock gates (``lsd_clock_gate``, one ICGx1 cell each) sit on every chain-table
entry, the line-buffer capture and window registers, the merge window and the
queue words. Their test enable is ``scan_en``, so every gated register shifts
in scan mode. An enable is always computed from short logic ahead of the
gate. The chain-table grant never drives one, because a clock-gate enable
must arrive about 100 ps earlier than a flip-flop's data pin.

The SRAM clock pins are taken off the macro branch of the tree and driven from
the register tree, so that the capture registers beside each macro and the
macro itself see nearly the same arrival.

One BUFx16f beside the ``clk`` port takes the whole clock net before the
tree is built (``clkbuf_port_clk``). The tree builder gives the clock gates
one tree and the free registers another (``clk_root_regs``); both part below
that buffer, so the port's own delay is common to every launch and capture
pair and common-path pessimism removal credits it. Without the buffer the two
trees parted at the port and the credit on paths between them was 0.0 ps
(route-05-loss); with it the global route's total negative slack before
repair fell from -2,065 to -389 ps on the same placement (route-07).

Each chain-table clock gate is moved to the centroid of the registers on
its output net before the tree is built, so that the tree builder starts
its subtree beside it. Placement leaves a gate beside its enable logic, and
on signoff-09's block the entry gates stood 37.1 um from their registers on
the median and 65.6 um at most, each ICGx1 driving that distance into its
subtree. That hop came out of extraction 20 to 30 ps later than the tree
stage's estimate, while gates that already stood beside their registers
came out exactly as estimated (cts-03). After the move every gate is within
6 um of its registers' centroid. Its enable travels the distance instead:
the worst chain-table enable slack falls from 167.3 to 162.2 ps after the
tree, far above the gate's setup requirement. On the first routed block
of the new tree (cts-04) the gate's own delay comes out of extraction as
estimated, and the gated-to-free gap is 12.3 ps at the tree stage and
31.6 ps after extraction, against 14.3 and 47.3 ps on signoff-09. The
remaining 19.3 ps of growth lies on the tree above the gates and in the
subtrees, so the aim of keeping the extracted gap within 10 ps of the tree
stage's is not met yet.

The two trees are balanced by delay buffers on the tree stage's wire
estimate, so the 5% derates act on each below the root buffer. After
extraction the gated chain-table registers still arrive later against the
free ones than the tree stage estimates, because the tree above the gates
grows by 15 to 21 ps between the estimate and extraction where the free
registers' tree grows by 3.7 ps (cts-03, on signoff-09). The chain-table
loop from a gated launch to a free capture carries that skew. On the block
of release 1.1 (signoff-09) the gap is 14.3 ps at the tree stage and
47.3 ps after extraction. The global-route stage allows for the growth with
late derates on the gated subtrees' cells and nets, fitted to a routed
block by ``scripts/fit_margins.tcl`` (see :doc:`flow`), so that no path
that meets the global route's margin fails after extraction.

The gated subtrees' wire is routed on the layers that the estimate assumes,
mostly M6 and M7, and its R and C per micron, weighted by layer, are within
3% of the estimate's M5 and M6 values in C and at or below them in R
(cts-03). The clock estimate is therefore left on M5 and M6.

The tree builder gives the root and trunk nets of every tree, and the root
net of every gated subtree, a double-spacing rule. The global route stage
keeps it on the six root and trunk nets alone (``clk_root``,
``clk_root_regs``, their ``clknet_0`` nets and the two ``ring_clk`` roots),
which carry the long wires where the gated and free trees part, and passes
it to the detailed route. With the rule on every subtree root as well, the
incremental global route inside ``repair_design`` stopped with GRT-0183
(heap underflow) on a chain-table subtree root (route-02). On the six nets
alone the global route and its repairs finish without overflow, for 584 um
more wire (route-09).

In the block of release 1.0 (signoff-06) the ECO's first pass put a BUFx4f
slew buffer on the outputs of two chain-table clock gates, and its second
pass repaired the hold that the shifted branches lost. The flow has left
clock nets out of the ECO's buffering since then, and sizes their drivers
instead. With the gates beside their registers their output nets are a few
microns long.

Resets
------

Each reset pin feeds a two-flop synchronizer (``lsd_sync``) in its own domain.
Both assertion and release are taken on the clock, so every output of the
domain changes only just after a clock edge, and a neighbour that keeps
running never sees a valid or ready fall in mid-cycle. The synchronizer's
output is the domain's reset. It resets every other register of the domain
synchronously, because ASAP7 scan flip-flops have no asynchronous reset, and
it gates the domain's valid and ready outputs directly. The synchronizer flops
are kept off the scan chains.

Crossings
---------

============================  ==========  ==========  ============================================
signal                        from        to          scheme
============================  ==========  ==========  ============================================
``rst_n``                     pin         clk         two-flop synchronizer
``ring_rst_n``                pin         ring_clk    two-flop synchronizer
commit request                ring_clk    clk         two-flop synchronizer, four-phase
commit acknowledge            clk         ring_clk    two-flop synchronizer, four-phase
reload request                clk         ring_clk    two-flop synchronizer, level
held settings (75 bits)       ring_clk    clk         held stable while the request is high,
                                                      sampled after the synchronized request
============================  ==========  ==========  ============================================

The held settings are captured by the main domain only in the cycle after its
synchronized request has risen, up to four ``clk`` periods after the offer.
The ring side changes them for a new offer only when both handshakes are
idle, but a ring reset reloads them at any time. With ``clk`` at least five
times as fast as ``ring_clk`` (:doc:`integration`, clocks and resets), the
main domain has copied an offer before a ``ring_clk`` edge can change it.
Their path is bounded in the constraints to one main clock period, so that
they settle well within the two-cycle synchronizer delay of the request.
