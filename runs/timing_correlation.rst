Timing correlation of the layout flow with sign-off
===================================================

In make-signoff-1 (release 1.0) sign-off read the top's worst hold at the fast corner as +0.75 ps
(``ft_in_data[260]`` into ``feed_west.q[260]``), while the final stage of the layout flow had read +8.19 ps on the
same layout. This record splits the difference between the two readings end by end, for both levels, gives the
change that lets the flow's ECO stages judge timing as sign-off does, and compares the two readings again on the
layouts that the changed flow made.

Method
------

Every reading below comes from OpenSTA (OpenROAD 26Q2, 4 threads) on sign-off's own layout database, which sign-off
makes from the ``6_final.def`` of make-signoff-1. Two sessions were first matched against the recorded readings:

* The sign-off session (one corner, sign-off's library copies, sign-off's SPEF, parasitics read before and after the
  constraints) reproduces sign-off's ``sta.tsv`` to 0.0005 ps on all 14447 hold and 14484 setup ends of the top at
  FF and all 7085 hold ends of the slice.
* The flow session (both corners in one session, stock libraries, the flow's ``6_final.spef``, constraints read
  before the parasitics, as ``flow/ncg/finish.tcl`` and ``flow/ncg_slice/finish.tcl`` do) reproduces the hold ends
  of ``6_final.rpt`` within 0.1 ps and the setup ends within 0.5 ps. The one exception is the setup check of the
  output ``out_valid``, which the layout tool's timer reads at 103.26 ps and OpenSTA at 142.75 ps (required time
  888.37 ps against 928.05 ps). It was not examined further.

The flow session was then moved to the sign-off session one item at a time, and the change in slack at each step is
charged to that item:

#. sign-off's extra checks (recovery and removal, gated clocks),
#. sign-off's copies of the SEQ libraries,
#. extraction: the flow's SPEF replaced by sign-off's (an OpenRCX extraction of the same layout with the platform's
   cut resistances, which a re-extraction here reproduces byte for byte apart from the date),
#. one corner per session instead of two,
#. sign-off's reference register for the port budgets instead of the flow's.

Derates were not stepped, because both sessions take ``set_timing_derate -early 0.95 -late 1.05`` from
``constraints/ocv.sdc`` (and 0.90/1.10 on the SRAM macros of the slice), as sign-off's ``effective.sdc`` confirms.
All differences are sign-off minus flow, in ps, so a negative number is slack that the flow saw and sign-off did not.

Cause
-----

The cut resistances are not the cause. The layout tool's database already holds the platform's values (V1 to V3
17.2 ohm, V4 and V5 11.8, V6 and V7 8.2, V8 and V9 6.3), which ``read_constraints`` brings in through
``setRC.tcl`` before every extraction of the flow. Extracting the slice again with the layout tool gives a SPEF
identical to the one without the explicit values. With the cuts set to 0 the tool warns and guesses its own value
instead, which raises the total resistance by 28 %. The totals over all nets agree with sign-off's:

=========================  ==============  ==============  ==================
Total over common nets     Flow SPEF       Sign-off SPEF   OpenRCX, cuts 0 ohm
=========================  ==============  ==============  ==================
top resistance             16.49 Mohm      16.66 Mohm      12.60 Mohm
top capacitance            130.6 pF        126.5 pF        126.5 pF
top coupling part          64.8 pF         75.5 pF         75.5 pF
slice resistance           4.80 Mohm       4.88 Mohm       2.77 Mohm
slice capacitance          18.5 pF         17.1 pF         17.1 pF
=========================  ==============  ==============  ==================

The main cause at the top is the reference register of the port budgets. ``at_mean_arrival`` picks the register
nearest the mean clock arrival when the constraints are read. The flow reads them before any parasitics, in a session
with both corners, so its pick is made on a clock tree without wires. Sign-off reads its SPEF first and picks at each
corner on the extracted tree.

=====  ======  ==========================================  ==========================================  =============================
Level  Corner  Flow's register                             Sign-off's register                         Flow's on sign-off's tree
=====  ======  ==========================================  ==========================================  =============================
top    FF      ``assembler.g_capture[6].beat_q[0]``        ``assembler.stage_tag[1][6]``               257.00 ps, mean 248.04 ps
top    SS      ``assembler.g_capture[6].beat_q[0]``        ``feed_centre.q[115]``                      434.91 ps, mean 418.69 ps
slice  FF      ``output_fifo.beat_data[0]``                ``load_port.held_data[166]``                115.10 ps, mean 115.39 ps
slice  SS      ``output_fifo.beat_data[0]``                ``output_fifo.g_entry[2].data[18]``         195.13 ps, mean 198.20 ps
=====  ======  ==========================================  ==========================================  =============================

The flow's register at the top stands behind the capture clock gate of ``assembler.g_capture[6]``. Arrivals are midway between early and late. At FF the flow's register sits 9.0 ps above the mean, and its early
arrival (240.55 ps on sign-off's tree) is 8.12 ps later than that of sign-off's register (232.43 ps). Every input
budget of the top therefore launches 8.12 ps later in the flow, which is the whole loss on ``feed_west.q[260]``
(8.19 to 0.75 ps). Output budgets move the other way by the same amount. At SS the shift is 17.02 ps.

Extraction accounts for the rest. It moves the clock tree later in sign-off, by 4.9 ps at the capture flop of
``feed_west.q[260]`` and by 5.9 ps at the flow's reference register, and both moves nearly cancel on the port
inputs (+0.68 ps on the worst end). On register and slice-boundary ends, where the reference register plays no
part, the two extractions differ by -22.8 to +29.9 ps in hold and -36.2 to +38.5 ps in setup. The SPEFs differ
mainly in capacitance (3.2 % less in total in sign-off's, with a coupling part 17 % larger), while their resistance
agrees within 1 %. For scale, OpenRCX with the cuts at 0 ohm would have read 2.3 ps more hold slack than with the
platform's values on the worst top ends, and 7.3 ps more setup slack on the slice-boundary ends on average.

Sign-off's library copies drop the ``when`` condition of the CLK to GCLK fall arcs of the ICG cells. The change is
0.00 ps on every end in functional mode, as are the extra checks and the one-corner session.

Worst ends in make-signoff-1
----------------------------

Columns: the flow's and sign-off's slack, their difference and its parts (reference register, extraction,
libraries, derates, the rest), all in ps.

Top, hold at FF:

==============================  ==========  ====  ========  =====  =====  =====  ====  ======  ====
End                             Class       Flow  Sign-off  Diff.  Ref.   Extr.  Lib.  Derate  Rest
==============================  ==========  ====  ========  =====  =====  =====  ====  ======  ====
``feed_west.q[260]$_DFF_P_/D``  port input  8.19  0.75      -7.44  -8.12  +0.68  0.00  0.00    0.00
``feed_west.q[161]$_DFF_P_/D``  port input  8.19  0.88      -7.31  -8.12  +0.81  0.00  0.00    0.00
``feed_west.q[160]$_DFF_P_/D``  port input  8.28  0.93      -7.35  -8.12  +0.77  0.00  0.00    0.00
``feed_west.q[250]$_DFF_P_/D``  port input  8.38  0.94      -7.44  -8.12  +0.67  0.00  0.00    0.00
``feed_west.q[239]$_DFF_P_/D``  port input  8.28  0.94      -7.34  -8.12  +0.78  0.00  0.00    0.00
``feed_west.q[159]$_DFF_P_/D``  port input  8.29  0.96      -7.34  -8.12  +0.78  0.00  0.00    0.00
``feed_west.q[261]$_DFF_P_/D``  port input  8.56  1.05      -7.51  -8.12  +0.61  0.00  0.00    0.00
``feed_west.q[258]$_DFF_P_/D``  port input  8.96  1.05      -7.91  -8.12  +0.21  0.00  0.00    0.00
``feed_west.q[163]$_DFF_P_/D``  port input  8.39  1.06      -7.33  -8.12  +0.79  0.00  0.00    0.00
``feed_west.q[256]$_DFF_P_/D``  port input  9.07  1.12      -7.95  -8.12  +0.17  0.00  0.00    0.00
``feed_west.q[164]$_DFF_P_/D``  port input  8.48  1.12      -7.35  -8.12  +0.76  0.00  0.00    0.00
``feed_west.q[165]$_DFF_P_/D``  port input  8.46  1.15      -7.31  -8.12  +0.81  0.00  0.00    0.00
``feed_west.q[158]$_DFF_P_/D``  port input  8.57  1.17      -7.40  -8.12  +0.71  0.00  0.00    0.00
``feed_west.q[253]$_DFF_P_/D``  port input  8.62  1.19      -7.43  -8.12  +0.69  0.00  0.00    0.00
``feed_west.q[263]$_DFF_P_/D``  port input  9.34  1.24      -8.10  -8.12  +0.03  0.00  0.00    0.00
``feed_west.q[318]$_DFF_P_/D``  port input  8.14  1.32      -6.82  -8.12  +1.30  0.00  0.00    0.00
``feed_west.q[184]$_DFF_P_/D``  port input  8.65  1.35      -7.31  -8.12  +0.82  0.00  0.00    0.00
``feed_west.q[315]$_DFF_P_/D``  port input  8.18  1.35      -6.82  -8.12  +1.30  0.00  0.00    0.00
``feed_west.q[181]$_DFF_P_/D``  port input  8.78  1.39      -7.39  -8.12  +0.72  0.00  0.00    0.00
``feed_west.q[252]$_DFF_P_/D``  port input  9.08  1.40      -7.67  -8.12  +0.45  0.00  0.00    0.00
==============================  ==========  ====  ========  =====  =====  =====  ====  ======  ====

Top, setup at SS:

===============================================  ==============  ======  ========  ======  ======  ======  ====  ======  ====
End                                              Class           Flow    Sign-off  Diff.   Ref.    Extr.   Lib.  Derate  Rest
===============================================  ==============  ======  ========  ======  ======  ======  ====  ======  ====
``dispatcher.request_active[1]$_SDFF_PP0_/D``    port input      57.87   69.87     +12.00  +17.02  -5.03   0.00  0.00    0.00
``dispatcher.request_active[2]$_SDFF_PP0_/D``    port input      60.01   73.00     +13.00  +17.02  -4.03   0.00  0.00    0.00
``dispatcher.request_active[0]$_SDFF_PP0_/D``    port input      65.33   84.48     +19.15  +17.02  +2.13   0.00  0.00    0.00
``dispatcher.request_active[3]$_SDFF_PP0_/D``    port input      73.76   90.14     +16.38  +17.02  -0.64   0.00  0.00    0.00
``dispatcher.request_active[6]$_SDFF_PP0_/D``    port input      74.83   90.84     +16.02  +17.02  -1.01   0.00  0.00    0.00
``dispatcher.request_active[7]$_SDFF_PP0_/D``    port input      72.50   90.94     +18.44  +17.02  +1.42   0.00  0.00    0.00
``steering.g_skid[0].skid_gate.gate/ENA``        port input      78.14   91.13     +12.98  +17.02  -4.04   0.00  0.00    0.00
``dispatcher.request_active[4]$_SDFF_PP0_/D``    port input      76.38   91.32     +14.94  +17.02  -2.09   0.00  0.00    0.00
``dispatcher.request_active[5]$_SDFF_PP0_/D``    port input      75.99   93.47     +17.48  +17.02  +0.46   0.00  0.00    0.00
``steering.g_skid[1].skid_gate.gate/ENA``        port input      96.21   110.20    +13.99  +17.02  -3.03   0.00  0.00    0.00
``register_port.beats[31]$_DFF_P_/D``            register        109.08  114.77    +5.69   0.00    +5.69   0.00  0.00    0.00
``dispatcher.g_entry[3].active_q[2]$_DFF_P_/D``  port input      107.44  120.57    +13.13  +17.02  -3.89   0.00  0.00    0.00
``dispatcher.g_entry[0].active_q[2]$_DFF_P_/D``  port input      107.17  120.66    +13.49  +17.02  -3.53   0.00  0.00    0.00
``dispatcher.g_entry[1].active_q[2]$_DFF_P_/D``  port input      107.77  120.78    +13.02  +17.02  -4.01   0.00  0.00    0.00
``steering.target_count[2]$_DFF_P_/D``           register        117.95  121.14    +3.20   0.00    +3.20   0.00  0.00    0.00
``steering.target_count[1]$_DFF_P_/D``           register        118.37  122.84    +4.48   0.00    +4.48   0.00  0.00    0.00
``g_slice[6].slice/scan_in[4]``                  slice boundary  110.48  123.51    +13.03  +17.02  -3.99   0.00  0.00    0.00
``g_slice[5].slice/scan_in[1]``                  slice boundary  123.96  123.58    -0.39   +17.02  -17.41  0.00  0.00    0.00
``steering.outstanding[7][1]$_DFF_P_/D``         register        120.65  123.75    +3.09   0.00    +3.10   0.00  0.00    0.00
``dispatcher.g_entry[2].active_q[2]$_DFF_P_/D``  port input      110.21  123.82    +13.61  +17.02  -3.42   0.00  0.00    0.00
===============================================  ==============  ======  ========  ======  ======  ======  ====  ======  ====

Slice, hold at FF:

===================================================  ========  =====  ========  =====  ====  =====  ====  ======  ====
End                                                  Class     Flow   Sign-off  Diff.  Ref.  Extr.  Lib.  Derate  Rest
===================================================  ========  =====  ========  =====  ====  =====  ====  ======  ====
``level_decoder.byte_low[0]$_DFF_P_/SI``             register  10.12  9.41      -0.71  0.00  -0.71  0.00  0.00    0.00
``level_decoder.record_start[16]$_DFFE_PP_/SI``      register  9.84   9.49      -0.35  0.00  -0.35  0.00  0.00    0.00
``range_mapper.slot_start_byte[0][4]$_DFFE_PP_/SI``  register  10.23  9.56      -0.67  0.00  -0.68  0.00  0.00    0.00
``range_mapper.slot_offset[0][15]$_DFFE_PP_/SI``     register  10.94  9.61      -1.32  0.00  -1.32  0.00  0.00    0.00
``copier.align_data[2]$_DFF_P_/SI``                  register  10.40  9.66      -0.73  0.00  -0.74  0.00  0.00    0.00
``output_fifo.g_entry[6].data[124]$_DFF_P_/SI``      register  10.27  9.67      -0.60  0.00  -0.60  0.00  0.00    0.00
``level_decoder.record_mask[3]$_DFFE_PP_/SI``        register  10.14  9.97      -0.18  0.00  -0.18  0.00  0.00    0.00
``output_fifo.g_entry[6].data[71]$_DFF_P_/SI``       register  10.28  10.14     -0.14  0.00  -0.14  0.00  0.00    0.00
``level_decoder.g_raw[1].word[5]$_DFF_P_/SI``        register  10.48  10.15     -0.34  0.00  -0.34  0.00  0.00    0.00
``output_fifo.g_entry[3].data[13]$_DFF_P_/SI``       register  10.75  10.17     -0.59  0.00  -0.59  0.00  0.00    0.00
``output_fifo.g_entry[3].data[16]$_DFF_P_/SI``       register  10.64  10.19     -0.45  0.00  -0.44  0.00  0.00    0.00
``level_decoder.g_raw[2].word[3]$_DFFE_PP_/SI``      register  11.29  10.26     -1.03  0.00  -1.02  0.00  0.00    0.00
``level_decoder.g_raw[1].word[4]$_DFF_P_/SI``        register  10.96  10.31     -0.65  0.00  -0.65  0.00  0.00    0.00
``output_fifo.g_entry[5].data[43]$_DFF_P_/SI``       register  10.23  10.36     +0.13  0.00  +0.12  0.00  0.00    0.00
``output_fifo.g_entry[7].data[68]$_DFF_P_/SI``       register  10.66  10.46     -0.20  0.00  -0.21  0.00  0.00    0.00
``output_fifo.g_entry[6].data[0]$_DFF_P_/SI``        register  11.03  10.53     -0.51  0.00  -0.51  0.00  0.00    0.00
``output_fifo.g_entry[5].data[99]$_DFF_P_/SI``       register  10.66  10.57     -0.09  0.00  -0.09  0.00  0.00    0.00
``copier.align_request_end$_DFF_P_/SI``              register  11.06  10.66     -0.40  0.00  -0.39  0.00  0.00    0.00
``output_fifo.g_entry[6].data[19]$_DFF_P_/SI``       register  11.26  10.70     -0.55  0.00  -0.56  0.00  0.00    0.00
``output_fifo.g_entry[3].data[36]$_DFF_P_/SI``       register  11.31  10.72     -0.59  0.00  -0.59  0.00  0.00    0.00
===================================================  ========  =====  ========  =====  ====  =====  ====  ======  ====

Slice, setup at SS:

=====================================================  ==========  ======  ========  ======  =====  ======  ====  ======  ====
End                                                    Class       Flow    Sign-off  Diff.   Ref.   Extr.   Lib.  Derate  Rest
=====================================================  ==========  ======  ========  ======  =====  ======  ====  ======  ====
``range_mapper.range_end[9]$_DFFE_PP_/D``              register    86.36   91.95     +5.60   0.00   +5.60   0.00  0.00    0.00
``range_mapper.range_end[10]$_DFFE_PP_/D``             register    92.40   98.17     +5.77   0.00   +5.77   0.00  0.00    0.00
``range_mapper.past_page$_DFFE_PP_/D``                 register    92.14   99.18     +7.05   0.00   +7.05   0.00  0.00    0.00
``range_mapper.below_page$_DFFE_PP_/D``                register    93.11   100.64    +7.53   0.00   +7.52   0.00  0.00    0.00
``range_mapper.range_end[11]$_DFFE_PP_/D``             register    101.90  108.54    +6.64   0.00   +6.64   0.00  0.00    0.00
``level_decoder.walk_remaining[11]$_DFFE_PP_/D``       register    126.19  131.39    +5.20   0.00   +5.20   0.00  0.00    0.00
``level_decoder.running_offset[58]$_DFF_P_/D``         register    126.83  132.69    +5.86   0.00   +5.86   0.00  0.00    0.00
``range_mapper.command_first_row[1][10]$_DFFE_PP_/D``  port input  134.87  134.88    0.00    -2.61  +2.61   0.00  0.00    0.00
``range_mapper.command_first_row[1][3]$_DFFE_PP_/D``   port input  135.74  135.60    -0.14   -2.61  +2.46   0.00  0.00    0.00
``range_mapper.command_first_row[1][8]$_DFFE_PP_/D``   port input  137.31  137.19    -0.12   -2.61  +2.49   0.00  0.00    0.00
``range_mapper.command_first_row[1][12]$_DFFE_PP_/D``  port input  137.45  137.35    -0.10   -2.61  +2.50   0.00  0.00    0.00
``range_mapper.range_end[12]$_DFFE_PP_/D``             register    134.94  141.27    +6.33   0.00   +6.33   0.00  0.00    0.00
``level_decoder.running_offset[59]$_DFF_P_/D``         register    136.02  141.67    +5.65   0.00   +5.65   0.00  0.00    0.00
``level_decoder.decoded_start_count[6]$_DFF_P_/D``     register    136.99  147.90    +10.90  0.00   +10.90  0.00  0.00    0.00
``range_mapper.command_first_row[1][0]$_DFFE_PP_/D``   port input  148.25  148.41    +0.17   -2.61  +2.78   0.00  0.00    0.00
``range_mapper.range_end[8]$_DFFE_PP_/D``              register    144.00  150.92    +6.92   0.00   +6.92   0.00  0.00    0.00
``level_decoder.decoded_start_count[2]$_DFF_P_/D``     register    145.63  154.76    +9.13   0.00   +9.13   0.00  0.00    0.00
``level_decoder.record_values[3]$_DFF_P_/D``           register    148.25  154.87    +6.61   0.00   +6.61   0.00  0.00    0.00
``load_port.held_gate.gate/ENA``                       port input  157.00  159.83    +2.83   -2.61  +5.43   0.00  0.00    0.00
``copier.space_free$_SDFF_PP1_/D``                     register    148.83  160.86    +12.02  0.00   +12.02  0.00  0.00    0.00
=====================================================  ==========  ======  ========  ======  =====  ======  ====  ======  ====

Over all ends of the top, the reference register moves port inputs by -8.10 ps on average in hold and +16.35 ps in
setup, and port outputs by +8.11 and -16.53 ps. In the slice the same register flip is worth +0.79 and -2.58 ps on
port inputs.

Shift mode
----------

Sign-off's shift mode picks the same reference registers as its functional mode, and the top's worst hold is the
same end at +0.75 ps. The flow has no shift-mode session of its own. A session that picks the reference the flow's
way in shift mode, with every clock gate open, picks ``feed_east.q[264]`` (7.7 ps below the mean at FF) and reads
-5.10 ps on ``feed_west.q[260]``. The pick made before the parasitics can thus err by several ps in either
direction. The slice in shift mode agrees with sign-off within 1.3 ps.

Change to the flow
------------------

The measurement above suggested reading the parasitics before the constraints in the ECO and final stages and keeping
the router's own extraction. The flow took the first part, and the layouts that it then made showed that the
second was not enough:

* The ECO stages (``flow/ncg/eco.tcl``, ``flow/ncg_slice/eco.tcl``) read the extracted wires, then the constraints,
  then the wires again, so that the reference register is picked on the extracted tree and the port loads reach the
  net models. The final stages and the top's route stage read the constraints again once wires exist (extracted, or
  from global routing), for the same reason. With both corners in one session the flow still picks one register for
  both corners, while sign-off picks one per corner. On make-signoff-1's layout that residual was 0.69 ps at FF and
  0.80 ps at SS on the top's port ends, and 0.47 and 0.68 ps in the slice. At the top, 406 registers lie within
  1 ps of the FF mean, so the pick can flip among them within that range.
* On top-route-16, built with that order and the router's own extraction, sign-off (top-timing-2) read +4.6 ps of
  hold on ``register_port.status[5]/SI``, where the flow had read +10.4 ps. The 25 worst hold ends at FF, all
  register ends, read 0.8 to 5.8 ps lower in sign-off than with the router's extraction (mean 2.9 ps), so the
  extraction, and not the reference register, set them apart. Since the layout tool's own extraction differs from
  OpenRCX on these ends, each level now has a stage (``flow/lib/extract.tcl``, OpenROAD) that extracts the routed
  DEF as sign-off does, with the kit's rules, one process corner and the cut resistances of the platform's wire
  values, and the ECO stage reads that extraction. The slice's timing views are written from the same extraction of
  the final DEF.
* The ECO stages keep a hold margin of 10 ps, which covers the pick between corners and the ECO's own wires, which
  are not extracted again, with 5 ps left for sign-off. The top's ECO also repairs setup to 80 ps on the extracted
  wires, and the route stage on the global routes, because the hold cells on the port inputs took the setup slack
  of the request inputs down to 7 ps in top-route-17.

The remaining difference, on the layouts of top-route-18 and slice-route-11 against their sign-off timing runs
(top-timing-4 and slice-timing-2), for the 20 worst ends of each kind by sign-off. "ECO" is a session as the ECO
stage makes it (both corners, the pick after the wires, OpenRCX extraction), "router" the final stage's own
extraction with the same pick:

=====  ============  ====================  ==================  =====================  ==========================
Level  Check         Sign-off's worst end  ECO session, diff.  Router's extraction,   Sign-off run
                                                               diff.
=====  ============  ====================  ==================  =====================  ==========================
top    hold at FF    +10.06 ps             0.00 / 0.00         -5.19 / +0.47          top-timing-4
top    setup at SS   +79.56 ps             -0.86 / -0.85       -30.38 / +3.13         top-timing-4
slice  hold at FF    +10.11 ps             0.00 / 0.00         -1.42 / +0.05          slice-timing-2
slice  setup at SS   +128.72 ps            -0.59 / 0.00        +4.17 / +7.41          slice-timing-2
=====  ============  ====================  ==================  =====================  ==========================

Differences are sign-off minus the session, least and most over the 20 ends, in ps.

The ECO's reading therefore equals sign-off's on these ends but for the pick of the reference register at SS
(under 0.9 ps), and its 10 ps hold margin gave +10.1 ps at sign-off at both levels. The router's extraction, which
the final stages still report (``6_final.rpt``), reads hold up to 5.2 ps above sign-off and setup up to 30.4 ps
above it (on a slice's scan input, and 8.6 ps on a clock-gate enable), so that report is not a sign-off figure. Sign-off's setup, +79.6 ps at the
top and +128.7 ps in the slice, stays above make-signoff-1's +69.9 and +92.0 ps.

Comparison script
-----------------

``flow/lib/timing_compare.tcl`` times one database with the flow's SPEF (both corners, the pick as the flow's stages
make it, or after the parasitics with ``FLOW_PICK=after``) and with sign-off's SPEF (one corner, the pick after the
parasitics), each in a session of its own, and writes a table with the slack of each end, the difference and the
reference register of the end's clock in each. The ends are named in ``ENDS``, taken from an end table of a flow
report (``REPORT`` and ``SECTION``), or the ``COUNT`` worst by sign-off (20 by default). It reproduces the tables
above: +8.19 and +0.75 ps on ``feed_west.q[260]``. It stops with a non-zero exit when a SPEF or the database can't
be read, when the report lacks the named section, when a session fails, finds no reference register or times no end,
or when a named end has no check::

    Error: timing_compare: the signoff parasitics .../spef/missing.spef can't be read
    Error: timing_compare: .../ncg/6_final_func.rpt has no section 'min_delay/hold group scan'

Commands
--------

The decomposition ran in sessions of OpenROAD set by the environment (level, corners, libraries, SPEF, the order of
SPEF and constraints, mode and a forced reference register), with OpenRCX re-extractions of sign-off's database at
0 ohm and at the platform's cut resistances, and small scripts for the per-end tables and the SPEF totals. None of
these is kept in the project. The tables of the changed flow were made with the project's script::

    env BLOCK=ncg VIEWS=build/ncg/slice_views DB=build/signoff/RUN/layout/final.odb \
        FLOW_SPEF=build/ncg/6_final.spef SIGNOFF_SPEF=build/signoff/RUN/parasitics/FF.spef \
        CORNER=FF MODE=func FLOW_PICK=after COUNT=20 TABLE=OUT openroad -no_init -exit flow/lib/timing_compare.tcl

Not checked
-----------

* The layout tool's timer was compared with OpenSTA only on the ends listed in ``6_final.rpt`` of make-signoff-1.
  The 39.5 ps on the setup check of ``out_valid`` there is not explained.
* The extraction difference was not split by timing into ground and coupling capacitance. Only the totals over nets
  were compared, and the coupling was always folded to ground, as both sessions read it.
* Shift mode was compared for the flow's way of picking only, and not stepped item by item. The changed flow was
  compared in func mode. Sign-off's shift-mode hold equalled its func-mode hold on the changed layouts.
* The TT corner and the ``reg_clk`` domain beyond its reference register were not examined.
