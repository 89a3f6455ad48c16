Tegu-NCG integration notes
==========================

The engine is delivered as one hardened top ``ncg`` that contains eight copies of the hardened slice ``ncg_slice``. The accelerator places four engines, one per memory channel. This note gives what the chip needs to place, connect, clock, power and test one engine.

Views
-----

``make handoff`` builds the views of each level into ``build/handoff/``: GDS, LEF abstract, Liberty per corner, netlist, SPEF and the SDC of each mode. The slice's views are used inside the top only. The README states which views have been built and signed off.

Placement and pins
------------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - West
     - ``ft_in_data``, ``ft_in_ctrl``, ``page_*``
   * - East
     - ``ft_out_data``, ``ft_out_ctrl``
   * - North
     - ``out_*``
   * - South
     - ``clk``, ``rst_n``, ``reg_*``, ``req_*``, ``scan_*``

Feed-through bit i enters and leaves on the same M6 track, so engines that abut east to west connect by abutment. The neighbours' flops are expected at the abutting edges, which the 350 ps budget of the ``ft_*`` ports assumes. Signal pins are on M4 to M7. M8 and M9 carry power only.

Clocks and resets
-----------------

``clk`` enters at the centre of the south edge and ``reg_clk`` beside it. Port budgets count from the mean clock arrival at the port registers, so the chip's tree should deliver ``clk`` to the engine's pin with the latency that its own port registers see.

``rst_n`` and ``reg_rst_n`` are asynchronous and are synchronized inside, on both edges. Each must be held low for at least four cycles of every clock that uses it (``rst_n``: four ``clk`` and four ``reg_clk`` cycles), and the clocks must run during reset. After ``rst_n`` rises, the output receiver must wait before it grants credits, as the interface document's section on core reset timing states: its first ``out_credit`` pulse may come at the sixth ``clk`` edge after the rise at the earliest.

Power
-----

The engine expects bumps over its whole area at 50 um pitch, VDD and VSS alternating, 8 x 7 of them centred at x = 13.568 + 50 i um and y = 26.04 + 50 j um, with VDD where i + j is even. Each lands on the three 2 um M9 straps of its own net under a 16 um pad. Its static drop at 1.25 times the peak workload is budgeted at 3% per rail in total, 1.6% at the workload's own power for the top's grid and 0.8% inside each slice. The chip's grid above the engine is not part of this budget.

Test
----

``scan_en`` and ``scan_mode`` are held high for shift. ``scan_mode`` holds both reset synchronizers released, and ``scan_en`` opens every clock gate. Each slice has S chains and the top has its own, one of them on ``reg_clk``, all on ``scan_in`` and ``scan_out``. Chains use scan flops with only an inverted output, so each chain inverts data an odd or even number of times as its stitching gives, which the chain list records.

Neighbouring scan engine
------------------------

The 512-bit bus of the neighbouring scan engine, with 16 control bits, crosses the engine from west to east through exactly three register stages. The stages have no reset and no clock gate, so the bus keeps flowing through a reset of this engine. Its flops are on the scan chains, so the bus does not pass while the engine shifts scan data, and the chip's test mode must allow for that.
