Top floorplan
=============

Run top-place-1 placed the top on the slice of run slice-place-2 (76.68 x 153.36 um), and run top-place-2 on the slice of run slice-place-3 (75.60 x 151.20 um). The figures below are those of top-place-2 unless stated. The channels are the widest at or under 12 um that keep every slice on the site and track grids: 11.664 um between columns and 10.80 um between rows. The bands start at 20 um and would widen only if their cells filled more than 35%, which none did.

.. list-table::
   :header-rows: 1

   * - Band
     - Depth (um)
     - Cell area (um2)
     - Fill
   * - west (page steering, first feed-through stage)
     - 19.872
     - 655.7
     - 9.4%
   * - east (third feed-through stage)
     - 19.872
     - 238.6
     - 3.4%
   * - south (dispatcher, register port, resets)
     - 19.440
     - 361.6
     - 4.9%
   * - north (row assembler)
     - 19.440
     - 1,134.5
     - 15.5%
   * - central channel (second feed-through stage)
     - 11.664
     - 215.6
     - 6.1%

The die is 2 x 19.872 + 4 x 75.60 + 3 x 11.664 = 377.136 um wide and 2 x 19.44 + 2 x 151.20 + 10.8 = 352.080 um high, an aspect ratio of 1.071. Every channel row holds a tap: the floorplan script checks the 3,392 channel rows and found none without one after the tap placement. The top synthesizes to 12,905 cells of its own logic and places 27,583 cells besides the eight slices (the difference is mostly repeaters on the long wires to and from the slices) and 13,001 taps and end caps. The top has 5,299 ``clk`` flops, so it needs 18 chains of at most 300 flops. With 10% headroom it has 20, of 264 or 265 flops, and one ``reg_clk`` chain.

.. image:: ncg_placed.png
   :width: 400
   :alt: The placed top of run top-place-2

Placed timing at SS met with 41.6 ps to spare on the placer's estimate and 52.3 ps on global routes (48.2 and 62.3 ps in top-place-1). The worst paths are slice scan outputs to the south edge (500 ps port budget in ``func``) and the register port's counters. The long register-to-register wires have room (figures of top-place-1):

.. list-table::
   :header-rows: 1

   * - Path
     - Slack on global routes (ps)
   * - page beat, west band to the slices
     - +136.8
   * - slice beats to the north band
     - +61.1
   * - commands, south band to the slices
     - +166.6
   * - feed-through, stage to stage
     - about +670

Global routing used 10.8% of the tracks with no overflow. Each feed-through bit's three flops are placed on the row under its pins, 3,627 M6 tracks stay clear of the power rows, and a bit comes every 6.9 of them. Hold (+12.4 ps before repair), clock trees and routing were not run, and the static drop was only estimated, not signed off.
