Release 1.4
===========

Release 1.4 mends the slice's load port and lays out both levels of both speed grades again from the sources.

The load port
-------------

A descriptor beat with a legal width code set ``load_open``, cleared ``page_error`` and loaded the descriptor register whatever had come earlier in the same load. After a malformed beat (a first beat of another region, a beat of region 6 or 7, an address past its region, a width code above 4), a later descriptor beat in the same load therefore opened the load again, and the load's ``page_last`` beat made the page valid over memories that the load had only partly written, with ``stat_error`` clear. Commit 5f16ede adds a flag, ``load_dropped``, that a malformed beat sets unless it is the load's last beat and the load's last beat clears. While it is set every beat is dropped with its credit returned, descriptor beats included, so the page stays invalid and ``stat_error`` set. The interface's "Load outcomes" says so, and commit 46fd471 adds that a load holds exactly one descriptor beat, its first.

The top's testbench has a new run, ``test=malformed``, which takes the place of ``test=stress +seed=3`` in the list of twelve runs that sign-off allows and runs that stress test first. It sends each of the four kinds of malformed beat followed by a legal descriptor beat and the load's last beat, to slices that hold a valid page, reads STATUS and checks each column's lone error header, and then checks that a good load makes the page valid again. The slice's testbench ends with the same loads. The unmended load port behaves as the mended one with ``load_dropped`` stuck at 0:

.. list-table::
   :header-rows: 1

   * - Run
     - Load port of 695db29
     - Load port of 5f16ede
   * - ``signoff run signoff/ncg.toml --only design,bench``
     - bench FAIL, 15 of 16 items, ``test=malformed`` alone: ``STATUS reads 010000ff after malformed loads; slice 0 (beat of region 6 or 7, then a descriptor): page valid (bit 0) 1, stat_error (bit 16) 0, expected 0 and 1; ...``
     - PASS, 16 of 16 items, twelve runs
   * - the same on revision 2's copy (``ncg_rev2.toml``)
     - bench FAIL on ``test=malformed``
     - PASS
   * - ``make slice-bench``
     - FAIL on all three seeds, ``after a load (beat of region 6 or 7, then a descriptor) stat_page_valid 1 stat_error 0, expected 0 1``
     - PASS on all three seeds

Each kind alone (``+kind=4`` to ``+kind=8``) fails the unmended port on its own slice's bits, and a copy of the testbench with the STATUS read left out fails it on the column's stream (``lane 0 sideband 2200, expected 3a00``).

Building again
--------------

Two scripts stopped on the new netlists in the working build, and both were mended before the clean build:

* The 1.1 GHz slice's placement stopped with ``spares: 2 bins of logic are out of reach of any centre``. Input buffers at x 38 to 42 um stood in the row under a memory's south edge, within the 5 um in which no cluster may stand, with no other logic within reach. Commit 3056685 gives such bins a cluster on the bin of the band that serves the most of them, with or without logic. A placement that needs no such bin is unchanged, and the slice now has 15 clusters with every logic cell within 18.3 um of one.
* Release 1.2's metal change of revision 2 (``flow/ncg/eco_rev2.tcl``) finds its decode and strobe nets by the structure of release 1.1's synthesis, and on the new revision 1 top it stopped with ``eco: no net of the read-data cone decodes the addresses 0``. With both levels laid out again there are no released base layers to keep, so commit 39bc486 lays out revision 2's top at 1.0 GHz from its patched RTL copy, by the top's own rules, as the 1.1 GHz grade's top is. The metal change's scripts stay in the tree (runs/rev2_eco.rst) and run at commit b3ec143.

Make-signoff-5 ran ``make signoff`` in a fresh clone of 39bc486 with an empty build folder, at four layout threads and ``SIGNOFF_CORES=8``, from 05:40 to 06:32, and ended with exit 0. It built the slice and revision 2's top from the sources to GDS, signed off both with ``--record`` (slice-signoff-12 and rev2-signoff-3), drew the IR maps and ran the own checks. Its final DEFs equal those of the working build, byte for byte, at both levels. Make-signoff-1100-3 then ran ``make signoff-1100`` in the same clone, with the same settings, from 06:32 to 07:20, and ended with exit 0, with grade-slice-signoff-2 and grade-top-signoff-2. Its final DEFs also equal the working build's at both levels. The clone sits below a folder that holds no copy of the locked limits, so the lock check was not applicable in these four runs. ``signoff lock`` passed in the working checkout, and the release runs below ran with the lock in reach.

Sign-off
--------

Slice-signoff-12::

    PASS  slack        36 of 36 items passed, 53 s
    PASS  bench        15 of 15 items passed, 192 s
    PASS  mutants      2 of 2 items passed, 231 s
    PASS  drc          3 of 3 items passed, 250 s
            note: the deck ran on 36 of the die's 128 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 328 s
    SIGNOFF PASS ncg_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Rev2-signoff-3::

    PASS  equiv        6 of 6 items passed, 116 s
    PASS  bench        16 of 16 items passed, 177 s
    PASS  slack        36 of 36 items passed, 388 s
    PASS  mutants      2 of 2 items passed, 600 s
            note: survivor 8 (all): ../rel4_build/ncg_rev2/source/rtl/slice/ncg_slice_load_port.sv:145: g_slice[5].slice.load_port.held_valid stuck at 1 in 'held_valid & level_beat', ...
            note: survivor 100 (control): ../rel4_build/ncg_rev2/source/rtl/slice/ncg_slice_output_fifo.sv:51: '!rst_n' stuck at 0, ...
    PASS  ir           2 of 2 items passed, 1081 s
    PASS  drc          3 of 3 items passed, 2119 s
            note: the deck ran on 274 of the die's 1368 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS ncg_rev2: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Grade-top-signoff-2::

    PASS  slack        36 of 36 items passed, 395 s
    PASS  mutants      2 of 2 items passed, 517 s
    PASS  ir           2 of 2 items passed, 939 s
    PASS  drc          3 of 3 items passed, 1875 s
    SIGNOFF PASS ncg_1100: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Grade-slice-signoff-2 ended ``SIGNOFF PASS ncg_slice_1100: 27 passed`` with the same checks as slice-signoff-12. The survivors are the two of runs/bench_and_mutants.rst, line 143 of the load port being line 145 now. The mutants drawn in the load port were caught at every level, among them one in the reset branch of the new flag (line 156, in the logic of ``load_dropped``), caught by ``test=workload``.

Setup is at SS and hold at FF, in ps, both modes unless named. Release 1.2's figures are rev2-signoff-1's and slice-signoff-10's, release 1.3's grade-slice-signoff-1's and grade-top-signoff-1's.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz, release 1.2
     - 1.0 GHz, release 1.4
     - 1.1 GHz, release 1.3
     - 1.1 GHz, release 1.4
   * - Slice setup (func), hold
     - +128.7, +10.1
     - +149.4, +10.1
     - +113.1, +10.0
     - +117.2, +10.1
   * - Top setup (func / shift), hold
     - +79.6 / +4,479.6, +10.1
     - +69.2 / +4,489.1, +9.2
     - +37.8 / +4,578.8, +10.0
     - +48.8 / +4,553.8, +10.0
   * - Slice IR drop, VDD / VSS
     - 0.45% / 0.38%
     - 0.44% / 0.45%
     - 0.44% / 0.45%
     - 0.49% / 0.41%
   * - Top IR drop, VDD / VSS
     - 0.76% / 0.69%
     - 0.80% / 0.70%
     - 0.76% / 0.77%
     - 0.67% / 0.77%
   * - Power, slice / whole block (mW)
     - 19.15 / 170.12
     - 19.13 / 170.10
     - 20.96 / 186.13
     - 20.92 / 186.01
   * - Synthesized cells, slice / top
     - 9,223 / 12,892
     - 9,226 / 12,897
     - 9,232 / 13,108
     - 9,251 / 12,913

Revision 2's top now repairs its own netlist, so its figures are no longer revision 1's. Its hold at FF, +9.2 ps on ``req_data[20]`` into the dispatcher, is below the 10 ps that the flow repairs to and above the 1.0 GHz grade's bar of 0.

Own checks
----------

All seven passed in each build (``make rev2-own-checks`` in make-signoff-5, ``make grade-own-checks`` in make-signoff-1100-3)::

    PASS vt whole (8 slices and the top): SLVT 2.9% of 129984 cells (at most 25%); L 36289, R 89896, SL 3799
    PASS feed-through: 528 of 528 output bits come from their input bit through exactly 3 flops on clk, with no clock gate, reset or logic between them; build/ncg_rev2/6_final.v
    PASS scan ncg chains: 117 chains; 21 of the level's own hold 5344 of 5344 scan flops; the longest chain holds 273 flops (at most 300)
    PASS flat func SS setup: worst slack 69.2 ps at steering.g_skid[1].skid_gate.gate/ENA; across the slice boundary 130.6 ps
    PASS flat func FF hold: worst slack 9.2 ps at dispatcher.g_entry[3].row_count_q[0]$_DFF_P_/D; across the slice boundary 14.7 ps
    PASS flat shift FF hold: worst slack 9.2 ps at dispatcher.g_entry[3].row_count_q[0]$_DFF_P_/D; across the slice boundary 14.7 ps
    PASS ir VDD: 1.00% at 1.25 times the workload's power (at most 3%)
    PASS ir VSS: 0.93% at 1.25 times the workload's power (at most 3%)
    PASS top cells: 25320 own placed cells, planned 26000
    FOUR-STATE PASS: no control output unknown after reset

    PASS vt whole (8 slices and the top): SLVT 1.5% of 131686 cells (at most 25%); L 37165, R 92498, SL 2023
    PASS scan ncg chains: 117 chains; 21 of the level's own hold 5341 of 5341 scan flops; the longest chain holds 274 flops (at most 300)
    PASS flat func SS setup: worst slack 48.8 ps at steering.g_skid[1].skid_gate.gate/ENA; across the slice boundary 76.4 ps
    PASS flat func FF hold: worst slack 10.0 ps at steering.g_skid[0].beat_q[7]$_DFF_P_/SI; across the slice boundary 21.6 ps
    PASS ir VDD: 0.96% at 1.25 times the workload's power (at most 3%)
    PASS ir VSS: 0.97% at 1.25 times the workload's power (at most 3%)
    PASS top cells: 25246 own placed cells, planned 27000

The 1.1 GHz grade's feed-through, scan shift and four-state checks passed as well. The report stage of each top traced 1,056 of 1,056 feed-through wires on their tracks.

Revision 1's top
----------------

``make top-signoff`` ran after make-signoff-1100-3 in the same clone. It laid out revision 1's top on the same slice (its DEF equals the working build's) and signed it off with ``--record`` (top-signoff-10), with the locked limits in reach::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1782 s
    SIGNOFF PASS ncg: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its setup is +49.5 ps at SS (func) and +4,486.3 ps (shift), its hold +10.0 ps at FF, its drop 0.786% (VDD) and 0.720% (VSS), and it takes 169.87 mW. Its figures went into runs/signoff.csv under ``ncg``. Its IR maps and own checks were not run, and ``make handoff`` was not run on it.

Hand-off and crosstalk
----------------------

``make handoff-rev2`` (handoff-rev2-3) and ``make handoff-1100`` (handoff-1100-3) ran in the same clone and ended with exit 0. Each model check passed (``PASS model check: 1952 arcs, none more than 5 ps optimistic, the most 0.14 ps`` at SS and 0.10 ps at FF at 1.0 GHz), each standalone SDC read alone with sign-off's endpoint counts, and each check failed on its bad input as it must. The crosstalk bound of the new layouts is in runs/crosstalk.rst (crosstalk-1000-4, crosstalk-1100-4).


Release runs
------------

The build folder of make-signoff-5's clone was lost with its machine before the release runs. Two fresh clones of 39bc486 with empty build folders then built the layouts again side by side, at four layout threads, from 09:42 to 09:51: ``make slice-final slice-views rev2-final`` in one (layout-rebuild-1000-1) and ``make GRADE=1100 slice-final slice-views top-final`` in the other (layout-rebuild-1100-1). Make-signoff-6 ran ``make signoff`` in the first clone from 09:51 to 12:22, with ``SIGNOFF_CORES`` at its default of 4 and every layout stage up to date. Its sign-off runs ended SIGNOFF PASS with the lock in reach (slice-signoff-13, 28 checks; rev2-signoff-4, 29 checks), and their ``--record`` wrote the rows ``ncg_slice`` and ``ncg_rev2`` of runs/signoff.csv exactly as the commit after 39bc486 holds them. The IR maps were drawn and the own checks passed with make-signoff-5's figures, line for line. No step reported a failure; make's exit status was not kept, as the shell that waited for it was stopped to queue the release runs.

The clone was then brought to 5be2345, the commit that records make-signoff-5, and the release runs ran there on its layouts, each with its own ``--out``, one after the other. Slice-release-5 ran from 12:22 to 12:31::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 94 s
    PASS  mutants      2 of 2 items passed, 386 s
    PASS  drc          3 of 3 items passed, 421 s
    PASS  ir           2 of 2 items passed, 561 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS ncg_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Rev2-release-3 ran at ``-j 8`` from 12:31 to 13:38::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  bench        16 of 16 items passed, 330 s
    PASS  mutants      2 of 2 items passed, 861 s
    PASS  slack        36 of 36 items passed, 938 s
    PASS  ir           2 of 2 items passed, 1666 s
    PASS  drc          3 of 3 items passed, 3996 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS ncg_rev2: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures equal rev2-signoff-3's (setup +69.2 ps, hold +9.2 ps, 170.10 mW, 29,057 timed ends). The 1.0 GHz grade of release 1.4 is released by the release bars at both levels, on the layouts of make-signoff-6, with the record of 5be2345.

The 1.1 GHz grade's release runs ran in the second clone, brought to 5be2345, on the layouts of layout-rebuild-1100-1. No ``make signoff-1100`` ran in that clone: a second whole sign-off of the grade before its release runs would not have ended within the time left, so these release runs stand on a rebuild of make-signoff-1100-3's layouts, and their record check compares each figure with make-signoff-1100-3's record. Grade-slice-release-2 ran from 13:38 to 13:49::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 96 s
    PASS  mutants      2 of 2 items passed, 418 s
    PASS  drc          3 of 3 items passed, 461 s
    PASS  ir           2 of 2 items passed, 640 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS ncg_slice_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal grade-slice-signoff-2's (setup +117.2 ps, hold +10.1 ps, 20.92 mW). Grade-top-release-2 ran at ``-j 8`` from 13:49 to 14:59::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 346 s
    PASS  slack        36 of 36 items passed, 734 s
    PASS  mutants      2 of 2 items passed, 879 s
    PASS  ir           2 of 2 items passed, 2020 s
    PASS  drc          3 of 3 items passed, 4174 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS ncg_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures equal grade-top-signoff-2's (setup +48.8 ps, hold +10.0 ps, 186.01 mW, 29,051 timed ends).


Release 1.3
===========

Release 1.3 is the 1.1 GHz grade of release 1.2's engine (runs/grade_1100.rst). Make-signoff-1100-2 ran ``make signoff-1100`` in a fresh clone of e9938a8 with an empty build folder, at four layout threads and ``SIGNOFF_CORES=8``, from 17:22 to 19:11, and ended with exit 0. It built both levels from the sources to GDS, signed off the slice (grade-slice-signoff-1, 28 checks) and the top (grade-top-signoff-1, 29 checks) with ``--record``, drew the IR maps and ran the grade's own checks, all seven passing. runs/grade_1100.rst gives the excerpts and figures. Both levels' figures went into runs/signoff.csv as the run wrote them, under ``ncg_slice_1100`` and ``ncg_1100``, in the commit that follows e9938a8, which changes records, documents and the hand-off's constraint step, and no input of a layout stage.

Release runs
------------

The clone was brought to 6730a9d, the commit that records make-signoff-1100-2, and the release runs ran there on its layouts, each with its own ``--out``, one after the other. Grade-slice-release-1 ran from 19:16 to 19:31::

    PASS  slack        36 of 36 items passed, 157 s
    PASS  drc          3 of 3 items passed, 722 s
    PASS  ir           2 of 2 items passed, 841 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS ncg_slice_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Grade-top-release-1 ran after it, at ``-j 8`` as in make-signoff-1100-2, from 19:31 to 20:28::

    PASS  slack        36 of 36 items passed, 712 s
    PASS  ir           2 of 2 items passed, 1446 s
    PASS  drc          3 of 3 items passed, 3479 s
            note: the deck ran on 274 of the die's 1368 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS ncg_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures equal grade-top-signoff-1's (setup +37.8 ps, hold +10.0 ps, 186.13 mW). Release 1.3 is released by the release bars at both levels of the 1.1 GHz grade, on the layouts of make-signoff-1100-2, with the record of 6730a9d.

Further drc draw
----------------

Grade-top-drc-2 ran ``--only drc --seed 2`` with its own ``--out`` on the working build's grade-trial-4, whose DEFs equal make-signoff-1100-2's at both levels byte for byte. It judged another draw of 274 of the 1,368 windows, with no marker outside the 16 rules that the kit's own cells also break::

    PASS  drc          3 of 3 items passed, 6611 s
            note: the deck ran on 274 of the die's 1368 windows; --seed draws others
            note: 374499 markers lie in 16 rules that stock blocks break too, and are not judged

Hand-off
--------

``make handoff-1100`` built the grade's set into build/handoff_1100 from make-signoff-1100-2's build and sign-off runs, in a clone of a694518 whose build folder was that build (handoff-1100-2). Its first run in make-signoff-1100-2's own clone at 6730a9d (handoff-1100-1) stopped at the slice's model check at FF, on an input delay that reached the check's copy of the constraints through the shared func file, and a694518 mends the check (runs/grade_1100.rst). The checks of the set::

    PASS model check: 1952 arcs, none more than 5 ps optimistic, the most 0.12 ps
    PASS model check: 1952 arcs, none more than 5 ps optimistic, the most 0.06 ps
    PASS sdc ncg_slice_func.sdc: read alone, constrained endpoints max 7097 min 7097 as in sign-off's run of the mode
    PASS sdc ncg_slice_shift.sdc: read alone, constrained endpoints max 7097 min 7097 as in sign-off's run of the mode
    PASS sdc ncg_func.sdc: read alone, constrained endpoints max 14527 min 14490 as in sign-off's run of the mode
    PASS sdc ncg_shift.sdc: read alone, constrained endpoints max 14526 min 14489 as in sign-off's run of the mode
    PASS sdc check: it failed on a copy with a broken line
    PASS sdc check: it failed on a session short of sign-off's endpoints

The set holds every file of the 1.0 GHz set for both levels of the grade: GDS, LEF, Liberty at SS, TT and FF, routed netlist, DEF and database, sign-off SPEF per corner, the router's SPEF, standalone SDC per mode, chain and pin lists, coupling figures and IR maps with the power that they rest on (186.1 mW for the top, 20.96 mW for each slice).

Release 1.2
===========

Release 1.2 carries revision 2 of the register map (runs/rev2_eco.rst), made in metal alone on release 1.1's routed top. Make-signoff-3 ran ``make signoff`` in a fresh clone of commit 55b0eda with an empty build folder, at four layout threads and ``SIGNOFF_CORES=8``. The layouts were first built in that clone with one make for each of ``slice-views``, ``top-final``, ``rev2-synth`` and ``rev2-final`` while top-release-2 ran, and ``make signoff`` then found them up to date and ran the sign-off steps from 08:55. The slice (slice-route-13) and release 1.1's top (top-route-20) came out identical to make-signoff-2's (the same DEF, byte for byte, at both levels), and the change (rev2-eco-2) identical to the working build's rev2-eco-1. ``make signoff`` signed off the slice (slice-signoff-10, 15 minutes) and revision 2's top (rev2-signoff-1, 72 minutes at ``-j 8``), each with ``--record``, drew the IR maps and ran the own checks on revision 2's top.

A first attempt at the early build, with the four targets in one make, built the top on the placed slice's abstract, because make chooses the slice views that the top reads when it reads the makefiles, before the slice's routed views exist. Its top route failed with 8,366 router violations, and the build folder was emptied and built again one target a make, as ``make signoff`` runs its steps. Since commit 33a47e6, make builds the routed slice's views first when a goal past the top's placement finds them missing, and reads the makefiles again: ``make top-cts`` and then ``make top-final`` from an empty build, in a scratch clone of def2697 with the rules of 33a47e6, built the slice first and then gave make-signoff-4's DEF after the clock tree and after the final stage, byte for byte, and its GDS but for the date stamps of the library and cell records (make-goals-1).

The record went into runs/signoff.csv as the run wrote it, in commit def2697: the slice's rows are unchanged, and revision 2's top has rows of its own (``ncg_rev2``). The commits after 55b0eda change records and documents only, but for 33a47e6, which changes how make orders the slice's and the top's goals and changes no input of a stage.

The slice's release run (slice-release-3) passed in make-signoff-3's clone at def2697. The release run of revision 2's top (rev2-release-1) started there at 10:36 at ``-j 8`` and never ended: the machine that held the clone and its build folder was replaced while it ran, and nothing of that run was kept. So make-signoff-4 ran ``make signoff`` again, in a fresh clone of def2697 with an empty build folder, at four layout threads and ``SIGNOFF_CORES=8``. The layouts were built there first, one make a target as before, from 11:07 to 11:14 (a sign-off of the slice started after them was stopped within a minute and its folder removed, since make signoff runs its own), and ``make signoff`` ran from 11:15 to 12:59 and ended with exit 0. Its sign-off runs (slice-signoff-11, 28 checks, and rev2-signoff-2, 30 checks) ended SIGNOFF PASS, and their ``--record`` left runs/signoff.csv as def2697 holds it, byte for byte, at both levels, so the clone stayed at def2697 for the release runs. Rev2-signoff-2 reads every figure of the table below as rev2-signoff-1 does, and the own checks give the same figures as below. The excerpts below are make-signoff-3's.

Sign-off
--------

Slice-signoff-10::

    PASS  slack        36 of 36 items passed, 218 s
    PASS  lvs          7 of 7 items passed, 364 s
    PASS  drc          3 of 3 items passed, 762 s
            note: the deck ran on 36 of the die's 128 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 905 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS ncg_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal slice-signoff-9's.

Rev2-signoff-1::

    PASS  equiv        6 of 6 items passed, 164 s
    PASS  frozen       10 of 10 items passed, 435 s
    PASS  gatesim      24 of 24 items passed, 436 s
    PASS  slack        36 of 36 items passed, 831 s
    PASS  mutants      2 of 2 items passed, 888 s
    PASS  lvs          7 of 7 items passed, 1253 s
    PASS  clocks       16 of 16 items passed, 1789 s
    PASS  ir           2 of 2 items passed, 2102 s
    PASS  drc          3 of 3 items passed, 4335 s
            note: the deck ran on 274 of the die's 1368 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS ncg_rev2: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (top-signoff-9)
     - Release 1.2 (rev2-signoff-1)
   * - Top setup at SS, func / shift
     - +79.56 / +4,479.6 ps
     - +79.64 / +4,479.6 ps
   * - Top hold at FF, both modes
     - +10.06 ps
     - +10.06 ps
   * - Top IR drop, VDD / VSS
     - 0.756% / 0.686%
     - 0.756% / 0.686%
   * - Power, whole block
     - 170.12 mW
     - 170.12 mW
   * - Port skew at SS, clock slew
     - 21.0 ps, 36.1 ps
     - 21.0 ps, 36.1 ps
   * - Timed endpoints
     - 29,047
     - 29,049
   * - Wire length
     - 779,036 um
     - 779,513 um
   * - Placed cells
     - 25,674
     - 25,674

Revision 2 has one more timed end in each mode, which fits the spare flop's D pin, tied low in release 1.1 and now driven from the queue count. The ends were not listed one by one.

Own checks
----------

All seven passed (``make rev2-own-checks`` in make-signoff-3, on revision 2's top and its sign-off run)::

    PASS vt whole (8 slices and the top): SLVT 3.4% of 131170 cells (at most 25%); L 37561, R 89167, SL 4442
    PASS feed-through: 528 of 528 output bits come from their input bit through exactly 3 flops on clk, with no clock gate, reset or logic between them
    PASS scan ncg chains: 117 chains; 21 of the level's own hold 5340 of 5340 scan flops; the longest chain holds 276 flops (at most 300)
    PASS flat func SS setup: worst slack 79.6 ps at dispatcher.g_entry[3].active_q[0]$_DFF_P_/D; across the slice boundary 114.8 ps
    PASS flat func FF hold: worst slack 10.1 ps at feed_east.q[513]$_DFF_P_/SI; across the slice boundary 19.0 ps
    PASS flat shift FF hold: worst slack 10.1 ps at feed_east.q[513]$_DFF_P_/SI; across the slice boundary 19.5 ps
    PASS ir VDD: 0.95% at 1.25 times the workload's power (at most 3%)
    PASS ir VSS: 0.86% at 1.25 times the workload's power (at most 3%)
    FOUR-STATE PASS: no control output unknown after reset
    PASS spares used: 8 of 400 (at most 8); build/ncg/6_final.def to build/ncg_rev2/6_final.def
    7 passed, 0 failed

The four-state simulation ran on the patched RTL. ``make signoff`` ended with exit 0 at 10:40, 1 hour 45 minutes after it started.

Release runs
------------

Slice-release-3 ran in make-signoff-3's clone at def2697 with its own ``--out``, from 10:24 to 10:36::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 124 s
    PASS  drc          3 of 3 items passed, 637 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS ncg_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Rev2-release-1 was lost with the machine, as above. In make-signoff-4's clone at def2697, each with its own ``--out``, one after the other: slice-release-4 from 12:59 to 13:09::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 108 s
    PASS  drc          3 of 3 items passed, 461 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS ncg_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and rev2-release-2, on the configuration of revision 2, at ``-j 8`` as in make signoff, from 13:09 to 14:21::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 128 s
    PASS  frozen       10 of 10 items passed, 314 s
    PASS  slack        36 of 36 items passed, 561 s
    PASS  mutants      2 of 2 items passed, 827 s
    PASS  lvs          7 of 7 items passed, 1299 s
    PASS  clocks       16 of 16 items passed, 1329 s
    PASS  ir           2 of 2 items passed, 2192 s
    PASS  drc          3 of 3 items passed, 4299 s
            note: the deck ran on 274 of the die's 1368 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS ncg_rev2: 31 passed; not applicable: antenna, rebuilt, faults

Its figures equal rev2-signoff-1's (setup +79.64 ps, hold +10.06 ps, 170.12 mW, 29,049 timed ends, 20 nets rerouted). Release 1.2 is released by the release bars at both levels, on the layouts of make-signoff-4, with the record of def2697.

Hand-off
--------

The top's timing views of release 1.1 were written on the router's own extraction of the routed top. Written again on sign-off's own extraction of each corner (``abstract.tcl`` in one session a corner, on top-route-18, whose DEF equals top-route-19's), the views differ as below, in ps, taken as the first table entry of each arc (views-compare-1):

.. list-table::
   :header-rows: 1

   * - Arc class (FF)
     - Arcs
     - Sign-off's minus the router's: least, mean, most
   * - Hold constraint
     - 985
     - -15.8, +6.9, +10.7
   * - Setup constraint
     - 987
     - -10.3, -6.2, +18.9
   * - Clock to output
     - 1,257
     - -4.8, +6.1, +28.6

So the views on the router's wires asked up to 10.7 ps less hold at the top's inputs and gave outputs up to 28.6 ps early. ``make handoff`` and ``make handoff-rev2`` now write the top's views on sign-off's extraction.

``make handoff-rev2`` ran in make-signoff-3's clone at def2697 beside the top's release run and ended with exit 0 in 9.5 minutes (handoff-rev2-1), and again in make-signoff-4's clone beside rev2-release-2, with exit 0 in 11 minutes and the same lines (handoff-rev2-2)::

    PASS model check: 1952 arcs, none more than 5 ps optimistic, the most 0.13 ps
    PASS model check: 1952 arcs, none more than 5 ps optimistic, the most 0.11 ps
    PASS sdc ncg_func.sdc: read alone, constrained endpoints max 14525 min 14488 as in sign-off's run of the mode
    PASS sdc ncg_shift.sdc: read alone, constrained endpoints max 14524 min 14487 as in sign-off's run of the mode
    PASS sdc check: it failed on a copy with a broken line
    PASS sdc check: it failed on a session short of sign-off's endpoints

Revision 2's top has one more setup and one more hold end in each mode than revision 1's (14,524 and 14,487 in func), as sign-off counts them too. The slice's files are revision 1's.

Release 1.1
===========

Make-signoff-2 ran ``make signoff`` in a fresh clone of commit 72aa996 with an empty build folder, at four layout threads, from 02:39. It built the slice (slice-route-12) and the top (top-route-19) from the sources to GDS, ECO stages included, ran each level's whole sign-off with ``--record`` (slice-signoff-9 and top-signoff-9), drew the IR maps and ran the own checks. It took 2 hours 41 minutes, while the working build and CI ran beside it, and ended with exit 0. Its layouts equal the working build's slice-route-11 and top-route-18 to the last reported figure, since no input of the flow changed between them.

Both levels' figures went into runs/signoff.csv as that run wrote them, in commit e0106b8, which changes no input of the flow (the commits after 72aa996 change the hand-off scripts, records and documents only).

Sign-off
--------

Slice-signoff-9::

    PASS  slack        36 of 36 items passed, 170 s
    PASS  lvs          7 of 7 items passed, 303 s
    PASS  drc          3 of 3 items passed, 684 s
            note: the deck ran on 36 of the die's 128 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 846 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS ncg_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top-signoff-9::

    PASS  lvs          7 of 7 items passed, 1074 s
    PASS  electrical   13 of 13 items passed, 1243 s
    PASS  slack        36 of 36 items passed, 1246 s
    PASS  ir           2 of 2 items passed, 1899 s
    PASS  clocks       16 of 16 items passed, 2158 s
    PASS  mutants      2 of 2 items passed, 3851 s
    PASS  drc          3 of 3 items passed, 7413 s
            note: the deck ran on 274 of the die's 1368 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS ncg: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (make-signoff-1)
     - Release 1.1 (make-signoff-2)
   * - Slice setup at SS / hold at FF
     - +92.0 / +9.4 ps
     - +128.7 / +10.1 ps
   * - Top setup at SS / hold at FF
     - +69.9 / +0.8 ps
     - +79.6 / +10.1 ps
   * - Slice / top IR drop (VDD)
     - 0.67% / 0.67%
     - 0.45% / 0.76%
   * - Power, whole block
     - 168.9 mW
     - 170.1 mW
   * - Top port skew at SS, clock slew
     - 17.4 ps, 34.1 ps
     - 21.0 ps, 36.1 ps
   * - Placed cells, slice / top (spares included)
     - 12,928 / 22,771
     - 13,187 / 25,674
   * - SLVT share, whole block
     - 1.9%
     - 3.4%

Own checks
----------

All six passed (``make own-checks`` in make-signoff-2)::

    PASS vt whole (8 slices and the top): SLVT 3.4% of 131170 cells (at most 25%); L 37561, R 89167, SL 4442
    PASS feed-through: 528 of 528 output bits come from their input bit through exactly 3 flops on clk, with no clock gate, reset or logic between them
    PASS scan ncg chains: 117 chains; 21 of the level's own hold 5340 of 5340 scan flops; the longest chain holds 276 flops (at most 300)
    PASS flat func FF hold: worst slack 10.1 ps at feed_east.q[513]$_DFF_P_/SI; across the slice boundary 18.5 ps
    PASS flat shift FF hold: worst slack 10.1 ps at feed_east.q[513]$_DFF_P_/SI; across the slice boundary 19.1 ps
    PASS ir VDD: 0.95% at 1.25 times the workload's power (at most 3%)
    PASS ir VSS: 0.86% at 1.25 times the workload's power (at most 3%)
    FOUR-STATE PASS: no control output unknown after reset
    6 passed, 0 failed

Release runs
------------

The clone of make-signoff-2 was brought to e0106b8, the commit that records its figures, and the slice's release run (slice-release-2) ran there with its own ``--out``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 130 s
    PASS  drc          3 of 3 items passed, 588 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS ncg_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's release run (top-release-2) ran in the same clone at e0106b8 in the next session, at ``-j 4`` as in make signoff, with its own ``--out``, and took 2 hours 18 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 1315 s
    PASS  lvs          7 of 7 items passed, 1382 s
    PASS  ir           2 of 2 items passed, 2012 s
    PASS  clocks       16 of 16 items passed, 2206 s
    PASS  mutants      2 of 2 items passed, 3799 s
    PASS  drc          3 of 3 items passed, 8241 s
            note: the deck ran on 274 of the die's 1368 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS ncg: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures equal top-signoff-9's (setup +79.56 ps, hold +10.06 ps, 170.12 mW, 29,047 timed ends). Release 1.1 is released by the release bars at both levels.

Release 1.0
===========

Make-signoff-1 ran ``make signoff`` in a fresh clone of commit 326b71e with an empty build folder, at four layout threads. It built the slice (slice-route-8) and the top (top-route-14) from the sources to GDS, ECO stages included, ran each level's whole sign-off (slice-signoff-7, and top-signoff-8 with ``--record``), drew the IR maps and ran the own checks. It took about 2 hours 20 minutes, while CI and two further DRC samples ran beside it, and ended with exit 0.

The slice came out identical to slice-route-7 (the same figures to the last digit), since no input of its flow changed. The top differs from top-route-13 by the repair settings and the chain order of runs/top_cells.rst and by the feed-through wiring of runs/top_backend.rst, and is identical to the scratch build top-ft-2.

Sign-off
--------

Slice-signoff-7::

    PASS  slack        36 of 36 items passed, 184 s
    PASS  lvs          7 of 7 items passed, 260 s
    PASS  drc          3 of 3 items passed, 558 s
            note: the deck ran on 36 of the die's 128 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 676 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS ncg_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top-signoff-8::

    PASS  lvs          7 of 7 items passed, 1070 s
            note: traced to their pins, and not checked inside: ncg_slice
    PASS  electrical   13 of 13 items passed, 1502 s
    PASS  slack        36 of 36 items passed, 1503 s
    PASS  ir           2 of 2 items passed, 1777 s
    PASS  clocks       16 of 16 items passed, 2208 s
    PASS  mutants      2 of 2 items passed, 3577 s
    PASS  drc          3 of 3 items passed, 7011 s
            note: the deck ran on 274 of the die's 1368 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS ncg: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-7 (top-route-13)
     - top-signoff-8 (top-route-14)
   * - Own cells as placed
     - 44,364
     - 22,771
   * - Setup at SS, func (shift)
     - +45.7 ps (+4,445.7 ps)
     - +69.9 ps (+4,469.9 ps)
   * - Hold at FF
     - +10.2 ps
     - +0.8 ps, from ``ft_in_data[260]`` to its first flop
   * - Port registers' skew from the mean, clock slew at TT
     - 18.9 ps, 36.9 ps
     - 17.4 ps, 34.1 ps
   * - Static drop, worst rail (limit 1.6%)
     - 0.81%
     - 0.67%
   * - Power at the workload, all of it (the slices)
     - 172.7 mW (152.6 mW)
     - 168.9 mW (152.6 mW)
   * - Wire length
     - 794,783 um
     - 771,916 um

Hold margin
-----------

The worst hold path of top-signoff-8 runs from ``ft_in_data[260]`` through its input buffer and one delay cell to ``feed_west.q[260]``, at +0.8 ps in both modes. Port delays count from a reference register that the constraints pick as the one nearest the mean clock arrival. A session of the layout tool on the same layout, with the flow's extraction, reads +8.2 ps on that path. Sign-off picked another reference register (``assembler.stage_tag[1][6]``, early arrival 232.4 ps at FF, against 234.7 ps for ``assembler.g_capture[6].beat_q[0]`` in the flow's session), and its extraction, with its own via resistances, puts the capture flop's clock 4.9 ps later (260.5 against 255.6 ps). The margin is small but met, and flat timing (check-flat) reads the same +0.8 ps. A later layout should leave more hold margin on the input ports at the ECO stage than on other ends.

Own checks
----------

All six passed in make-signoff-1::

    PASS vt whole (8 slices and the top): SLVT 1.9% of 126195 cells (at most 25%)
    PASS feed-through: 528 of 528 output bits come from their input bit through exactly 3 flops on clk
    PASS scan ncg shift: 21 of 21 chains shift 368 random bits out after exactly their length
    PASS flat func SS setup: worst slack 69.9 ps; across the slice boundary 123.7 ps
    PASS flat func FF hold: worst slack 0.8 ps at feed_west.q[260]$_DFF_P_/D; across the slice boundary 16.1 ps
    PASS ir VDD: 1.19% at 1.25 times the workload's power (at most 3%)
    PASS ir VSS: 1.30% at 1.25 times the workload's power (at most 3%)

The four-state simulation passed as well, and the finish stage counted 1,056 of 1,056 feed-through wires on their tracks.

Further DRC samples
-------------------

The drc check draws 274 of the top's 1,368 windows, the same ones in every run unless ``--seed`` draws others. Two runs of the drc check alone on top-route-14's GDS drew other samples, each with its own output folder, beside make-signoff-1. Both passed with no marker outside the rules that stock blocks break too:

.. list-table::
   :header-rows: 1

   * - Run
     - Draw
     - Windows
     - Markers outside the stock rules
     - Markers in stock rules, not judged
   * - top-signoff-8
     - default
     - 274
     - 0
     - 364,421
   * - top-drc-2
     - ``--seed 2``
     - 274
     - 0
     - 368,715
   * - top-drc-3
     - ``--seed 3``
     - 274
     - 0
     - 372,198

The three draws may share windows, and the windows that none of them drew were not checked.

Release runs
------------

After make-signoff-1 the clone was brought to commit 3682865, which changes no input of the flow, only a comment in the top's sign-off configuration and the pending list, which it empties. ``signoff run --release`` then judged the layouts of make-signoff-1 at each level, each with its own output folder, one after the other. The release bars allow no open item. Slice-release-1 ended ``SIGNOFF PASS ncg_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``. Top-release-1 ended::

    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    FAIL  record       18 of 22 items passed, 0 s
    SIGNOFF FAIL ncg (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The record check compares a run's figures with runs/signoff.csv. The clone had been brought to 3682865, whose runs/signoff.csv still held top-signoff-7's figures, since make-signoff-1's were committed later (25642ea). Four figures differed by more than the check allows: cell area 3,733.8 against 6,020.4 um2, power 168.9 against 172.65 mW, setup slack 0.0699 against 0.0457 ns and wire length 771,916 against 794,783 um. Every other check of the release bars passed on the same layouts. A release run at the tagged commit was not run.

``make handoff`` built the hand-off set from the same layouts and sign-off runs, and ended with exit 0. Its SDC check passed on all four files and failed, as it must, on the broken copy.
