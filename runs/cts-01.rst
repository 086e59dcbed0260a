cts-01: clock tree on the ENTRIES 66 placement
==============================================

``flow/cts.tcl`` builds the trees of ``clk`` and ``ring_clk`` with the clock
gates as tree nodes, takes the nine SRAM clock pins off the tree builder's
macro branch and drives each from its own buffer on the register tree, then
reads the SDC again with the tree built and repairs setup and hold with the
slow and fast corners loaded. Its report reads::

  u_front_end.u_luma_ram0.u_macro      capture registers  144 at  406.9 ps, SRAM at  391.2 ps (-15.7)
  u_front_end.u_mag_ram0.u_macro       capture registers  126 at  393.8 ps, SRAM at  424.3 ps (+30.5)
  clk      slow registers 10661, arrival 335.2 to 443.5 ps, mean 404.3 ps; 96 port registers, farthest -38.9 ps
  ring_clk slow registers   196, arrival 218.4 to 234.5 ps, mean 224.8 ps; 32 port registers, farthest +9.7 ps
  cells 60618, clock buffers 1513, hold buffers 8572, cell area 9231.9 um2, core 35660.4 um2
  u_chain_table.g_entry[6].u_entry.lxe[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1497.02 1471.38   25.64 (MET)

Setup is +25.6 ps at SS and hold +1.0 ps, both with placement-estimated
wires. The stage took 1,046 s.

Hold repair is the cost. An earlier tree on the ENTRIES 64 placement found
7,868 endpoints with hold violations, almost all on scan inputs between
chain neighbours on different branches of the tree, and stopped with::

  [INFO RSZ-0032] Inserted 11056 hold buffers.
  [ERROR RSZ-0060] Max buffer count reached.

A hold margin of 5 ps in place of the first one brought this run through
with 8,572 hold buffers, which still add 1,000 um2 of cells and take the
utilization to 58%. Stitching the chains after the tree, in the order of
their clock branches, would remove most of these buffers. That is not done
yet.

======================  ============  ============
figure                  placement     clock tree
======================  ============  ============
setup WNS at SS (ps)    +28.7         +25.6
hold WNS (ps)           not timed     +1.0
cells                   49,815        60,618
cell area (um2)         8,025         9,232
======================  ============  ============
