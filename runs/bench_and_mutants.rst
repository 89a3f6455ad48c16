Testbench and mutants
=====================

A clock-gate model
------------------

The first full run of the testbench failed ``test=core_reset +seed=1`` with one output beat repeated::

    BENCH FAIL output beat differs from the model (test core_reset, cycle 26771, 26770.5 ns)

Lane 0 carried page bytes 2800 to 2815 again, the data of the column's beat three cycles earlier, and the next beat was right. Seeds 7, 8, 10 and 13 failed the same way, each time 1.5 to 4 cycles after ``reg_req`` rose while ``clk`` was high. The register port reads ``reg_req`` only through its synchronizer, so the RTL gave no path for it. The testbench's model of the clock-gate cell updated its latch with a nonblocking assignment, and the simulator then missed a gated edge when a ``reg_clk`` event fell in the high phase of ``clk``, so the output registers kept their old beat while ``out_valid`` rose. With a blocking update in the latch, all five seeds pass, and so do all runs since.

Review case of the reset at the ports
-------------------------------------

Every run checks that the ports of each clock change only at that clock's rising edge. The check was seen to fail on copies of the RTL where ``req_ready`` or ``out_valid`` was gated by the raw ``rst_n`` (``req_ready changed 0.300 ns after the last rising edge of clk``) or ``reg_ack`` by the raw ``reg_rst_n`` (``reg_ack changed 3.004 ns after the last rising edge of reg_clk``). The power-up check of the credit edges failed on a copy whose output credit count had no reset, and the ordering runs failed on copies where a request accepted in the cycle of a load's first presentation was not the older one, or waited for every load in progress.

Survivors
---------

Sign-off's mutant check on the top (``--only bench,mutants``) caught 29 of 30 mutants over all modules and 19 of 20 in control logic. Two mutants survive, and neither can be seen at the ports:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port shows it
   * - ``ncg_slice_load_port.sv:145`` (line 143 before commit 5f16ede), ``held_valid`` stuck at 1 in ``held_valid & level_beat``
     - ``level_beat`` already holds ``load_open``, so the extra write happens only in gaps inside a load after a level-entry beat. It rewrites word 4a with the data that word already holds, and no level read can fall in a load by the ordering rules. A copy of the RTL with counters saw the extra write in 1,423 cycles over the twelve runs, with no level read in those cycles and never a different word.
   * - ``ncg_slice_output_fifo.sv:51``, ``!rst_n`` stuck at 0 in the enable of a FIFO entry's clock gate
     - The entry then keeps its old data through reset. Both pointers reset to 0 and only announced beats are pulled, so the first beat after reset overwrites the entry before any pull reads it, and the sideband register is reset.

The slice's own check
---------------------

The slice's configuration first ran the workload alone, and its mutant check caught 21 of 30 (run slice-signoff-3): the range mapper's page-end and child-step mutants, ``stat_busy`` and the load port's offset writes were never exercised. With all twelve runs and the armed assertions, a run of the function checks on the slice (``--only lock,design,bench,gatesim,coverage,mutants``) passed bench, coverage, gate simulation and both mutant bars. Two slice mutants survived it. The first, ``ncg_slice_level_decoder.sv:239`` (entry 0's mask bit inverted in the row-end term), changes the row-end flag only in words where entry 0 lies outside the request and the first row runs past the word, or where a row ends on entry 0 and no other row ends in the word. ``test=levels`` now ends with pages of rows longer than a word and requests of both kinds (15 of each with seed 1, 20 with seed 2), and a copy of the RTL with that mutant fails ``levels`` with ``lane 0 sideband 2208, expected 2608 (... row end 1 ...)``.

The second, ``ncg_slice_range_mapper.sv:179`` (``take`` stuck at 0 where the step counter is updated), holds the walk at step 0 for one more cycle after each command. Step 0 reads nothing and writes nothing, and every later step uses values captured at the take or held by the ordering rules, so the only effect is one cycle more per command, which no port behaviour of the interface fixed then. A copy with that mutant passes all twelve runs with every beat right and the cycle counts moved. Note that the RTL's assertion of the nine-cycle bound counts with that same step counter, so it would not notice this mutant either.

The 1.1 GHz grade runs release 1.2's testbench unchanged, so this mutant was a known weakness of both grades of releases 1.2 and 1.3 until the latency check below.

After the new test, the slice's mutant check (``--only bench,mutants``) caught 30 of 30 over all modules and 19 of 20 in control logic, the survivor being the step counter above.

Latency at the ports
--------------------

The interface now gives the latency of a request without contention, from its acceptance to its first beat, at the slice (``cmd_valid`` to ``beat_avail``) and at the top (``req_valid`` and ``req_ready`` to ``out_valid``), for each depth (Tegu-NCG interface, section Latency), and the specification derives it stage by stage. Both testbenches time it with counters at their own ports and read no state of the range mapper:

* The top's testbench times the first output beat of every request that meets the definition. The definition's load condition is taken at the ports with a margin of 64 cycles, so a request that follows a load by less than that is counted as not checked. ``test=levels`` ends with one request at a time over columns of every depth, mixed, in error and with no slice command, and must time every kind. Every other run must time at least one request that reads a page. The twelve runs took 4.5 s before and 4.8 to 5.0 s after in the simulator.
* The slice's testbench (``tb/ncg_slice_tb.sv``, an extra bench of both slice configurations and ``make slice-bench``) loads pages of every depth and width through the load port, sends commands against credits one at a time, back to back, with the output FIFO full and partly full, in error and across a reset, compares every beat with the model and times every command that meets the slice's definition. Its three runs take about 1 s.

.. list-table:: Requests and commands timed, by depth (seed 1 of each run shown for the slice)
   :header-rows: 1

   * - Run
     - Depth 0
     - Depth 1
     - Depth 2
     - Depth 3
     - Error header
     - No slice command
   * - top, ``test=levels +seed=1``
     - 2
     - 8
     - 2
     - 3
     - 3
     - 2
   * - top, ``test=stress +seed=1``
     - 0
     - 0
     - 5
     - 1
     - 4
     - 1
   * - top, ``test=workload +seed=1``
     - 0
     - 1
     - 0
     - 0
     - 1
     - 0
   * - slice, ``+seed=1``
     - 38
     - 37
     - 56
     - 38
     - 41
     -

A copy of the RTL with the step-counter mutant (the step register left at 0 at the take, so that the walk starts a cycle late) fails every run of the top's testbench, in the top's configuration and in the slice's (``signoff run ... --only design,bench``, runs latency-mutant-top and latency-mutant-slice, 12 of 12 runs failing in each)::

    BENCH FAIL latency of request tag 188 (error header): first output beat 18 cycles after acceptance, expected 17 (test levels, cycle 130, 129.5 ns)

and every run of the slice's testbench::

    BENCH FAIL latency of command tag 0 (header with error): first beat 8 cycles after cmd_valid, expected 7 (seed 1, cycle 25, 24.500 ns)

With the error header's figure raised to 8 in a copy of the slice's testbench, the same mutant fails it on a depth (``tag 5 (depth 3): first beat 13 cycles after cmd_valid, expected 12``), and with the power-up request left untimed in a copy of the top's testbench, on a page read (``tag 189 (depth 0): first output beat 20 cycles after acceptance, expected 19``). A wrong figure fails each check on the unchanged RTL: depth 2 set to 21 in the top's testbench failed 8 of its 12 runs (``tag 117 (depth 2): first output beat 20 cycles after acceptance, expected 21``), and depth 3 set to 11 in the slice's failed it (``tag 5 (depth 3): first beat 12 cycles after cmd_valid, expected 11``).

The RTL's assertion of the nine-cycle bound stays as it is. It counts with the same step counter, so it does not see this fault, and the testbenches' latency checks are the ones that do.

Function checks with the new testbench
--------------------------------------

Sign-off's function checks (``--only lock,design,bench,gatesim,coverage,mutants``, each run with its own output folder) ran with the new testbenches (commit 9987a87) on the netlists of the released layouts in the working build. The synthesized netlists and final DEFs equal, by sha256, the inputs that the release runs of releases 1.2 and 1.3 recorded. The 1.0 GHz top of revision 1 has its final DEF as released (``36e4e222...``), and no release run on this machine recorded its synthesized netlist. Revision 2's synthesized netlist was not in the working build, so function-ncg_rev2-1 stopped at gate simulation, and the netlist was taken from make-signoff-4's build, where it equals the recorded input, for function-ncg_rev2-2.

.. list-table::
   :header-rows: 1

   * - Run (output folder build/signoff/func_NAME)
     - Configuration
     - Result
     - Mutants drawn
     - Survivors
   * - function-ncg_slice-1
     - ncg_slice
     - all six checks PASS in 6 minutes at ``-j 5``; lines 99.4%, branches 98.3%
     - all: 30 of 30 caught, one more proved equivalent; control: 20 of 20, one more equivalent. The step-counter mutant was drawn (control) and caught by ``test=flat_rate +seed=1`` of the top's testbench
     - none
   * - function-ncg-1
     - ncg
     - all six PASS in 11 minutes at ``-j 5``; lines 99.7%, branches 99.0%
     - all: 29 of 30, one equivalent, one set aside by rule; control: 19 of 20, one equivalent. Line 179's other mutant (the value after ``if (take)`` inverted) was drawn and caught
     - ``ncg_slice_load_port.sv:143`` and ``ncg_slice_output_fifo.sv:51``, the two described above
   * - function-ncg_rev2-1
     - ncg_rev2
     - lock, design, bench, coverage PASS; gatesim ERROR (``files.synth: there is no file build/ncg_rev2/synth/synth.v``); mutants not reached
     - not reached
     -
   * - function-ncg_rev2-2
     - ncg_rev2
     - all six PASS in 7 minutes at ``-j 8``; lines 99.7%, branches 99.0%
     - as function-ncg-1: 29 of 30 and 19 of 20
     - the same two
   * - function-ncg_slice_1100-1
     - ncg_slice_1100
     - all six PASS in 6 minutes at ``-j 5``; lines 99.4%, branches 98.3%
     - 30 of 30 and 20 of 20, as function-ncg_slice-1, the step-counter mutant caught by ``test=flat_rate +seed=1``
     - none
   * - function-ncg_1100-1
     - ncg_1100
     - all six PASS in 10 minutes at ``-j 5``; lines 99.7%, branches 99.0%
     - 29 of 30 and 19 of 20, as function-ncg-1
     - the same two

.. list-table:: Mutants drawn by module (over all modules, and in control logic), from each run's mutants.csv
   :header-rows: 1

   * - Module
     - Slice configurations (ncg_slice, ncg_slice_1100)
     - Top configurations (ncg, ncg_rev2, ncg_1100)
   * - ``ncg_slice_copier``
     - 5 and 3
     - 1 and 4
   * - ``ncg_slice_range_mapper``
     - 6 and 2
     - 7 and 6
   * - ``ncg_slice_level_decoder``
     - 10 and 8
     - 4 and 5
   * - ``ncg_slice_output_fifo``
     - 3 and 0
     - 1 and 1
   * - ``ncg_slice_load_port``
     - 1 and 7
     - 1 and 3
   * - ``ncg_slice``
     - 1 and 1
     - 1 and 0
   * - ``ncg_slice_value_fetch``
     - 1 and 0
     - 1 and 0
   * - the three memory wrappers
     - 3 and 0
     - 3 and 0
   * - ``ncg_clock_gate``
     - 1 and 0
     - 1 and 0
   * - ``ncg_dispatcher``
     - 0 and 0
     - 3 and 0
   * - ``ncg_page_steering``
     - 0 and 0
     - 1 and 1
   * - ``ncg_register_port``
     - 0 and 0
     - 1 and 1
   * - ``ncg_row_assembler``
     - 0 and 0
     - 1 and 0
   * - ``ncg_beat_mirror``
     - 0 and 0
     - 1 and 0
   * - ``ncg_reset``
     - 0 and 0
     - 1 and 0
   * - ``ncg_sync``
     - 0 and 0
     - 1 and 0
   * - ``ncg_feed_stage``
     - 0 and 0
     - 1 and 0
   * - memory writes named by their logic (steering, range mapper)
     - 0 and 0
     - 2 and 0

Each count includes the mutants that a proof showed equivalent and, at the top, the one set aside by rule, each of which sign-off replaced by another draw. Sign-off draws mutants from each expression's own text, so the grade's copies draw the same mutants as the 1.0 GHz configurations. In the slice's configurations the extra bench runs in coverage and mutants only, and sign-off notes that both bars are met by the top's testbench alone, which is what binds at a release.

Scan ports of the top
---------------------

The width of the top's ``scan_in`` and ``scan_out`` follows from the package's count of the top's register chains. A copy of the RTL with that count at 0 gives the top 116 scan ports in place of the specification's 117, and nothing in CI up to d5093a8 held the port list to the specification. No simulation output can show it. The RTL ties the scan outputs low, so no bit of them carries anything in a simulation of the RTL. The top's testbench and the four-state simulation declare their scan ports with the width of the same package, and sign-off builds the bench with warnings that stop nothing, so a bench that typed in 117 would still build against 116 ports (read in sign-off's help, not tried). The placement script and the constraints count the scan ports, so by reading them the layout would stitch the register chain on bit 115 and the top's ``clk`` flops on 19 chains, each under 300 flops; no layout of such a copy was run. What differs is the port list that the chip connects.

``make check-ports`` reads the top's ports from its RTL through the synthesis tool's port listing and holds each port's name, direction and width to the interface's tables (Tegu-NCG interface, sections Top-level ports and Clocks and resets), with N = 117 typed in from the specification's section Test. A port on one side only fails the check, and so does a table row that it can't read. ``make check-ports-bad`` writes a copy of the package with the count at 0 and requires the check to fail on ``scan_in`` at 116 bits. CI runs both as the step ``top_ports``.

In CI on a clean clone of 663f811 (16 of 16 steps in 551 s), the check read 33 ports with 1,015 input and 1,265 output bits as the interface gives them, and on the copy it failed with ``scan_in: 116 bits in the RTL, 117 in the interface (N = 117)`` and the same for ``scan_out``. In that clone, ``make check-ports`` with the count at 0 in the package itself failed the same way.

The check covers the top alone. The slice's ports (``scan_in`` and ``scan_out`` of S bits) are not held to the interface's slice table by it; a change of the slice's chain count moves the top's N and fails the check there.
