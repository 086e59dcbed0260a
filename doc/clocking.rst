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

The two trees are balanced by delay buffers on the tree stage's wire
estimate, so the 5% derates act on each below the root buffer. After
extraction the subtrees below the chain table's clock gates (an ICGx1 and
two levels of buffers) come out later than estimated: on route-07 the gated
chain-table registers arrive 44.5 ps later on average than the free ones
(433.3 against 388.8 ps at SS), where the tree stage estimated 10.6 ps. The
chain-table loop from a gated launch to a free capture carries that skew.
On the block of signoff-09 (commit 8ba7b0b) the gap is 14.3 ps at the tree
stage and 47.3 ps after extraction. The global-route stage allows for it
with late derates on the gated subtrees' cells and nets, fitted to a
routed block (fit-01), so that no path that meets the global route's
margin fails after extraction. Balancing the gated subtrees on better
estimates, which would remove the gap rather than allow for it, is open.

The tree builder gives the root and trunk nets of every tree, and the root
net of every gated subtree, a double-spacing rule (566 nets). The global
route stage takes the rule off all of them, because with all of them kept
the incremental global route inside ``repair_design`` stopped with GRT-0183
(heap underflow) on a chain-table subtree root (route-02). Kept on the six
root and trunk nets alone (``clk_root``, ``clk_root_regs``, their
``clknet_0`` nets and the two ``ring_clk`` roots), the global route and its
repairs finish without GRT-0183 or overflow, for 584 um more wire
(route-09). That database was not routed in detail, so the flow still
routes every clock net with the default rule.

In the block of release 1.0 (signoff-06) the ECO's first pass put a BUFx4f slew
buffer on the outputs of two chain-table clock gates (``g_entry[13]`` and
``g_entry[22]``, ``last_clock``), and its second pass repaired the hold that
the shifted branches lost. The flow has left clock nets out of the ECO's
buffering since 89ab323. The cause lies in the tree stage: it puts a gated
subtree's root buffer among its registers and leaves the clock gate where
placement put it. On the routed block of 9f9c016 the ICGx1 of
``g_entry[13]`` stands beside the cell that drives its enable, 64 um east of
the centroid of its 24 registers, and drives 59 um of wire into the
subtree's BUFx16f, which stands among them; that net's pins are at 260 and
263 ps, over the 250 ps limit. Since 5f67a95 the ECO sizes the driver of
such a net up (ICGx1 to ICGx2, one step a round), and on signoff-09 no
clock pin is over the limit after the ECO. Placing the gates beside their
subtrees at the tree stage is open.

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
synchronized request has risen, and the ring side changes them only when both
handshakes are idle. Their path is bounded in the constraints to one main
clock period, so that they settle well within the two-cycle synchronizer
delay of the request.
