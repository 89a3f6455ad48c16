Top's added cells
=================

The top of top-route-13 placed 44,364 cells of its own, against 12,865 that synthesis gave it (with scan flops). These runs trace the added cells to their causes and take them out there. Each was built from the same placed grid and slice views in a scratch folder, timed after extraction by the finish stage, and counted by flow/ncg/added_cells.tcl, which sorts cells by the name that each step gives them and follows every chain of hold cells to the pin that it serves. Power is that of the top's own cells at SS with every input toggling once in ten cycles, for comparison only.

Causes
------

On top-route-13 the added cells were:

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Cause
   * - hold
     - 11,729
     - paths from the slices into the assembler's capture registers (5,342 cells at 814 ends), from ``ft_in_data`` and ``page_data`` to their first flops (2,030 and 1,682), and shift paths (about 1,300 at about 1,000 ends)
   * - setup repair
     - 9,362
     - mostly buffers that timing-driven placement put in for slew, load and fanout, about 3,900 of them (counted at placement) on the 256 ``load_data`` bits that steering sends to all eight slices
   * - slew and load
     - 7,850
     - 7,165 on nets into and over the slices, put in on the global routes against crosstalk, which sign-off does not time and no limit asks for
   * - ports
     - 2,187
     - a buffer at each port, which sign-off's electrical check asks for
   * - clock
     - 370
     - the trees and the slices' trunk

The D-pin paths above are functional paths, and the SI paths are shift paths, both timed at FF in one session with the scan enable free. They took back only 6 to 7 ps of clock pessimism, which with 5% derates on both sides means about 65 ps of common clock path, so about 190 ps of a capture register's 255 ps of latency at FF were not shared with its launch. Port paths have no common clock path at all: their budgets count from the mean clock arrival, and the capture register's whole latency of about 260 ps at FF is derated by 5%. Paths from the slices share only the clock pin and the first trunk buffer with the assembler's registers, since the slice's own tree lies inside its timing view. Scan neighbours sat on different leaves.

Read on the global routes before any hold repair (top-cells-2's clock tree), the worst end missed hold by 24 ps at FF and 28 ps at SS, and 1,847 ends were under a 5 ps margin. A hold repair of those routes alone took 5,116 cells, or 1,486 when only the ends under the margin got cells. By default the repair also pads ends that meet the margin narrowly, and the repair on placement estimates at the clock stage added thousands more that the routes did not need. Setup repair on the global routes ends with a hold pass of its own, which took 1,714 buffers before the hold repair ran.

Fixes
-----

* No crosstalk cures, on placement and on the global routes.
* No hold repair at the clock stage. Hold is repaired on the global routes with a 5 ps margin, cells only where an end misses it, with the same settings for the hold pass that ends setup repair. The ECO stage repairs what comes out under 8 ps on the extracted routes.
* Hold repair alone may use the delay cells (``HB1xp67`` to ``HB4xp67``, RVT), which the platform keeps out of every step. The largest gives 2.6 times the delay of a ``BUFx2`` in 1.4 times its area.
* Each scan chain of the top is ordered again once the tree is built, so that it visits the flops of one clock leaf in a row (965 links changed on 20 chains). Its first and last flop keep their places.
* Each repair in the flow now says why it runs: the ports' buffers for sign-off's electrical check, repair_design for the limits of slew, load and fanout, setup repair for paths that miss at SS, hold repair for ends under the margin.

The balancing delay against the slices' insertion delay already sat at the root of the top's tree, ahead of every band register. The tree below it keeps the tree builder's depth (447 buffers), because the hold that remains is on port and boundary paths, where a shared trunk gives no credit.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold
     - Setup repair
     - Slew and load
     - Own cells
     - Setup, hold after extraction (ps)
     - Power (mW)
   * - top-route-13
     - as signed off in top-signoff-7
     - 11,729
     - 9,362
     - 7,850
     - 44,364
     - +49.2, +10.2
     - 38.0
   * - top-cells-1
     - no crosstalk cures; hold on the global routes only, 5 ps margin
     - 8,884
     - 5,348
     - 470
     - 29,980
     - +70.3, +7.1
     - 29.3
   * - top-cells-2
     - as top-cells-1, with delay cells and chains by leaf
     - 7,052
     - 4,925
     - 451
     - 27,709
     - +49.0, +9.9
     - 29.2
   * - top-cells-3
     - as top-cells-2, cells only where an end misses its margin
     - 2,806
     - 4,925
     - 451
     - 23,463
     - +73.0, +4.1
     - 29.0
   * - top-cells-4
     - as top-cells-3, with the same hold settings in setup repair's own hold pass
     - 1,982
     - 5,037
     - 451
     - 22,751
     - +71.3, +3.3
     - 28.8

Own cells also count 12,623 from synthesis, 2,191 port buffers and 467 clock buffers in every run from top-cells-1 on. After top-cells-4 the ECO stage's hold margin went from 4 to 8 ps, since sign-off extracts again. Top-cells-4's remaining hold cells serve the slices' paths into the assembler (837 at 474 ends), ``ft_in_data`` (512 at 512 ends) and ``page_data`` (221 at 367 ends). The shift paths that kept cells are those between leaves (about 200).

Top-cells-5 ran the committed flow from synthesis with make at four threads, the ECO margin at 8 ps: 23,123 own cells (2,354 for hold, 446 of them from the ECO stage), setup +71.3 ps and hold +7.4 ps after extraction. Top-ft-2 added the feed-through wiring (runs/top_backend.rst): 22,771 own cells, setup +57.9 ps and hold +7.3 ps.

Top-cells-1 to -4 used eight threads and the scratch folders build/exp_a to build/exp_d. Sign-off of the release build, which runs the same stages at four threads, is recorded in runs/runs.rst.
