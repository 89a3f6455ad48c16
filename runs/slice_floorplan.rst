Slice floorplan
===============

The first placement of the slice (run slice-place-1) stacked the memories of each side in one column: on the west edge two offset memories, the load channel and value bank 0, and on the east edge the third offset memory, the level memory and value bank 1. That column is 188 um tall, and a 2:1 die around it is 95.04 x 190.08 um. The slice synthesizes to 9,229 cells (1,530 um2 with scan flops) and 4,565 um2 of SRAM, so the starting utilization came to 33.7% against the specification's 53%. The floorplan check reported it::

    FAIL utilization: 33.7% of the core at the start (cells 1530 um2, memories 4565 um2, core 18065 um2), planned 53 +- 2

The specification's outline of 85 x 170 um rests on 24,000 cells. At 9,229 cells the memories set the height. In run slice-place-2 each side holds its value bank in the upper half and a pair of narrow memories side by side in the lower half (offset memories 0 and 1 on the west edge, offset memory 2 and the level memory on the east edge), with a gap of 5 um for the outer memory's pins. The west column is then 42 + 20.2 + 84 = 146.2 um, below the height that 53% gives (151.6 um), and the die is 76.68 x 153.36 um.

.. list-table::
   :header-rows: 1

   * - Run
     - Die (um)
     - Starting utilization
     - Placed WNS (ps)
     - Overflow
   * - slice-place-1
     - 95.04 x 190.08
     - 33.7%
     - +112
     - 0
   * - slice-place-2
     - 76.68 x 153.36
     - 51.8%
     - +55.9
     - 0
   * - slice-place-3
     - 75.60 x 151.20
     - 53.3%
     - +100.5
     - 0

Run slice-place-2 rounded the height up to the next step of 2.16 um (153.36 um), which left 51.8%. Run slice-place-3 takes the nearest step instead, 151.20 um, which still holds the west column and gives 53.3%.

.. image:: ncg_slice_placed.png
   :width: 250
   :alt: The placed slice of run slice-place-3

The worst placed paths in slice-place-3 are the mapper's rows-outside-page compare and the level decoder's running offsets, both with more than 50 ps to spare. The floorplan check passes every item, and the early sign-off passes its lock, tap, exception, constraint and SDC checks. Clock tree, routing and hold were not run.
