Rebuild with split leaves, input hold offsets and the hold ECO stage
=====================================================================

This build tried the fixes for the two misses of release 1.0 (clock slew at
TT on one dealer register, flat func hold at SS on one scan input) on a new
machine, with an empty build folder, in the repository's own checkout on
2026-12-23. That day it ended with the hold ECO stage stopped by the
router. On 2026-12-24 the hold ECO stage, changed to route the whole
layout from its guides and to delay the lane trunk, was made from the
databases that this build had left, and the top reached SIGNOFF PASS
(last section).

============================ ========== ==========================================
invocation                   commit     what it made
============================ ========== ==========================================
``make lane-cts``            3837edd    the lane from synthesis to its clock tree
``make lane-final``          f290b71    the lane's route, final stage, views, GDS
``make lane-signoff``        eaaf39b    SIGNOFF PASS kps_lane, 29 checks
``make top-route``           eaaf39b    the top from synthesis to detailed route;
                                        its detailed route read ``droute.tcl``
                                        of ``9d59b03`` (14 threads)
``make signoff``             d8c7f2e    the top's timing ECO, threshold swaps,
                                        final stage, views, GDS; the top's
                                        sign-off run, stopped (below)
``make ...eco_hold.odb``     d315d43    the hold ECO stage, stopped by the router
``make top-final``           554e56a    the hold ECO stage (whole route), final
                                        stage, views, GDS; no earlier stage was
                                        made again, since its inputs' content
                                        was unchanged
``signoff run`` (top)        554e56a    SIGNOFF FAIL on the stale pending row
                                        alone
``make -k signoff-checks``   554e56a    xcheck, check-targets, scan-shift,
                                        flat-checks: all pass
``make signoff``             81661d3    no stage made again; SIGNOFF PASS
                                        kps_lane (29 checks) and kps_top (30),
                                        then the project's checks, all pass
============================ ========== ==========================================

The lane's scripts are the same at every commit of the table, and its sign-off figures equal the
recorded ones (setup +7.0 ps, hold +3.9 ps). A first ``make top-route``
beside ``make lane-signoff`` stopped at once, because the two ``make``
runs rewrote the same content stamp (``global_place.inputs``); it was made
again alone. A first ``make signoff`` at ``f290b71`` was stopped in the
timing ECO after its first report (see the closure record, second build),
and its output left to be overwritten.

Stage times
-----------

============================== ======== ========== =================
stage                          threads  time       memory
============================== ======== ========== =================
lane route                     4        61 min     12.9 GB
top clock tree                 6        460 s      1.9 GB
top global route and repair    8        531 s      2.8 GB
top detailed route             14       48 min     18.4 GB
top timing ECO                 11       58 min     19.4 GB
top threshold swaps            8        57 s       1.6 GB
top final stage                8        70 s       1.7 GB
top hold ECO (stopped)         6        45 min     17.5 GB
top hold ECO, whole route      14       50 min     21.4 GB
top final stage, after it      8        68 s       1.7 GB
top sign-off run               -j 8     35 min
============================== ======== ========== =================

The lane's route ran beside the CI test command for its first minutes.
The top's detailed route ended with no marker after five iterations, and
the ECO's full route from the guides with none after five.

Top after the ECO and the threshold swaps
-----------------------------------------

The ECO's and swaps' own reports (``build/kps_top/eco.rpt``,
``eco_vt.rpt``), on the extracted parasitics:

.. code-block:: text

   before slow setup: worst slack -33.6 ps; slow hold -11.9 ps; fast hold -6.8 ps
   before slew: 251 pins over their limit
   before insertion at SS: latest top register 608.4 ps, 37 over 595 ps
   clock buffers moved, insertion at SS: latest top register 584.0 ps, 0 over 595 ps
   cells added 444, resized 72, flavour swapped 7
   (routed again and extracted) round 1: 23 paths within 5.0 ps, 56 cells swapped
   after slow setup: worst slack 5.2 ps; slow hold 2.8 ps; fast hold 5.6 ps

The top's sign-off run on that layout was stopped in its DRC, once every
other check had reported, because the open clock item below needed a new
stage. Its lines:

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  electrical   13 of 13 items passed
   PASS  routing, lvs, ir, power, macros, grid, placement, equiv, bench, gatesim, mutants
   OPEN  clocks       8 of 10 items passed
     fail slew/func/TT: 70.286 ps (at most 60), g_lane[5].u_spine/write_select[2]_reg/CLK;
          18 of 12352 pins over
   (drc, levels, goals and record not reached)

Flat sessions on the same layout (``make flat-timing-session-SS_func``,
``-FF_func`` and ``flat-clock-session-SS``, with their own output folder):

.. code-block:: text

   SS func: setup +5.2 ps; hold -22.8 ps, scan_in[162] to u_ingress/port_data[5]_reg/SI;
            -9.9 ps, scan_in[164] to u_ingress/port_data[44]_reg
   FF func: hold -6.9 ps, in_tvalid to u_ingress/port_tvalid_reg/D
   SS clock: insertion 594.3 ps at g_lane[5].u_spine/write_select[2]_reg/CLK (limit 595);
            skew 100.7 ps (limit 100), FAIL

The flat session's reference register is now
``g_lane[2].u_lane/u_length_table.g_row[2].u_row.q[49]_reg``, which
launches the inputs at 450.3 ps at SS, against 475.9 ps from the top's own
reference, ``g_lane[4].u_spine/g_entry[2].data[85]_reg``: 25.6 ps earlier
(14.2 ps at FF), where release 1.0 had about 7.

Hold ECO stage
--------------

``flow/kps_top/eco_hold.tcl`` at ``d315d43`` split two clock leaves, added
ten delay cells on scan inputs and placed them, and then routed only the
changed nets:

.. code-block:: text

   clock leaf clkbuf_6_51__f_clk_regs split: 20 registers, worst slew 73.0 ps at SS
   clock leaf clock_leaf_clone_27 split: 7 registers, worst slew 58.2 ps at SS
   repaired, inputs held early, slow hold: worst slack 4.3 ps; fast hold -8.7 ps (in_tvalid)
   cells added 12, resized 0; cells moved 0; nets unrouted 13
   [INFO DRT-0199]   Number of violations = 557.   (iteration 0, 18 min)
   [INFO DRT-0199]   Number of violations = 479.   (iteration 1, 20 min)
   [ERROR DRT-1231] Pin g_lane\[4\].u_spine/g_entry\[0\].data\[215\]_reg/D does not have access point

The stage now routes the whole layout again from its guides, as the timing
ECO does (``241fd02``). That version has not been run.

Hold ECO stage, routed, and sign-off (2026-12-24)
-------------------------------------------------

Before the run, two sessions read the trial's layout. A what-if session on
the threshold swaps' database and the ECO's SPEF (the top's view, with the
lane views) put the top flops' midway mean at 516.5 ps (SS) and 315.3 ps
(FF), and the lane pins' mean at 254.9 and 157.3 ps. A flat session on
the trial's final netlists and SPEF put the lane flops' midway mean at
480.1 ps (SS) and 295.0 ps (FF), 225.3 and 137.8 ps after the lane pins:

- The tree stage (``cts.tcl``) balances the lane pins with a lane latency
  of 254.6 ps (SS) and 151.1 ps (FF), taken from the lane's sign-off run.
  That run drives the lane's clock port through the sign-off's BUFx2 port
  driver, which the lane never sees behind the top's column buffers: the
  figure is 29 ps (SS) and 13 ps (FF) too high.
- So the lane flops came out 36.4 ps (SS) and 20.3 ps (FF) before the top
  flops. The flat reference register, nearest the mean of 36216 lane and
  12352 top registers, launched the inputs 27.1 and 15.1 ps before the top's
  own reference. That is the gap behind the flat hold misses.

``eco_hold.tcl`` at ``554e56a`` therefore also puts BUFx4 delays in front of
``lane_clock_root``. It adds as many as keep the lane flops' estimated mean
(lane pins plus 225.3 and 137.8 ps) before the top flops' mean at both
corners, with the step taken from the ingress port tree's chain of the same
cell. Its report (``build/kps_top/eco_hold.rpt``), on the ECO's SPEF and
placement estimates for the changed nets:

.. code-block:: text

   inputs held early from g_lane[4].u_spine/g_entry[2].data[85]_reg/CLK: 176 scan inputs by 30.0 ps, 301 others by 16.0 ps
   before the lane delay, slow: top flops' mean 516.5 ps, lane pins' 254.9 ps, lane flops' estimate 480.2 ps, 36.3 ps before the top flops
   before the lane delay, fast: top flops' mean 315.3 ps, lane pins' 157.3 ps, lane flops' estimate 295.1 ps, 20.2 ps before the top flops
   lane delay: 1 buffers of 25.6 ps (SS) and 14.6 ps (FF) in front of lane_clock_root
   clock leaf clkbuf_6_51__f_clk_regs split: 20 registers, worst slew 73.0 ps at SS; clock_leaf_split_0 takes the farther 10
   clock leaf clock_leaf_clone_27 split: 7 registers, worst slew 58.2 ps at SS; clock_leaf_split_1 takes the farther 4
   lane delay added, slow: ... lane flops' estimate 511.4 ps, 3.4 ps before the top flops
   lane delay added, fast: ... lane flops' estimate 311.8 ps, 2.1 ps before the top flops
   clock leaf clkbuf_6_51__f_clk_regs: worst slew 73.0 ps at SS before, 40.8 ps estimated after
   clock leaf clock_leaf_clone_27: worst slew 58.2 ps at SS before, 31.1 ps estimated after
   repaired, inputs held early, slow hold: worst slack 5.9 ps; fast hold -8.0 ps (in_tvalid, against the 16 ps offset)
   cells added 12, resized 0; cells moved 0: 9 HB4xp67, 2 leaf buffers, 1 lane delay
   nets routed again from their guides: 48894
   [INFO DRT-0199]   Number of violations = 16852, 2169, 1355, 31, 4, 4, 0 (iterations 0 to 6, 47 min)

The final stage read setup +4.0 ps and hold +6.0 ps in the top's view.

The first top sign-off run on that layout (``signoff run``, -j 8) passed every
check but clocks. Clocks failed on one item only: the pending row
``kps_top:clocks`` had nothing left under it. Its figures:

.. code-block:: text

   slack: setup/func/SS +3.992 ps; hold/func SS +12.5, TT +9.6, FF +6.0 ps; shift alike
   clocks: slew/func/TT 50.888 ps (at most 60), g_lane[5].u_spine/stage_free_reg/CLK; 0 of 12352 pins over
           port_skew SS 20.9, TT 21.5, FF 28.5 ps (at most 50); clock_skew 64.5 ps over the top's registers
   electrical: 0 pins over at every corner; worst slew 317.1 ps at SS (limit 320)
   drc: 258 rules, pass; lvs, routing: 0 shorts, 0 opens; ir: VDD 1.09%, VSS 1.05% (at most 2.2%)
   power: 326.8 mW at TT in the workload run; goals: 4.0128 GB/s per lane, die 1.0458e+05 um2
   SIGNOFF FAIL kps_top (not signed off): 29 passed; failed: clocks

The flat checks on the same layout (``make -k signoff-checks``,
``build/flat_checks``):

.. code-block:: text

   SS func: setup +4.0 ps, hold +11.9 ps; SS shift: hold +16.6 ps
   FF func: hold +3.9 ps (a lane's queue to its SRAM, as in the lane's own run); FF shift: hold +7.2 ps
   across the levels: top to lane setup +247.0, hold +185.0 (SS) and +78.1 ps (FF);
                      lane to top setup +481.7, hold +119.9 (SS) and +44.5 ps (FF)
   clock SS: insertion 589.3 ps at g_lane[5].u_spine/write_select[2]_reg/CLK, skew 68.4 ps
   clock TT: insertion 449.8 ps, skew 68.7 ps; clock FF: insertion 372.7 ps, skew 71.6 ps
   hold buffers: 3338.7 of 37853.3 um2, 8.82% (limit 10%); SLVT 0% at both levels
   flat-checks: PASS

A flat session of its own (``scripts/flat/flat_lane_latency.tcl``, new, run
by hand with the flat checks' settings; ``make flat-lane-latency-SS`` and
``-FF`` run it) now reads the lane flops 4.4 ps (SS) and 2.7 ps (FF)
before the top flops, and 229.0 and 139.5 ps after the first cells on each
lane's clock net. The input ports' worst flat hold is +27.7 ps at SS
(``scan_in[171]``) and +6.6 ps at FF (``in_tvalid`` into
``u_ingress/port_tvalid_reg/D``), from a what-if flat session that timed
only the paths from the inputs.

With the row removed, ``make signoff`` at ``81661d3`` made no stage again,
since every stage's inputs were unchanged, and read:

.. code-block:: text

   SIGNOFF PASS kps_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kps_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   XCHECK PASS; check-targets and check-targets-top: every line PASS
   SCAN SHIFT PASS: lane, 24 chains, longest 252 flops; top, 176 chains, longest 386 flops
   flat-checks: PASS (the same figures as above)

