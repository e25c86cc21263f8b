Lane sign-off
=============

The lane's whole sign-off run (``make lane-signoff``, 14 minutes on four
cores) gave SIGNOFF PASS on the routed and extracted lane, with the figures
that ``runs/signoff.csv`` records. The RTL, scripts and layout are those of
commit ``bc348ad``; later commits change only the top and the project's own
checks. These lines are from the run's output.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 20 s
   PASS  size         2 of 2 items passed, 25 s
   PASS  structure    6 of 6 items passed, 28 s
   PASS  grid         7 of 7 items passed, 30 s
   PASS  design       14 of 14 items passed, 43 s
   PASS  crossings    2 of 2 items passed, 85 s
   PASS  lvs          7 of 7 items passed, 93 s
   PASS  equiv        6 of 6 items passed, 204 s
   PASS  electrical   13 of 13 items passed, 375 s
   PASS  parasitics   3 of 3 items passed, 376 s
   PASS  slack        36 of 36 items passed, 376 s
   PASS  corners      11 of 11 items passed, 376 s
   PASS  routing      5 of 5 items passed, 418 s
   PASS  macros       7 of 7 items passed, 434 s
   PASS  exceptions   3 of 3 items passed, 518 s
   PASS  constrained  19 of 19 items passed, 518 s
   PASS  clocks       10 of 10 items passed, 518 s
   PASS  sdc          20 of 20 items passed, 518 s
   PASS  bench        15 of 15 items passed, 543 s
   PASS  rtl          7 of 7 items passed, 563 s
   PASS  power        3 of 3 items passed, 579 s
   PASS  coverage     3 of 3 items passed, 580 s
   PASS  ir           2 of 2 items passed, 718 s
   PASS  gatesim      24 of 24 items passed, 788 s
   PASS  drc          3 of 3 items passed, 798 s
   PASS  mutants      2 of 2 items passed, 863 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kps_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - figure
     - result
   * - setup slack, worst of func and shift (SS)
     - +7.0 ps
   * - hold slack, worst corner (FF)
     - +3.9 ps
   * - clock latency and skew (SS)
     - 254.6 ps, 44.8 ps
   * - static IR drop
     - 0.50% (limit 0.8%)
   * - power, workload
     - 51.6 mW, of which 46.7 mW in the SRAMs
   * - DRC
     - 0 (11,911 markers of stock-block rule classes)
   * - mutants
     - 93.3%, control 95.0%

Hold inside the lane is 3.9 ps at FF. Flat timing in the top reads hold
inside a block 4 to 6 ps worse than alone, so the lane's margin may not
hold there; the flat check decides.
