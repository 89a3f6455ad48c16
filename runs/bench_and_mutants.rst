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
   * - ``ncg_slice_load_port.sv:143``, ``held_valid`` stuck at 1 in ``held_valid & level_beat``
     - ``level_beat`` already holds ``load_open``, so the extra write happens only in gaps inside a load after a level-entry beat. It rewrites word 4a with the data that word already holds, and no level read can fall in a load by the ordering rules. A copy of the RTL with counters saw the extra write in 1,423 cycles over the twelve runs, with no level read in those cycles and never a different word.
   * - ``ncg_slice_output_fifo.sv:51``, ``!rst_n`` stuck at 0 in the enable of a FIFO entry's clock gate
     - The entry then keeps its old data through reset. Both pointers reset to 0 and only announced beats are pulled, so the first beat after reset overwrites the entry before any pull reads it, and the sideband register is reset.

The slice's own check
---------------------

The slice's configuration first ran the workload alone, and its mutant check caught 21 of 30 (run slice-signoff-3): the range mapper's page-end and child-step mutants, ``stat_busy`` and the load port's offset writes were never exercised. With all twelve runs and the armed assertions, a run of the function checks on the slice (``--only lock,design,bench,gatesim,coverage,mutants``) passed bench, coverage, gate simulation and both mutant bars. Two slice mutants survived it. The first, ``ncg_slice_level_decoder.sv:239`` (entry 0's mask bit inverted in the row-end term), changes the row-end flag only in words where entry 0 lies outside the request and the first row runs past the word, or where a row ends on entry 0 and no other row ends in the word. ``test=levels`` now ends with pages of rows longer than a word and requests of both kinds (15 of each with seed 1, 20 with seed 2), and a copy of the RTL with that mutant fails ``levels`` with ``lane 0 sideband 2208, expected 2608 (... row end 1 ...)``.

The second, ``ncg_slice_range_mapper.sv:179`` (``take`` stuck at 0 where the step counter is updated), holds the walk at step 0 for one more cycle after each command. Step 0 reads nothing and writes nothing, and every later step uses values captured at the take or held by the ordering rules, so the only effect is one cycle more per command, which no port behaviour of the interface fixes. A copy with that mutant passes all twelve runs with every beat right and the cycle counts moved. Note that the RTL's assertion of the nine-cycle bound counts with that same step counter, so it would not notice this mutant either.

The 1.1 GHz grade runs release 1.2's testbench unchanged, so this mutant is a known weakness of both grades and the bench has no test that kills it.

After the new test, the slice's mutant check (``--only bench,mutants``) caught 30 of 30 over all modules and 19 of 20 in control logic, the survivor being the step counter above.
