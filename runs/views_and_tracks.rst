Views' constraints and the feed-through report
==============================================

Two scripts were mended after release 1.3 without changing a layout. Both changes were run in a fresh clone at the mended scripts, on a copy of the working build, with ``make slice-views``, ``make top-final`` and ``make rev2-final`` for the 1.0 GHz grade and ``make GRADE=1100 slice-views`` and ``make GRADE=1100 top-final`` for the 1.1 GHz grade, at four layout threads (mend-rebuild-1, 12 minutes in all). Since both scripts are inputs of every layout stage of the top, every stage from the floorplan on ran again, and synthesis stayed up to date.

.. list-table::
   :header-rows: 1

   * - Final DEF
     - sha256, first 16 digits
     - As released
   * - 1.0 GHz slice
     - ``8afb9ca8d0c19133``
     - equal
   * - 1.0 GHz top (revision 1)
     - ``36e4e222ce00d80c``
     - equal
   * - Revision 2's top
     - ``e4ded45c0857a794``
     - equal
   * - 1.1 GHz slice
     - ``5dd5da41925f418e``
     - equal
   * - 1.1 GHz top
     - ``2b9ac52819f14209``
     - equal

The databases, netlists, the router's SPEF and the final timing reports are equal byte for byte as well. The GDS files differ only in their date stamps, and the router's extraction for the hand-off (``6_final_rc.spef``) only in its ``*DATE`` line.

Views' constraints
------------------

The views' script (``flow/lib/abstract.tcl``) left ``set_driving_cell`` out of its copy of the constraints line by line. Since each grade's func file sources a file of both grades, the driving cell in the shared file reached the views. The script now writes every sourced file of ``constraints/`` into its copy, at any depth, before leaving the driving cells out, so that the views' writer reads one file without them. It stops before writing a view when a driving cell can't be left out. That was seen on three inputs: a driving cell inside a ``foreach`` line, one continued over two lines, and one in a sourced file from outside ``constraints/``::

    Error: ... bad_inline.sdc: a port driver that can't be left out: foreach port ...

The slice's views at both grades (``ncg_slice_SS.lib``, ``_TT.lib``, ``_FF.lib`` and ``ncg_slice.lef``) and the hand-off's top views of revision 2 and of the 1.1 GHz top are equal byte for byte before and after. Only the copy of the constraints (``ncg_slice_views.sdc``) differs. A view written from a copy that keeps the driving cell equals one written without it at all three corners, while the same session reads the driving cell on the ports (one register's clock arrival at SS reads 215.55 ps with it and 202.95 ps without). The model's clock tables are indexed by the input slew, and their largest insertion at zero slew is 205.06 ps, so this version of the layout tool's model writer leaves the driving cell out of the arcs. The mend keeps the views right where a later version counts it.

Feed-through report
-------------------

The final stage's report traced the held stage wires of each feed-through bit from its ``ft_in`` port by the first load of each net. On the 1.1 GHz top it found 1,054 of 1,056. The two it missed are bit 99's, ``_09373_`` (into ``feed_centre.q[99]``) and ``_08845_`` (into ``feed_east.q[99]``). The first stage's output net ``_03757_`` lists a setup-repair inverter on the scan branch (``rebuffer8896``) ahead of the stage's own inverter, so the trace went into the scan chain.

The report now follows every load, stopping at a register's pins other than D and at the slices. It lists as a problem any bit with other than two held wires, a wire reached from two ports, a wire off its bit's track or with no M6 run, and a traced wire that the DEF does not hold, and it ends with PASS or FAIL. It runs last in the report stage, which reads the final database and writes reports only, and the stage stops on FAIL. Its file is an input of that stage alone, so a later change to it reruns no layout stage.

.. list-table::
   :header-rows: 1

   * - Top
     - Before
     - mend-rebuild-1
   * - 1.0 GHz, revision 1
     - 1,056 of 1,056
     - 1,056 of 1,056, PASS
   * - Revision 2 (no report stage of its own; the report was run on its final database)
     - not reported
     - 1,056 of 1,056, PASS
   * - 1.1 GHz
     - 1,054 traced, all on track
     - 1,056 of 1,056, PASS

On a copy of the 1.1 GHz top's final DEF with ``_09373_``'s M6 run moved from y = 68.560 to 68.624 um, the report stage stopped with::

    FAIL feed-through tracks: 1 problems, listed in .../6_final_tracks.rpt
        _09373_: M6 at 68.624, track 68.560

and with one held wire's do-not-touch flag cleared in the session it failed with ``ft_in_data[207]: 1 held wires traced, not 2``.

Not changed
-----------

The route stage draws the held wires from the same first-load trace (``stage_wires``), which found both of bit 99's wires before the repair added its inverter. It was left as it is, since a change there could move wires.
