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
   bus_plan
   checks
   design_review
   integration
   metal_only
