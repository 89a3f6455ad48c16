Tegu-NCG specification
======================

The nested-column gather engine (NCG) is one block of a data-lake query accelerator, which carries four engines, one per memory channel. It turns row-ID range requests into row-ordered nested records for up to eight columns. A page of each column is loaded from the decompressor into one of eight slices, and a request for a row range returns, for every column that it names, the header, list offsets, validity bits and values of those rows. The block is built in ASAP7 for 1.0 GHz, and in a second speed grade for 1.1 GHz (Speed grade at 1.1 GHz). Ports, encodings and outcomes are given in the Tegu-NCG interface document, and integration in the Tegu-NCG integration notes.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Contents
     - Planned size
   * - ``ncg_slice``
     - Range mapper, level decoder, value fetch, slice copier, load port, output FIFO, six SRAMs. Hardened once and placed eight times.
     - 18,500 cells and 4,564 um2 of SRAM
   * - ``ncg``
     - Eight slices, dispatcher, page steering, row assembler, register port, feed-through, reset synchronizers
     - 26,000 cells of its own logic

The requirements estimate about 24,000 cells for each slice and 17,000 for the top's own logic, about 209,000 cells and 48 SRAMs as placed. The planned sizes above replace those estimates with twice the cells of the first synthesis, as measured below, and sign-off holds each level's synthesized netlist to at most 1.5 times its planned size. The top's own placed cells, with the clock tree and every repair buffer, are held to its planned size as well.

The first synthesis at SS gave 9,229 cells for the slice (3,216 registers, 1,530 um2 with scan flops) and 12,905 for the top's own logic (5,299 ``clk`` registers), about 87,000 cells in all. The slice comes to well under the estimate because its pipeline is narrow: its registers are mostly the load buffer, the copier's two stages and the output FIFO, and ``LEVEL_LANES`` changes little (8,898 cells at 4 lanes, 9,229 at 8). Values above 8 are not built, because the level memory delivers eight entries a cycle, so they would add cells without throughput. ``LEVEL_LANES`` stays at 8, the setting nearest the estimate that gives the planned throughput. The top's own logic also comes under its estimate, and 5,299 of its 12,905 cells are registers of the assembler's, the steering's and the feed-through's wide datapaths, which need few gates beside them.

Slice
-----

Slice n holds the page of column n. Data flows from the load port on the west edge into the memories, and from the memories through the decoder and copier to the beat port on the north edge.

.. list-table::
   :header-rows: 1

   * - Unit
     - Memories
     - Work per cycle
   * - Load port
     - writes all six
     - Takes one 256-bit beat against a credit into a two-entry buffer and writes it: one line of each value bank in one cycle, four level words in four cycles, or eight offset words in eight. It keeps the descriptor and the page's valid bit.
   * - Range mapper
     - three fakeram7_256x32, one per nesting level
     - Reads the level-0 word of the request's first row, and one cycle later the word that ends the range. It then walks the first row down the deeper levels, each read address being the previous level's ``first_child``. A level takes at most three cycles, so the leaf range and every start value are known within nine cycles of the command, and the range's end is known from level 0 by cycle four.
   * - Level decoder
     - fakeram_256x64
     - Decodes ``LEVEL_LANES`` entries (planned 8) into start, valid and row-start bits. Each level's running offset adds the count of its start bits to a 20-bit register and feeds back in one cycle. The byte offset of the next value is a second one-cycle loop (valid count shifted by the width code).
   * - Value fetch
     - two fakeram_256x128
     - Reads one line of each bank, so any 16-byte window is read in one cycle.
   * - Slice copier
     - none
     - A byte crossbar rotates the 32 fetched bytes in two pipeline stages and packs the values of consecutive rows into 16-byte beats. Level beats go out between the value beats in entry order.
   * - Output FIFO
     - none
     - Eight beats. Each beat that enters is announced to the top, which pulls it when its output group is due.

With ``LEVEL_LANES`` above 8 the level memory (64 bits a cycle) limits the sustained rate, so such values add cells without throughput.

Throughput
~~~~~~~~~~

A slice consumes eight level entries and up to 16 value bytes per cycle and emits up to one beat per cycle. For a depth-1 column of 16-byte values, eight entries give one level beat and eight value beats, so a slice sends nine beats for every eight entries. The top emits one 512-bit beat per cycle, which four active slices fill, so each of eight active slices needs to supply only half a beat per cycle.

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Place
     - Work
   * - Dispatcher
     - south band
     - Takes requests into a four-entry queue, sends each to its active slices against their command credits, and tells the row assembler each request's active columns and tag. It applies the ordering rules of the interface document.
   * - Page steering
     - west band
     - A two-entry skid register takes each 256-bit page beat, and ``page_ready`` is registered. A held beat goes to its slice when the slice has a load credit and no older request is still reading it, on one wire tree per bit, repeated in the channels.
   * - Row assembler
     - north band, centred
     - Keeps for each slice the end flags of its announced beats, pulls beats at the slices' fixed latency and packs them into 512-bit output beats.
   * - Register port
     - south band
     - Four-phase handshake on ``reg_clk``, with the registers in the ``clk`` domain behind a two-flop synchronizer each way.
   * - Feed-through
     - west band, central vertical channel, east band
     - Exactly three register stages on 528 bits, with no reset and no clock gate.
   * - Reset synchronizers
     - south band
     - One for ``rst_n`` on ``clk``, one for ``reg_rst_n`` on ``reg_clk`` and one for ``rst_n`` on ``reg_clk``, then a registered reset tree with one register per band and slice.

Latency
~~~~~~~

The latency figures in the Tegu-NCG interface document (section Latency) follow from the registers that a request passes. In the slice, edges are counted from the one at which the slice samples ``cmd_valid`` (edge 0). The range mapper's walk ends at step s, which is 2 for a column in error (known from the page and the command alone), 4 for depths 0 and 1 (the level-0 words of both ends of the range), 5 for depth 2 (the level-1 word) and 7 for depth 3 (the level-2 word).

.. list-table::
   :header-rows: 1

   * - Edge
     - Unit
     - Register
   * - 0
     - Range mapper
     - Command queue (two entries)
   * - 1
     - Range mapper
     - The walk takes the command at step 1, with a job slot reserved
   * - 1 + s
     - Range mapper
     - Last step of the walk, which makes the job ready
   * - 2 + s
     - Slice copier
     - Issue stage, holding the header beat
   * - 3 + s
     - Slice copier
     - Crossbar stage 1
   * - 4 + s
     - Output FIFO
     - Crossbar stage 2 writes the entry, and ``beat_avail`` is registered
   * - 5 + s
     - Row assembler
     - ``beat_avail`` is sampled

The slice's figure is therefore 5 + s, or 7, 9, 10 and 12 cycles. A depth-3 walk ends at edge 8, within the nine cycles that the requirements allow from the command to the leaf range.

At the top, edges are counted from the acceptance of the request (edge 0), and f is the slice's figure of the slowest column of group 0.

.. list-table::
   :header-rows: 1

   * - Edge
     - Unit
     - Register
   * - 0
     - Dispatcher
     - Request queue entry
   * - 1
     - Dispatcher
     - Entry marked ready, with the loads in progress on its active columns
   * - 2
     - Dispatcher
     - Command registers (``cmd_valid``), which the assembler reads as well
   * - 3
     - Slice, row assembler
     - The slice's command queue (its edge 0) and the assembler's request queue
   * - 3 + f
     - Row assembler
     - Announcement register
   * - 4 + f
     - Row assembler
     - Beat mirror of the slice
   * - 5 + f
     - Row assembler
     - Pull decision (``beat_pull``), which takes an output credit
   * - 6 + f
     - Output FIFO
     - Pull register
   * - 7 + f
     - Output FIFO
     - Output register of the slice
   * - 8 + f
     - Row assembler
     - Capture register at the band
   * - 9 + f
     - Row assembler
     - Output registers (``out_valid``)
   * - 10 + f
     -
     - ``out_valid`` is sampled

The top's figure is f + 10, or 17, 19, 20 and 22 cycles. A request that sends no slice command becomes the assembler's current request at edge 4. Its pull decision follows at edge 5 with nothing to pull, and the output beat is sampled five edges later, at edge 10. The credit that a decision takes must be counted a cycle earlier, and the credit's input register adds one more, so a pulse sampled at edge X allows a decision at edge X + 2 and an output beat at edge X + 7.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``reg_clk``
     - Use
   * - ``func``
     - 1.0 ns
     - 10 ns
     - Operation
   * - ``shift``
     - 10 ns
     - 10 ns
     - Scan shift, with ``scan_en`` and ``scan_mode`` high

Cells are LVT wherever timing allows, flops and clock buffers always. SLVT cells may serve the paths that need them, at most 25% of all cells.

Timing is signed off at SS (0.63 V, 100 C) for setup and at FF for hold, with 5% OCV on cells and nets, 10% on the SRAMs (which have a typical view only), and an uncertainty of 30 ps for setup and 8 ps for hold. ``clk`` and ``reg_clk`` are asynchronous, and every path between them passes a two-flop synchronizer or is held data qualified by one.

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget in ``func``, in and out
   * - ``page_*``
     - 450 ps
   * - ``req_*``
     - 400 ps
   * - ``out_*``
     - 500 ps
   * - ``ft_*``
     - 350 ps, because the neighbours' flops sit at the abutting edges
   * - ``reg_*``, ``scan_*``
     - 50% of the period of their clock

Every budget applies to both directions of its link, ready and credit wires included. In ``shift`` every port is budgeted at 50% of 10 ns. Every input is driven by BUFx2_ASAP7_75t_L and every output drives 4 fF. Port delays count from the mean clock arrival at the registers.

Every slice port is registered at both ends. A wire between a slice and a band runs up to about 200 um. Each end register takes about 200 ps, which leaves 600 ps of the period for the path between them, and the slice's own budgets count 400 ps of it outside the slice: its inputs and outputs have delays of 400 ps in ``func``, and its scan ports 50% of the period.

Test
----

The design has full scan with clock gating. Chains hold at most 300 flops and never mix clock domains. Each slice has its own S chains, the top has chains of its own ``clk`` flops and one of its ``reg_clk`` flops, and N = 8 S plus the top's. S and the top's count are set from the first synthesis with 10% headroom: the slice's 3,216 flops give S = 12 chains of 268, and the top's 5,299 ``clk`` flops give 20 chains of 264 or 265, so N = 96 + 20 + 1 = 117. ``scan_in`` and ``scan_out`` bits 0 to 95 belong to the slices (12 for each), 96 to 115 to the top's ``clk`` chains and 116 to its ``reg_clk`` chain. Scan ports stand in the RTL with their outputs tied low, flops are swapped for scan flops after the floorplan, and chains are stitched by location after global placement. In the top, each chain is ordered again once the clock tree is built, so that it visits the flops of one clock leaf in a row and its shift paths share their clock path. Synchronizer flops stay out of the chains. ``scan_en`` drives every clock gate's test enable, and ``scan_mode`` holds every reset synchronizer released.

Spare cells
-----------

Both levels carry spare cells, so that a late logic change can be made in the metal layers alone once the base layers are fixed. They stand in clusters of eleven cells, from the types that synthesis already uses:

.. list-table::
   :header-rows: 1

   * - Cell
     - In a cluster
     - Use
   * - NAND2x1_ASAP7_75t_R
     - 2
     - two-input NAND, or AND with an inverter
   * - NOR2x1_ASAP7_75t_R
     - 2
     - two-input NOR, or OR with an inverter
   * - INVx1_ASAP7_75t_R
     - 2
     - inverter, the select of a mux
   * - AOI21x1_ASAP7_75t_R
     - 1
     - AND-OR-invert
   * - AO32x1_ASAP7_75t_R
     - 1
     - AND-OR, a 2:1 mux with one inverter on its select (A2 and A3 joined)
   * - BUFx2_ASAP7_75t_R
     - 1
     - buffer or repeater
   * - SDFHx1_ASAP7_75t_L
     - 1
     - register, the design's scan flop
   * - TIELOx1_ASAP7_75t_R
     - 1
     - tie for the cluster

Every input of a logic spare is tied to its cluster's tie cell, so each output stands at a fixed level and is left open. The logic spares, the tie cell and its net are kept from optimization. The spare flop is clocked by ``clk`` from its insertion, so the clock tree takes it in as a sink and a later change needs no new clock wiring. Its ``SE`` is on ``scan_en``, only its ``D`` is tied low, and it joins the scan chain of the nearest ``clk`` flop, just ahead of it, so it counts against the 300-flop limit. It is not held against optimization, because the tree builder stops on a held sink. Every spare is fixed in place once it is legal.

The clusters go in during placement, after placement repair and a first legalization, so that they sit among the cells that they serve. The logic is counted in bins of 4 um, and each new cluster goes on the bin of logic that brings the most bins not yet served within reach, until every bin is served. Reach is 40 um at the top, where a change can use M2 to M7 through the channels and bands. Inside the slice a change is wired on M2 to M5 under the straps, through logic at high density, so reach there is 20 um. The centres are found for 3 um less, which leaves room for legalization, and keep 5 um from the die's north and south edges, where the pin rows take no cells. A bin of logic at those edges that no bin of logic in reach can serve, as input buffers under a memory's edge can be, gets its cluster on the bin of the band that serves the most such bins, with or without logic. The placement stage stops if any logic cell lies farther from the middle of a cluster than reach, and the floorplan check repeats that measure with the ties, the open outputs, the fixed places and the flops' clock and enable.

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Spare cells
     - Share of placed cells
     - Farthest logic cell
   * - ``ncg_slice``
     - 13
     - 143
     - 1.1%
     - 18.1 um
   * - ``ncg``
     - 40
     - 440
     - 1.7%
     - 39.1 um

At the top the clusters follow the logic into the south band (dispatcher, register port, reset), the north band (row assembler), the west band (page steering and first feed-through stage), the central channel (second stage), the east band (third stage) and the row and column channels. In the slice they follow the logic column from the load port, the range mapper and the level decoder in the lower half to the copier and the output FIFO between the value banks. Cluster ``k`` holds cells named ``spare_k_KIND_i`` and its tie ``spare_k_tie``. The figures above are those of the placement in the working build, and the runs' records give those of each release.

A change in metal alone is made on the routed database of a release, and leaves every cell where it is:

#. The change is written as a patch on existing nets (register D inputs, decodes, counts), using only spare types, and its logic is recorded with the change.
#. A script connects the nearest spares of the right types: it takes their inputs off the tie, connects inputs and outputs to the nets of the patch, and moves the loads of any changed net to the new driver.
#. The wires of every net whose pins changed are removed, and those nets are routed again by incremental global and detailed routing. Fill, cells, the clock tree and the power grid stay as they are.
#. The changed layout is signed off with the same limits, with a check that the base layers, ports, pins, outline and clock tree did not change, and equivalence is proven against the changed RTL.

Floorplan
---------

The slice is a 1:2 rectangle (width to height), so that two rows of four give a near-square top. At 53% starting utilization, the synthesized 1,530 um2 of cells (with scan flops) and 4,565 um2 of SRAM give 11,500 um2, or 75.8 x 151.6 um. Rows come in steps of 2.16 um so that the value banks stand on the M4 track grid, and the nearest step gives 75.60 x 151.20 um and 53.3% at the start. The value bank (84 um), the load channel (270 pins on M4 with a quarter to spare and halos, 20.2 um) and the offset memories (42 um) make 146.2 um on the west edge, so the die is set by the area and not by the memories. Inside the slice data flows from south to north:

* The three offset memories and the level memory sit in the lower half against the west and east edges, in pairs that stand side by side with a gap of 5 um for the outer memory's pins (offset memories 0 and 1 on the west, offset memory 2 and the level memory on the east).
* The two value banks sit in the upper half against the side edges.
* Every SRAM's pins (all on one edge) face inward, so the macros on the west edge are mirrored.
* The copier's crossbar lies between the value banks, under the beat pins on the north edge.
* Load pins are on the west edge, beat pins on the north edge, and the command, status, clock, reset and scan pins on the south edge.

The top places the slices in two rows of four, slices 0 to 3 in the south row and 4 to 7 in the north row, west to east, all in R0. The channels are the widest at or under 12 um that keep every slice on the site and track grids: 11.664 um between columns and 10.80 um between rows. A north band holds the row assembler, a south band the dispatcher, the register port and the reset logic, a west band the page steering and the first feed-through stage, the central vertical channel the second stage and an east band the third. The bands are 19.872 um (west and east) and 19.44 um (north and south) deep, so the top is 2 x 19.872 + 4 x 75.60 + 3 x 11.664 = 377.136 um wide and 2 x 19.44 + 2 x 151.20 + 10.8 = 352.080 um high, an aspect ratio of 1.071 against the limit of 1.2.

The feed-through crosses two slices and a channel between stages, about 180 um on M6, or about 40 ps. No other unbuffered top wire runs over more than about 200 um. Feed-through bit i keeps one track height from the west pin to the east pin on M6. Rows in the vertical channels are shorter than the tap rule assumes, so a tap is placed in every channel row by script.

Layers: slices route on M1 to M5, top signals on M1 to M7, and M8 and M9 carry power only.

Clock
-----

The top's tree starts at the ``clk`` pin at the centre of the south edge, runs up the central vertical channel and branches in the middle horizontal channel and the south band to each slice's ``clk`` pin at the centre of its south edge. The band registers are balanced against the slices' insertion delay, so that flat timing across the boundary sees little skew. ``reg_clk`` has its own small tree in the south band. Clock gates (an ICG behind a wrapper) sit on every pipeline stage that idles, and every clock gate is held open during reset so that synchronous resets reach gated registers.

Power
-----

Bumps lie over the whole block at 50 um pitch, VDD and VSS alternating. M9 (vertical) and M8 (horizontal) carry power only and are fed at the bumps. Via stacks from M8 land on the slices' M5 straps, which are the slices' power pins, at the same positions in every slice. Each stack blocks M6 and M7 tracks that the feed-through and the top's crossing wires need, so the strap pitch is the widest that meets the drop.

The slice's M5 straps come in VDD and VSS pairs, 0.504 um wide, seven pairs across the slice at a pitch of 11.664 um from x = 2.700 um (VDD) and 3.708 um (VSS). The top lands its stacks on them at nine rows, y = 8.4 + 16.8 k um (k = 0 to 8), in every slice alike, and also on the memories' shorter M5 straps wherever an M8 strap of the same net crosses one. With eight rows 18.9 um apart the slice's own drop came to 0.76% of its 0.8%.

The top's M8 straps run the full width on 21 rows, the slices' stack rows and the middle of each band and of the row channel. On each row a VDD strap and a VSS strap of 2.0 um stand 1.0 um apart, so a VDD stack lands 1.5 um below its row and a VSS stack 1.5 um above it. M8 and M9 shapes longer than 1 um need 1.0 um of spacing (rules M8.S.8 and M9.S.8), and M6 shapes may be at most 0.64 um tall (M6.W.2). Each stack therefore keeps eight rows of cuts at a pitch of 0.078 um, and its M6 pad is 0.444 x 0.600 um.

M9 is covered with alternating VDD and VSS straps of 2.0 um, the widest that M9 allows (M9.W.5), at a pair pitch of 6.25 um (eight pairs to a bump pitch), with a pair centred on every bump column. The 56 bumps (8 x 7) land on the three straps of their own net under each 16 um pad, and the analysis takes each bump as feed points along those straps.

The static drop limit is 3% per rail at 1.25 times the peak workload's power. Drop is linear in current, so this is 2.4% at the workload's own power, shared as 1.6% for the top's grid (from the bumps to the stacks) and 0.8% inside the slice. The slice's own analysis is fed only where the top's stacks land on its straps, as read from the top's grid, so that its share includes the M5 run between stacks. The top's analysis draws a block's current from the middle of each of its supply pin shapes, so the abstract of the slice that the top is built on states the M5 straps as supply pins only under the top's M8 strap of their own net, and as obstructions elsewhere. The top's figure then ends at the stacks, where the slice's begins. With the whole straps as pins, the top's figure held each strap from its middle to the nearest stacks (9.45 um with eight rows), which the slice's own figure counts too. For the analysis each SRAM counts as reading or writing every cycle at 1 GHz (256x128: 2.4 mW, 256x64: 1.5 mW, 256x32: 1.0 mW).

The peak workload has all eight slices copying 16-byte list beats as fast as the output takes them, the output at full rate, and the feed-through carrying random data every cycle. The testbench's sustained run supplies this activity.

Sizing parameter
----------------

``LEVEL_LANES``, the level entries decoded per cycle, moves the slice's size most. It is planned at 8, and 4 to 16 are accepted after trial synthesis. Slice throughput scales with it up to 8.

Speed grade at 1.1 GHz
----------------------

The engine has a second speed grade with ``clk`` at 0.909 ns (1.1 GHz) in ``func``. Its function is that of the 1.0 GHz grade's revision 2: the RTL with register map revision 2 applied, as ``make`` applies it for revision 2. Both grades synthesize and lay out revision 2's top from that copy, so the revision is part of its netlist, and the 1.1 GHz grade builds its slice from the copy as well, where revision 2 changes nothing that the slice uses. Corners, OCV, uncertainties, limits, floorplan, ``reg_clk`` and ``shift`` are those of the 1.0 GHz grade, which is built from the same scripts.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.0 GHz
     - 1.1 GHz
   * - ``clk`` period in ``func``
     - 1.0 ns
     - 0.909 ns
   * - Configurations
     - ``ncg_slice``, ``ncg``, ``ncg_rev2``
     - ``ncg_slice_1100``, ``ncg_1100``
   * - Build folders
     - build/ncg_slice, build/ncg, build/ncg_rev2
     - build/ncg_slice_1100, build/ncg_1100
   * - ``func`` constraints
     - ``ncg_slice_func.sdc``, ``ncg_func.sdc``
     - ``ncg_slice_1100_func.sdc``, ``ncg_1100_func.sdc``
   * - Layout settings
     - ``flow/grades/1000.tcl``
     - ``flow/grades/1100.tcl``
   * - Slice outline
     - from the synthesized area at 53%
     - fixed at 75.60 x 151.20 um (560 rows, 1,400 sites)
   * - Value banks' clock buffers
     - at the banks' clock pins
     - 6 um in from the pins, toward the middle
   * - Top's setup repair after routing
     - 80 ps
     - 30 ps, and 80 ps at the request inputs' capture registers
   * - ECO rounds at the top
     - one
     - two
   * - Top's own placed cells, planned
     - 26,000
     - 27,000

Each grade's ``func`` file sets the ``clk`` period in one line and sources a file of both grades, which derives every figure that depends on the period: the clock, the test budgets, the reset bound and the crossing bounds. The grade's design descriptions are written with its copy of the RTL and take the period from that line, so the testbench, gate simulation and the workload that gives power all run at 0.909 ns.

Port budgets
~~~~~~~~~~~~

The top's port budgets keep their absolute figures (page 450, request 400, output 500 and feed-through 350 ps), because the neighbours' logic does not shrink with this block's clock. After 30 ps of uncertainty and about 42 ps of clock OCV on paths with no common clock, about 387, 437, 337 and 487 ps remain for the logic inside.

A slice port is registered at both ends, and each end register takes about 200 ps, which leaves 509 ps between them at 0.909 ns. The top's side of that path is its wire of up to 200 um, the same in both grades, so it keeps 200 ps. The slice's inputs and outputs then keep delays of 400 ps, as at 1.0 GHz, and the slice's own side of the path shrinks from 400 to 309 ps.

Floorplan and size
~~~~~~~~~~~~~~~~~~

The slice's outline, the top's outline, bands, slice positions, macro places, pin regions, the places of ``clk`` and the feed-through pins, grid, stack positions, feed-through tracks and spare plan are those of the 1.0 GHz grade. The other pins are placed by each layout within their regions, so their places differ between the grades. The grade's slice is not sized from its area: 50 um2 more cells would take the next step of eight rows and grow the top. At 0.909 ns synthesis gives the slice 1,532.3 um2 of cells, so it starts at 53.3% utilization against the planned 53%.

The top's planned size of its own placed cells comes from its first 0.909 ns trial (grade-trial-1), which placed 25,739: 12,861 from synthesis, 484 spare cells, 2,194 port buffers, 535 clock cells, 331 for slew and load, 5,538 from setup repair and 3,796 for hold. The repair classes (10,200 cells) get 10% more, and the sum is rounded up to 27,000. The ceiling on synthesized cells stays at 1.5 times 26,000.

Repair margins
~~~~~~~~~~~~~~

At 1.0 GHz the top repairs setup to 80 ps after routing, so that the hold cells that follow find the slack that they take. On the 0.909 ns trials the hold passes left the worst setup of every class of path but one as it was, and the fresh extraction between the ECO rounds moved it by at most 0.4 ps, so the grade repairs setup to 30 ps, the +10 ps target with room for detailed routing and for sign-off's extraction. The exception is the request inputs. Their port nets feed both the dispatcher's entry registers whose setup is tight and those whose hold is, so a hold cell on such a net delays both. On grade-trial-2 the second ECO round's hold pass took 30.3 ps of their setup (from +54.2 to +23.9 ps). Their capture registers are repaired with 50 ps more setup uncertainty than the constraints give, in the repair steps alone, which aims them at 80 ps. A second ECO round times the first round's result on a fresh extraction, because the first round's hold cells and their wires are not extracted in its own session, and repairs hold to 10 ps and setup to 20 ps. The slice keeps its 1.0 GHz margins (100 and 90 ps), which it meets at 0.909 ns with setup at +113.1 ps at sign-off (grade-slice-signoff-1).

Power
~~~~~

Power at the workload rises with the clock by about 10%, so the drop rises too, against the same shares of 1.6% (top) and 0.8% (slice). The summed drop is judged at 1.25 times the grade's own workload power.

Each memory's clock buffer is placed at the memory's clock pin. The value banks' pins lie at the top edge, and their buffers then stand in the top row beside the banks' halos, 6 to 8 um along the rails from the nearest strap stack. Each draws about 22 uA, the most of any cell there, and the slice's drop peaks at them (runs/slice_ir_trace.rst). In the 1.1 GHz grade the slice's VSS drop reached 0.818% there, so the grade places these two buffers 6 um in from the pins, toward the middle of the slice.
