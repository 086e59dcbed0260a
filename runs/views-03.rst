views-03: written SDC and hold views on a scratch final
=======================================================

The views of commit 2dc8496 were written and read back on a scratch block.
It is not a sign-off block. The routed database of a clean rebuild of
dc4c744 (route stage, 0 router violations) was taken before the ECO and
finished with ``flow/final.tcl``, so its timing is not closed:

::

  router markers after fill 979
  slow     setup WNS   -78.2 ps TNS   -6017.5 ps, hold WNS   -44.2 ps TNS    -525.0 ps
  fast     setup WNS   321.6 ps TNS       0.0 ps, hold WNS   -29.3 ps TNS    -471.9 ps
  cells 56348, cell area 9053.3 um2 without fill and taps

The six views sessions were run by hand with the Makefile's command lines
and ``NUM_CORES=2``, and then ``make check-views NUM_CORES=2`` at 476e46d,
which took 31 minutes. Most of that went to the two sessions that time
the original constraints with all three corners loaded, 10.5 minutes for
the functional mode, beside the scratch script below, and 6.6 minutes for
the shift mode. Each plain OpenSTA session took about 1.5 minutes.

Written SDC
-----------

``flow/views.tcl`` resolved ``at_mean_arrival`` with the slow, typical and
fast corners loaded and wrote these reference pins:

=====  ============  ==================================================  =========================
mode   clock         reference pin                                       off the mean (SS, TT, FF)
=====  ============  ==================================================  =========================
func   ``clk``       ``u_run_fifo.g_word[31].stored_q[39]$_DFF_P_/CLK``  -0.47, +0.34, +0.10 ps
func   ``ring_clk``  ``u_ring_node.height[4]$_SDFFE_PN1P_/CLK``          -1.19, -0.13, +0.47 ps
shift  ``clk``       ``u_chain_table.closed_q[17]$_DFF_P_/CLK``          +0.08, -0.12, -0.00 ps
shift  ``ring_clk``  ``u_ring_node.height[4]$_SDFFE_PN1P_/CLK``          +0.08, -0.11, -0.16 ps
=====  ============  ==================================================  =========================

Read in plain OpenSTA (``sta``) on the delivered netlist and SPEF, with no
warning, the written files give every port's setup and hold slack exactly
as the original constraints do with the helper on the final database, at
every corner and in both modes (largest difference 0.00 ps against the
0.05 ps limit). The text of each file holds every constraint of the
original, and only the helper's lines differ.

Sign-off times each corner in a session of its own, where the helper picks
its own register. A scratch script timed the original constraints that way
and set the port slacks against those of the written files:

=====  =======  ===================  ===================
mode   corner   ``clk`` ports        ``ring_clk`` ports
=====  =======  ===================  ===================
func   slow     +0.56 ps             +3.51 ps
func   typical  -0.63 ps             +1.40 ps
func   fast     -0.12 ps             -0.63 ps
shift  slow     -0.09 ps             +0.12 ps
shift  typical  +0.31 ps             0.00 ps
shift  fast     +0.10 ps             0.00 ps
=====  =======  ===================  ===================

The largest is 3.51 ps on the ring ports at SS, against their 4,000 ps
budgets. ``make check-views`` does not judge this difference.

Hold views
----------

The hold views move every clock-to-output table by the difference between
the shortest and the longest path, by up to 288.9 ps at SS, 225.7 ps at TT
and 189.9 ps at FF, each time at ``s_axis_pix_tready``. Read for min
analysis beside the Liberty view, they agree with the block's shortest
paths within 0.30 ps:

=======  ===================  =====  ========  ==============================
corner   kind                 count  largest   port
=======  ===================  =====  ========  ==============================
slow     clock_to_output        172  -0.31 ps  ``scan_out[6]`` rise
slow     clock_to_output_min    172  -0.27 ps  ``m_axis_seg_tdata[12]`` rise
typical  clock_to_output        172  -0.30 ps  ``scan_out[6]`` rise
typical  clock_to_output_min    172  -0.27 ps  ``scan_out[6]`` rise
fast     clock_to_output        172  -0.31 ps  ``scan_out[6]`` rise
fast     clock_to_output_min    172  -0.30 ps  ``scan_out[6]`` rise
=======  ===================  =====  ========  ==============================

Setup and hold arcs agree within 0.01 ps, pin capacitances exactly, and the
abstract passes as in views-02.

A hold view in a file of its own was chosen after a trial in plain OpenSTA.
A wrapper around one instance of the block, with ``clk`` propagated, gives
these arrivals at ``s_axis_pix_tready`` at SS:

========================================================================  =========  =========
libraries read                                                            min        max
========================================================================  =========  =========
``dorab_lsd_slow.lib`` alone                                              793.15 ps  796.91 ps
the same, with a second ``rising_edge`` group flagged ``min_delay_flag``  793.15 ps  796.91 ps
``-max dorab_lsd_slow.lib`` and ``-min dorab_lsd_slow_min.lib``           504.29 ps  796.91 ps
========================================================================  =========  =========

The second group held the hold view's tables. OpenSTA reads it without a
warning, but both of its timing edges carry the delays of the first. A
trial without the flag, on the clock-tree database below, gave the same.

Checks seen failing
-------------------

Before the routed block was there, the checks were fed bad inputs in
scratch copies of views written from a clock-tree database with
placement-estimated parasitics. None of these inputs is in the
repository.

* The functional SDC with ``u_front_end.u_pixel_in.ready_q$_SDFF_PN0_/CLK``
  as the ``clk`` reference pin gave
  ``FAIL ... dorab_lsd.func.sdc: clk counts from u_front_end.u_pixel_in.ready_q$_SDFF_PN0_/CLK, the helper chooses u_chain_table.g_entry[51].u_entry.lxs[10]$_DFFE_PP_/CLK``
  and slack differences of up to 14.48 ps at SS.
* The shift SDC with ``scan_in[9]`` for ``scan_in[8]`` gave
  ``Warning 366: dorab_lsd.shift.sdc line 48, port 'scan_in[9]' not found``
  in each plain session, a text difference from the original, and
  ``setup at scan_in[8] rise is 5759.088 with the helper, INF as written``.
* The slow hold view with every clock-to-output table 20 ps later gave
  ``FAIL slow clock_to_output_min 172 arcs, largest difference +20.17 ps at m_axis_seg_tvalid fall``.
* Without ``dorab_lsd_typical_min.lib`` the check stopped at once with
  ``FAIL .../dorab_lsd_typical_min.lib is missing or empty``.
* ``flow/views.tcl`` on constraints with an added
  ``set_input_delay {*}[at_mean_arrival clk] ...`` stopped with
  ``constraints/dorab_lsd.func.sdc has a use of the helper that is not replaced``.

The first scratch run with the wrong reference pin also showed that a plain
session that reads everything prints nothing, and the check stopped on the
empty log. 476e46d accepts an empty log.

Not checked
-----------

The hold views keep the output transition tables of the longest path. The
guards in ``flow/views.tcl`` against an output arc that is not clocked, or
against a table without a measured shortest path, were not made to fail.
No SoC-level run used the views. The sign-off difference in the second
table comes from a scratch script and is not part of the check. The GDS,
netlist and SPEF copies were not compared with their sources, beyond the
plain sessions reading the netlist and SPEF.
