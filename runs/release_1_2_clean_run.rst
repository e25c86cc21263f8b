make signoff from a clean checkout, release 1.2's design, 2026-12-26
====================================================================

``make signoff`` ran once in a clean clone of main at ``87a5f49``, whose
stage inputs equal release 1.2's (lane ``07a02ff``, top ``a3af2c9``; the
commits since change only records and documents), with an empty build
folder, ``HOME`` unchanged and nothing else running on the machine. It
started at 04:37 UTC and ended at 10:16 UTC (5 h 39 min), with
``SIGNOFF PASS kps_lane: 29 passed``, ``SIGNOFF PASS kps_top: 30 passed``
and every project check of ``make -k signoff-checks`` passing. It made
release 1.2's layout again, so by the requirements' definition release
1.2's design is signed off.

Stage times
-----------

The thread counts are the flow's own (lane route 8, top detailed route and
ECO routes 14). The top's routes ran about 25% slower than in release 1.2's
build on the same machine, with nothing beside them; the router's
violation counts and iterations were the same.

=========================== ============ ============ ==================
stage                       kps_lane (s) kps_top (s)  release 1.2 (s)
=========================== ============ ============ ==================
synthesis                   34           38
floorplan                   27           73
global placement            119          144
placement                   24           34
clock tree                  269          672
global route and repair     (in route)   899
detailed route              2,460        4,363        top 3,454
timing ECO                               4,459        4,258
hold ECO                    52           3,520        top 3,773
final                       61           77, GDS 12
lane sign-off run           about 940
top sign-off run                         about 1,810
=========================== ============ ============ ==================

Lane
----

``signoff run signoff/kps_lane.toml --out build/signoff/kps_lane -j 4``,
beside the top's first stages:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 324 s
   PASS  drc          3 of 3 items passed, 860 s
   PASS  mutants      2 of 2 items passed, 936 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kps_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal release 1.2's: setup +28.9 ps at SS, hold +3.4 ps at FF,
52.05 mW, IR drop 0.48%. The lane's netlist, abstract and three timing
views have the same SHA-256 as in release 1.2's manifest
(``runs/handoff_manifest.csv``). Its GDS differs only in the time stamps of
its library and cell headers (a record-by-record comparison: 127 BGNSTR
and one BGNLIB record differ, the other 4,948,994 records are equal), and
its SPEF only in the ``*DATE`` line.

Top
---

Each top stage was compared with the same stage of release 1.2's build,
which is kept in a build folder of its own on this machine:

- clock tree: the database is byte for byte the same;
- global route: the log and report are the same but for paths and times;
  the database differs in 274 bytes in one place, which changed no later
  figure;
- detailed route: the same violation counts in every iteration, 0 markers,
  the same DRC report, and the extracted SPEF equal but for its ``*DATE``;
- timing ECO and threshold swaps: the same reports (``eco.rpt``,
  ``eco_vt.rpt``) and the same extracted SPEF but for its ``*DATE``;
- hold ECO: the same report (one clock leaf split, one cell added), the
  same violation counts in every iteration of its whole-die route, ending
  at 0;
- final stage: the netlist (``final.v``), abstract and three timing views
  have the same SHA-256 as in release 1.2's manifest; the GDS differs only
  in the time stamps of its headers (157 BGNSTR and one BGNLIB record), and
  the SPEF only in its ``*DATE``. The final report reads setup +19.4 ps at
  SS, hold +20.4 ps at SS and +6.3 ps at FF, as in release 1.2.

The stages are repeatable at their pinned thread counts: from the same
inputs this run made release 1.2's layout again.
Top sign-off and project checks
-------------------------------

``signoff run signoff/kps_top.toml --out build/signoff/kps_top -j 8``:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 239 s
   PASS  clocks       10 of 10 items passed, 598 s
   PASS  drc          3 of 3 items passed, 1809 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kps_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures: setup +19.4 ps, hold +6.3 ps, clock pin slew 33.6 ps, IR drop
1.10%, 331.64 mW, as in release 1.2's recorded run.

``make -k signoff-checks`` (about 15 minutes):

.. code-block:: text

   XCHECK PASS
   check_floorplan: kps_lane passed; check_floorplan: kps_top passed
   SCAN SHIFT PASS: lane, 24 chains, longest 255 flops
   SCAN SHIFT PASS: top, 184 chains, longest 360 flops
   flat func SS: setup +19.4 ps, hold +15.7 ps; FF: hold +2.0 ps
   flat shift SS: hold +16.9 ps; FF: hold +2.0 ps
   flat clock: insertion 568.3 ps (SS), skew 99.2 / 89.1 / 88.9 ps (SS / TT / FF)
   flat: hold buffers 6.74%, limit 10%; SLVT 0% at both levels
   flat-checks: PASS
