Crosstalk bound on the released layouts
=======================================

Sign-off grounds every coupling capacitance at its extracted value and times no crosstalk, and the router's crosstalk cures are off at the top. This record bounds the effect on the released layouts of both grades without changing them: the 1.0 GHz slice (``build/ncg_slice``) with revision 2's top (``build/ncg_rev2``), and the 1.1 GHz slice and top (``build/ncg_slice_1100``, ``build/ncg_1100``). The figures are an estimate and not a sign-off result. They come from ``make crosstalk`` (crosstalk-1000-3) and ``make GRADE=1100 crosstalk`` (crosstalk-1100-3), which read the layouts and sign-off's run folders in the working build and write ``build/crosstalk/GRADE/summary.rst``. Both ran on the scripts of the commit that adds this record, on the released layouts (their final DEFs equal the release runs' recorded inputs) and the folders of the sign-off runs that signed them off, slice-signoff-11 and rev2-signoff-2 at 1.0 GHz and grade-slice-signoff-1 and grade-top-signoff-1 at 1.1 GHz, taken from the builds of make-signoff-4 and make-signoff-1100-2. The earlier runs of both targets (crosstalk-1000-1 and -2, crosstalk-1100-1 and -2) gave the same slack in every session and differed only in the summary's grouping and columns.

Method
------

Each session is one OpenSTA session (``sta`` 3.1.0, one thread, four sessions side by side) on sign-off's extraction of the level (``parasitics/SS.spef`` or ``FF.spef`` of its run folder), the constraints as sign-off resolved them for the mode and corner (``timing/MODE/CORNER/effective.sdc``, with OCV derates, uncertainty and reference pins), and the kit's libraries with the clock gates' open arc freed of its condition, as in the hand-off (``flow/ncg/handoff_liberty.py``). Recovery, removal and clock-gating checks are on, as in sign-off. Every end is written with its worst path. Three levels are timed:

* the slice alone, on its netlist and extraction,
* the top alone, with each slice as its timing view (``build/ncg_slice*/views``),
* flat across the slice boundary, on both netlists with the slice's extraction read for each instance with ``read_spef -path`` and the memories' derates added, as the flat timing check does.

Each level, mode and corner is timed in three cases:

=================  ===========================================  ===========================================
Case               Setup at SS                                  Hold at FF
=================  ===========================================  ===========================================
factor 1           coupling grounded at its value               coupling grounded at its value
bound              twice the coupling on every path             no coupling on any path
late x2, early x0  twice on late paths, none on early paths     twice on late paths, none on early paths
=================  ===========================================  ===========================================

The third case gives the capture clock of each check the factor opposite to its data, which the bound leaves out. A path through a clock tree common to launch and capture keeps its credit for reconvergence.

The timer's own reduction factor could not be used. In ``sta`` 3.1.0, ``read_spef -coupling_reduction_factor`` gave the factor-1 slack for 0.5, 1.5, 2 and 3 on the 1.0 GHz slice (+128.7 ps at SS), and only 0 changed it (+144.6 ps). The layout tool's factor scales as expected, but its timer read the slice's output ends up to 23 ps and the top's up to 61 ps away from sign-off at factor 1. The target therefore writes copies of each SPEF with every coupling entry multiplied by 0 and by 2 (``signoff/checks/crosstalk.py``), and the sessions read the copies. On the 1.0 GHz slice in ``func`` at SS, the x0 copy gave the slack of the timer's own factor 0 on all 7,098 ends, the x2 copy in the layout tool gave that of the layout tool's own factor 2 on all ends, and the step from factor 1 to 2 agreed between the two timers to 0.03 ps on average (-7.7 to +8.5 ps by end). These checks ran in scratch sessions and are not kept.

In ``sta`` 3.1.0, a file read with ``-max`` or ``-min`` replaces what that side held, so the top lost its parasitics once the first slice was read. The sessions therefore read each side's files under a name and define the scene from the two names. On the slice this gave the slack of ``-max`` and ``-min`` reads on all 7,098 ends. The constraints are read after the scene, since the output ends came out 15 ps optimistic when they were read before it.

Sign-off's extraction holds the coupling. Each SPEF has the same content at SS and FF, because the kit has one set of extraction rules:

=====  =====  ================  ========  ===========  =======  =====
Grade  Level  Coupling entries  Non-zero  Coupling pF  Wire pF  Share
=====  =====  ================  ========  ===========  =======  =====
1.0    slice  351,826           303,142   9.34         17.08    54.7%
1.0    top    717,532           627,434   77.06        128.51   60.0%
1.1    slice  366,096           316,384   9.38         17.30    54.2%
1.1    top    718,118           628,610   78.42        129.32   60.6%
=====  =====  ================  ========  ===========  =======  =====

Calibration
-----------

At factor 1 the sessions give sign-off's own figures. At both levels of both grades, in both modes, the worst setup at SS and the worst hold at FF equal those of sign-off's ``report.json``, and every end's slack equals that of sign-off's timing table within 0.005 ps, with the same number of ends. The flat sessions have no sign-off figure. They give the flat timing check's recorded figures at 1.0 GHz (setup +79.6 ps, across the boundary +114.8 ps, hold +10.1 ps and +19.0 ps in ``func``) and at 1.1 GHz (+37.8, +69.5, +10.0 and +12.9 ps), but in ``shift`` they read hold across the boundary at +19.0 ps (1.0 GHz) and +12.9 ps (1.1 GHz) where the check recorded +19.5 and +18.7 ps, and +10.0 ps overall at 1.1 GHz where it recorded +10.3 ps. The check reads the kit's sequential library, in which a clock gate whose test enable is held high passes no clock, so in ``shift`` it times 15,655 hold ends of the 1.1 GHz flat design at FF where these sessions time 67,361. A scratch session with the kit's library gave +10.3 and +18.7 ps again. The check now reads the same copy of the sequential library as these sessions, and on the released layouts it gives their figures in both modes (flat-rev2-1 with revision 2's top and flat-1100-1): hold in ``shift`` +10.1 ps and +10.0 ps, and +19.0 and +12.9 ps across the slice boundary.

Results
-------

Slack in ps, with the number of ends below zero in brackets:

=====  =====  =====  =====  ========  ===========  ============  =================
Grade  Level  Mode   Check  Sign-off  Factor 1     Bound         Late x2, early x0
=====  =====  =====  =====  ========  ===========  ============  =================
1.0    slice  func   setup  +128.7    +128.7 (0)   +112.7 (0)    +106.1 (0)
1.0    slice  func   hold   +10.1     +10.1 (0)    +4.7 (0)      -9.2 (68)
1.0    slice  shift  setup  +4591.8   +4591.8 (0)  +4551.5 (0)   +4527.9 (0)
1.0    slice  shift  hold   +10.1     +10.1 (0)    +4.7 (0)      -9.2 (68)
1.0    top    func   setup  +79.6     +79.6 (0)    -73.5 (69)    -139.0 (374)
1.0    top    func   hold   +10.1     +10.1 (0)    -11.9 (11)    -57.1 (3674)
1.0    top    shift  setup  +4479.6   +4479.6 (0)  +4465.0 (0)   +4380.3 (0)
1.0    top    shift  hold   +10.1     +10.1 (0)    -11.9 (11)    -57.1 (3674)
1.0    flat   func   setup  -         +79.6 (0)    -69.9 (61)    -158.7 (522)
1.0    flat   func   hold   -         +10.1 (0)    -11.9 (16)    -66.8 (4395)
1.0    flat   shift  setup  -         +4479.6 (0)  +4465.0 (0)   +4380.3 (0)
1.0    flat   shift  hold   -         +10.1 (0)    -11.9 (16)    -66.8 (4395)
1.1    slice  func   setup  +113.1    +113.1 (0)   +94.3 (0)     +74.2 (0)
1.1    slice  func   hold   +10.0     +10.0 (0)    -2.7 (1)      -25.2 (338)
1.1    slice  shift  setup  +4630.5   +4630.5 (0)  +4608.2 (0)   +4565.7 (0)
1.1    slice  shift  hold   +10.0     +10.0 (0)    -2.7 (1)      -25.2 (338)
1.1    top    func   setup  +37.8     +37.8 (0)    -217.7 (264)  -271.1 (612)
1.1    top    func   hold   +10.0     +10.0 (0)    -17.0 (15)    -63.2 (3241)
1.1    top    shift  setup  +4578.8   +4578.8 (0)  +4549.5 (0)   +4486.2 (0)
1.1    top    shift  hold   +10.0     +10.0 (0)    -17.0 (15)    -63.2 (3241)
1.1    flat   func   setup  -         +37.8 (0)    -202.8 (221)  -298.9 (853)
1.1    flat   func   hold   -         +10.0 (0)    -17.0 (15)    -65.0 (3893)
1.1    flat   shift  setup  -         +4578.8 (0)  +4549.5 (0)   +4486.2 (0)
1.1    flat   shift  hold   -         +10.0 (0)    -17.0 (15)    -65.0 (3893)
=====  =====  =====  =====  ========  ===========  ============  =================

Under the bound, both tops miss setup in ``func`` on the long top wires into the slices, and both miss hold by up to 17 ps. The slices keep setup, and the 1.1 GHz slice misses hold on one scan path. The summaries list the worst ends of every path class, with sign-off's worst beside them.

Setup of the top in ``func`` under the bound, for the path classes with an end below zero:

=========================  ================  =============  ================  =============
Class                      1.0 GHz factor 1  1.0 GHz bound  1.1 GHz factor 1  1.1 GHz bound
=========================  ================  =============  ================  =============
dispatcher                 +187.7            +33.3 (0)      +69.4             -217.7 (20)
load_data into the slices  +189.7            -73.5 (66)     +113.9            -139.5 (235)
assembler                  +153.9            -43.8 (1)      +60.7             -93.6 (2)
top to slice               +115.0            -31.9 (2)      +88.3             -69.1 (7)
=========================  ================  =============  ================  =============

The worst end at 1.1 GHz is the input ``cmd_first_row[5]`` of slice 4, at -217.7 ps (``dispatcher.cmd_first_row[5]`` to ``g_slice[4].slice/cmd_first_row[5]``, class dispatcher), and flat it is that slice's ``range_mapper.command_first_row[1][5]`` at -202.8 ps. The same wire misses at slices 5, 6 and 7. Its tree of nine nets carries 103.2 fF of coupling in 139.2 fF of wire (74%), and under the bound its repeaters reach 208 to 284 ps of slew:

.. code-block:: text

     2    1.29   29.52   70.26  621.33 ^ dispatcher.cmd_first_row[5]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     4   62.35  208.41  105.62  726.95 ^ rebuffer2222/Y (BUFx5_ASAP7_75t_R)
     1   43.11  262.03  146.15  873.11 v rebuffer5505/Y (INVx2_ASAP7_75t_L)
     2   29.68  284.39  241.53 1114.63 ^ rebuffer2224/Y (INVx2_ASAP7_75t_R)
     2   44.46  210.92  133.44 1248.07 v rebuffer2226/Y (INVx5_ASAP7_75t_R)
                253.25   52.11 1300.19 v g_slice[4].slice/cmd_first_row[5] (ncg_slice)
                               1300.19   data arrival time
                               1082.48   data required time
                               -217.70   slack (VIOLATED)

At 1.0 GHz the worst end is ``load_data[58]`` of slice 7, at -73.5 ps (``steering.load_data[58]`` to ``g_slice[7].slice/load_data[58]``, class load_data into the slices), and flat that slice's ``load_port.arrival_data[58]`` at -69.9 ps. That bit's tree of nine nets carries 143.6 fF of coupling in 169.3 fF of wire (85%).

Every hold end below zero under the bound at 1.1 GHz is a scan input (``SI``). The worst is ``dispatcher.g_entry[3].target_q[5][2]/SI`` from ``spare_40_flop_0/QN`` at -17.0 ps (class dispatcher entry state). Ten more end in the assembler, from -9.5 ps, two in spare flops, one in the feed-through's third stage and one in the page steering. In the slice the one end is ``load_port.arrival_data[198]/SI`` from ``scan_in[0]`` at -2.7 ps (class scan ports). At 1.0 GHz ten of the top's eleven are scan inputs, the worst ``assembler.g_mirror[5].mirror.end_flags[2]/SI`` from ``assembler.g_capture[1].beat_q[56]`` at -11.9 ps (class assembler). The eleventh is the input ``out_credit`` into ``assembler.credit_in_q`` at -9.1 ps. Flat, five data inputs of ``assembler.g_capture[7]`` from slice 7's ``output_fifo.beat_data`` add -3.0 to -0.7 ps.

With the capture clock opposite to its data, hold is missed at 3,674 (1.0 GHz) and 3,241 (1.1 GHz) ends of the top, among them every feed-through input, and at 68 and 338 ends of the slice. Setup in ``shift`` keeps more than 4.3 ns in every case.

Feed-through
------------

The feed-through's paths read the same at the top alone and flat. In ``func``:

=====  ========================  ======  =======  ========  ======  ======  =========
Grade  Segment                   Setup   Setup    Setup     Hold    Hold    Hold
                                 x1      bound    x2, x0    x1      bound   x2, x0
=====  ========================  ======  =======  ========  ======  ======  =========
1.0    ft_in to the first stage  +283.8  +284.3   +177.8    +23.3   +24.8   -26.1
1.0    first to second stage     +642.1  +537.4   +473.0    +18.1   +16.6   -30.8
1.0    second to third stage     +646.6  +557.8   +501.3    +42.3   +29.6   +2.6
1.0    third stage to ft_out     +445.3  +443.9   +443.9    +37.3   +39.1   +39.1
1.1    ft_in to the first stage  +231.3  +218.2   +149.5    +21.0   +20.3   -25.2
1.1    first to second stage     +567.8  +466.6   +425.7    +21.0   +20.9   -18.5
1.1    second to third stage     +560.2  +473.9   +433.4    +29.4   +21.2   -12.6
1.1    third stage to ft_out     +349.0  +343.9   +343.9    +46.7   +39.5   +39.5
=====  ========================  ======  =======  ========  ======  ======  =========

Each segment has 528 ends, and none is below zero under the bound. With the capture clock opposite, hold fails on all 528 inputs and on 439 (1.0 GHz) and 346 (1.1 GHz) of the 1,056 stage-to-stage paths. Hold in ``shift`` reads the same, and setup there has more than 4.5 ns.

Coupled nets
------------

Each net is classed by the cell or port that drives it through repeaters. At the top the page steering's ``load_data`` trees hold the most coupling, 33.8 pF of 42.5 pF of wire at 1.0 GHz and 34.6 pF of 42.9 pF at 1.1 GHz (80%), against 0.8 and 0.7 pF on clock nets (32%), whose largest is ``clock_south_out`` with 20.1 and 16.3 fF. The ten nets with the most coupling at SS:

=====  =====  =============================================================  ============  =========
Grade  Level  Nets                                                           Coupling fF   Share
=====  =====  =============================================================  ============  =========
1.0    top    ten wires from the first feed-through stage (bits 98 to 119)   39.8 to 40.7  87 to 88%
1.1    top    one net of the ``steering.load_data[204]`` tree (``_06810_``)  54.7          81%
1.1    top    nine wires from the first feed-through stage (bits 93 to 354)  40.5 to 41.0  87 to 88%
1.0    slice  ten outputs of ``load_port.held_data`` (bits 32 to 118)        14.7 to 18.0  74 to 82%
1.1    slice  nine outputs of ``load_port.held_data`` (bits 35 to 123)       13.2 to 16.1  68 to 81%
1.1    slice  ``_04188_``, driven by ``_10263_``                             13.0          75%
=====  =====  =============================================================  ============  =========

Failing inputs
--------------

``make crosstalk-bad`` (crosstalk-bad-3) gives the check four inputs that it can't time, and each one stopped it with its own message:

.. code-block:: text

    FAIL crosstalk: build/crosstalk/1000/bad/slice_uncoupled.spef holds no non-zero coupling capacitance (0 coupling entries), so it can't bound crosstalk
    FAIL crosstalk slice func SS late 1 early 1: 1 of 188 drivers without parasitics have loads on the late side: output1003/Y
    FAIL crosstalk slice func SS late 1 early 1: build/crosstalk/1000/bad/missing.v does not exist
    FAIL crosstalk slice func SS late 1 early 1: no timed path found

The inputs are a copy of the slice's SPEF without its coupling entries, a copy without its first net, a missing netlist and empty constraints. The check does not fail on negative slack.

Run times
---------

crosstalk-1100-3 took 13 min 33 s and crosstalk-1000-3 14 min 31 s for 36 sessions each, on a machine shared with other work. Slice sessions took 17 to 28 s, top sessions 25 to 53 s and flat sessions 154 to 246 s. A flat session held up to 2.5 GB in a scratch measurement. The SPEF copies are written again only when their inputs change, in at most 10 s each.

What the bound leaves out
-------------------------

The bound assumes that every neighbour switches opposite to the victim for setup and with it for hold, whenever the victim switches. It leaves out:

* timing windows, so neighbours that never switch together are counted, which makes the bound pessimistic,
* the opposite switching on clock paths, which only the third case counts,
* glitches on quiet nets and their capture,
* neighbours faster than the victim, which can couple with more than twice the capacitance,
* coupling between the top's wires and the slices' own wires below them, which neither extraction holds, since each level was extracted alone and the top saw each slice as its abstract,
* the slices' own wires in the top-alone sessions, whose timing views hold them at factor 1 (the flat sessions scale them too),
* the TT corner, the slew and capacitance limits under the bound, and every path but the worst at each end.

Release 1.4
-----------

``make crosstalk`` (crosstalk-1000-4) and ``make GRADE=1100 crosstalk`` (crosstalk-1100-4) ran in make-signoff-5's clone at 39bc486, on release 1.4's layouts and the folders of their sign-off runs (slice-signoff-12 and rev2-signoff-3, grade-slice-signoff-2 and grade-top-signoff-2). At factor 1 every end matches sign-off's slack within 0.001 ps. Worst slack in ps under the bound, with the ends below zero in brackets:

.. list-table::
   :header-rows: 1

   * - Level, mode, check
     - 1.0 GHz, sign-off
     - 1.0 GHz, bound
     - 1.1 GHz, sign-off
     - 1.1 GHz, bound
   * - slice, func, setup
     - +149.4
     - +132.0 (0)
     - +117.2
     - +97.7 (0)
   * - slice, func, hold
     - +10.1
     - +4.9 (0)
     - +10.1
     - +3.2 (0)
   * - top, func, setup
     - +69.2
     - -80.9 (70)
     - +48.8
     - -149.8 (178)
   * - top, func, hold
     - +9.2
     - -11.3 (19)
     - +10.0
     - -2.7 (6)
   * - flat, func, setup
     - +69.2 (factor 1)
     - -82.8 (67)
     - +48.8 (factor 1)
     - -145.7 (155)
   * - flat, func, hold
     - +9.2 (factor 1)
     - -11.3 (19)
     - +10.0 (factor 1)
     - -8.3 (16)

The top's setup ends below zero are again on the band-to-slice wires: at 1.0 GHz ``load_data`` into the slices (-80.9 ps, 63 ends), the dispatcher (-64.3 ps, 3) and top to slice (-62.0 ps, 4); at 1.1 GHz ``load_data`` into the slices (-149.8 ps, 162 ends), the dispatcher (-74.1 ps, 5) and top to slice (-63.4 ps, 11). The hold ends below zero are at 1.0 GHz in page steering (-11.3 ps, 7), the assembler (-8.4 ps, 8) and the request inputs (-2.5 ps, 4), and at 1.1 GHz in the assembler (-2.7 ps, 6). No feed-through port or stage goes below zero under the bound, and ``shift`` keeps more than 4.4 ns of setup everywhere. The bound leaves out the same effects as above.
