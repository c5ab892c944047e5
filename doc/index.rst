Halloysite-SPMV
===============

.. toctree::
   :maxdepth: 1

   plan
   interface
   lane
   model
   budgets
   floorplan
   floorplan_top
   clocking
   design_review
   integration
