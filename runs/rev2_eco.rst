Register map revision 2 in metal alone
======================================

Revision 2 of the register map changes two registers: ID reads 0x4E434702, and STATUS bit 25 reads 1 while the dispatcher's request queue holds its four requests, sampled one ``clk`` cycle before the access like bit 24. The change is made on release 1.1's routed top with its spare cells, without touching a cell or the base layers. The RTL and testbench of release 1.1 stay as they are, and the change comes as two patches in ``eco/`` that ``make`` applies to a copy (``flow/ncg/rev2_source.py``). The copy's synthesis is only the reference for equivalence.

The patch
---------

Synthesis folded the ID constant into the read-data mux, so the patch is derived on the nets that release 1.1 already has, and uses spare types only. The script (``flow/ncg/eco_rev2.tcl``) finds these nets by query on the routed database:

.. list-table::
   :header-rows: 1

   * - Net
     - Found as
     - In release 1.1's top
   * - D of ``register_port.reg_rdata[0]``, ``[1]``, ``[25]``
     - the D pins of the read-data holding register
     - ``_07392_``, ``_07396_``, ``_07481_``
   * - read strobe (an access that reads)
     - the input of the inverter at A2 of bit 0's hold mux (an AO21), driven by an AND
     - ``_07375_``
   * - ID select (``reg_addr`` = 0x00)
     - the net of the read-data cone that is 1 for address 0 alone, by evaluating the cone for all 256 addresses
     - ``net3980``
   * - not STATUS (``reg_addr`` other than 0x01)
     - likewise, 1 for every address but 1
     - ``net3978``
   * - inverted queue count
     - the QN pins of ``dispatcher.count[2:0]``
     - ``_05209_``, ``_05208_``, ``_05207_``

The queue count runs from 0 to 4, so the queue is full when ``count`` is 4. With ``q2n``, ``q1n``, ``q0n`` the count's inverted outputs, ``strobe``, ``id`` and ``other`` the nets above, and ``d0``, ``d1``, ``d25`` the old D nets:

.. list-table::
   :header-rows: 1

   * - New net
     - Logic
     - Spare cell
   * - ``eco_count_low_set``
     - NAND2(``q0n``, ``q1n``), that is count[1] or count[0]
     - NAND2x1
   * - ``eco_queue_full``
     - NOR2(``q2n``, ``eco_count_low_set``), that is count = 4
     - NOR2x1
   * - sampled queue full (inverted)
     - the spare flop's QN, with D on ``eco_queue_full``, clocked by ``clk`` as every spare flop is
     - SDFHx1
   * - ``eco_status_full``
     - NOR2(``other``, QN), STATUS addressed and the queue full a cycle earlier
     - NOR2x1
   * - ``eco_read_data_0_n``
     - INV(``d0``)
     - INVx1
   * - ``eco_read_data_0``, new D of bit 0
     - AOI21(``strobe``, ``id``, ``eco_read_data_0_n``), that is ``d0`` and not (``strobe`` and ``id``)
     - AOI21x1
   * - ``eco_read_data_1``, new D of bit 1
     - AO32(``strobe``, ``id``, ``id``; ``d1``, ``d1``), that is ``d1`` or (``strobe`` and ``id``)
     - AO32x1
   * - ``eco_read_data_25``, new D of bit 25
     - AO32(``strobe``, ``eco_status_full``, ``eco_status_full``; ``d25``, ``d25``)
     - AO32x1

Revision 1's read value has bit 0 set and bit 1 clear for ID, and bit 25 clear for STATUS, so these three gates give revision 2's values and leave every other address as it was. The spare flop stays in its scan chain, where its QN already drove the next flop's SI.

The change
----------

The working build's ECO (rev2-eco-1, on top-route-18, which make-signoff-2 rebuilt exactly) used 8 spare cells, all but one from cluster 3, the nearest to the register port and the queue count, and one AO32 from cluster 23. It took 19 nets off their wires and routed them again in 21 s, with no router violation left. Sign-off's frozen check counts 20 nets rerouted, one more than the script touched, because the router also moved a neighbour's wire.

.. image:: rev2_region.png
   :width: 500
   :alt: The changed region in the south band: the seven spare cells of cluster 3 at the right edge of the channel between two slices, the AO32 of cluster 23 below the right-hand slice, and the new wires down to the read-data register and up the channel to the queue count

The picture, written by ``make rev2-image`` in make-signoff-3 (``flow/ncg/rev2_picture.tcl``, from the ECO's own list of cells and nets) and copied here, shows the region of the change, 61 x 66 um at the die's south edge, with the 19 nets' wires and the 8 spare cells marked. The wires run on M2 to M7 and reach the pins by vias on M1. The frozen check keeps the base layers (every cell and fill in its place), ports, pins, pin order, outline and clock tree, and also V7, M8, V8 and M9, the layers of the power grid's top straps. A trial of that setting on the working build (rev2-layers-1) found those four layers unchanged and M1 changed at the pin vias of 18 nets (``layer/M1: 18 changes: _05207_ (VIA12 new at 192.915 29.583) ...``).

The own check ``make rev2-spares`` counts the spare cells whose pins changed nets between release 1.1's routed top and the changed one, independent of the ECO's report, and fails above the plan's 8::

    PASS spares used: 8 of 400 (at most 8); build/ncg/6_final.def to build/ncg_rev2/6_final.def
    PASS spares kept: 440 of 440 (400 spare cells, 40 ties) are still there with their cell types
    PASS spare loads: 8 of 8 used spares drive a load

On a copy of the changed top with one more spare inverter wired (``make rev2-spares-bad``) it fails with ``FAIL spares used: 9 of 400 (at most 8)``.

Sign-off
--------

Make-signoff-3 rebuilt the change on release 1.1's routed top as make rebuilds it, in a clean clone of 55b0eda (rev2-eco-2, the same DEF as rev2-eco-1 byte for byte), and its whole sign-off (rev2-signoff-1, ``-j 8``) ended SIGNOFF PASS with 30 checks, against the slice's own run of the same build (slice-signoff-10). runs/release.rst gives the excerpt. Make-signoff-4 built and signed it off again in another clean clone, of def2697 (rev2-eco-3, rev2-signoff-2), with every figure below unchanged, and the release run of this configuration there (rev2-release-2) ended SIGNOFF PASS with 31 checks, the frozen check and the record included. The figures of the change:

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Rev2-signoff-1
   * - Cells added, removed, moved, resized
     - 0 each (goals)
     - 0, 0, 0, 0
   * - Nets rerouted
     - at most 25 (goal)
     - 20
   * - Spare cells used
     - at most 8 (own check, ``make rev2-spares``)
     - 8
   * - Base layers, ports, pins, pin order, outline, clock tree
     - unchanged (frozen)
     - 0 changes each
   * - V7, M8, V8, M9
     - unchanged (frozen)
     - 0 changes each
   * - Wire length, vias
     - none
     - 779,513 um (477 um more than release 1.1), 281,669 vias

Timing and power before and after, both on sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (top-signoff-9)
     - Revision 2 (rev2-signoff-1)
   * - Setup at SS, func
     - +79.56 ps
     - +79.64 ps
   * - Hold at FF, both modes
     - +10.06 ps
     - +10.06 ps
   * - Changed paths, setup at SS / hold at FF
     - none
     - at least +223 ps / +28.5 ps (rev2-checks-2, on the same layout)
   * - Power at the workload, whole block
     - 170.12 mW
     - 170.12 mW
   * - IR drop, VDD / VSS
     - 0.756% / 0.686%
     - 0.756% / 0.686%

Equivalence proved the changed netlist equal to the synthesis of the patched RTL, and rtl to the patched RTL. The patched testbench passed on the patched RTL (bench, 16 runs) and on the changed netlist (gatesim, 24 of 24), and coverage and mutants ran on the patched design, with the same two survivors in the slice's RTL as in release 1.1 (runs/bench_and_mutants.rst).

The own checks passed on the changed top in make-signoff-3 (``make rev2-own-checks``, 7 of 7): the scan chains shift with the spare flop in use, flat timing across the hierarchy has setup +79.6 ps and hold +10.1 ps in both modes, the summed drop is 0.95% (VDD) and 0.86% (VSS), and the spare count is 8 (runs/release.rst).

Windows that drc judged
~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's drc check runs its deck on a draw of the top's windows. Rev2-signoff-2 judged the default draw of 274 of 1,368 windows, on a grid of 38 columns and 36 rows of 9.925 x 9.780 um, with window (c, r) at (9.925 c, 9.780 r) um. The windows were located from the shapes of each window file of that run, since the run does not list them, and the change was mapped from the DEFs of release 1.1's top and revision 2's (the 8 spare cells and the wires of the 20 nets whose wiring differs). The change lies in 19 windows, in columns 17 to 21 and rows 0 to 5, and the draw judged 10 of them: (18, 0), (19, 0), (17, 1), (19, 1), (20, 1), (21, 1), (18, 2), (18, 3), (18, 4) and (18, 5). It did not judge (20, 0), (21, 0), (18, 1), (19, 2), (21, 2), (19, 3), (20, 3), (21, 3) and (19, 4). Window (19, 3) holds the seven spare cells of cluster 3 and 295 of the change's 989 new wire and via shapes, so the cells of cluster 3 and 401 of the new shapes were not judged by drc. The judged windows hold 588 of the new shapes and the AO32 of cluster 23.

The check passed with no violation, because every marker of the run (370,298) belongs to the 16 rules that the kit's own cells also break, which sign-off counts apart and does not judge. 236 of them overlap the change in plan, 17 of those on the same layer as the changed metal (V5.M6.AUX.2 on the changed V5 vias, a rule that fires on V5 vias all over the die). Rev2-release-2 lists the same markers as rev2-signoff-2, so it judged the same draw. Release 1.1's own markers in these windows were not compared, and no further draw was run on revision 2's top.

Working-build trials
--------------------

Before the clean run, the ECO's configuration passed these parts on the working build:

* rev2-checks-1: frozen (no cell added, removed or moved, the clock tree unchanged), equiv (the ECO's netlist against the synthesis of the patched RTL), rtl (against the patched RTL) and structure;
* rev2-function-1: design, bench (16 runs of the patched testbench), coverage and mutants on the patched design;
* rev2-checks-2 (``-j 4``): crossings, frozen, placement, gatesim (the patched testbench on the changed netlist), electrical, slack, grid, lvs, power, exceptions, clocks, constrained, ir, sdc and routing. Sign-off's worst slack was unchanged by the change: setup +79.6 ps at SS and hold +10.1 ps at FF in both modes. The changed paths have at least 223 ps of setup at SS (``register_port.reg_rdata[25]/D``) and 28.5 ps of hold at FF (the spare flop's D from ``dispatcher.count[2]``);
* rev2-checks-3 (``-j 4``, against make-signoff-2's slice run): lock, size, design, bench, frozen, macros, parasitics, corners and levels. The patched RTL changes ``ncg_pkg.sv``, which the slice's sources share; levels passed on the slice's own run all the same;
* rev2-drc-1 (``-j 8``): drc, clean in the 274 windows of the default draw (of 1,368), as on release 1.1. Whether that draw holds the windows of the changed region was not looked at.

The scan shift check passed on the changed top's netlist (21 of 21 of the top's chains shift, the spare flop's chain included). The patched testbench fails on revision 1's RTL: on the ID in ``registers`` and ``stress`` seeds 2 and 3, and on bit 25 with four requests held in ``stress`` seed 1, ``order`` and both ``core_reset`` runs.

