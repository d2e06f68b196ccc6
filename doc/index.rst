gabardine-md replay engine
==========================

.. toctree::
   :maxdepth: 2

   specification
   interface
   formats
   rules
   design_review
