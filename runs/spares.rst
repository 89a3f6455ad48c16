Spare cells
===========

Both levels now carry spare cells for a later change in metal alone, as the specification's section "Spare cells" gives them: clusters of eleven cells (two NAND2, two NOR2, two inverters, an AOI21, an AO32, a buffer, a scan flop and a tie cell), placed by ``flow/lib/spares.tcl`` during the placement stage. These runs were made in the working build at four layout threads.

Placement
---------

The first attempt placed the clusters right after global placement, from the cells' positions there, for a reach of 38 um at the top. The place stage's own measure then found a cell 44.9 um from the nearest cluster, at 280, 146 um in the channel between slices 2 and 3. Legalization had moved cells off the slices by up to 39 um, and repair had added buffers in the channels, so the logic that the clusters had to serve was not where they were placed for. The spare flops were also stitched with the rest there.

The clusters now go in after placement repair and a first legalization, and each spare flop joins the chain of the nearest ``clk`` flop just ahead of it. At 38 um the farthest cell came out at 40.9 um, because the second legalization moves the clusters' neighbours. The centres are now found for 3 um less than the reach, which gave:

.. list-table::
   :header-rows: 1

   * - Level
     - Reach (um)
     - Clusters
     - Spare cells
     - Share of placed cells
     - Farthest logic cell (um)
   * - ``ncg_slice`` (slice-route-11)
     - 20
     - 13
     - 143
     - 1.1% of 13,187
     - 18.1
   * - ``ncg`` (top-route-18)
     - 40
     - 40
     - 440
     - 1.7% of 25,674
     - 39.1

The clusters sit among the registers of the units that they serve. At the top, 30 of the 40 clusters have registers of the assembler, the steering, the dispatcher, the register port and reset, or one of the three feed-through stages within 15 um, and the other ten stand in the column and row channels and along the south band, among repair and port buffers. In the slice, 12 of the 13 clusters have registers of the load port, the range mapper, the level decoder, the copier or the output FIFO within 15 um, and one stands at the south edge among the port buffers.

The floorplan check of each level passes with the spares (``make slice-check``, ``make top-check``), and fails on a copy of the placed slice in which cluster 5 was moved onto cluster 0::

    FAIL spares: 132 spare cells in 12 clusters, every logic cell within 24.7 um of one (at most 20), 1 problems:
    a logic cell at 56.0 42.0 um lies 24.7 um from the nearest cluster, over 20

That case is part of ``make own-checks-bad``. Equivalence of the placed slice with its RTL passed with the spare flops in (``make slice-equiv``), and the whole sign-off of slice-route-9 passed, LVS, the structure check, equivalence and the scan-related checks included, with no entry for the spares.

Slice setup
-----------

The spares took room in the logic column, and the loop of the running offset lost 16 ps at sign-off: slice-signoff-8 read +75.9 ps on ``range_mapper.slot_offset[0][19]``, against +92.0 ps in make-signoff-1. Setup is now repaired to 100 ps after the tree and 90 ps on the global routes and in the ECO stage, which gave +128.7 ps (slice-timing-1). The SLVT share of the slice's cells rose from 0.2% to 1.0%.

Not checked
-----------

The spacing is measured from each logic cell's centre to the middle of the nearest cluster, and not along routing tracks. No change was wired to a spare here, so a cluster's reach has not been tried on a real patch.
