views-02: readback of the release views (signoff-06)
====================================================

``make check-views NUM_CORES=2`` (``scripts/check_views.tcl``) was run on
the views that ``make signoff`` wrote in run signoff-06 (commit c14f918,
release 1.0), in that run's own tree, after the run had ended. It took
2 min 35 s. As in views-01, one session per corner reads the kit's
technology and cell LEFs, the abstract and that corner's Liberty model,
and another times the block itself from ``6_final.odb`` and
``6_final.spef`` with the run's functional constraints, as
``write_timing_model`` saw it: without the driving cell and derates, with
the port delays taken out of every path, and at the constraints' 4 fF load.
These are the first views written without ``set_load`` in the model
constraints (810796f).

::

  ok   slow: 122 signal ports in the block, the LEF and the Liberty with the same direction; supplies VDD VSS
  ok   build/flow/views/dorab_lsd.lef: 117494 rectangles, all read
  ok   abstract size 242.688 x 152.280 um, the die of the database
  ok   79 bands of 16 M7 tracks every 48, each one the floorplan's M7 blockage
  ok   none of the abstract's 4176 M7 shapes in the 79 bands
  ok   supply pins on M8 M9 only, signal pins on M2 M3 M4 M5 M6 M7
  corner   kind                count     largest  port                       result
  slow     setup                  66    +0.00 ps  ring_out_ready fall        ok
  slow     hold                   62    +0.00 ps  ring_in_valid fall         ok
  slow     clock_to_output       172    -0.30 ps  scan_out[3] rise           ok
  slow     shortest_to_output    172  +287.75 ps  s_axis_pix_tready rise     not judged
  slow     capacitance           122    +0.00 fF  clk                        ok
  typical  setup                  66    +0.00 ps  ring_in_data[1] fall       ok
  typical  hold                  62    +0.00 ps  m_axis_seg_tready rise     ok
  typical  clock_to_output       172    -0.30 ps  scan_out[3] rise           ok
  typical  shortest_to_output    172  +226.12 ps  s_axis_pix_tready rise     not judged
  typical  capacitance           122    +0.00 fF  ring_rst_n                 ok
  fast     setup                  66    +0.00 ps  ring_in_valid rise         ok
  fast     hold                   62    +0.00 ps  s_axis_pix_tdata[5] fall   ok
  fast     clock_to_output       172    -0.31 ps  scan_out[3] rise           ok
  fast     shortest_to_output    172  +191.44 ps  s_axis_pix_tready rise     not judged
  fast     capacitance           122    +0.00 fF  clk                        ok
  check_views: PASS

The clock-to-output error fell from +13.1 ps (views-01) to -0.31 ps and
the input pin error from +4 fF to 0, as the trial in views-01 predicted.
The arcs are held to 2 ps and pin capacitances to 0.1 fF.

Not checked
-----------

As in views-01: the model's one clock-to-output table per output is its
longest path, so a hold check at the outputs through the model is
optimistic by up to 287.8 ps at SS (``s_axis_pix_tready``, shown, not
judged). The clock-tree path arcs, the output transition tables, the
shift-mode constraints and the copies of the GDS, netlist and SPEF were not
read back, and the abstract was not compared with the GDS.
