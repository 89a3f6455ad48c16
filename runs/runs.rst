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
   * - slice-route-1
     - ncg_slice
     - detailed route, 45 violations left
     - +59.8 on global routes
     - 0
     - +10.5 on global routes
     - 0
     - 45
     - not kept
     - slice_backend.rst
   * - slice-route-2
     - ncg_slice
     - GDS and views
     - +92.9 extracted, +99.4 in slice-signoff-1
     - 0
     - +8.2 extracted, +7.8 in slice-signoff-1
     - 0 (26 edges over the derated capacity)
     - 0
     - 11,431 die, 58.9% utilization
     - slice_backend.rst
   * - slice-route-3
     - ncg_slice
     - GDS
     - +92.1 extracted
     - 0
     - +9.3 extracted
     - 0
     - 0
     - 6,760 cells, taps and memories
     - slice_backend.rst
   * - slice-route-4
     - ncg_slice
     - GDS and views
     - +85.9 extracted, +92.0 in slice-signoff-3
     - 0
     - +9.8 extracted, +9.4 in slice-signoff-3
     - 0 (30 edges over the derated capacity)
     - 0
     - 11,431 die, 58.7% utilization
     - slice_backend.rst
   * - slice-route-5
     - ncg_slice
     - GDS and views
     - +84.7 extracted
     - 0
     - +8.4 extracted
     - 0 (28 edges over the derated capacity)
     - 0
     - 6,715 cells, taps and memories
     - slice_backend.rst
   * - slice-signoff-1
     - ncg_slice
     - sign-off of slice-route-2: FAIL (structure, gatesim, mutants, record)
     - +99.4
     - 0
     - +7.8
     - not run
     - 0
     - 11,431 die, 2,104 cells
     - slice_backend.rst
   * - slice-signoff-2
     - ncg_slice
     - sign-off of slice-route-2: OPEN (gatesim, mutants)
     - +99.4
     - 0
     - +7.8
     - not run
     - 0
     - 11,431 die, 2,104 cells
     - slice_backend.rst
   * - slice-signoff-3
     - ncg_slice
     - sign-off of slice-route-4: OPEN (gatesim, mutants), recorded
     - +92.0
     - 0
     - +9.4
     - not run
     - 0
     - 11,431 die, 2,082 cells
     - slice_backend.rst
