Slice IR drop between releases 1.0 and 1.1
==========================================

The slice's static drop was 0.668% on VDD and 0.750% on VSS in release 1.0 (slice-signoff-6). From release 1.1 on it was 0.447% and 0.378% (slice-signoff-9 to -11). Over the same releases the grid, the feed points and the power (19.08 and 19.15 mW) did not change. The drop was traced on both layouts with runs of sign-off's power and IR checks alone, at four threads. Slice-ir-trace-1 ran on release 1.0's slice, rebuilt with ``make slice-final`` in a clone of 326b71e. Slice-ir-trace-2 ran on slice-signoff-11's layout in a clone of def2697. Both used ``signoff run signoff/ncg_slice.toml --only power,ir -j 4`` with an output folder of their own. Slice-ir-trace-1 gives slice-signoff-6's figures to every digit recorded. Slice-ir-trace-2's voltage and current tables are identical to slice-signoff-11's.

Cause
-----

No current was lost. In both runs every instance that the power check gives power to draws current in the analysis (12,934 and 13,193 instances). The feed points deliver the power divided by 0.7 V on each net. Each memory's M4 to M5 vias carry its Liberty current, 4.03 to 4.09 mA. The difference lies in two cells. In release 1.0 the clock buffers of the value banks, ``memory_clock1207`` and ``memory_clock1209``, stand in the top row next to the banks' halos. No strap stack lies within 6 to 8 um of them there, because the straps over the banks are stacked down to M2 only between y = 44 and 65 um. Their current of about 22 uA each runs along the M1 and M2 followpins, and they are the slice's worst points::

    memory_clock1209 BUFx6f_ASAP7_75t_L 15.4 uW (56.484, 150.930) 4.676 mV   VDD
    memory_clock1207 BUFx6f_ASAP7_75t_L 15.5 uW (19.116, 150.660) 5.252 mV   VSS

The router's setup repair also moves cells off the supply rails that sag most. In release 1.1 it moved 148 cells in the clock stage, the two buffers among them, each about 3.3 um toward the next straps. Their drop falls to 2.1 to 2.6 mV, and the slice's worst points become cells whose drop is the same in both layouts. More than 5 um from the two buffers, release 1.0 reads 0.452% on VDD and 0.371% on VSS, which is release 1.1's figure within 0.01%.

The clock stage was re-run with the buffers' positions printed after each step (slice-ir-trace-3 to -7). On release 1.1's placement the repair moves 148 cells, the two buffers among them, at setup margins of both 10 and 100 ps. With the repair's cell moves turned off it moves neither buffer. On release 1.0's placement it moves 29 to 33 cells and neither buffer, at either margin. So the move follows from the placement, which changed with the spare cells, and not from the margins. Synthesis and the grid are the same in both builds.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (slice-ir-trace-1)
     - Release 1.1 (slice-ir-trace-2)
   * - Worst drop, VDD
     - 0.668%, ``memory_clock1209``
     - 0.447%, ``memory_clock1201``
   * - Worst drop, VSS
     - 0.750%, ``memory_clock1207``
     - 0.378%, ``memory_clock1207``
   * - Value banks' clock buffers, x
     - 18.846 and 56.214 um
     - 22.086 and 52.866 um
   * - Current of each memory
     - 4.027 to 4.086 mA
     - 4.027 to 4.085 mA
   * - Total current, each net
     - 27.26 mA
     - 27.36 mA
   * - Feed points, each net
     - 69, largest 1.477 mA (VDD) and 1.854 mA (VSS)
     - 69, largest 1.477 mA (VDD) and 1.854 mA (VSS)
   * - Power in the analysis
     - 19.08 mW
     - 19.15 mW
   * - Instances drawing current
     - 12,934
     - 13,193

The release 1.1 figures stand, and no change of the flow or the configuration is needed for them. They rest on where the router leaves those two buffers, though. A placement that keeps them beside the halos gives about 0.67% and 0.75% again, against the slice's 0.8%.

Not checked
-----------

Why release 1.1's placement leads the repair to take these two buffers was not traced. The rebuilt release 1.0 layout could not be compared with the original, whose files are gone, and only power and IR were run on it. Seven feed points on the memories' short straps carry no current in either run and were not looked into further. Current density was not judged.
