DARNING-SPC
===========

.. toctree::
   :maxdepth: 2

   spec
   solver
   map
   periphery
   interface
   design_review
   verification
   integration
   pads
   pads_125mhz
   timing_correlation
   datasheet
