Speed grade at 1.1 GHz
======================

The 1.1 GHz grade is release 1.2's engine with ``clk`` at 0.909 ns in ``func``, synthesized and laid out afresh from a copy of the RTL with register map revision 2 applied. Both levels are built by the scripts of the 1.0 GHz grade, which read the grade's settings from ``flow/grades/1100.tcl``, its constraints from ``constraints/ncg_slice_1100_func.sdc`` and ``constraints/ncg_1100_func.sdc`` and its design descriptions from the copy. The specification's "Speed grade at 1.1 GHz" gives the plan. This record follows the trials that set the grade's margins, the fault that stopped the first clean build, and the clean build and release runs.

Trials
------

Every trial built both levels from the sources in the working build at 0.909 ns, and sign-off's slack and electrical checks (``--only slack,electrical``) timed the top. Setup is at SS and hold at FF, in ps, on sign-off's extraction.

.. list-table::
   :header-rows: 1

   * - Run
     - Settings
     - Top setup
     - Top hold
     - Worst class
     - Top's own cells
   * - grade-trial-1
     - the 1.0 GHz margins (setup 80 ps after routing), one ECO round
     - +53.5
     - +6.7
     - request inputs, setup and hold
     - 25,739
   * - grade-trial-2
     - as grade-trial-1, and a second ECO round on a fresh extraction (setup 20 ps, hold 10 ps)
     - +23.1
     - +9.9
     - request inputs, setup
     - 25,742
   * - grade-trial-3
     - setup 30 ps after routing, the request inputs' capture registers at 80 ps, two ECO rounds
     - +63.8
     - +10.1
     - top to slice, setup
     - 25,597
   * - grade-trial-4
     - as grade-trial-3, on the slice with the value banks' clock buffers moved in (below)
     - +37.8
     - +10.0
     - page ports, setup
     - 24,913

The slice met every trial with setup between +113 and +124 ps and hold at +10.0 to +10.2 ps, with the 1.0 GHz margins.

What the hold passes take
~~~~~~~~~~~~~~~~~~~~~~~~~

Each ECO round writes every end's worst setup and hold slack before and after its hold pass, on the extraction that it reads, and ``flow/ncg/path_classes.py`` sums them by class of path. On grade-trial-2 (worst setup of each class, in ps):

.. list-table::
   :header-rows: 1

   * - Class
     - Round 1 start
     - Before hold
     - After hold
     - Round 2 start
     - After hold
   * - request inputs
     - +9.3
     - +45.2
     - +45.2
     - +54.2
     - +23.9
   * - page ports
     - +80.1
     - +80.1
     - +80.1
     - +79.9
     - +79.9
   * - top to slice
     - +78.9
     - +78.9
     - +78.9
     - +78.9
     - +78.9
   * - register port
     - +97.1
     - +97.1
     - +97.1
     - +97.5
     - +97.5
   * - assembler
     - +144.2
     - +144.2
     - +144.2
     - +143.8
     - +143.8
   * - dispatcher entry state
     - +165.2
     - +165.2
     - +165.2
     - +165.3
     - +165.3

No hold pass changed the worst setup of any class but the request inputs, and the fresh extraction between the rounds moved it by at most 0.4 ps. The request inputs are the window that the plan foresaw. The first round's setup repair took them from +9.3 to +45.2 ps, short of its 80 ps, and its hold pass brought their hold ends to +11.5 ps on the wires that it estimated. Extracted afresh, those hold cells' own wires left +7.2 ps on ``dispatcher.g_entry[2].row_count_q[11]`` from ``req_data[31]``, which grade-trial-1 signed off at +6.7 ps. The second round's hold pass mended that, and the cell that it put on ``req_data[31]``'s net also delayed the setup end ``dispatcher.g_entry[2].active_q[5]``, so 30.3 ps of setup went.

The grade's margins follow from this. Every class but the request inputs needs the +10 ps target and room for the detailed routes and sign-off's reading, so the top's setup repairs aim at 30 ps. The request inputs' capture registers (``dispatcher.g_entry*``) take 50 ps more setup uncertainty in the setup repairs alone, which aims them at 80 ps, so that the 30 ps that a hold cell on their nets can take still leaves the target. On grade-trial-3 the first round took them to +72.7 ps, no hold pass took any of it, and sign-off read +74.3 ps for setup and +16.1 ps for hold on them. Hold repair keeps its 10 ps at both rounds.

The second ECO round
~~~~~~~~~~~~~~~~~~~~

The first round's hold cells and their wires are not extracted in its own session. The second round reads the first round's result extracted afresh as sign-off extracts it, repairs setup to 20 ps and hold to 10 ps, and routes the nets that it touched again. On grade-trial-2 it added 3 hold cells and on grade-trial-3 two. The final stage of both levels then reports timing on an extraction of the final DEF made the same way, and on grade-trial-2 its figures were within 0.7 ps of sign-off's (setup +23.8 and hold +10.1 against +23.1 and +9.9).

The slice's drop in the first clean build
-----------------------------------------

Make-signoff-1100-1, the grade's target in a clean clone of 70ca381, built both levels and failed the slice's IR check, and was stopped once the slice's run had ended::

    FAIL  ir           1 of 2 items passed, 607 s
            fail drop/VSS: 0.81843 % (at most 0.8), 5.73 mV at memory_clock1172 (19.116, 150.66)

``memory_clock1172`` is the clock buffer of value bank 0, at the place where release 1.0's slice had its worst point (runs/slice_ir_trace.rst). The buffer stands at the bank's clock pin, in the top row beside the bank's halo, and the drop along that row falls from 5.7 mV there to 0.4 mV at the strap stack 8 um east. The grade's settings can now move a memory's clock buffer in from its pin, toward the middle of the slice, before it is legalized. With 4 um for every memory (fix1-slice-ir) the value bank's buffer landed 1.8 um in and read 0.633% on VSS, but the offset memories' buffers moved onto weaker rails and VDD read 0.680% at ``memory_clock1168``. With 6 um for the value banks alone (fix2-slice-ir) the buffers stand at 22.7 and 52.9 um, and the slice reads 0.439% on VDD and 0.447% on VSS, with setup at +113.1 ps and hold at +10.0 ps. The top built on that slice is grade-trial-4.

The 1.0 GHz grade
-----------------

After each change to the shared scripts, the 1.0 GHz grade was built again in the working build with ``make rev2-final`` (rebuild-1000-1 to -4, the last on the scripts of e9938a8), and each time the final DEFs equalled those of make-signoff-4 at def2697, release 1.2's build, byte for byte:

.. list-table::
   :header-rows: 1

   * - DEF
     - SHA-256
   * - build/ncg_slice/6_final.def
     - ``8afb9ca8d0c1913315979cb22d0eee6c3f0a6bce1d07a3fcba0c84a3c188416f``
   * - build/ncg/6_final.def
     - ``36e4e222ce00d80c42922ea956c18cf734f3e8930e0f7bdf4322a637bfa78a16``
   * - build/ncg_rev2/6_final.def
     - ``e4ded45c0857a79463bdb99e43f3ffeaeca4227229c74d1fa991e43431c161d5``

The grade's settings for 1.0 GHz (``flow/grades/1000.tcl``) hold release 1.2's margins, one ECO round, no class margin, no memory clock inset and a slice outline derived from its area. The final stage's timing reports moved to a stage of their own after the DEF is written, so they change no layout.

Clean build and sign-off
------------------------

Make-signoff-1100-2 ran ``make signoff-1100`` in a fresh clone of e9938a8 with an empty build folder, at four layout threads and ``SIGNOFF_CORES=8``, from 17:22 to 19:11, and ended with exit 0. Both levels' final DEFs equal the working build's of fix2-slice-ir and grade-trial-4 byte for byte. The slice's run (grade-slice-signoff-1) and the top's (grade-top-signoff-1, ``-j 8``) ended SIGNOFF PASS, with ``--record``::

    PASS  ir           2 of 2 items passed, 880 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS ncg_slice_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    PASS  slack        36 of 36 items passed, 736 s
    PASS  power        4 of 4 items passed, 983 s
    PASS  ir           2 of 2 items passed, 1828 s
    PASS  drc          3 of 3 items passed, 4225 s
            note: the deck ran on 274 of the die's 1368 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS ncg_1100: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz (top-signoff-9, slice-signoff-9)
     - 1.1 GHz (grade-top-signoff-1, grade-slice-signoff-1)
   * - Top setup at SS, func / shift
     - +79.56 / +4,479.6 ps
     - +37.77 / +4,578.8 ps
   * - Top hold at FF, both modes
     - +10.06 ps
     - +10.05 ps
   * - Slice setup / hold
     - +128.7 / +10.1 ps
     - +113.1 / +10.0 ps
   * - Top IR drop, VDD / VSS
     - 0.756% / 0.686%
     - 0.763% / 0.769%
   * - Slice IR drop, VDD / VSS
     - 0.447% / 0.378%
     - 0.439% / 0.447%
   * - Power, slice / whole block
     - 19.15 / 170.12 mW
     - 20.96 / 186.13 mW
   * - Synthesized cells, slice / top
     - 9,223 / 12,904
     - 9,232 / 13,108
   * - Placed cells, slice / top's own
     - 13,044 / 25,674
     - 13,465 / 24,913
   * - Timed ends of the top, both modes
     - 29,047
     - 29,053

The top's worst setup end is ``steering.g_skid[0].skid_gate.gate/ENA`` from ``page_valid``, in the page ports' class, and the grade's own +10 ps target is met with 27.8 ps to spare. By class, sign-off reads (``flow/ncg/path_classes.py`` on grade-top-signoff-1, worst setup at SS and hold at FF in ``func``, in ps):

.. list-table::
   :header-rows: 1

   * - Class
     - Ends
     - Setup
     - Hold
   * - request inputs
     - 211
     - +92.2
     - +13.1
   * - page ports
     - 558
     - +37.8
     - +13.6
   * - assembler
     - 4,112
     - +60.7
     - +10.0
   * - dispatcher
     - 745
     - +69.4
     - +10.4
   * - register port
     - 490
     - +86.9
     - +11.0
   * - top to slice
     - 2,264
     - +88.3
     - +19.4
   * - other
     - 4,060
     - +109.0
     - +10.1
   * - dispatcher entry state
     - 452
     - +185.1
     - +10.1
   * - feed-through ports
     - 528
     - +231.3
     - +21.0

No class needed a third attempt, and signoff/pending holds no row.

Own checks
~~~~~~~~~~

``make signoff-1100`` ran the grade's own checks on its layouts and sign-off runs, and all seven passed::

    PASS vt whole (8 slices and the top): SLVT 3.8% of 132633 cells (at most 25%); L 39930, R 87627, SL 5076
    PASS feed-through: 528 of 528 output bits come from their input bit through exactly 3 flops on clk, with no clock gate, reset or logic between them
    PASS scan ncg shift: 21 of 21 chains shift 373 random bits out after exactly their length, ...
    PASS flat func SS setup: worst slack 37.8 ps at steering.g_skid[0].skid_gate.gate/ENA; across the slice boundary 69.5 ps ...
    PASS flat func FF hold: worst slack 10.0 ps at g_slice[2].slice/output_fifo.g_entry[6].data[103]$_DFF_P_/SI; across the slice boundary 12.9 ps ...
    PASS ir VDD: 0.95% at 1.25 times the workload's power (at most 3%); the top's drop at g_slice[0].slice 0.26% plus the slice's own 0.44% is 0.70%, the top's worst anywhere 0.76%
    PASS ir VSS: 0.96% at 1.25 times the workload's power (at most 3%); the top's drop at g_slice[3].slice 0.32% plus the slice's own 0.45% is 0.77%, the top's worst anywhere 0.77%
    PASS top cells: 24913 own placed cells, planned 27000
    FOUR-STATE PASS: no control output unknown after reset

The summed drop and flat timing read the grade's own slice run (build/signoff/ncg_slice_1100). The slice's scan chains hold 3,228 flops in 12 chains of at most 271, the top's own 5,342 in 21 chains of at most 273. The top's own cells by class are 12,924 from synthesis, 451 spare cells, 2,197 port buffers, 465 clock cells, 372 for slew and load, 4,875 from setup repair and 3,629 for hold. The spare clusters follow the placement: the slice has 12 (132 cells, every logic cell within 19.2 um of one, reach 20 um) and the top 41 (451 cells, within 39.1 um, reach 40 um).

Each own check was seen to fail on an input made to fail it, on the grade's layouts and runs (``make GRADE=1100 own-checks-bad``, in a clone whose build folder was make-signoff-1100-2's). Its first run stopped at the spare check, which passed its failing input: that input moved one cluster of the slice onto another, and on the grade's slice, with 12 clusters, the rest still reached every logic cell. Since 6069347 it moves four, and the second run failed every check as it should::

    FAIL spares: 132 spare cells in 12 clusters, every logic cell within 36.1 um of one (at most 20), ...
    PASS spares: the check failed on its bad input
    PASS ir: the check failed on its bad input
    PASS top_cells: the check failed on its bad input

The floorplan checks (``make GRADE=1100 slice-check`` and ``top-check``) passed on the working build, whose DEFs equal make-signoff-1100-2's: the slice starts at 53.3% of its fixed outline, its memories, keep-outs, pins, layers, chains and spares are in place, and the top's aspect, slice places, channels, pin sides, feed-through tracks, channel taps, layers and spares are as at 1.0 GHz.

The final stage's feed-through report traced 1,054 of the 1,056 held stage wires, all on their bits' tracks. The other two are bit 99's. Setup repair put an inverter on the scan branch of the first stage's output, and the report's trace follows the first load of each net, so it left the feed-through there. Both wires were read in the DEF and run on M6 at y = 68.56 um, the height of ``ft_in_data[99]``'s pin, from stage to stage. The trace was not changed for this release.

Not checked
-----------

* Each grade's func file sets the period and sources a file of both grades. The views' script (``flow/lib/abstract.tcl``) leaves ``set_driving_cell`` out of its copy line by line, so the line of the shared file reaches the views of both grades. The 1.0 GHz slice's views written so (rebuild-1000-1 to -4) equal release 1.2's byte for byte, so the layout tool's model writer does not count the driving cell, and the script was not mended in this release. The hand-off's model check had the same fault, which stopped its first run (handoff-1100-1) at FF, and it now writes the sourced files into its copy first.
* drc judged the default draw of each level and one more draw of the top (grade-top-drc-2). The other windows were not run.
* The class margin is a setup uncertainty on the request inputs' capture registers in the setup repairs alone. Sign-off and the reports time them with the constraints' 30 ps.
* The range mapper's step-counter mutant survives here too, since the grade runs release 1.2's testbench unchanged (runs/bench_and_mutants.rst).
