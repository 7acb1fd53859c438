Chinook-ADCCAL
==============

.. toctree::
   :maxdepth: 2

   specification
   interface
   design_review
   integration
   top_pins
