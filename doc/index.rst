Dorab-LSD
=========

Dorab-LSD is a streaming line-segment detector for the vision SoC. It takes
one 8-bit luma pixel per clock at 850 MHz and sends 64-bit segment
descriptors, each frame closed by a trailer. It is one flat block,
``dorab_lsd``, built on ASAP7 with nine single-port SRAMs and closed at the
slow corner (0.63 V, 100 C) with 5% on-chip variation.

The RTL is frozen at commit 82fd1ff. The die is 242.688 x 152.280 um
(36,957 um2) and the core 239.760 x 150.120 um (35,993 um2), at 53.99%
utilization after floorplanning (:doc:`floorplan`). A change to the RTL after
the freeze needs a reason from a report, a review or a failing test.

.. toctree::
   :maxdepth: 1

   spec
   interface
   clocking
   floorplan
   flow
   integration
   verification
   design_review
