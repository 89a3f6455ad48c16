Runs
====

One row for each run that decided something. Slack is setup at SS with 5% OCV and 30 ps uncertainty, in ps. Placed runs use ideal clocks and the placer's wire estimate. Overflow is the global router's, over gcell edges.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - slice-place-1
     - ncg_slice
     - placement
     - +112
     - 0
     - not run
     - 0
     - not run
     - 18,065 die, 33.7% utilization
     - slice_floorplan.rst
   * - slice-place-2
     - ncg_slice
     - placement
     - +55.9
     - 0
     - not run
     - 0
     - not run
     - 11,760 die, 51.8% utilization
     - slice_floorplan.rst
   * - slice-place-3
     - ncg_slice
     - placement
     - +100.5
     - 0
     - not run
     - 0
     - not run
     - 11,431 die, 53.3% utilization
     - slice_floorplan.rst
   * - top-place-1
     - ncg
     - placement
     - +48.2 (+62.3 on global routes)
     - 0
     - +12.4 (not repaired)
     - 0
     - not run
     - 136,182 die
     - top_floorplan.rst
   * - top-place-2
     - ncg
     - placement
     - +41.6 (+52.3 on global routes)
     - 0
     - not run
     - 0
     - not run
     - 132,783 die
     - top_floorplan.rst
