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
   floorplan_2row
   clocking
   bus_plan
   checks
   design_review
   integration
   metal_only
