Top sign-off
============

The top's first whole sign-off run (``make top-signoff``, 30 minutes on ten
cores) on the routed top of ``runs/kps_top_route.rst``. It ended SIGNOFF
FAIL. The failures marked "nothing fails under the pending row" are checks
that passed while the pending list still named them; those rows are now
removed. The constant outputs (the reserved bits ``out_data[31:29]``) and
the lanes' scan inputs in ``func`` were listed in ``signoff/kps_top.toml``
after this run, and a run of those two checks alone then passed them. These
lines are from the run's output.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   FAIL  antenna      0 of 1 items passed, 18 s
   PASS  size         2 of 2 items passed, 25 s
   FAIL  placement    4 of 5 items passed, 27 s
   PASS  design       14 of 14 items passed, 48 s
   FAIL  grid         7 of 8 items passed, 50 s
   OPEN  structure    5 of 6 items passed, 54 s
   PASS  coverage     3 of 3 items passed, 65 s
   FAIL  macros       7 of 8 items passed, 91 s
   OPEN  crossings    1 of 2 items passed, 93 s
   FAIL  equiv        6 of 7 items passed, 110 s
   PASS  bench        15 of 15 items passed, 113 s
   FAIL  parasitics   3 of 4 items passed, 143 s
   OPEN  electrical   7 of 13 items passed, 144 s
   FAIL  corners      11 of 12 items passed, 145 s
   OPEN  slack        25 of 30 items passed, 147 s
   FAIL  gatesim      24 of 25 items passed, 369 s
   FAIL  power        3 of 4 items passed, 373 s
   FAIL  exceptions   3 of 4 items passed, 468 s
   FAIL  constrained  19 of 20 items passed, 470 s
   OPEN  clocks       8 of 10 items passed, 470 s
   FAIL  sdc          20 of 21 items passed, 473 s
   FAIL  rtl          7 of 8 items passed, 528 s
   FAIL  ir           2 of 3 items passed, 533 s
   OPEN  lvs          6 of 7 items passed, 610 s
   OPEN  routing      4 of 7 items passed, 618 s
   PASS  mutants      2 of 2 items passed, 834 s
   OPEN  drc          3 of 5 items passed, 1793 s
   FAIL  levels       1 of 2 items passed, 0 s
   FAIL  goals        1 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   OPEN  record       0 of 1 items passed, 0 s

Second run
----------

A second whole run, with ``--record`` and the pending list cut to the
misses, wrote the top's figures to ``runs/signoff.csv``. Its only failure
was the pending row for record itself, now removed, so every check left
open is listed in ``signoff/pending``.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 32 s
   PASS  placement    4 of 4 items passed, 35 s
   PASS  structure    7 of 7 items passed, 58 s
   PASS  coverage     3 of 3 items passed, 62 s
   PASS  grid         7 of 7 items passed, 63 s
   PASS  design       14 of 14 items passed, 67 s
   PASS  macros       7 of 7 items passed, 77 s
   PASS  bench        15 of 15 items passed, 78 s
   PASS  crossings    3 of 3 items passed, 79 s
   PASS  equiv        6 of 6 items passed, 93 s
   PASS  parasitics   3 of 3 items passed, 149 s
   OPEN  electrical   7 of 13 items passed, 149 s
   OPEN  slack        25 of 30 items passed, 152 s
   PASS  corners      11 of 11 items passed, 152 s
   PASS  gatesim      24 of 24 items passed, 370 s
   PASS  power        3 of 3 items passed, 388 s
   PASS  exceptions   3 of 3 items passed, 503 s
   OPEN  clocks       8 of 10 items passed, 504 s
   PASS  constrained  19 of 19 items passed, 504 s
   PASS  sdc          20 of 20 items passed, 507 s
   PASS  ir           2 of 2 items passed, 544 s
   PASS  rtl          7 of 7 items passed, 621 s
   OPEN  lvs          6 of 7 items passed, 658 s
   OPEN  routing      4 of 7 items passed, 667 s
   PASS  mutants      2 of 2 items passed, 667 s
   OPEN  drc          3 of 5 items passed, 1640 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL kps_top (not signed off): 23 passed; failed: record; open: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

The misses that stand:

.. code-block:: text

   fail slew/func/SS: 214 pins over; worst place2422/A 0.4368 ns (at most 0.32), output5007/A 0.4195 ns (at most 0.32)
   fail slew/func/TT: 3 pins over; worst wire3131/A 0.3535 ns (at most 0.32), place2422/A 0.3302 ns (at most 0.32)
   fail slew/func/FF: 1 pins over; worst wire3131/A 0.3491 ns (at most 0.32)
   fail slew/shift/SS: 214 pins over; worst place2422/A 0.4368 ns (at most 0.32), output5007/A 0.4195 ns (at most 0.32)
   fail slew/shift/TT: 3 pins over; worst wire3131/A 0.3535 ns (at most 0.32), place2422/A 0.3302 ns (at most 0.32)
   fail slew/shift/FF: 1 pins over; worst wire3131/A 0.3491 ns (at most 0.32)
   fail setup/func/SS: -0.02842 ns (at least 0), g_lane[4].u_spine/g_entry[3].mask[0]_reg/QN to g_lane[4].u_spine/ing_data[25]_reg/D; 31 of 25012 endpoints miss, by 0.3032 ns in all
   fail hold/func/TT: -0.0059 ns (at least 0), in_tdata[102] to u_ingress/port_data[102]_reg/D; 10 of 25188 endpoints miss, by 0.03092 ns in all
   fail hold/func/FF: -0.023663 ns (at least 0), in_tdata[102] to u_ingress/port_data[102]_reg/D; 214 of 25188 endpoints miss, by 1.628 ns in all
   fail hold/shift/TT: -0.0059 ns (at least 0), in_tdata[102] to u_ingress/port_data[102]_reg/D; 10 of 25188 endpoints miss, by 0.03092 ns in all
   fail hold/shift/FF: -0.023663 ns (at least 0), in_tdata[102] to u_ingress/port_data[102]_reg/D; 214 of 25188 endpoints miss, by 1.628 ns in all
   fail slew/func/TT: 112.16 ps (at most 60), u_framer/frame_descriptor[24]_reg/CLK; 27 of 12352 pins over
   fail slew/shift/TT: 112.16 ps (at most 60), u_framer/frame_descriptor[24]_reg/CLK; 27 of 12352 pins over
   fail shorts: 2 shorts: VDD to out_data[25] to scan_in[101] to scan_out[35], VSS to in_tdata[27] to in_tkeep[12] to scan_in[103]
   fail rules/Metal_Spacing/M6: 12 in build/signoff/kps_top/routing/violations.txt: VDD and in_tdata[122] at 0.089 66.406 um, VDD and in_tdata[165] at 0.086 66.087 um, VDD and in_tdata[202] at 0.053 93.410 um and 9 more
   fail rules/Short/M6: 4 in build/signoff/kps_top/routing/violations.txt: VDD and scan_in[101] at 0.042 147.099 um, VSS and in_tdata[27] at 0.042 119.710 um, VSS and in_tkeep[12] at 0.042 195.591 um and 1 more
   fail shorts: 7 shorts: VSS to in_tdata[27] on M6 at 0.046 119.710 um, VSS to in_tkeep[12] on M6 at 0.046 195.590 um, VSS to scan_out[36] on M6 at 403.454 109.191 um, VDD to scan_out[35] on M6 at 403.460 109.575 um, VDD to out_data[25] on M6 at 403
   fail rule/M6.AUX.3: 7 of 'M6 may not bend' at (403.42, 109.20) in kps_top, (403.42, 109.58) in kps_top, (0.08, 146.71) in kps_top and 4 more; stock blocks have none
   fail rule/M6.S.1: 14 of 'Min. vertical spacing between M6 : 32nm' at (0.04, 152.11) in kps_top, (0.04, 152.10) in kps_top, (0.07, 152.49) in kps_top and 11 more; stock blocks have none

Figures: IR drop 1.09% (7.64 mV) with each lane at its own run's
51.62 mW, power 326.7 mW in the workload, clock latency 507.4 ps and skew
61.8 ps at the top's own registers, 190,797 cells over both levels. DRC ran
on 214 of the die's 1,066 windows.
