cresset-tsch
============

cresset-tsch is the tunnel scheduler and shared cell buffer of a USB4-class
dock router. It carries tunneled DisplayPort, PCIe and USB3 paths between
eight adapter ports through a 32 KB shared cell buffer, at one cell written
and one read in every 850 MHz core cycle. It is built in ASAP7 as a top and
eight copies of one port partition.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   models
   design_review
   own_checks
