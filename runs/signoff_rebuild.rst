Trial build with split leaves and input hold offsets
====================================================

This build tried the fixes for the two misses of release 1.0 (clock slew at
TT on one dealer register, flat func hold at SS on one scan input) on a new
machine, with an empty build folder, in the repository's own checkout on
2026-12-23. It did not reach a full sign-off run: it ended with the hold
ECO stage stopped by the router, and the design of release 1.0 stays the
one whose figures the README gives.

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
