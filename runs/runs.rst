Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - `First placement <placement_first.rst>`_
     - detailed placement
     - -792.9 ps at 1149 ps
     - -727,398 ps
     - not run
     - 0.099 (global placement)
     - not run
     - core 42,994 um2, cells 14,694 um2
