Runs
====

The table lists every run that decided something, with the commit it ran on. Slack is at the slow corner
(1.08 V, 125 C) with 5% derates and the specification's uncertainty. Up to detailed routing it is the flow's own
estimate, with ideal clocks before the clock tree, and "before repair" is the netlist as global placement left it.
Core area is the core of the level's outline, and cells are placed instances where a layout exists, else the
synthesized cells.

.. csv-table::
   :file: runs.csv
   :header-rows: 1

.. toctree::
   :maxdepth: 1

   first_synthesis
   partition_placement_128
   top_placement_trial
   partition_placement_64
   top_placement
   partition_first_pass
   top_first_pass
   partition_second_pass
   partition_third_pass
   top_second_pass
   top_third_to_fifth_pass
   partition_reset_trial
   backlogged_flow_bench
   closure_pass
   whole_rebuild
   derivative_128
   release_1_2
   release_1_3
   release_1_4
