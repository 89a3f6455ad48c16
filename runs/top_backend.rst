Top clock tree, routing and sign-off
====================================

These runs take the top from placement to GDS on the routed slice's timing views, with the slice's GDS merged into the top's. Synthesis, floorplan, grid and placement were run again on those views, because the slice's pins had moved since the placed views of run top-place-2. Run top-place-3 is the placement that the last layout run, top-route-7, starts from. Setup is read at SS and hold at FF, both with 5% OCV and with 30 ps and 8 ps of uncertainty.

Clock tree
----------

The tree builder makes the trees of the top's own registers, with the slices' clock pins taken off the net: in top-route-7, 454 buffers on ``clk`` in up to 13 levels, 446.0 to 474.3 ps of latency at SS before repair, and one buffer on ``reg_clk`` for its seven registers. The slices hang on a trunk of their own, built by script where the specification's Clock section puts it: from the ``clk`` pin up the central channel to the middle channel, and along the south band, split west and east between each pair of slices, with a buffer below each slice's ``clk`` pin.

Two differences are then taken up by buffers ahead of the earlier side, at SS and to within half a buffer's delay. The north row came 58.4 ps after the south row, and two buffers ahead of the south branch left 5.4 ps. The slices' registers, at the trunk's latency plus the insertion delay that the slice's view states (209.3 ps at SS, 121.5 ps at FF), then came 1.1 ps before the mean of the top's registers, so no buffer was added. After routing and extraction they come between 0.2 ps before and 3.7 ps after that mean at SS, and between 0.1 ps before and 5.6 ps after it at FF (top-route-7).

Routing
-------

On the slice's own abstract (top-route-1), detailed routing stopped with 8,588 violations, most of them within 0.1 um of the slices' north and south edges. That abstract closes M1 to M5 over the whole outline and 0.023 um beyond it, pins included, so the router could reach a pin only by a via on the pin itself. The 148 pins on each slice's north edge and the 73 on its south edge stand on neighbouring M5 tracks 0.048 um apart, where those vias break the cut spacing. Cutting the top's M5 straps back from the pins and blocking M6 over the pin rows changed nothing while the abstract closed the pins (8,597 and 10,918 violations).

An abstract written from the routed slice without closing its layers (top-route-2, in a scratch build) left 747 violations: about 350 at the die's north and south edges, where the top's VSS straps on M5 ran to the edge under the output and request ports, and most of the rest on the slice pin rows, where that abstract merges the pins' own wires into one obstruction over each row. With the straps also cut back in front of the ports, 361 were left (top-route-3). Stating every shape unmerged, without the wires into the pins, closed the route (top-route-4), but the layout then failed LVS with 44 shorts (top-signoff-1): that abstract leaves the slice's layers open between its wires, the router ran wires on M4 and M5 inside the slices, and these touched slice metal that the abstract does not state. That cause was read from the routes and was not traced shape by shape.

The abstract that the top now routes against is the slice's own, with a band 1 um deep in front of each of its three pin rows (north and south on M5, west on M4) that states the routed slice's real shapes instead. The wire into each pin stays an obstruction but for the pin's depth and 0.1 um more. The clock stage cuts back each top M5 strap within 0.2 um of a slice pin or a port, 5 um from a slice edge and 2 um from the die's edge, with its via stacks. The route stage blocks the next layer 0.5 um either side of each pin row, so that every wire leaves its pin on the pin's layer.

Three faults of top-route-5 and top-route-6 were mended on the way:

* The first version of the band left out the wires into the pins altogether, and one wire then crossed the track above a slice's ``clk`` pin (one LVS short in top-signoff-2).
* The strap cuts first took every strap over a whole pin row, and then every strap over the 586 ports on the north edge, which stand 0.096 um apart between x = 152.6 and 220.7 um. The rails along the top rows there lost their feed (3.79% drop on VDD in top-signoff-2, 5.12% in top-signoff-3, against 1.6%). The rows in front of the die's pin rows now take no cells but the fixed taps, and the finish stage lifts those blockages before fill.
* The layout constraints gave the scan chains ten periods, as placement does, so a scan input's way to its first flop was not repaired. Sign-off's functional mode times it within one period and found it 89.5 ps short (top-signoff-2).

Three feed-through wires in the north band came out longer on the routes than the repair on global routes foresaw, with slews up to 386 ps against 320 at their third stage (top-signoff-3). Placement holds those wires against buffering, so the ECO stage gives their drivers the largest inverter, on the routed database, from the slews that the route stage reads on extracted wires. In top-route-7 it resized two drivers and rerouted their nets with no violation.

From the logs of top-route-7 (strap cuts, the global router's last congestion line, the detailed router's last iteration)::

    pin rows: 343, 274 pieces of M5 strap and 4592 vias and pads cleared in front of them
    Total         12610529       1421044           11.27%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (20.5, 232.6) (22.8, 234.8) um: 120% of what detailed routing can fill; 4.7% of the die is above 100%.
    [INFO DRT-0199]   Number of violations = 0.
    eco: _16706_ from INVx8_ASAP7_75t_L to INVx13_ASAP7_75t_L for feed_east.q[507]$_DFF_P_/D

The repairs add many buffers. The top of top-route-7 places 47,169 cells of its own (top-signoff-4), against 12,903 after synthesis: 12,852 hold buffers, 10,773 from setup repair and 7,873 for slew and load. On the global routes the repair found 5,991 nets into or over the slices that it wanted to have sharper edges, which no limit asks for, and put 6,960 buffers into 5,662 of them. Global routing stayed without overflow, so that repair was left on. The deep tree (about 460 ps at SS) with 5% OCV on both sides is the main cause of the hold buffers. SLVT cells are 14.7% of the top's own.

Feed-through tracks
-------------------

No step holds the feed-through wires to their tracks. The router routes them and the finish stage counts what it did, on the 1,053 of the 1,056 held stage-to-stage wires that a trace from the ``ft_in`` ports finds (top-route-7): 101 keep their bit's M6 track from stage to stage, 353 run on one other M6 track, and 599 change tracks on the way. Of their horizontal wire, 183.5 mm lies on M6 and 3.0 mm on M4 and M2. The specification's rule of one track for each bit is therefore not met. The stage-to-stage paths have hundreds of picoseconds to spare, so timing does not depend on it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Abstract of the slice
     - Router violations
     - Setup at SS on global routes (ps)
     - Setup, hold after extraction (ps)
     - Sign-off
   * - top-route-1
     - the slice's own
     - 8,588, stopped
     - +42.6
     - not reached
     - not run
   * - top-route-2
     - routed slice, merged shapes
     - 747
     - +44.2
     - not reached
     - not run
   * - top-route-3
     - as top-route-2, straps cut at the ports
     - 361
     - not kept
     - not reached
     - not run
   * - top-route-4
     - routed slice, every shape, pins' wires left out
     - 0
     - +49.6
     - +40.5, +8.5
     - top-signoff-1: structure and crossings (entries missing from the configuration), lvs (44 shorts); stopped in routing
   * - top-route-5
     - the slice's own with real shapes in the pin bands
     - 0
     - +36.6
     - +44.3, +9.1
     - top-signoff-2: slack, lvs (1 short), ir; stopped in drc
   * - top-route-6
     - as top-route-5, pins' wires kept beyond the notch
     - 0
     - +51.2
     - +58.3, +9.3
     - top-signoff-3: electrical (3 slews), ir; stopped in drc
   * - top-route-7
     - as top-route-6
     - 0
     - +40.4
     - +18.1, +5.4
     - top-signoff-4: FAIL (drc, levels, record)

Extracted figures are the finish stage's own, with both corners in one session. The stopped sign-off runs were ended by hand once their layout was known to change, so that only one whole run went at a time. Each passed every other check that it reached: top-signoff-3, for example, passed slack in every mode and corner, lvs, clocks, sdc, routing, design, bench, coverage and gatesim.

IR maps
-------

The maps below are drawn by ``signoff/checks/ir_map.py`` from the voltage tables of run top-signoff-3 (top-route-6), at the workload's own power, fed from the bumps, with red at each rail's worst drop: 35.84 mV (5.12%) on VDD and 27.19 mV (3.88%) on VSS at 0.7 V, against the top's share of 1.6%. Both peaks lie at the centre of the north band, in front of the 586 output ports, where the strap cuts of that run left the top rows without a strap over about 68 um. Top-route-7 keeps cells out of those rows, and top-signoff-4 read at most 0.69% on VDD and 0.65% on VSS over the whole top, still without the slices' power (see below). The slices appear black because the top's analysis stops at their pins.

.. image:: ir_ncg_VDD.png
   :alt: Static drop on VDD of the top

.. image:: ir_ncg_VSS.png
   :alt: Static drop on VSS of the top

Sign-off
--------

Top-signoff-4 ran every check on top-route-7, in both modes at every corner, with a patience of 2 and four cores, in about 75 minutes, most of it DRC. It failed drc, levels and record, and passed the other 27 checks. Its figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-4
   * - Setup at SS, func (shift)
     - +76.7 ps (+4,519 ps), TNS 0
   * - Hold at FF, func and shift
     - +9.2 ps, from ``dispatcher.g_entry[1].first_row_q[11]`` to the SI pin of the next flop in its chain
   * - Port registers' skew from the mean
     - 17.8 ps at SS (limit 50), 11.6 ps at FF; clock slew at TT 33.9 ps (limit 60)
   * - Static drop, without the slices' power
     - 0.69% on VDD, 0.65% on VSS (limit 1.6%)
   * - Power of the top's own cells
     - 20.9 mW
   * - Router violations, LVS, routing check
     - 0, pass, pass
   * - DRC markers outside the stock rules, in 274 of 1,368 windows
     - 589 of M6.W.2 (maximum vertical width of M6), 16 of M9.W.5 (maximum width of M9)

::

    FAIL  drc          3 of 5 items passed, 4514 s
            fail rule/M6.W.2: 589 of 'Max. vertical width of M6 : 640nm' at (181.26, 339.86) in ncg, ...
            fail rule/M9.W.5: 16 of 'Max. width of M9 : 2000nm' at (164.07, 176.54) in ncg, ...
    FAIL  levels       0 of 1 items passed, 0 s
            fail ncg_slice: no run of its own has judged this GDS; see 'signoff help levels'
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL ncg (not signed off): 27 passed; failed: drc, levels, record; not applicable: frozen, antenna, rebuilt, faults

Both DRC rules are broken by the top's power grid, which these runs took as placement left it: the M6 pads of the via stacks from the 2.0 um M8 straps down to M5 stand 1.93 um tall, and the M9 straps are 8.0 um wide. The levels check waits for a whole run of the slice on the slice GDS that the top merges, and record for a run with ``--record``.

Top-signoff-4 read the drop without the slices' power, because the levels check did not take over the slice's own run. The configuration now gives each slice the 19.08 mW of that run (slice-signoff-3), and a run of the power and ir checks alone on the same layout then read 3.63% on VDD at slice 0 and 4.77% on VSS at slice 7, against 1.6%. The top's grid therefore needs more metal from the bumps to the slices, before or together with the narrower M9 straps. The functional flat timing across both levels is an own check of the project and was not run here.

After top-signoff-4, two scripts changed only in comments and blank lines, and the layout was built again: the DEF came out byte for byte the same, and the GDS was streamed again from it.

