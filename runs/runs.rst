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
   * - top-place-3
     - ncg
     - placement, on the routed slice's views
     - +52.2 (+30.6 on global routes)
     - 0
     - not run
     - 0
     - not run
     - 132,783 die
     - top_backend.rst
   * - top-route-1
     - ncg
     - detailed route, stopped
     - +42.6 on global routes
     - 0
     - +10.1 on global routes
     - 0
     - 8,588
     - 132,783 die
     - top_backend.rst
   * - top-route-2
     - ncg
     - detailed route, scratch build
     - +44.2 on global routes
     - 0
     - +10.2 on global routes
     - 0
     - 747
     - 132,783 die
     - top_backend.rst
   * - top-route-3
     - ncg
     - detailed route
     - not kept
     - not kept
     - not kept
     - 0
     - 361
     - 132,783 die
     - top_backend.rst
   * - top-route-4
     - ncg
     - GDS
     - +40.5 extracted
     - 0
     - +8.5 extracted
     - 0
     - 0
     - 132,783 die
     - top_backend.rst
   * - top-route-5
     - ncg
     - GDS
     - +44.3 extracted
     - 0
     - +9.1 extracted
     - 0
     - 0
     - 132,783 die
     - top_backend.rst
   * - top-route-6
     - ncg
     - GDS
     - +58.3 extracted
     - 0
     - +9.3 extracted
     - 0
     - 0
     - 132,783 die
     - top_backend.rst
   * - top-route-7
     - ncg
     - GDS, after the ECO stage
     - +18.1 extracted, +76.7 in top-signoff-4
     - 0
     - +5.4 extracted, +9.2 in top-signoff-4
     - 0
     - 0
     - 132,783 die, 47,169 cells
     - top_backend.rst
   * - top-signoff-1
     - ncg
     - sign-off of top-route-4: FAIL (structure, crossings, lvs), stopped in routing
     - not reached
     - not reached
     - not reached
     - not run
     - not reached
     - 132,783 die
     - top_backend.rst
   * - top-signoff-2
     - ncg
     - sign-off of top-route-5: FAIL (slack, lvs, ir), stopped in drc
     - -89.5 (func, SS)
     - -111.6
     - passed
     - not run
     - not finished
     - 132,783 die
     - top_backend.rst
   * - top-signoff-3
     - ncg
     - sign-off of top-route-6: FAIL (electrical, ir), stopped in drc
     - passed
     - 0
     - passed
     - not run
     - not finished
     - 132,783 die
     - top_backend.rst
   * - top-signoff-4
     - ncg
     - sign-off of top-route-7: FAIL (drc, levels, record)
     - +76.7
     - 0
     - +9.2
     - 0
     - 0 router, 2 deck rules
     - 132,783 die, 47,169 cells
     - top_backend.rst
   * - slice-signoff-4
     - ncg_slice
     - sign-off of slice-route-4 rebuilt: PASS
     - +92.0
     - 0
     - +9.4
     - not run
     - 0
     - 11,431 die, 2,082 cells
     - slice_backend.rst
   * - slice-route-6
     - ncg_slice
     - GDS and views, nine stack rows
     - +85.9 extracted
     - 0
     - +9.8 extracted
     - 0 (30 edges over the derated capacity)
     - 0
     - 11,431 die
     - slice_backend.rst
   * - slice-signoff-5
     - ncg_slice
     - sign-off of slice-route-6: PASS, feed points at the row middles
     - +92.0
     - 0
     - +9.4
     - not run
     - 0
     - 11,431 die, 2,082 cells
     - slice_backend.rst
   * - slice-route-7
     - ncg_slice
     - GDS and views, grid script without the feed points
     - +85.9 extracted
     - 0
     - +9.8 extracted
     - 0 (30 edges over the derated capacity)
     - 0
     - 11,431 die
     - slice_backend.rst
   * - slice-signoff-6
     - ncg_slice
     - sign-off of slice-route-7: PASS, feed points where the stacks land, recorded
     - +92.0
     - 0
     - +9.4
     - not run
     - 0
     - 11,431 die, 2,082 cells
     - slice_backend.rst
   * - top-ir-1
     - ncg
     - power and ir of top-route-7 rebuilt, slices at 19.08 mW
     - not run
     - not run
     - not run
     - 0
     - not run
     - 132,783 die
     - top_backend.rst
   * - top-route-8
     - ncg
     - GDS, M9 covered, nine stack rows, close M8 pair on the middle rows
     - +50.4 extracted
     - 0
     - +7.8 extracted
     - 0
     - 0
     - 132,783 die
     - top_backend.rst
   * - top-ir-2
     - ncg
     - power and ir of top-route-8
     - not run
     - not run
     - not run
     - 0
     - not run
     - 132,783 die
     - top_backend.rst
   * - top-route-9
     - ncg
     - GDS, two M8 pairs 1 um apart on the middle rows, hold ECO
     - +45.3 extracted
     - 0
     - +9.3 extracted
     - 0
     - 0
     - 132,783 die
     - top_backend.rst
   * - top-signoff-5
     - ncg
     - sign-off of top-route-9: FAIL (ir)
     - +41.1
     - 0
     - +9.3
     - 0
     - 0
     - 132,783 die
     - top_backend.rst
   * - top-route-10
     - ncg
     - GDS, scratch build, VSS strap at the middle rows
     - +8.5 extracted
     - 0
     - +10.8 extracted
     - 0
     - 0
     - 132,783 die
     - top_backend.rst
   * - top-route-11
     - ncg
     - GDS, scratch build, as top-route-10 with eleven stack rows
     - +26.4 extracted
     - 0
     - +9.7 extracted
     - 0
     - 0
     - 132,783 die
     - top_backend.rst
   * - top-ir-3
     - ncg
     - power and ir of top-route-10
     - not run
     - not run
     - not run
     - 0
     - not run
     - 132,783 die
     - top_backend.rst
   * - top-ir-4
     - ncg
     - power and ir of top-route-11
     - not run
     - not run
     - not run
     - 0
     - not run
     - 132,783 die
     - top_backend.rst
   * - top-route-12
     - ncg
     - GDS, slice abstract with supply pins where the stacks land
     - +49.2 extracted
     - 0
     - +10.2 extracted
     - 0
     - 0
     - 132,783 die
     - top_backend.rst
   * - top-ir-5
     - ncg
     - power and ir of top-route-12
     - not run
     - not run
     - not run
     - 0
     - not run
     - 132,783 die
     - top_backend.rst
   * - top-signoff-6
     - ncg
     - sign-off of top-route-12: electrical (one slew of 323.1 ps against 320), stopped after lvs
     - met in every mode and corner
     - 0
     - met
     - 0
     - not reached
     - 132,783 die
     - top_backend.rst
   * - top-route-13
     - ncg
     - GDS, as top-route-12 with a repeater on one feed-through wire
     - +49.2 extracted
     - 0
     - +10.2 extracted
     - 0
     - 0
     - 132,783 die
     - top_backend.rst
   * - top-signoff-7
     - ncg
     - sign-off of top-route-13: PASS, recorded
     - +45.7
     - 0
     - +10.2
     - 0
     - 0
     - 132,783 die, 44,364 cells of the top's own
     - top_backend.rst
   * - top-cells-1
     - ncg
     - GDS in a scratch build: no crosstalk cures, hold repaired on global routes only
     - +70.3 extracted
     - 0
     - +7.1 extracted
     - 0
     - 0
     - 132,783 die, 29,980 cells of the top's own
     - top_cells.rst
   * - top-cells-2
     - ncg
     - GDS in a scratch build: as top-cells-1, with delay cells for hold and chains by clock leaf
     - +49.0 extracted
     - 0
     - +9.9 extracted
     - 0
     - 0
     - 132,783 die, 27,709 cells of the top's own
     - top_cells.rst
   * - top-cells-3
     - ncg
     - GDS in a scratch build: as top-cells-2, hold cells only where an end misses its margin
     - +73.0 extracted
     - 0
     - +4.1 extracted
     - 0
     - 0
     - 132,783 die, 23,463 cells of the top's own
     - top_cells.rst
   * - top-cells-4
     - ncg
     - GDS in a scratch build: as top-cells-3, with the same hold settings in setup repair
     - +71.3 extracted
     - 0
     - +3.3 extracted
     - 0
     - 0
     - 132,783 die, 22,751 cells of the top's own
     - top_cells.rst
   * - top-cells-5
     - ncg
     - GDS from synthesis with make at four threads: as top-cells-4, ECO hold margin 8 ps
     - +71.3 extracted
     - 0
     - +7.4 extracted
     - 0
     - 0
     - 132,783 die, 23,123 cells of the top's own
     - top_cells.rst
   * - top-ft-2
     - ncg
     - GDS from synthesis with make at four threads: as top-cells-5, feed-through wires drawn on their tracks
     - +57.9 extracted
     - 0
     - +7.3 extracted
     - 0
     - 0
     - 132,783 die, 22,771 cells of the top's own
     - top_backend.rst
   * - slice-route-8
     - ncg_slice
     - GDS in make-signoff-1 from a clean checkout of 326b71e, identical to slice-route-7
     - +92.0 (sign-off)
     - 0
     - +9.4 (sign-off)
     - 0
     - 0
     - 11,431 die, 12,928 cells
     - release.rst
   * - slice-signoff-7
     - ncg_slice
     - sign-off of slice-route-8 in make-signoff-1: PASS
     - +92.0
     - 0
     - +9.4
     - not run
     - 0
     - 11,431 die, 2,082 um2 of cells
     - release.rst
   * - top-route-14
     - ncg
     - GDS in make-signoff-1 from a clean checkout of 326b71e, identical to top-ft-2
     - +57.9 extracted
     - 0
     - +7.3 extracted
     - 0
     - 0
     - 132,783 die, 22,771 cells of the top's own
     - release.rst
   * - top-signoff-8
     - ncg
     - sign-off of top-route-14 in make-signoff-1: PASS, recorded
     - +69.9
     - 0
     - +0.8
     - 0
     - 0
     - 132,783 die, 22,771 cells of the top's own
     - release.rst
   * - top-drc-2
     - ncg
     - drc check alone on top-route-14 with --seed 2: PASS
     - not run
     - not run
     - not run
     - not run
     - 0 in 274 windows
     - 132,783 die
     - release.rst
   * - top-drc-3
     - ncg
     - drc check alone on top-route-14 with --seed 3: PASS
     - not run
     - not run
     - not run
     - not run
     - 0 in 274 windows
     - 132,783 die
     - release.rst
   * - slice-release-1
     - ncg_slice
     - sign-off of slice-route-8 with --release, at 3682865: PASS
     - +92.0
     - 0
     - +9.4
     - not run
     - 0
     - 11,431 die
     - release.rst
   * - top-release-1
     - ncg
     - sign-off of top-route-14 with --release, at 3682865: FAIL (record, against top-signoff-7's figures)
     - +69.9
     - 0
     - +0.8
     - 0
     - 0
     - 132,783 die
     - release.rst
   * - slice-route-9
     - ncg_slice
     - sign-off of the slice with spare cells, setup repaired to 10 and 5 ps (slice-signoff-8): PASS, 29 checks
     - +75.9
     - 0
     - +9.7
     - not read
     - 0
     - 11,431 die
     - spares.rst
   * - slice-route-10
     - ncg_slice
     - timing sign-off (slice-timing-1), setup repaired to 100 ps after the tree and 90 ps on the routes
     - +128.7
     - 0
     - +9.5
     - not read
     - not run
     - 11,431 die
     - spares.rst
   * - slice-route-11
     - ncg_slice
     - timing sign-off (slice-timing-2), ECO stage on the OpenRCX extraction, views from it
     - +128.7
     - 0
     - +10.1
     - not read
     - not run
     - 11,431 die
     - timing_correlation.rst
   * - top-route-15
     - ncg
     - timing sign-off (top-timing-1), spare cells, on slice-route-9
     - +91.0
     - 0
     - +6.9
     - not read
     - not run
     - 132,782 die
     - spares.rst
   * - top-route-16
     - ncg
     - timing sign-off (top-timing-2), on slice-route-10, constraints read after the wires, ECO hold margin 10 ps on the router's extraction: electrical FAIL (``page_valid`` meets logic without a buffer)
     - +73.5
     - 0
     - +4.6
     - not read
     - not run
     - 132,782 die
     - timing_correlation.rst
   * - top-route-17
     - ncg
     - timing sign-off (top-timing-3, stopped after slack), on slice-route-11, ECO on the OpenRCX extraction
     - +9.2
     - 0
     - +10.0
     - not read
     - not run
     - 132,782 die
     - timing_correlation.rst
   * - top-route-18
     - ncg
     - timing and logic sign-off (top-timing-4, top-checks-1), setup repaired to 80 ps on the routes and in the ECO
     - +79.6
     - 0
     - +10.1
     - not read
     - not run
     - 132,782 die
     - timing_correlation.rst
   * - slice-route-12
     - ncg_slice
     - make-signoff-2: sign-off of the clean-checkout build at 72aa996 with --record (slice-signoff-9): PASS, 28 checks; the same layout as slice-route-11
     - +128.7
     - 0
     - +10.1
     - not read
     - 0
     - 11,431 die
     - release.rst
   * - top-route-19
     - ncg
     - make-signoff-2: sign-off with --record (top-signoff-9): PASS, 29 checks; the same layout as top-route-18
     - +79.6
     - 0
     - +10.1
     - not read
     - 0
     - 132,782 die
     - release.rst
   * - slice-release-2
     - ncg_slice
     - sign-off of slice-route-12 with --release, at e0106b8: PASS, 29 checks, record included
     - +128.7
     - 0
     - +10.1
     - not read
     - 0
     - 11,431 die
     - release.rst
   * - top-release-2
     - ncg
     - sign-off of top-route-19 with --release, at e0106b8, ``-j 4``: PASS, 30 checks, record included
     - +79.6
     - 0
     - +10.1
     - not read
     - 0
     - 132,782 die
     - release.rst
   * - rev2-eco-1
     - ncg
     - register map revision 2 wired on the spares of top-route-18 (``make rev2-final``); frozen, equivalence, rtl, structure and the function checks (rev2-checks-1, rev2-function-1): PASS
     - not run
     - not run
     - not run
     - not read
     - 0 router violations
     - 132,782 die
     - rev2_eco.rst
   * - rev2-checks-3
     - ncg
     - revision 2 on the working build (``--only``, ``-j 4``, against make-signoff-2's slice run): lock, size, design, bench, frozen, macros, parasitics, corners, levels: PASS
     - not run
     - not run
     - not run
     - not read
     - not run
     - 132,782 die
     - rev2_eco.rst
   * - rev2-layers-1
     - ncg
     - revision 2's frozen check with layers V7, M8, V8, M9 and M1 kept: M1 changed at 18 nets' pin vias, the other four unchanged
     - not run
     - not run
     - not run
     - not read
     - not run
     - 132,782 die
     - rev2_eco.rst
   * - rev2-drc-1
     - ncg
     - revision 2's drc on the working build (``--only drc``, ``-j 8``): PASS in 274 of 1,368 windows
     - not run
     - not run
     - not run
     - not read
     - 0
     - 132,782 die
     - rev2_eco.rst
   * - views-compare-1
     - ncg
     - the top views of top-route-18 written again on sign-off's extraction of make-signoff-2, SS and FF, against those on the router's extraction: hold constraints at FF up to 10.7 ps larger, clock to output up to 28.6 ps later
     - not run
     - not run
     - not run
     - not read
     - not run
     - 132,782 die
     - release.rst
   * - slice-signoff-10
     - ncg_slice
     - make-signoff-3 at 55b0eda: sign-off of slice-route-13 (identical to slice-route-12) with --record: PASS, 28 checks
     - +128.7
     - 0
     - +10.1
     - not read
     - 0
     - 11,431 die
     - release.rst
   * - rev2-eco-2
     - ncg
     - make-signoff-3: revision 2 wired on top-route-20 (identical to top-route-19), identical to rev2-eco-1
     - not run
     - not run
     - not run
     - not read
     - 0 router violations
     - 132,782 die
     - rev2_eco.rst
   * - rev2-signoff-1
     - ncg
     - make-signoff-3: whole sign-off of revision 2's top with --record, ``-j 8``: PASS, 30 checks; frozen 10 of 10, 20 nets rerouted
     - +79.6
     - 0
     - +10.1
     - not read
     - 0
     - 132,782 die
     - rev2_eco.rst
   * - slice-release-3
     - ncg_slice
     - sign-off of slice-route-13 with --release, at def2697: PASS, 29 checks, record included
     - +128.7
     - 0
     - +10.1
     - not read
     - 0
     - 11,431 die
     - release.rst
   * - handoff-rev2-1
     - both
     - ``make handoff-rev2`` in make-signoff-3's clone: revision 2's hand-off set, SDC endpoint counts equal to rev2-signoff-1's, the slice's model check at most 0.13 ps optimistic
     - not run
     - not run
     - not run
     - not read
     - not run
     - 132,782 die
     - release.rst
   * - rev2-release-1
     - ncg
     - release run of revision 2's top at def2697 in make-signoff-3's clone, ``-j 8``: lost unfinished when the machine was replaced
     - not read
     - not read
     - not read
     - not read
     - not read
     - 132,782 die
     - release.rst
   * - slice-signoff-11
     - ncg_slice
     - make-signoff-4 at def2697: sign-off of slice-route-14 (identical to slice-route-13) with --record: PASS, 28 checks; the record unchanged
     - +128.7
     - 0
     - +10.1
     - not read
     - 0
     - 11,431 die
     - release.rst
   * - rev2-signoff-2
     - ncg
     - make-signoff-4: whole sign-off of revision 2's top (rev2-eco-3 on top-route-21, as make rebuilt them) with --record, ``-j 8``: PASS, 30 checks, every figure as rev2-signoff-1; the record unchanged
     - +79.6
     - 0
     - +10.1
     - not read
     - 0
     - 132,782 die
     - release.rst
   * - slice-release-4
     - ncg_slice
     - sign-off of slice-route-14 with --release, at def2697: PASS, 29 checks, record included
     - +128.7
     - 0
     - +10.1
     - not read
     - 0
     - 11,431 die
     - release.rst
   * - rev2-release-2
     - ncg
     - sign-off of revision 2's top of make-signoff-4 with --release, ``-j 8``, at def2697: PASS, 31 checks, frozen and record included
     - +79.6
     - 0
     - +10.1
     - not read
     - 0
     - 132,782 die
     - release.rst
   * - make-goals-1
     - ncg
     - ``make top-cts``, then ``make top-final``, from an empty build in a scratch clone of def2697 with the rules of 33a47e6: the routed slice built first, then the top to GDS; the same clock-tree and final DEF as make-signoff-4's
     - not run
     - not run
     - not run
     - not read
     - not run
     - 132,782 die
     - release.rst
   * - handoff-rev2-2
     - both
     - ``make handoff-rev2`` in make-signoff-4's clone: revision 2's set again, beside rev2-release-2, with the same check lines as handoff-rev2-1: SDC endpoint counts equal to rev2-signoff-2's, the slice's model check at most 0.13 ps optimistic
     - not run
     - not run
     - not run
     - not read
     - not run
     - 132,782 die
     - release.rst
   * - rebuild-1000-1
     - both
     - ``make rev2-final`` in the working build after the grades came into the scripts (a24e89a): the slice's, the top's and revision 2's final DEFs equal make-signoff-4's byte for byte
     - not run
     - not run
     - not run
     - not read
     - not run
     - 132,782 die
     - grade_1100.rst
   * - grade-trial-1
     - ncg
     - the 1.1 GHz grade's first trial in the working build, both levels to GDS with the 1.0 GHz margins and one ECO round; sign-off's slack and electrical checks on the top
     - +53.5
     - 0
     - +6.7
     - not read
     - not run
     - 132,782 die
     - grade_1100.rst
   * - rebuild-1000-2
     - both
     - ``make rev2-final`` after the ECO rounds' slack tables and the final stage's report stage came in: the same three DEFs
     - not run
     - not run
     - not run
     - not read
     - not run
     - 132,782 die
     - grade_1100.rst
   * - grade-trial-2
     - ncg
     - the grade with a second ECO round on a fresh extraction; slack and electrical on the top; the hold passes' take by class
     - +23.1
     - 0
     - +9.9
     - not read
     - not run
     - 132,782 die
     - grade_1100.rst
   * - grade-trial-3
     - ncg
     - the grade with setup repaired to 30 ps after routing and the request inputs' capture registers to 80 ps; slack and electrical on the top
     - +63.8
     - 0
     - +10.1
     - not read
     - not run
     - 132,782 die
     - grade_1100.rst
   * - rebuild-1000-3
     - both
     - ``make rev2-final`` with the class margins in the scripts (728c949): the same three DEFs
     - not run
     - not run
     - not run
     - not read
     - not run
     - 132,782 die
     - grade_1100.rst
   * - make-signoff-1100-1
     - both
     - ``make signoff-1100`` in a clean clone of 70ca381: the slice's sign-off FAIL on ir alone (0.818% on VSS at the value bank's clock buffer, 27 checks passed); stopped during the top's clock stage
     - +124.1
     - 0
     - +10.2
     - not read
     - 0
     - 11,430.7 die
     - grade_1100.rst
   * - fix1-slice-ir
     - ncg_slice
     - the grade's slice with every memory's clock buffer 4 um in from its pin; power, IR and slack alone: VDD 0.680%, VSS 0.633%
     - +123.0
     - 0
     - +10.2
     - not read
     - not run
     - 11,430.7 die
     - grade_1100.rst
   * - fix2-slice-ir
     - ncg_slice
     - the grade's slice with the value banks' clock buffers 6 um in; power, IR and slack alone: VDD 0.439%, VSS 0.447%
     - +113.1
     - 0
     - +10.0
     - not read
     - not run
     - 11,430.7 die
     - grade_1100.rst
   * - grade-trial-4
     - ncg
     - the grade's top on fix2-slice-ir's slice; slack and electrical on the top; the same DEFs at both levels as make-signoff-1100-2's
     - +37.8
     - 0
     - +10.0
     - not read
     - not run
     - 132,782 die
     - grade_1100.rst
   * - rebuild-1000-4
     - both
     - ``make rev2-final`` on the scripts of e9938a8: the same three DEFs
     - not run
     - not run
     - not run
     - not read
     - not run
     - 132,782 die
     - grade_1100.rst
   * - slice-ir-trace-1, -2
     - ncg_slice
     - sign-off's power and IR checks alone on release 1.0's slice rebuilt at 326b71e and on slice-signoff-11's layout: every current drawn in both, the value banks' clock buffers the difference
     - not run
     - not run
     - not run
     - not read
     - not run
     - 11,430.7 die
     - slice_ir_trace.rst
   * - slice-ir-trace-3 to -7
     - ncg_slice
     - the slice's clock stage again on release 1.0's and release 1.1's placements at setup margins of 10 and 100 ps, with the buffers' positions printed after each step
     - not run
     - not run
     - not run
     - not read
     - not run
     - 11,430.7 die
     - slice_ir_trace.rst
   * - make-signoff-1100-2
     - both
     - ``make signoff-1100`` in a clean clone of e9938a8 with an empty build folder, ``SIGNOFF_CORES=8``: both levels to GDS, both sign-offs PASS, the IR maps and the grade's own checks (7 of 7); exit 0 after 1 hour 49 minutes
     - +37.8
     - 0
     - +10.0
     - not read
     - 0
     - 132,782 die
     - grade_1100.rst
   * - grade-slice-signoff-1
     - ncg_slice
     - sign-off of the 1.1 GHz slice in make-signoff-1100-2, with ``--record``: PASS, 28 checks; drop 0.439% (VDD) and 0.447% (VSS), 20.96 mW
     - +113.1
     - 0
     - +10.0
     - not read
     - 0
     - 11,430.7 die
     - grade_1100.rst
   * - grade-top-signoff-1
     - ncg
     - sign-off of the 1.1 GHz top in make-signoff-1100-2, ``-j 8``, with ``--record``: PASS, 29 checks, levels included; drop 0.763% (VDD) and 0.769% (VSS), 186.13 mW
     - +37.8
     - 0
     - +10.0
     - not read
     - 0
     - 132,782 die
     - grade_1100.rst
   * - grade-top-drc-2
     - ncg
     - ``--only drc --seed 2`` on the 1.1 GHz top of the working build (DEFs equal to make-signoff-1100-2's): PASS, a second draw of 274 of 1,368 windows, no marker outside the kit's stock rules
     - not run
     - not run
     - not run
     - not read
     - 0
     - 132,782 die
     - release.rst
   * - grade-slice-release-1
     - ncg_slice
     - sign-off of the 1.1 GHz slice of make-signoff-1100-2 with --release, at 6730a9d: PASS, 29 checks, record included
     - +113.1
     - 0
     - +10.0
     - not read
     - 0
     - 11,430.7 die
     - release.rst
   * - handoff-1100-1
     - both
     - ``make handoff-1100`` in make-signoff-1100-2's clone at 6730a9d: stopped at the slice's model check at FF, on a port delay that came in through the shared func file
     - not run
     - not run
     - not run
     - not read
     - not run
     - 132,782 die
     - release.rst
   * - handoff-1100-2
     - both
     - ``make handoff-1100`` at a694518 on make-signoff-1100-2's build: exit 0, SDC endpoint counts equal to sign-off's in both modes at both levels, the slice's model at most 0.12 ps optimistic
     - not run
     - not run
     - not run
     - not read
     - not run
     - 132,782 die
     - release.rst
   * - grade-top-release-1
     - ncg
     - sign-off of the 1.1 GHz top of make-signoff-1100-2 with --release, ``-j 8``, at 6730a9d: PASS, 30 checks, levels and record included
     - +37.8
     - 0
     - +10.0
     - not read
     - 0
     - 132,782 die
     - release.rst
   * - mend-rebuild-1
     - both
     - the views and both grades' tops rebuilt at the mended views' and feed-through scripts: the five final DEFs and the views as released, the report stage's feed-through trace 1,056 of 1,056 at both grades and on revision 2
     - not run
     - not run
     - not run
     - not read
     - not run
     - 132,782 die
     - views_and_tracks.rst
   * - latency-mutant-top, latency-mutant-slice
     - both
     - ``--only design,bench`` of the top's and the slice's configurations on a copy of the RTL with the range mapper's step-counter mutant: FAIL, 12 of 12 runs on the latency check
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - bench_and_mutants.rst
   * - function-ncg_slice-1, function-ncg-1, function-ncg_rev2-2, function-ncg_slice_1100-1, function-ncg_1100-1
     - both
     - ``--only lock,design,bench,gatesim,coverage,mutants`` with the latency checks, on the released layouts' netlists: PASS in all five (function-ncg_rev2-1 stopped at gatesim on a missing netlist)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - bench_and_mutants.rst
   * - crosstalk-1000-3
     - both
     - crosstalk bound on the 1.0 GHz slice and revision 2's top, flat as well; setup and hold of the top under the bound, at the extracted coupling sign-off's figures on every end
     - -73.5
     - not read
     - -11.9
     - not run
     - not run
     - 132,782 die
     - crosstalk.rst
   * - crosstalk-1100-3
     - both
     - the same on the 1.1 GHz slice and top
     - -217.7
     - not read
     - -17.0
     - not run
     - not run
     - 132,782 die
     - crosstalk.rst
   * - flat-rev2-1, flat-1100-1
     - both
     - check-flat with the sequential library whose clock gates pass the clock in shift, on revision 2's top and the 1.1 GHz top with their sign-off runs: PASS in both modes, func as before, shift hold +10.1 and +10.0 ps (+19.0 and +12.9 ps across the slice boundary)
     - +79.6, +37.8
     - not read
     - +10.1, +10.0
     - not run
     - not run
     - 132,782 die
     - crosstalk.rst
   * - malformed-unmended-1, malformed-mended-1
     - both
     - ``--only design,bench`` of the top's, revision 2's and the 1.1 GHz top's configurations and ``make slice-bench`` with ``test=malformed``, on the load port of 695db29 and of 5f16ede: FAIL on ``test=malformed`` alone (all three slice seeds), and PASS
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - release.rst
   * - layout-1100-5
     - ncg_slice
     - the 1.1 GHz slice's placement on the mended load port, working build: stopped with two bins of input buffers out of reach of any spare centre; placed after commit 3056685 with 15 clusters within 18.3 um
     - +117.0 (final stage)
     - 0
     - +10.1 (final stage)
     - not read
     - 0
     - 11,430.7 die
     - release.rst
   * - rev2-eco-3
     - ncg
     - release 1.2's metal change on the revision 1 top rebuilt with the mended slice, working build: stopped, ``no net of the read-data cone decodes the addresses 0``
     - not run
     - not run
     - not run
     - not run
     - not run
     - 132,782 die
     - release.rst
   * - make-signoff-5
     - both
     - ``make signoff`` in a clean clone of 39bc486 with an empty build folder, ``SIGNOFF_CORES=8``: the 1.0 GHz slice and revision 2's top, laid out from its patched RTL, to GDS, both sign-offs PASS, the IR maps and the own checks (7 of 7); exit 0 after 52 minutes; DEFs equal the working build's
     - +69.2
     - 0
     - +9.2
     - not read
     - 0
     - 132,782 die
     - release.rst
   * - slice-signoff-12
     - ncg_slice
     - sign-off of the 1.0 GHz slice in make-signoff-5, with ``--record``: PASS, 27 checks (lock not applicable in that clone); drop 0.442% (VDD) and 0.451% (VSS), 19.13 mW
     - +149.4
     - 0
     - +10.1
     - not read
     - 0
     - 11,430.7 die
     - release.rst
   * - rev2-signoff-3
     - ncg
     - sign-off of revision 2's top in make-signoff-5, ``-j 8``, with ``--record``: PASS, 28 checks, levels included; drop 0.797% (VDD) and 0.703% (VSS), 170.10 mW
     - +69.2
     - 0
     - +9.2
     - not read
     - 0
     - 132,782 die
     - release.rst
   * - make-signoff-1100-3
     - both
     - ``make signoff-1100`` in make-signoff-5's clone after it, ``SIGNOFF_CORES=8``: both levels to GDS, both sign-offs PASS, the IR maps and the grade's own checks (7 of 7); exit 0 after 48 minutes; DEFs equal the working build's
     - +48.8
     - 0
     - +10.0
     - not read
     - 0
     - 132,782 die
     - release.rst
   * - grade-slice-signoff-2
     - ncg_slice
     - sign-off of the 1.1 GHz slice in make-signoff-1100-3, with ``--record``: PASS, 27 checks; drop 0.493% (VDD) and 0.406% (VSS), 20.92 mW
     - +117.2
     - 0
     - +10.1
     - not read
     - 0
     - 11,430.7 die
     - release.rst
   * - grade-top-signoff-2
     - ncg
     - sign-off of the 1.1 GHz top in make-signoff-1100-3, ``-j 8``, with ``--record``: PASS, 28 checks, levels included; drop 0.668% (VDD) and 0.773% (VSS), 186.01 mW
     - +48.8
     - 0
     - +10.0
     - not read
     - 0
     - 132,782 die
     - release.rst
   * - crosstalk-1000-4
     - both
     - crosstalk bound on make-signoff-5's slice and revision 2's top, flat as well
     - -80.9
     - not read
     - -11.3
     - not run
     - not run
     - 132,782 die
     - crosstalk.rst
   * - crosstalk-1100-4
     - both
     - the same on make-signoff-1100-3's slice and top
     - -149.8
     - not read
     - -2.7
     - not run
     - not run
     - 132,782 die
     - crosstalk.rst
   * - top-signoff-10
     - ncg
     - ``make top-signoff`` in make-signoff-5's clone after make-signoff-1100-3: revision 1's top laid out on release 1.4's slice and signed off, ``-j 8``, with ``--record``: PASS, 29 checks, lock included; drop 0.786% (VDD) and 0.720% (VSS), 169.87 mW
     - +49.5
     - 0
     - +10.0
     - not read
     - 0
     - 132,782 die
     - release.rst
   * - handoff-rev2-3, handoff-1100-3
     - both
     - ``make handoff-rev2`` and ``make handoff-1100`` on the layouts and sign-off runs of make-signoff-5 and make-signoff-1100-3: exit 0, every model and SDC check passing and failing on its bad input
     - not run
     - not run
     - not run
     - not run
     - not run
     - 132,782 die
     - release.rst
   * - layout-rebuild-1000-1
     - both
     - ``make slice-final slice-views rev2-final`` in a fresh clone of 39bc486 with an empty build folder, four layout threads, after make-signoff-5's build was lost with its machine: the 1.0 GHz slice and revision 2's top to GDS in 9 minutes
     - not run
     - not run
     - not run
     - not read
     - not run
     - 132,782 die
     - release.rst
   * - layout-rebuild-1100-1
     - both
     - ``make GRADE=1100 slice-final slice-views top-final`` in a second fresh clone of 39bc486, beside layout-rebuild-1000-1: the 1.1 GHz slice and top to GDS in 9 minutes
     - not run
     - not run
     - not run
     - not read
     - not run
     - 132,782 die
     - release.rst
   * - make-signoff-6
     - both
     - ``make signoff`` in layout-rebuild-1000-1's clone, layout stages up to date, ``SIGNOFF_CORES`` 4: both sign-offs PASS with the lock, the IR maps and the own checks (7 of 7) with make-signoff-5's figures; 2 h 30 min; no step failed (make's exit status not kept)
     - +69.2
     - 0
     - +9.2
     - not read
     - 0
     - 132,782 die
     - release.rst
   * - slice-signoff-13
     - ncg_slice
     - sign-off of the 1.0 GHz slice in make-signoff-6, with ``--record``: PASS, 28 checks, lock included; rows equal slice-signoff-12's
     - +149.4
     - 0
     - +10.1
     - not read
     - 0
     - 11,430.7 die
     - release.rst
   * - rev2-signoff-4
     - ncg
     - sign-off of revision 2's top in make-signoff-6, ``-j 4``, with ``--record``: PASS, 29 checks, lock and levels included; rows equal rev2-signoff-3's
     - +69.2
     - 0
     - +9.2
     - not read
     - 0
     - 132,782 die
     - release.rst
   * - slice-release-5
     - ncg_slice
     - sign-off of make-signoff-6's slice with --release, at 5be2345: PASS, 29 checks, record included
     - +149.4
     - 0
     - +10.1
     - not read
     - 0
     - 11,430.7 die
     - release.rst
   * - rev2-release-3
     - ncg
     - sign-off of make-signoff-6's revision 2 top with --release, ``-j 8``, at 5be2345: PASS, 30 checks, record included
     - +69.2
     - 0
     - +9.2
     - not read
     - 0
     - 132,782 die
     - release.rst
   * - grade-slice-release-2
     - ncg_slice
     - sign-off of layout-rebuild-1100-1's slice with --release, at 5be2345, with no make signoff-1100 in that clone: PASS, 29 checks, record of make-signoff-1100-3 included
     - +117.2
     - 0
     - +10.1
     - not read
     - 0
     - 11,430.7 die
     - release.rst
   * - grade-top-release-2
     - ncg
     - sign-off of layout-rebuild-1100-1's top with --release, ``-j 8``, at 5be2345, with no make signoff-1100 in that clone: PASS, 30 checks, record of make-signoff-1100-3 included
     - +48.8
     - 0
     - +10.0
     - not read
     - 0
     - 132,782 die
     - release.rst
