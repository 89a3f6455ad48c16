Tegu-NCG integration notes
==========================

The engine is delivered as one hardened top ``ncg`` of 377.136 x 352.080 um that contains eight copies of the hardened slice ``ncg_slice``. The accelerator places four engines, one per memory channel. This note gives what the chip needs to place, connect, clock, power and test one engine. Its figures come from the signed-off layouts of release 1.4, both made by the clean-checkout run make-signoff-5 (``make signoff`` at commit 39bc486): the slice in ``build/ncg_slice`` (sign-off run slice-signoff-12) and the top of register map revision 2 in ``build/ncg_rev2`` (sign-off run rev2-signoff-3), both SIGNOFF PASS, with the own checks of the same run and the hand-off set that ``make handoff-rev2`` built from them in the same clone (handoff-rev2-3). Both levels carry spare cells (the specification's "Spare cells"). Each table names its source, so that a later run replaces it table by table.

Release 1.4 delivers revision 2 of the register map (doc/interface.rst), with a load port in which a malformed beat of a page load drops the rest of that load, descriptor beats included (doc/interface.rst, "Load outcomes"). At 1.0 GHz, revision 2's top is laid out directly from its own patched copy of the RTL (``make REVISION=2``, folder ``build/ncg_rev2``), on the same slice as revision 1's top, so its netlist, placement, clock tree, routing and placed pins are its own. ``make handoff-rev2`` builds revision 2's set, the slice and revision 2's top, into ``build/handoff_rev2`` in the layout below. Revision 1's top is still built by ``make top-final`` into ``build/ncg`` and signed off by ``make top-signoff`` (in the same clone, sign-off run top-signoff-10, SIGNOFF PASS), and ``make handoff`` builds its set into ``build/handoff``, but its figures are not part of this note's sources. runs/rev2_eco.rst is the record of release 1.2's build of revision 2 only.

The 1.1 GHz speed grade is the same engine with ``clk`` at 1.1 GHz, laid out from the same revision 2 RTL by ``make signoff-1100`` (make-signoff-1100-3 in the same clone: the slice in ``build/ncg_slice_1100``, sign-off run grade-slice-signoff-2, and the top in ``build/ncg_1100``, sign-off run grade-top-signoff-2). ``make handoff-1100`` builds its set into ``build/handoff_1100`` in the same layout (handoff-1100-3). Its differences are listed under Speed grades.

Views
-----

``make handoff-rev2`` builds the views of both levels into ``build/handoff_rev2/ncg`` and ``build/handoff_rev2/ncg_slice`` from the signed-off layouts. It rebuilds no layout and reads the extraction and IR analysis of the sign-off runs in ``build/signoff/ncg_rev2`` and ``build/signoff/ncg_slice``, so ``make signoff`` must have run first. ``make handoff`` builds revision 1's set into ``build/handoff`` in the same way from the run in ``build/signoff/ncg``, which ``make top-signoff`` makes, and ``make handoff-1100`` builds the 1.1 GHz grade's set into ``build/handoff_1100`` from the runs of ``make signoff-1100``. Each target stops with the name of the first missing file, and also when a sign-off run was not made on the current layout or does not end SIGNOFF PASS. The slice's views serve inside the top only.

.. list-table::
   :header-rows: 1

   * - File (``LEVEL`` is ``ncg`` or ``ncg_slice``)
     - Contents
     - Made by
   * - ``LEVEL.gds``
     - Layout. The top's stream holds the slice's own GDS in each slice.
     - the flow's GDS stage
   * - ``LEVEL.lef``
     - Abstract. The slice's is the copy that the top was routed against, with real shapes in a 1 um band in front of each pin row and the M5 supply straps as pins only where the top's stacks land.
     - the layout tool (``flow/lib/abstract.tcl``, ``flow/ncg/slice_abstract.tcl``)
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - Timing models, one per corner, each written in a session of its own in the functional mode. The slice's come from its routed netlist and an extraction made as sign-off makes it (OpenRCX, the kit's rules, the platform's via resistances), the top's from its routed netlist and sign-off's own extraction of that corner. Release 1.1's top views were written on the router's own extraction, which gave hold checks at FF up to 10.7 ps short and clock to output up to 28.6 ps early against sign-off's wires (runs/release.rst).
     - the layout tool (``flow/lib/abstract.tcl``), with the extraction of ``flow/lib/extract.tcl`` for the slice
   * - ``ncg_slice_model_SS.txt``, ``ncg_slice_model_FF.txt``
     - The slice's model checked against its arcs timed directly on sign-off's extraction: setup and hold of each input and clock to output of each output, the largest differences by class and the worst arcs
     - ``flow/ncg/handoff_model_check.tcl``
   * - ``LEVEL.v``
     - Routed netlist, without taps and fillers. The top instantiates ``ncg_slice``, whose netlist is the slice's own.
     - the flow's final stage
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - Sign-off parasitics. Sign-off extracts once with OpenRCX and the kit's ``rcx_patterns.rules``, with its own via resistances, and the kit has one rule set, so the three files are identical.
     - sign-off's extraction
   * - ``LEVEL_layout.spef``
     - The router's own extraction, with the same rules file and via resistances. It reads up to 5 ps of hold and 30 ps of setup away from sign-off's on some ends (runs/timing_correlation.rst), and nothing in the hand-off set rests on it.
     - the flow's final stage
   * - ``LEVEL.def``
     - Routed design database in DEF, readable by OpenROAD
     - the flow's final stage
   * - ``LEVEL.odb``
     - Routed design database in the layout tool's own format. OpenROAD cannot read it, so use the DEF with the LEFs.
     - the layout tool
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - Constraints of each mode that stand alone (see Hand-off constraints)
     - ``flow/ncg/handoff_sdc.tcl``
   * - ``LEVEL_func_latency.tsv``, ``LEVEL_shift_latency.tsv``
     - Mean clock arrival at the registers and the reference register's own latency, per corner
     - ``flow/ncg/handoff_sdc.tcl``
   * - ``LEVEL_chains.txt``
     - Scan chains traced in the routed database
     - ``flow/ncg/handoff_scan.tcl``
   * - ``LEVEL_pins.rst``
     - Signal pins by edge and layer, with the DEF checked against the LEF
     - ``flow/ncg/handoff_pins.py``
   * - ``ncg_coupling.txt``
     - Coupling of the top's routed wires: spacing of the feed-through tracks, other wires between them, the longest parallel runs over the slices and the nets and pairs with the most coupling capacitance in sign-off's extraction
     - ``flow/ncg/handoff_coupling.py``
   * - ``LEVEL_ir_VDD.png``, ``LEVEL_ir_VSS.png``, ``LEVEL_ir.txt``
     - Static drop maps of each rail at the peak workload, and the workload and power that they rest on
     - sign-off's IR analysis, ``flow/ncg/handoff_power.py``

Some views rest on models that are not signed off at every corner:

* The SRAMs (``fakeram7_256x32``, ``fakeram_256x64``, ``fakeram_256x128``) have a typical Liberty view only, which every corner reads with 10% cell derates. Every SS and FF timing figure that passes an SRAM is therefore an estimate, in the slice's Liberty, in the top's Liberty (which contains the slice's) and in both levels' SDC checks. The SRAMs' power is their Liberty figure, so the power and IR figures are estimates as well.
* The top was placed, routed, extracted and timed with each slice as its abstract and its Liberty view. The top's SPEF ends at the slice pins, its Liberty views take the slices' timing from ``ncg_slice_*.lib``, and the top's DRC ran on the merged GDS. The top's LVS traced each slice's wires to its pins and did not check inside it, which the slice's own sign-off run of the same GDS did.
* The SRAMs are black boxes in both GDS files. Their LEF pins stand in for them in DRC and LVS.
* The slice's views come from an extraction made as sign-off makes it, and ``make handoff`` times the slice's arcs directly on sign-off's own extraction: in handoff-rev2-3, no arc of the views was more than 0.14 ps optimistic at SS and 0.10 ps at FF (``ncg_slice_model_SS.txt``, ``ncg_slice_model_FF.txt``).

Placement and pins
------------------

The engine is a hard block in R0. Signal pins are on M4, M5 and M6, and M8 and M9 carry power only. M7 is used inside the top but holds no pins. The counts below are made by ``flow/ncg/handoff_pins.py`` from ``build/ncg_rev2/6_final.def`` and the hand-off LEF of handoff-rev2-3 (``build/handoff_rev2/ncg/ncg_pins.rst``), and the script fails if the two disagree on a pin's layer or edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Ports
   * - West
     - M4
     - 273
     - ``page_addr`` (8), ``page_data`` (256), ``page_last``, ``page_ready``, ``page_region`` (3), ``page_slice`` (3), ``page_valid``
   * - West
     - M6
     - 528
     - ``ft_in_ctrl`` (16), ``ft_in_data`` (512)
   * - East
     - M6
     - 528
     - ``ft_out_ctrl`` (16), ``ft_out_data`` (512)
   * - South
     - M5
     - 365
     - ``clk``, ``reg_ack``, ``reg_addr`` (8), ``reg_clk``, ``reg_rdata`` (32), ``reg_req``, ``reg_rst_n``, ``reg_wdata`` (32), ``reg_write``, ``req_data`` (48), ``req_ready``, ``req_valid``, ``rst_n``, ``scan_en``, ``scan_in`` (117), ``scan_mode``, ``scan_out`` (117)
   * - North
     - M5
     - 586
     - ``out_credit``, ``out_data`` (512), ``out_lane`` (64), ``out_tag`` (8), ``out_valid``

The 2,280 signal pins are listed by name and position in the DEF and the LEF. ``clk`` and the 1,056 feed-through pins stand at places set by the floorplan. The other 1,223 signal pins are placed by the layout within stretches of their edge that the floorplan sets, so their positions are those of ``build/ncg_rev2/6_final.def`` and of the hand-off LEF made from it (see Speed grades).

Clocks
------

``clk`` enters at 188.556 um on the south edge and ``reg_clk`` at 189.564 um beside it (``build/ncg_rev2/6_final.def``). The port budgets count from the mean clock arrival at the engine's registers, so the chip's tree must deliver ``clk`` to the engine's pin early by the insertion delay below, as it does for its own registers, for the budgets to hold. The mean and the reference register come from the session that wrote the func constraints on sign-off's extraction (``ncg_func_latency.tsv``), and the range from the top's Liberty views (``min_clock_tree_path`` and ``max_clock_tree_path`` of the rising edge at 0 ps input transition, all registers of the engine, slices included), which the layout tool writes on sign-off's extraction of each corner in a session of its own, both of handoff-rev2-3. The two sessions time the tree apart, so the mean and the range need not agree to the ps.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` mean at the registers (ps)
     - ``clk`` over all registers (ps)
     - ``reg_clk`` mean (ps)
   * - SS
     - 448.2
     - 386.4 to 463.6
     - 32.1
   * - TT
     - 328.8
     - 288.8 to 340.2
     - 23.2
   * - FF
     - 259.1
     - 232.9 to 271.0
     - 17.9

Sign-off (rev2-signoff-3) measured the ``clk`` registers on port paths (2,424 of them) within 20.8 ps of the mean at SS, against a limit of 50 ps.

Port budgets
------------

Every budget counts from the ``clk`` edge at the mean arrival above (``reg_clk`` for the register port). An input budget is the time after that edge by which the chip's driving flop and wire must have delivered the input at the pin. An output budget is the time that the chip's wire and capturing flop may take from the pin, its setup and the clock skew to the engine included. Minimum delays are 0 ps for every port, so the chip's hold paths must take no less than 0 ps after the same edge. Inputs are modelled as driven by BUFx2_ASAP7_75t_L and outputs as loaded by 4 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input budget (ps)
     - Output budget (ps)
   * - ``page_*``
     - ``clk``
     - 450
     - 450 (``page_ready``)
   * - ``req_*``
     - ``clk``
     - 400
     - 400 (``req_ready``)
   * - ``out_*``
     - ``clk``
     - 500 (``out_credit``)
     - 500
   * - ``ft_in_*``, ``ft_out_*``
     - ``clk``
     - 350
     - 350
   * - ``scan_en``, ``scan_mode``, ``scan_in[115:0]``, ``scan_out[115:0]``
     - ``clk``
     - 500
     - 500
   * - ``reg_*``, ``scan_in[116]``, ``scan_out[116]``
     - ``reg_clk``
     - 5,000
     - 5,000
   * - ``rst_n``, ``reg_rst_n``
     - none
     - 1,000 to the first synchronizer stage
     - none

In ``shift`` both clocks run at 10 ns, and every port is budgeted at 5,000 ps on its clock. Paths between ``clk`` and ``reg_clk`` are bounded to one ``clk`` period after the register budget and carry no hold check. The engine's side of every budget met sign-off (rev2-signoff-3) at SS and FF. The worst setup slack was 69.2 ps at SS, on an input path from ``page_region[1]`` to a clock gate of the page steering. The worst hold slack was 9.2 ps at FF, on an input path from ``req_data[20]``, which is the engine's worst hold slack of any path. The worst from a scan input was 9.9 ps (``scan_in[112]``), and 10.3 ps from ``scan_in[116]``. Input delays count from the reference register that sign-off resolved.

Resets
------

``rst_n`` and ``reg_rst_n`` are asynchronous, active low, and synchronized inside on both edges by two flops on each clock that uses them. The clocks must run during reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Effect
   * - ``rst_n``
     - 4 ``clk`` cycles and 4 ``reg_clk`` cycles (40 ns)
     - Core reset. The feed-through keeps running.
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - Drops an open register handshake.

Every ``clk`` register leaves reset at the fourth ``clk`` edge after the synchronizer first samples ``rst_n`` high. A synchronizer can take the rise one edge late, so the output receiver, counting from the first ``clk`` edge after the rise, must send its first ``out_credit`` pulse at its sixth edge or later (Tegu-NCG interface, Core reset timing).

Feed-through
------------

The 512-bit bus of the neighbouring scan engine, with 16 control bits, crosses the engine from west to east through exactly three ``clk`` register stages: the first in the west band, the second in the central vertical channel and the third in the east band. The stages have no reset and no clock gate, so the bus keeps flowing through a reset of this engine. check-feedthrough of make-signoff-5 found exactly three stages on all 528 bits of revision 2's netlist (``build/ncg_rev2/6_final.v``).

Engines abut east to west. Pin ``ft_out_*[i]`` stands at the same height on the east edge as ``ft_in_*[i]`` on the west edge (all 528 pairs in ``build/ncg_rev2/6_final.def``), on M6, so abutting engines connect pin to pin without routing. The 350 ps budget on both sides assumes the neighbour's stage flops at the abutting edges, and the two engines' ``clk`` pins must be fed with the same insertion delay, because the chip's tree skew between them eats into that budget directly. Inside the engine each bit keeps one M6 track from the west pin to the east pin, through all three stages. The report stage traces the held feed-through wires from the ``ft_in`` ports through every load, and on the tops of both grades it found all 1,056 on their bit's M6 track (``6_final_tracks.rpt`` in ``build/ncg_rev2`` of make-signoff-5 and in ``build/ncg_1100`` of make-signoff-1100-3).

Power
-----

The engine expects bumps over its whole area at 50 um pitch, VDD and VSS alternating, 8 x 7 of them centred at x = 13.568 + 50 i um and y = 26.04 + 50 j um (i = 0 to 7, j = 0 to 6), with VDD where i + j is even. Each lands on the three 2 um M9 straps of its own net under a 16 um pad. The IR analyses feed each bump at nine points along each of those straps (``signoff/ncg.power.toml``, generated from the top's grid).

The static drop limit is 3% per rail at 1.25 times the peak workload's power, so 2.4% at the workload's own power. The engine takes all of it, 1.6% for the top's grid from the bumps to the stacks and 0.8% inside each slice. The chip's grid and bumps above M9 must therefore add no drop of their own to this budget, or the budget must be shared anew.

.. list-table::
   :header-rows: 1

   * - Rail
     - Top at the workload (limit 1.6%)
     - Slice at the workload (limit 0.8%)
     - Summed at 1.25 times (limit 3%)
   * - VDD
     - 0.797%
     - 0.442%
     - 1.00%
   * - VSS
     - 0.703%
     - 0.451%
     - 0.93%

The top's and slice's figures are from rev2-signoff-3 and slice-signoff-12, and the sums from the check-ir step of make-signoff-5 on both runs (the lines ``PASS ir VDD`` and ``PASS ir VSS`` of its log, repeated in ``ncg_ir.txt``): 1.25 times the larger of the top's worst drop anywhere and the top's drop at the worst slice's supply pins plus the slice's own. The maps ``ncg_ir_VDD.png``, ``ncg_ir_VSS.png`` and the slice's own show each rail from no drop (blue) to its worst drop (red).

The peak workload is the testbench's sustained run (``test=workload``, seed 1): all eight slices copy 16-byte list beats as fast as the output takes them, the output runs at full rate and the feed-through carries random data every cycle. Its activity over 17,961 ns, at TT with ``clk`` at 1 ns, gives the engine's power:

.. list-table::
   :header-rows: 1

   * - Part
     - Power (mW)
   * - Eight slices, 19.13 mW each (SRAMs 16.99 mW of it, at their Liberty figure)
     - 153.03
   * - Top's own logic (clock 2.68, registers 7.27, logic 7.13)
     - 17.07
   * - Engine
     - 170.10

The slice's figures are from the power check of slice-signoff-12 and the top's from that of rev2-signoff-3 (``report.json`` of each run, and ``ncg_ir.txt`` and ``ncg_slice_ir.txt`` of handoff-rev2-3).

Test
----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - Clocks
   * - Functional
     - 0
     - 0
     - ``clk`` 1.0 ns, ``reg_clk`` 10 ns
   * - Shift
     - 1
     - 1
     - both 10 ns

``scan_en`` opens every clock gate and selects the scan input of every scan flop. ``scan_mode`` holds the reset synchronizers released, and their flops are on no chain.

The chains below are traced by ``flow/ncg/handoff_scan.tcl`` in the routed databases of ``build/ncg_slice`` and ``build/ncg_rev2`` (handoff-rev2-3), from each ``scan_in`` pin through SI and QN and any buffers and inverters to its ``scan_out``. ``ncg_chains.txt`` lists the order of the flops of each chain, and each top chain that runs through a slice names the slice and the slice's chain, whose order is in ``ncg_slice_chains.txt``. Each spare flop sits in the chain of the nearest ``clk`` flop, so the chains differ in length by a few flops.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
   * - 0 to 95, chain 12 n + k through slice n's chain k
     - ``clk``
     - 268 to 273
   * - 96 to 115
     - ``clk``
     - 265 to 272
   * - 116
     - ``reg_clk``
     - 1

The scan flops (SDFHx1 to SDFHx3) have an inverted output only, so every flop inverts the data that it passes on, and ``ncg_chains.txt`` gives for each chain whether its ``scan_out`` is inverted against its ``scan_in``. In the top, 103 links carry an even number of inverters, which restores the data, so no link inverts it. In the slice one link does so. The chains hold 31,192 flops in all.

Hand-off constraints
--------------------

The committed constraints in ``constraints/`` count port delays from the built clock tree through a helper of the sign-off installation, which chooses the register whose clock arrival is nearest the mean at every corner. The hand-off files have these delays resolved: ``flow/ncg/handoff_sdc.tcl`` reads the committed constraints in OpenSTA on the routed netlist with sign-off's parasitics at SS, TT and FF together, and writes them out with ``write_sdc``. Each port delay then names its reference register with ``-reference_pin`` (for example ``steering.requests_finished[3][0]$_DFFE_PP_/CLK`` for ``clk`` in the top's func mode), so any timer that reads the routed netlist finds the same reference at every corner. Times are in ps and capacitances in fF, as ``set_units`` states on the first line. The files hold no ``source`` command and no path, and they keep the clocks propagated. The reasons for the exceptions are in the committed constraints only.

``make handoff`` checks each file from an empty folder: OpenSTA reads the routed netlist, the SS Liberty and sign-off's SS parasitics, then the file alone, and the check fails on any warning or error while reading, unless ``report_checks`` reports paths, and unless it finds the same constrained endpoints (setup and hold) as sign-off's own timing run of that mode at SS. The kit's sequential library gives the clock gate's CLK to GCLK arc an enable condition that OpenSTA does not pass with the test enable held high, so with that library the shift mode stops the clock at every clock gate and leaves the registers behind them untimed. The hand-off sessions therefore read run-time copies of that library without the condition (``flow/ncg/handoff_liberty.py``), and a timer that reads the kit's own file must do the same. Two bad cases must fail as well: a copy of the slice's func file with one line cut in half, and the slice's shift file read with the kit's own library. For the layouts of make-signoff-5 (handoff-rev2-3):

.. list-table::
   :header-rows: 1

   * - File
     - Setup endpoints
     - Hold endpoints
   * - ``ncg_func.sdc``
     - 14,529
     - 14,492
   * - ``ncg_shift.sdc``
     - 14,528
     - 14,491
   * - ``ncg_slice_func.sdc``
     - 7,101
     - 7,101
   * - ``ncg_slice_shift.sdc``
     - 7,101
     - 7,101

The slice's shift file read with the kit's own library times 1,274 of its 7,101 ends, and the check fails on it, as it does on the broken copy. Sign-off (rev2-signoff-3) counts 29,057 timed endpoints on the top, which is its setup ends of the two modes (14,529 and 14,528), so the hand-off check and sign-off agree end for end. The 37 ends of the top's func file with setup but no hold are the 32 ``reg_rdata`` outputs and the first stages of five synchronizers, whose hold the constraints leave out with a written reason.

Speed grades
------------

The 1.1 GHz grade is release 1.4's engine with ``clk`` at 0.909 ns in ``func`` (the specification's "Speed grade at 1.1 GHz"). Its register map is revision 2's. Its outline, the edge and layer of every pin (the pin table above holds for both grades), the places of ``clk`` and of the 1,056 feed-through pins, the bumps, the grid and the feed-through tracks are the 1.0 GHz grade's, so either grade fits the same place on the chip and abuts the same neighbours. The other signal pins are placed by each grade's own layout, so the chip's wires to them must follow the grade's own DEF and LEF. What differs for the chip, with the 1.0 GHz figures from slice-signoff-12, rev2-signoff-3 and handoff-rev2-3 and the 1.1 GHz figures from grade-slice-signoff-2, grade-top-signoff-2 and handoff-1100-3:

.. list-table::
   :header-rows: 1

   * - Item
     - 1.0 GHz
     - 1.1 GHz
   * - ``clk`` in ``func``
     - 1.0 ns
     - 0.909 ns
   * - Port budgets in ``func``
     - page 450, request 400, output 500, feed-through 350 ps
     - the same absolute figures, so the chip's side keeps its time and the engine's side has 91 ps less
   * - ``reg_clk``, ``shift``
     - 10 ns
     - 10 ns
   * - ``clk`` mean at the registers at SS, TT and FF (``ncg_func_latency.tsv``)
     - 448.2, 328.8 and 259.1 ps
     - 426.1, 313.7 and 248.6 ps
   * - Places of the signal pins other than ``clk`` and the feed-through
     - those of ``build/ncg_rev2/6_final.def``, ``reg_clk`` at 189.564 um
     - those of ``build/ncg_1100/6_final.def``: 996 of these 1,223 pins stand elsewhere on their edge than at 1.0 GHz, ``reg_clk`` at 164.700 um
   * - Netlist, timing views, SPEF, chains
     - their own
     - their own: both levels are synthesized and laid out from the grade's own copy of the RTL, so cell names, chain order and the views differ
   * - Power at the workload
     - 170.1 mW, the slice 19.13 mW (rev2-signoff-3, slice-signoff-12)
     - 186.0 mW, the slice 20.92 mW (grade-top-signoff-2, grade-slice-signoff-2)
   * - Static drop at the workload
     - top 0.80% and 0.70%, slice 0.44% and 0.45% (VDD and VSS)
     - top 0.67% and 0.77%, slice 0.49% and 0.41%
   * - Hand-off set
     - ``make handoff-rev2`` (build/handoff_rev2)
     - ``make handoff-1100`` (build/handoff_1100)

The two engines' ``clk`` pins of a feed-through pair must still be fed with the same insertion delay, and at 0.909 ns the tree skew between them takes from the same 350 ps budget. The grade's hand-off set has the layout of the 1.0 GHz set, with the same checks: SDC endpoint counts against sign-off's, the slice's model against its arcs on sign-off's extraction, chains, pins, coupling figures and IR maps. The tables of this note give the 1.0 GHz figures unless a row names the grade.

What was not checked
--------------------

* DRC ran the deck on sampled windows only: 274 of the top's 1,368 in rev2-signoff-3 and 36 of the slice's 128 in slice-signoff-12. Samples drawn with other seeds are not part of these runs.
* ASAP7 has no LVS deck. Sign-off traced the GDS's metal and vias to the cells' pins, and extracted no device. The top's LVS traced each slice to its pins only, and the inside of each slice rests on the slice's own sign-off run of the same GDS.
* The SRAMs have no layout and a typical timing view only (see Views).
* The ``.odb`` files are in the layout tool's own format, which OpenROAD cannot read. Nothing in the hand-off set reads them.
* The path from one engine's ``ft_out_*`` to an abutting engine's ``ft_in_*`` was not timed as one path. Each side was timed against its own 350 ps budget only.
* The power is from activity without cell delays, so glitch power is left out. The IR analysis is static, with ideal supplies at the bumps.
* Crosstalk was not timed. Sign-off counts coupling capacitance as grounded at its full value, with no switching windows, and the router's crosstalk cures were off at the top, since no limit asks for them. In revision 2's routed top (``ncg_coupling.txt`` of handoff-rev2-3, on ``build/ncg_rev2``), each feed-through bit keeps its own M6 track, six or seven tracks (0.384 or 0.448 um) from the next bit, and all 1,056 stage wires run on their bits' tracks. Other top wires use the tracks between the bits, 208 mm of them, 60 mm on a track directly beside a bit (the longest 174.5 um, the south branch of the clock trunk). Over the slices, 3,070 pairs of top nets run side by side on neighbouring tracks for 10 um or more, the longest 104.1 um on M7. In sign-off's extraction (rev2-signoff-3), coupling is 60% of the top's 128.1 pF of wire capacitance. The most coupled net, a wire of the ``load_data`` tree into the slices, carries 41.4 fF of coupling, 89% of its own capacitance, and the most coupled feed-through stage wire 40.8 fF (88%). A switching neighbour would take first from the 9.2 ps of hold at FF and the 69.2 ps of setup at SS that sign-off measured. A bound on the layouts of both grades, with every coupling grounded at twice its value for setup and at none for hold (``make crosstalk`` and ``make GRADE=1100 crosstalk`` on the layouts and sign-off runs of make-signoff-5 and make-signoff-1100-3, crosstalk-1000-4 and crosstalk-1100-4, ``build/crosstalk/1000/summary.rst`` and ``build/crosstalk/1100/summary.rst``), reads the top's setup in ``func`` at -80.9 ps with 70 ends below zero at 1.0 GHz and at -149.8 ps with 178 at 1.1 GHz, all at the slices' inputs and most of them on the ``load_data`` wires from the page steering (63 and 162). It reads the top's hold at -11.3 ps with 19 ends below zero at 1.0 GHz, 14 of them on scan paths and five on the functional inputs ``out_credit`` and ``req_data``, and at -2.7 ps with 6 at 1.1 GHz, all on scan paths in the assembler. Every feed-through segment of both grades keeps its margin under the bound. These are estimates and not sign-off figures.
