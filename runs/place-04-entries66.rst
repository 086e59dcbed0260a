place-04: ENTRIES 66
====================

Synthesis counted 47,495 cells at 64 entries and 48,066 at 66, so 66 was
chosen as the value nearest the planned 48,000 cells. The placement report
of that netlist (commit d511ae0) reads::

  cells 49815, named under u_chain_table 5649, SLVT 6921
  cell area 8025.3 um2, macros 11587.0 um2, core 35660.4 um2, utilization 55.00%
  scan chains 1331 1331 1331 1331 1331 1331 1331 1331 190
  placement legal
  unconstrained endpoints 0
  worst slack max 28.70
  tns max 0.00

The worst path is the chain-table loop from the run register
``u_chain_table.xe_high_q[5]`` to ``g_entry[37].u_entry.lxe[5]``. The
broadcast of the run register to 66 entries is a chain of three BUFx2
stages of fanout 10 and takes 274 ps of the path, against 150 ps in the
plan's budget. The compare, find-first and load select follow. Duplicating
the run register once for each group of eight entries would take about
100 ps off the broadcast.

One slew of 0.47 ps over the 250 ps limit remains after repair. Hold and
routing were not run.

The early sign-off run on this database (lock, taps, exceptions,
constraints, SDC) passed, and the floorplan check passed every rule.
