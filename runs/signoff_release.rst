Release build and sign-off runs
===============================

Both levels were built and signed off in a clean clone of the repository,
with an empty build folder and ``../shared`` beside it, on 2026-12-23. The
build ran in three ``make`` invocations in that clone:

============================ ========== =========================================
invocation                   commit     what it made
============================ ========== =========================================
``make lane-final``          370af48    the lane from synthesis to GDS and views
``make top-route``           370af48    the top from synthesis to detailed route
``make signoff``             0701850    the rest, below
============================ ========== =========================================

The scripts of the stages that the first two made are the same at
``0701850``, so ``make signoff`` found them up to date by their content
stamps, except the route's SPEF, whose script had changed and which came out
the same but for its date line. It then made the lane's sign-off run beside
the top's timing ECO, threshold swaps, final stage, views and GDS, then the
top's sign-off run, where it stopped (Top, below); the project's own checks
were made after it by ``make -k signoff-checks``. While it ran, the pending
list was brought to ``648307b`` (a ``git pull`` that changed only
``signoff/pending``), before the top's sign-off run read it. ``make handoff``
ran in the same clone once the final stages were made. A first start of the
ECO stage alone, at ``b0176cb``, was stopped after five minutes and its
output removed before ``make signoff`` began.

The top's databases up to the detailed route are byte for byte those of the
previous release build at ``30f8054``, and the ECO's database that of a trial
run of the same script on a copy of that route; every stage ran at the
thread count that its script pins.

Stage times
-----------

============================== ======== ========== =================
stage                          threads  time       memory
============================== ======== ========== =================
lane synthesis to placement    1 to 8   2 min      1.0 GB
lane clock tree                4        158 s      1.0 GB
lane route                     4        48 min     12.9 GB
top synthesis                  1        36 s       0.2 GB
top floorplan, placement       8        5 min      1.2 GB
top clock tree                 6        470 s      1.9 GB
top global route and repair    8        13 min     2.8 GB
top detailed route             10       62 min     17.1 GB
top timing ECO                 10       57 min     19.6 GB
top threshold swaps            8        49 s       1.6 GB
top final stage                8        70 s       1.7 GB
============================== ======== ========== =================

The lane's sign-off run took 12 minutes at ``-j 4`` beside the ECO, the
top's about 33 minutes at ``-j 8``, most of it in the DRC.

Lane
----

.. code-block:: text

   SIGNOFF PASS kps_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top
---

.. code-block:: text

   SIGNOFF FAIL kps_top (not signed off): 28 passed; failed: record; open: clocks
     fail record: cell_area_um2 8718.5, recorded as 8531; hold_slack_ns 0.004616, recorded as
          -0.023663; setup_slack_ns 0.005073, recorded as -0.02842 (the figures of the layout before the ECO)
   OPEN  clocks: slew/func/TT and slew/shift/TT 62.293 ps (at most 60), u_dealer/deal_data[48]_reg/CLK;
          1 of 12352 pins over

   again with --record:
   SIGNOFF OPEN kps_top (not signed off): 28 passed; open: clocks; not applicable: frozen, antenna, rebuilt, faults, record
   figures: setup_slack_ns=0.005073 hold_slack_ns=0.004616 cell_area_um2=8718.5 power_mw=326.66 wire_length_um=5.1024e+05

The first run is the one that ``make signoff`` made. Its record check
compares the run's figures with ``runs/signoff.csv``, which still held the
routed top's before the ECO, so ``make signoff`` stopped there, before its
own checks. The run was made again with ``--record``, which wrote the new
figures to ``runs/signoff.csv``, and ``make -k signoff-checks`` followed in
the same clone. Every other check passed in both runs: slack and slew at SS,
TT and FF in both modes (setup +5.1 ps at SS, hold +6.4 ps at SS, +6.0 ps at
TT, +4.6 ps at FF), DRC (2,098 s), LVS, routing, IR drop, power, the port
registers' clocks and the levels check on the lane's PASS. The one open
item is the clock slew at TT on one register (``signoff/pending``,
``runs/kps_top_closure.rst``).

Own checks
----------

.. code-block:: text

   XCHECK PASS
   check-targets, check-targets-top: 32 of 32 floorplan and scan targets PASS
   SCAN SHIFT PASS: lane, 24 chains, longest 252 flops
   SCAN SHIFT PASS: top, 176 chains, longest 386 flops
   flat timing SS func: setup +5.1 ps, hold -0.6 ps (scan_in[162] to u_ingress/port_data[5]_reg/SI), FAIL
   flat timing SS shift: hold +10.9 ps; FF func: hold +2.8 ps; FF shift: hold +7.4 ps; PASS
   lane to top hold: worst slack 29.6 ps (FF); top to lane hold: 75.2 ps (FF)
   insertion: 589.1 ps at u_dealer/deal_mask[33]_reg/CLK, limit 595 ps (SS); TT 449.6 ps, FF 376.0 ps
   skew: 83.6 ps (SS), 77.5 ps (TT), 77.6 ps (FF), limit 100 ps
   flat: hold buffers 3363.0 of 37869.7 um2, 8.88%, limit 10%
   SLVT: 0% at both levels
   flat-checks: FAIL (flat-timing only)

Worst paths of each level, mode and corner, and the congestion tables of
both global routes, are in ``runs/release_paths.txt`` (``make
release-excerpts`` on this build).
