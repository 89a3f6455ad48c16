Slice clock tree, routing and sign-off
======================================

The back end starts from the placement of run slice-place-3 (75.60 x 151.20 um). The clock stage takes the six memory clock pins off the clock net, builds the tree from LVT buffers (BUFx4 to BUFx12) under a skew limit of 25 ps with clock wires estimated on M5, and then hangs each memory on the register tree through a buffer of its own. The SDC is read again with the tree built, so that the port budgets count from the mean clock arrival, and setup is repaired at SS and hold at SS and FF with a margin of 10 ps. The scan enable is left free in the flow, so that shift paths get hold repair as well. Signals and clocks route on M2 to M5, with the platform's derating of 0.25 in the global router and another round of repair on the global routes. The final stage places plain fillers of all three flavours, writes the DEF and database before extraction, and streams the GDS with the kit's cells. The views are written from the routed database and its extracted wires, one corner in each session.

Pins over the supply straps
---------------------------

Run slice-route-1 left 45 violations after detailed routing, all at the pins of the north and south edges::

    Violations left: 13 Lef58EolKeepOut on M4, 11 Short on M5, 6 Cut Spacing on V4, 4 Lef58SpacingEndOfLine on M4,
    4 Metal Spacing on M4, 3 Short on M4, 2 Lef58EolKeepOut on M5, 1 Corner Spacing on M4.
    violation type: Cut Spacing
        srcs: net:beat_data[54] net:beat_info[8]
        bbox = (37.5120, 151.1520) - (37.5360, 151.1760) on Layer V4

The floorplan places the pins before the power grid exists, and the M5 strap pairs run the whole height of the slice. Pins came to lie above the straps (the VDD strap at x = 37.692 um covers 37.44 to 37.94 um), where they can only be left by a via to M4, and such vias on neighbouring tracks break the cut spacing. A trial with 0.3 um pins (run slice-pins-1, not kept) left 20 violations, 14 of them shorts between those pins and the straps, and so confirmed the cause. From run slice-route-2 on, the floorplan keeps the north and south pins 0.6 um clear of each strap pair and moves the clock and scan pins off them, and the floorplan and the grid take the strap positions from one procedure. Detailed routing then ended with no violation after six iterations, in 3 s.

Hold
----

Hold repair adds most of the buffers. In run slice-route-4 they number 2,508, of which 1,309 feed scan inputs, 877 the D pins of flip-flops and 277 the memories' inputs, which need 50 ps of hold at every corner.

Run slice-route-3 raised the hold margin on the global routes from 10 to 15 ps. That added 759 buffers in place of 374 and gained 1.1 ps of extracted hold slack (+9.26 against +8.16 ps), because the worst ends after extraction are scan-in ports and chain links whose estimate was optimistic. The margin went back to 10 ps.

In run slice-route-2 the memories were clocked 9 to 28 ps after the mean of the flip-flops at SS (mean 197.9 ps), since each hung on the net above its nearest leaf buffer and the value banks lie 30 to 40 um from their flip-flops. The memories' setup had room: the worst path into one ended 185 ps early at SS (g_offset[0] wd_in[27]), and the worst out of one 445 ps early. Run slice-route-4 hangs each memory one stage nearer the root, which clocks them 2 to 21 ps before the mean at SS (mean 198.5 ps) and 1 to 13 ps before it at FF. Hold buffers fell by 227 and the extracted hold slack rose by 1.7 ps.

Run slice-route-5 gave the clock the routing layers of the route stage (M4 and M5) already in the clock stage, where the tree builder prices its trunks by them. It needed 2,592 hold buffers and left +84.7 ps of setup and +8.4 ps of hold after extraction, all a little worse than slice-route-4, so the clock stage keeps M2 to M5. Rebuilt so, the flow gave slice-route-4's DEF again, bit for bit.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Hold buffers
     - Router violations
     - IR drop
     - Power (mW)
   * - slice-route-1
     - +59.8 on global routes
     - +10.5 on global routes
     - 3,344
     - 45
     - not run
     - not run
   * - slice-route-2
     - +92.9 extracted, +99.4 in slice-signoff-1
     - +8.2 extracted, +7.8 in slice-signoff-1
     - 2,735
     - 0
     - 0.765% in slice-signoff-1
     - 19.07 in slice-signoff-1
   * - slice-route-3
     - +92.1 extracted
     - +9.3 extracted
     - 3,120
     - 0
     - not run
     - not run
   * - slice-route-4
     - +85.9 extracted, +92.0 in slice-signoff-3
     - +9.8 extracted, +9.4 in slice-signoff-3
     - 2,508
     - 0
     - 0.761% in slice-signoff-3
     - 19.08 in slice-signoff-3
   * - slice-route-5
     - +84.7 extracted
     - +8.4 extracted
     - 2,592
     - 0
     - not run
     - not run
   * - slice-route-6
     - +85.9 extracted, +92.0 in slice-signoff-5
     - +9.8 extracted, +9.4 in slice-signoff-5
     - 2,508
     - 0
     - 0.745% in slice-signoff-5
     - 19.08 in slice-signoff-5
   * - slice-route-7
     - +85.9 extracted, +92.0 in slice-signoff-6
     - +9.8 extracted, +9.4 in slice-signoff-6
     - 2,508
     - 0
     - 0.750% in slice-signoff-6
     - 19.08 in slice-signoff-6

Sign-off
--------

Run slice-signoff-1 on slice-route-2 failed structure, gatesim, mutants and record::

    FAIL  structure    5 of 6 items passed
            fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": scan_mode
    FAIL  gatesim      0 of 2 items passed
            fail synth/test=workload: fails from seed1, seed2, ones: %Error: ncg_row_assembler.sv:379: Assertion failed
            in ncg_tb.dut.assembler.unnamedblk11: lane 1 out of column order
    FAIL  mutants      1 of 2 items passed
            fail all: 70 % (at least 85), 21 of 30 caught (1 others proved equivalent)

The slice has no reset synchronizer, so scan_mode is read nowhere inside it, and the configuration now lists it under [[allow]]. The gatesim failure is not the layout's: the synthesized and the routed netlist fail alike, and the RTL alone, built and started the way gatesim starts it (random register and memory contents, seeds 1 and 2), fails the same way at the first clock edges, before the top's synchronized reset has reached the assertions. The mutants that survive lie in the slice's range mapper, status and load port, which the top's workload does not exercise. Both stand in the pending list with these causes.

Runs slice-signoff-2 (on slice-route-2) and slice-signoff-3 (on slice-route-4, recorded) end OPEN, with gatesim and mutants as the only misses::

    SIGNOFF OPEN ncg_slice (not signed off): 26 passed; open: mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record

In slice-signoff-3 setup is +92.0 ps at SS, hold +9.4 ps at FF and +27.8 ps at SS, with no negative slack in either mode. The clock reaches the flip-flops after 198 ps with 19.5 ps of skew and a slew of 32.8 ps, and the static drop is 0.761% against the limit of 0.8%. The drop rests on the memories' own Liberty power: their clock-pin energy of 1.345 pJ an edge gives 2.69 mW at 1 GHz, and with leakage each memory counts 2.82 to 2.86 mW in that run, above the 2.4, 1.5 and 1.0 mW that the specification sets, so no power is added for them.

Slice-signoff-4 repeated the whole run on slice-route-4 as rebuilt from the committed sources, with the bench and mutant fixes of the RTL freeze, and passed every check: setup +92.0 ps, hold +9.4 ps, drop 0.761%. The slice's stack rows then went from eight to nine (y = 8.4 + 16.8 k um), which changes only the feed points of its own analysis and the top's grid, not the slice's layout: slice-route-6 and slice-route-7 gave slice-route-4's figures again. Slice-signoff-5 on slice-route-6 passed with the feed points at the middle of each row (0.663% on VDD, 0.745% on VSS). Slice-signoff-6 on slice-route-7 takes them where the top's stacks land, 1.5 um below each row for VDD and above it for VSS and on the memories' short straps too, and passed whole::

    PASS  ir           2 of 2 items passed, 497 s
    SIGNOFF PASS ncg_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-signoff-4
     - slice-signoff-6
   * - Stack rows, feed points per net
     - 8, 56 at the row middles
     - 9, 69 where the top's stacks land
   * - Static drop, VDD and VSS (limit 0.8%)
     - 0.761% on VSS
     - 0.668% and 0.750%
   * - Setup at SS, hold at FF
     - +92.0 ps, +9.4 ps
     - +92.0 ps, +9.4 ps
   * - Verdict
     - PASS
     - PASS

The global routes of slice-route-4 exceed the derated capacity on 30 gcell edges, each of which still has free tracks, and no edge exceeds the real track count. The kit has no antenna rules, so antenna repair had nothing to do. No ECO was needed after routing. Flat timing of the slice inside the top was not run. The abstract's supply pins hold the M5 straps and also the ends of the M2 rails at the west and east edges.

.. image:: ncg_slice_routed.png
   :width: 250
   :alt: The routed slice of run slice-route-4

IR maps
-------

The maps below are drawn by ``signoff/checks/ir_map.py`` from the voltage tables of run slice-signoff-6, at the workload's own power, with red at each rail's worst drop (4.68 mV on VDD and 5.25 mV on VSS at 0.7 V). The slice's analysis is fed only where the top's stacks land on the M5 straps.

.. image:: ir_ncg_slice_VDD.png
   :alt: Static drop on VDD of the slice

.. image:: ir_ncg_slice_VSS.png
   :alt: Static drop on VSS of the slice
