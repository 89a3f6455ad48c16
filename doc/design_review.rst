Design review
=============

The plan was reviewed against the requirements before design work, again after the interface was written, a third time when the power grid changed, a fourth time before releases 1.1 and 1.2, and a fifth time before release 1.3, the speed grade at 1.1 GHz. Release 1.0 was also read as a hand-off, and its findings are listed with the fourth review, release 1.2 was read before release 1.3, and release 1.3 was read after it was released. Each finding below is a failing case worked through the plan, the fix that the plan of record or the interface took, and the test or run that covers it. Bench runs are named by their plusargs (``test=levels`` and so on).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Depth-1 rows [1,2], [], null, [3]: child offsets counting lists give row 3's value index but not its first entry, a flat nullable column has no index, and row 200 needs 25 cycles of counting.
     - high
     - Each offset word holds the first child, first entry and first value byte. A flat column uses the level-0 memory as its row table.
     - Every run checks the model against hand-worked beats of this page. ``test=levels`` (depth 0 to 3, nulls, empty lists, row 200 of 255). The range mapper's assertion of the nine-cycle bound.
   * - DR-2
     - Two columns where one sends no beat for a row: the top cannot tell "none" from "not yet", and an error fragment leaves later groups undefined.
     - high
     - Groups are per request, every active column sends a header first, and a column leaves the groups after its announced request-end beat.
     - ``test=levels`` and ``test=stress`` (empty lists, nulls, columns in error among several active columns), checked beat by beat against the model.
   * - DR-3
     - A flat 2-byte column sent one row per beat gives 1 entry and 2 bytes a cycle.
     - high
     - The copier packs the values of consecutive rows into 16-byte beats, with level beats of their own kind.
     - ``test=flat_rate`` prints the value beats per 100 cycles of one flat 2-byte column.
   * - DR-4
     - Per-row groups fill 6 of 12 lanes for columns with 3, 1, 1, 1 beats a row.
     - medium
     - Per-request groups leave empty lanes only in the last output beat of a group whose beat count is not a multiple of four, so four active columns fill every beat while all four streams last.
     - ``test=workload`` prints ``output_lane_fill_pct``.
   * - DR-5
     - A request offered just after ``rst_n`` falls is accepted and lost, ``reg_ack`` rises in a core reset, and a gated register misses its synchronous reset.
     - high
     - Port masks come from the same registered reset as the logic behind them, ``reg_ack`` is cleared by ``rst_n`` synchronized onto ``reg_clk``, clock gates are open in reset, an open register transfer is performed after the reset, and the read-data register has no reset.
     - ``test=core_reset`` (resets in mid-traffic with every link active, a register transfer open across a core reset, a request at edge K), ``test=registers`` (``reg_rst_n`` alone).
   * - DR-6
     - Credit pulses in the cycles after reset release are partly lost, so the link runs short of credit for ever.
     - high
     - The ports are released a fixed K = 4 edges after the first edge that samples ``rst_n`` high, pulses before K are ignored, and the receiver grants from K on.
     - ``test=core_reset`` pulses ``out_credit`` at K - 1 and K after each core reset and counts the beats that follow.
   * - DR-7
     - A request with a row count of 0 sends no request-end beat, and later requests and loads to its slice wait for ever.
     - high
     - Such a request, and one with no active column, sends no slice command and completes with one empty beat that carries request end.
     - ``test=levels`` (row count 0 at the first row, mid-page and past the last row, and a column mask of 0).
   * - DR-8
     - A load to slice 1 waits for a request that waits for a load to slice 0 presented later, and a stream of requests can starve a load.
     - medium
     - A load's beats are contiguous, a load is in progress from its first presentation, and a request waits only for loads in progress at its acceptance.
     - ``test=order`` (a load while requests stream to its slice, and the outcome the model gives each request), ``test=stress``.
   * - DR-9
     - ``page_ready`` that follows the named slice's credit leaves 70 ps for about 130 ps of logic.
     - high
     - A two-entry skid register, with ``page_ready`` registered.
     - The top's sign-off timing in every mode and corner (run top-signoff-3, ``page_*`` budgets in ``func``), and the page back-pressure of ``test=stress``.
   * - DR-10
     - The slice's IR check fed over its whole M5 pins and the top's stopping at the stacks count the M5 run between stacks at neither level.
     - high
     - Stack positions are fixed by the slice's grid script and written for the top. The slice's analysis is fed only there, and the split is 1.6% for the top and 0.8% for the slice.
     - The slice's sign-off fed at the stack points: 0.761% on VSS against 0.8% (run slice-signoff-3). The top's sign-off from the bumps: 5.12% on VDD against 1.6% (run top-signoff-3), a miss listed as pending.
   * - DR-11
     - Vertical channels of 12 um hold rows shorter than the tap rule assumes, so cells placed there are far from taps.
     - medium
     - Taps in every channel row, placed by script after the floorplan.
     - The top's floorplan check and the early sign-off's tap rule.
   * - DR-12
     - Walking the range's end one cycle after its start, three cycles a level, puts the end of a three-level walk in cycle 10.
     - medium
     - The end comes from the level-0 word of the range's end, read one cycle after the first row's. Only the first row walks the deeper levels.
     - The range mapper's assertion of the nine-cycle bound, in every run.
   * - DR-13
     - The plan's outline does not follow from its bands and channels, and its cell items do not add up.
     - low
     - Outline and counts restated from the first synthesis and floorplan in the specification.
     - The floorplan runs in the run records.
   * - DR-14
     - A depth-1 page of 255 rows with eight 16-byte values each has 2,040 leaves, but the 8-bit ``first_child`` of a level-0 word counts at most 255, so the running offset of the deepest level cannot start right.
     - medium
     - The page format limits every nesting level, leaves included, to 255 elements. The memories keep their planned sizes, and the entry count is still taken modulo 2,048.
     - ``test=fullpage`` fills the level memory with a depth-1 page whose last row holds most entries, so every ``first_child`` that a request reads stays within 255.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - A request accepted while load L1 is in progress on column 0 waits for "every load in progress on its columns", which comes to include load L2 to column 1 presented later, while L2 waits for the request.
     - high
     - The dispatcher records at acceptance which columns have a load in progress, and the request waits for those loads only.
     - ``test=order`` (a request between two loads).
   * - R2-2
     - A request accepted in the cycle of a load's first presentation is ordered neither way, so it can read a half-written page or deadlock.
     - high
     - Such a request counts as the older: the load waits for it and it sees the old page.
     - ``test=order`` (acceptance in the cycle of the first presentation, and one cycle before and after).
   * - R2-3
     - A synchronizer can release one edge late, so a receiver that grants from edge K loses a credit for good.
     - high
     - The interface states both release edges, and the receiver sends its first credit at the sixth edge after ``rst_n`` rises or later.
     - ``test=core_reset`` (pulses at K - 1 and K, with the simulator's early release).
   * - R2-4
     - The end entry of a full page (2,048) is stored as 0 in 11 bits, so a request for every row reads as an empty range.
     - medium
     - The entry count is (end - start) modulo 2,048, with 0 meaning 2,048.
     - ``test=fullpage``.
   * - R2-5
     - A load interrupted by ``rst_n`` resumes after reset from the middle and marks a page valid that misses two beats.
     - high
     - Every load begins with a descriptor beat. After a core reset, page steering discards beats until a descriptor beat is presented, and the page stays invalid until that load ends.
     - ``test=core_reset`` (a load without a descriptor after reset is dropped).
   * - R2-6
     - An asynchronously asserted reset drops ``out_valid`` and ``reg_ack`` at any time, inside the receivers' setup windows.
     - high
     - Both edges of each reset are synchronized, so port masks and the logic behind them change only at clock edges, and a minimum reset pulse is specified.
     - Every run checks that ``req_ready``, ``page_ready``, the ``out_*`` and ``ft_out_*`` ports change only at a rising edge of ``clk`` and ``reg_ack`` only at one of ``reg_clk``. ``test=core_reset`` drops ``rst_n`` at 0.3, 0.7 and 0.9 of the period with the ports busy, and ``test=registers`` drops ``reg_rst_n`` at 0.3 and 0.7 of its period.

Power grid review
-----------------

The grid changed after the first full pass, because the 8 um M9 straps and the tall M6 pads of the via stacks broke the kit's width rules and the top's drop with the slices' power was 4.77%. The top's analysis was found to draw each slice's current from the middle of each full-height supply strap, 9.45 um of strap from the nearest stacks. The first rework put a stack row at the slices' mid-height with narrow M8 straps close to it, and that change was reviewed in the same way. The grid that stands now is given in the specification's Power section.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - The drop of 1.47% on VDD and 1.56% on VSS was measured on a variant with one close pair of M8 straps on the middle rows and six rows of cuts. The grid as then built changed the way from mid-height to the stacks by -0.6 to +0.6 mV, as much as the 0.25 mV of margin, so the figure did not show that the built grid meets 1.6%.
     - high
     - Every grid variant is judged by the top's sign-off as built. The built variant read 1.66% on VSS and failed, as did two further ones that moved the M8 straps on the middle rows.
     - The top's sign-off on the layout as built, and the summed IR check, in the top's back-end run record.
   * - R3-2
     - With long M8 straps 1.0 um apart, no stack can land closer than 0.82 um to mid-height, where the top's analysis draws a slice's current. The top's figure then holds 0.82 um of slice strap (about 0.75 ohm, 1.8 to 2.6 mV), which the slice's figure counts too.
     - medium
     - The abstract of the slice that the top is built on states the supply straps as pins only where the stacks land, so the top's analysis draws the current at the stacks. The middle rows are ordinary rows again.
     - The specification's Power section, and the top's sign-off on that abstract.
   * - R3-3
     - The specification's Power section first described the variant, whose 0.24 um gap between M8 straps over 377 um breaks M8.S.8. A grid rebuilt from the text would break a kit rule.
     - medium
     - The section gives the grid as built, with the rules that size it (M8.S.8, M9.S.8, M6.W.2, M9.W.5).
     - The specification's Power section, and sign-off drc on the top.
   * - R3-4
     - The slice's analysis was fed at the middle of each stack row, while the top lands VDD stacks 1.5 um below and VSS stacks 1.5 um above it. At the slice's top edge the real feed is 9.9 um from the end of the strap instead of 8.4 um, about 0.24 mV that neither level counts.
     - low
     - The slice's feed points are read from the top's grid as built, where each stack lands, memories' straps included.
     - The slice's sign-off with those feed points (generated by ``make power-sources``).

Releases 1.1 and 1.2
--------------------

The plans of release 1.1 (spare cells, hold judged as sign-off judges it, an ECO stage for the slice) and of release 1.2 (a change to the register map in metal alone on release 1.1's routed top) were reviewed with the project as released in 1.0, for steps that the tools or the sign-off checks refuse and for changes that are not well defined.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RR-1
     - A spare flop with its clock tied is an unclocked register, so the place stage's constraint check and sign-off's constrained check fail. A scan flop with its test inputs tied is on no chain, so the floorplan and scan checks fail. A plain flop passes 1.1 but needs a new clock sink in 1.2, which a frozen clock tree rejects.
     - high
     - Spare flops are the design's scan flop, clocked by ``clk`` from insertion, with only D tied, in the chains and counted against 300, and fixed in place rather than held against optimization.
     - The floorplan checks and the whole sign-off of both levels with the spares in (slice-signoff-8, and slice-signoff-9 and top-signoff-9 of make-signoff-2). Release 1.2 wires a spare flop in its chain with no new clock sink, and its frozen check keeps the clock tree (rev2-signoff-1 of make-signoff-3).
   * - RR-2
     - ``make signoff`` recorded the top alone, so the slice's rows of the record came from an older run, and a slice changed by spares and an ECO stage would fail its release run's record check.
     - high
     - ``make signoff`` records both levels, and both levels' rows are renewed before the release runs.
     - ``make signoff`` (make-signoff-2, make-signoff-3 and make-signoff-4, each recording both levels) and the record checks of the release runs (slice-release-2 and top-release-2 of release 1.1, slice-release-4 and rev2-release-2 of release 1.2, on make-signoff-4's layouts).
   * - RR-3
     - Synthesis folds the ID constant into the read-data mux, and a new synthesis gives the changed bits other gates and names, so its cones cannot be copied onto spares, and the change would fall back to new cells for a false reason.
     - high
     - The patch is derived on the existing nets of the read-data register's bits 0, 1 and 25 with spare types only. The new synthesis is only the reference for equivalence.
     - Release 1.2's equivalence with the synthesis of the patched RTL and its frozen check, with no cell added or removed (rev2-signoff-1). runs/rev2_eco.rst gives the patch's logic.
   * - RR-4
     - A status bit for "output credit count is zero" reads the assembler's internal count, which lags a credit pulse by one edge and reserves credits five edges before ``out_valid``, so a testbench written from the interface reads it wrong.
     - high
     - The new bit shows the dispatcher's request queue full, sampled like the queue-empty bit, which is exact at the ports.
     - Release 1.2's patched testbench: queue full, not full, filling and draining, in mid-traffic and after each reset, on the patched RTL (bench, CI) and on the changed netlist (gatesim of rev2-signoff-1). It fails on revision 1's RTL.
   * - RR-5
     - The credit count lies in the north band and the register port in the south band, about 330 um apart, so a tap adds about 65 fF to a critical net and runs past the 200 um unbuffered limit, with no spare repeater on the way.
     - high
     - Removed with RR-4: the queue and the register port both lie in the south band, and spare clusters stand in every band and channel.
     - Release 1.2's whole sign-off of the changed top (rev2-signoff-1), with the changed paths timed at SS and FF (runs/rev2_eco.rst).
   * - RR-6
     - Fill moved in a metal-only change adds and removes cells. A fallback change adds cells and needs goals of its own. The candidate reference registers of the port budgets differ by a few ps, so the choice can flip between extractions. One cluster per 30 um of the top's bands needs more clusters than 1% of the cells gives.
     - low
     - Fill stays. The fallback has its own goals. The ECO's hold margin covers the flip. Spacing is set by reach (40 um at the top), not by band length.
     - runs/timing_correlation.rst for the flip and runs/spares.rst for the spacing. Release 1.2 kept every cell and fill in place (frozen base layers in rev2-signoff-1), so no fallback was needed.

Hand-off reading of release 1.0
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H-1
     - Neither level had spare cells, so no later change could be made in metal alone.
     - high
     - Spare clusters at both levels, placed for a reach of 40 um at the top and 20 um in the slice (specification, "Spare cells").
     - The floorplan checks' spacing measure, which fails on a moved cluster (``make own-checks-bad``), and runs/spares.rst.
   * - H-2
     - The top's worst hold at FF read +8.2 ps in the flow and +0.8 ps at sign-off. The flow picked the reference register of the port budgets on a tree without wires, 8.1 ps off sign-off's, and its own extraction read register ends up to 5.8 ps above sign-off's, so an ECO stage could not close hold.
     - high
     - The ECO stages read an OpenRCX extraction made as sign-off makes it, and the constraints after it. Hold margin 10 ps.
     - runs/timing_correlation.rst (flow and sign-off side by side before and after), and sign-off's hold of +10.1 ps at both levels in make-signoff-2.
   * - H-3
     - The slice had no ECO stage, so a change to the slice had no place in its flow.
     - medium
     - ``flow/ncg_slice/eco.tcl`` repairs the routed slice on its extracted wires ahead of fill and GDS.
     - Every build of the slice since release 1.1.
   * - H-4
     - Crosstalk is not timed by sign-off, and the router's crosstalk cures were off at the top, with nothing said about it.
     - medium
     - The integration notes give the coupling figures of the routed top (feed-through spacing, parallel runs over the slices, coupling share), made by ``flow/ncg/handoff_coupling.py`` in ``make handoff``.
     - The integration notes, "What was not checked".
   * - H-5
     - Sign-off timed 28,967 ends of the top and the hand-off check 28,931. The two counts were of different things (setup in both modes, and setup and hold in func), but the shift file left 8,968 ends behind the clock gates untimed in OpenSTA, because the kit's sequential library gives the gate's clock arc an enable condition, and the check passed because its expected count came from the same session.
     - high
     - The hand-off sessions read run-time copies of the library without that condition, and the check expects sign-off's own counts of each mode and fails with the kit's own library.
     - ``make handoff``'s checks, which pass on the real files and fail on a broken copy and on a short count.
   * - H-6
     - The slice's timing model was written from the router's extraction and never compared with sign-off's.
     - medium
     - The views are written from the OpenRCX extraction, and ``make handoff`` times the slice's arcs directly on sign-off's extraction and fails if a view is more than 5 ps optimistic.
     - ``flow/ncg/handoff_model_check.tcl`` in ``make handoff``.
   * - H-7
     - The repository carried no tag, so release 1.0 was named by nothing that a clone keeps.
     - low
     - The README names each release by its commit, and its table keeps release 1.0's row with its record failure.
     - The README's release table.

Fifth review: speed grade at 1.1 GHz
------------------------------------

The plan of the 1.1 GHz grade was reviewed against the requirements, the project as released in 1.2 and the grade's limits and testbench, for steps that the tools or sign-off refuse at 0.909 ns and for budgets that do not add up there.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SG-1
     - The 1.0 GHz flow repairs setup to 80 ps so that the hold cells that follow find the slack that they take. A grade target set from the reference register's 0.9 ps of pick leaves the hold pass no room on the ``req_*`` ends, which start at -11.3 ps at 0.909 ns, so setup goes below zero or hold stays under its margin.
     - high
     - Margins per class from what the hold pass takes on a 0.909 ns trial, as the grade's settings: setup 30 ps after routing, 80 ps at the request inputs' capture registers. A second ECO round times the first round's result on a fresh extraction and repairs what its hold cells took. The final stage reports on the extraction of the ECO stage.
     - runs/grade_1100.rst: the hold passes' take by class on grade-trial-2, the trials, and grade-top-signoff-1's setup and hold on the ``req_*`` ends (setup +92.2 ps, hold +13.1 ps).
   * - SG-2
     - The slice's die follows its synthesized area at 53% in steps of eight rows, so 50 um2 more cells at 0.909 ns take the next step (76.68 x 153.36 um, over the locked 11,730 um2) and move the top's die, grid, stacks and pins.
     - high
     - The grade's slice outline is fixed at release 1.1's 75.60 x 151.20 um (560 rows, 1,400 sites), and its starting utilization is reported against 53%.
     - The die-area goals of both grade levels in grade-slice-signoff-1 and grade-top-signoff-1, and the slice's floorplan check (53.3% at the start).
   * - SG-3
     - Sign-off adds the design description's first clock period to every bench run. With the 1.0 ns descriptions the workload runs 10% slower than the 0.909 ns constraints and the power check fails, and a plusarg of 0.909 fails the bench's clock check.
     - medium
     - The grade has its own design descriptions, written with its copy of the RTL, whose ``clk`` period comes from the grade's constraints, and no plusarg.
     - The bench, power and levels checks of grade-slice-signoff-1 and grade-top-signoff-1, and the design checks of both grade configurations in CI.
   * - SG-4
     - A listed class leaves the top OPEN, the hand-off's power step stops on a run that is not PASS, and ``--release`` fails on any open row, so the grade could end without a hand-off set.
     - medium
     - With a listed miss, the hand-off set is built from the best routed database on a run OPEN on exactly the listed rows, and the set and the README say that the grade is not signed off.
     - No miss remained, so the set was built from the signed-off runs of make-signoff-1100-2 (handoff-1100-2).
   * - SG-5
     - The top placed 25,674 cells of its own at 1.0 GHz, 326 under its planned 26,000, about 6% of what setup repair added, so the rule trips on the first 0.909 ns layout.
     - low
     - The grade's planned size of the top is set by class from its first trial (25,739 cells), with 10% more on the repair classes, at 27,000, and stated in the specification. The ceiling on synthesized cells stays.
     - ``make check-top-cells`` in the grade's own checks (24,913 of 27,000 in make-signoff-1100-2), which fails on a planned size of 1,000 (``make own-checks-bad``).
   * - SG-6
     - Sign-off refuses a run when both tb/pending and signoff/pending exist. The budgets left inside omitted uncertainty and clock OCV. The summed-drop and flat checks name the 1.0 GHz slice's run.
     - low
     - One list, signoff/pending. The budgets are restated (about 387, 437, 337 and 487 ps). The grade's own checks read the grade's slice run.
     - The grade's own checks in make-signoff-1100-2, which read build/signoff/ncg_slice_1100.

Reading of release 1.2
----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - The slice's static drop fell from 0.750% (VSS, slice-signoff-6) to 0.447% and 0.378% (slice-signoff-9) with the same grid, feed points and power, and no record said why. Lost current would make the later figures wrong.
     - medium
     - Traced: no current was lost. Release 1.0's worst points were the value banks' clock buffers, in the top row 6 to 8 um from a strap stack, and release 1.1's setup repair moved both about 3.3 um toward the stacks. The 1.1 GHz grade places them 6 um in from the pins, since its first clean build read 0.818% there.
     - runs/slice_ir_trace.rst (slice-ir-trace-1 to -7), and the slice's IR check in grade-slice-signoff-1.
   * - R2-2
     - drc judges a draw of windows, and whether the draw held revision 2's changed region was not known.
     - medium
     - The windows of the change were mapped on rev2-signoff-2's run: 10 of its 19 were judged, and the window of cluster 3's seven spare cells was not. On the grade's top a second draw ran besides the default one.
     - runs/rev2_eco.rst ("Windows that drc judged"), and grade-top-drc-2 (``--only drc --seed 2``).
   * - R2-3
     - The range mapper's step-counter mutant survives, and the RTL's assertion of the nine-cycle bound counts with the same counter.
     - low
     - None in release 1.3, whose testbench is release 1.2's. The mutant stays a known weakness.
     - runs/bench_and_mutants.rst. Taken up after release 1.3 (R3-1).

Reading of release 1.3
----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - A copy of the RTL whose range mapper starts each walk a cycle late passes every run with every beat right, because nothing fixes when a beat is due. The RTL's assertion of the nine-cycle bound counts with the same step counter.
     - medium
     - The interface gives the latency of a request without contention at the slice and at the top, for each depth, and the specification derives it. Both testbenches time it at their own ports. The assertion stays as it is.
     - The latency checks of the top's and the slice's testbenches. The mutant copy fails every run of both (latency-mutant-top, latency-mutant-slice), and function-ncg_slice-1 and function-ncg_slice_1100-1 catch the mutant.
   * - R3-2
     - Sign-off times no crosstalk, and at the top 528 feed-through bits switch every cycle on neighbouring M6 tracks while the steering's ``load_data`` trees run over the slices. Nothing bounded what coupling could cost.
     - medium
     - A bound on the released layouts of both grades, on sign-off's extraction with every coupling grounded at twice its value for setup and at none for hold (``make crosstalk``). Where it leaves ends below zero, the README's open items give them for the next layout.
     - runs/crosstalk.rst: crosstalk-1000-3 and crosstalk-1100-3, with their calibration against sign-off at the extracted coupling, and crosstalk-bad-3 for the inputs that the bound refuses. The ends below zero stand in the README's open items.
   * - R3-3
     - Each grade's func file sources a shared file, so the views' script, which left ``set_driving_cell`` out line by line, passed the shared file's driving cell to the views' writer.
     - low
     - The script writes every sourced constraints file into its copy before leaving the driving cells out, and stops where one can't be left out. The views are unchanged, since this model writer does not count the driving cell.
     - mend-rebuild-1: views of both grades equal byte for byte before and after, and three bad inputs stop the script (runs/views_and_tracks.rst).
   * - R3-4
     - On the 1.1 GHz top a repair inverter stands first on bit 99's stage output, and the feed-through report, which followed the first load of each net, traced 1,054 of 1,056 held wires.
     - low
     - The report follows every load, ends with a verdict and runs in the report stage, which stops on FAIL.
     - mend-rebuild-1: 1,056 of 1,056 at both grades and on revision 2, and a moved M6 run fails the report (runs/views_and_tracks.rst).
   * - R3-5
     - In ``shift`` the clock gates' test enable is held high, and the kit's sequential library then passes no clock through a gate, so the flat timing check timed only the registers behind no gate (15,655 of 67,361 hold ends of the 1.1 GHz flat design at FF).
     - low
     - The check reads a copy of the sequential library with the gates' open arc freed of its condition, as the hand-off's views and the crosstalk sessions do.
     - flat-rev2-1 and flat-1100-1, which give the crosstalk sessions' flat figures at the extracted coupling in both modes.
