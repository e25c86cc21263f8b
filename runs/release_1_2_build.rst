Clean build for release 1.2, 2026-12-24
=======================================

This build runs in a clean clone of main with an empty build folder, as a
new user would. The lane was made first by ``make lane-final`` at
``172bcc1``; ``make signoff`` at ``cf3f815`` then found every lane stage up
to date by its content stamps (the two commits differ only in the top's
tree stage and in records) and went on with the lane's sign-off run beside
the top. So the lane and the top come from two ``make`` runs in one clone,
not from one.

Stage times
-----------

==================== ================ ================
stage                kps_lane (s)     kps_top (s)
==================== ================ ================
synthesis            42               77
floorplan            45               98
global placement     194              211
placement            36               48
clock tree           585              1,094
global route         (in route)       706
detailed route       7,304            see below
final                120
==================== ================ ================

The lane's route took 7,304 s at 4 threads, against about 3,600 s in the
earlier builds, with the top's experiments and the lane's hold ECO trial
beside it.

Lane
----

Without the mirroring pass the lane routes to +32.8 ps of setup at SS
(release 1.1: +7.0 ps), but one SRAM write-data pin misses hold at FF:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 434 s
           fail hold/func/FF: -0.000361 ns (at least 0), g_bank[7].u_queue.entries[55]_reg/QN to g_bank[7].u_bank.u_sram.u_ram/wd_in[15]; 1 of 12464 endpoints miss, by 0.000361 ns in all
           fail hold/shift/FF: -0.000361 ns (at least 0), ...
   FAIL  record       16 of 17 items passed, 0 s
           fail setup_slack_ns: 0.032796, recorded as 0.007026 (within 0.02)
   SIGNOFF FAIL kps_lane (not signed off): 27 passed; failed: slack, record; ...

Every other check passed, DRC, LVS, IR, power, bench, coverage and
mutants included. The route stage repairs hold on global-route parasitics
with a 10 ps margin, and the extracted layout lost it on this pin. Release
1.1's lane held +3.9 ps on its placement.

The fix is a scripted hold ECO on the routed lane
(``flow/kps_lane/eco_hold.tcl``, ``make lane-eco``), between the route and
final stages. It reads the route stage's extracted parasitics at both
corners and gives each data-path cell on a path under 6 ps at FF the
regular threshold in place of the low one, as long as setup at SS keeps
20 ps (flat timing reads hold inside the lane a few ps worse than the lane
alone). The flavours share footprint and pins, so nothing moves and no
wire changes.

Two earlier versions failed on a copy of this build's routed lane (run
``le1``):

- Hold buffers and a route of the changed nets: 30 HB4 cells took FF hold
  to +6.1 ps on the route's parasitics, but the router stopped after
  5,411 s on DRT-1231 at ``u_result_table.entries[181]_reg/SE`` and two
  other registers it had not touched.
- Swaps along whole paths, clock buffers included: 526 cells in four rounds
  left FF hold at -1.3 ps, because slower leaf buffers delay their own
  registers. Clock nets are now left out.

The version committed swaps 41 cells (26 SDFHx1, 11 AO221x1, 4 AO21x1) in
two rounds, and the final stage on it reads:

.. code-block:: text

   slow setup: worst slack 32.8 ps, total negative slack 0.0 ps
   slow hold: worst slack 19.8 ps, total negative slack 0.0 ps
   fast setup: worst slack 460.0 ps, total negative slack 0.0 ps
   fast hold: worst slack 6.1 ps, total negative slack 0.0 ps

The lane's LEF and its three timing views from that final stage are byte
for byte those of the build without the ECO, and so are the lane latencies
that the top's tree stage reads (244.5 ps SS, 149.0 ps FF). So the top's
stages made on the views before the ECO stay valid, and ``make`` finds
them up to date.

The lane's sign-off run on the build with the ECO, at ``1fec8e6``, with
``--record``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 627 s
   PASS  drc          3 of 3 items passed, 1494 s
   figures: ... cell_area_um2=4869.2 wire_length_um=1.8895e+05 power_mw=51.625 period_ns=1 setup_slack_ns=0.032796 hold_slack_ns=0.006133 ...
   SIGNOFF PASS kps_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures replace release 1.1's lane figures in ``runs/signoff.csv``.

Top
---

The top's tree stage with the scan chains ordered by clock leaf:

.. code-block:: text

   scan: 12544 flops in 32 chains by clock leaf, 1429 leaves, 1425 steps between leaves, 40 buffers left without loads removed
   [INFO RSZ-0032] Inserted 1470 hold buffers.
   slow setup: worst slack 22.4 ps, total negative slack 0.0 ps
   slow hold: worst slack 9.4 ps, total negative slack 0.0 ps
   fast hold: worst slack 4.6 ps, total negative slack 0.0 ps

At the tree stage the top flops' mean is 506.9 ps at SS, 304.0 ps at FF,
spread 80.5 and 61.5 ps, latest 549.5 ps at SS. The lane pins' mean is
255.3 ps at SS and the lane's measured latency on this build is 244.5 ps
(SS) and 149.0 ps (FF), so the lane flops' estimate is 499.8 ps, 7.1 ps
before the top flops at SS.

Global route has no overflow. After its repair, setup is +20.2 ps at SS and
hold +17.9 ps (SS) and +9.2 ps (FF), on global-route parasitics.

The top's detailed route took 6,122 s at 14 threads, beside the lane's
hold ECO trial. Its timing ECO reads the routed layout's extracted
parasitics, and its report begins:

.. code-block:: text

   before slow setup: worst slack 38.1 ps, total negative slack 0.0 ps
   before slow hold: worst slack -20.6 ps, total negative slack -61.3 ps
   before fast hold: worst slack -14.2 ps, total negative slack -36.8 ps
   before slew: 46 pins over their limit
   before insertion at SS: latest top register 576.6 ps at u_dealer/deal_end[1]_reg/CLK, 0 over 595 ps
   repaired slow hold: worst slack 8.9 ps, total negative slack 0.0 ps
   repaired fast hold: worst slack -3.3 ps, total negative slack -3.3 ps
   repaired slew: 0 pins over their limit

So the routed top meets setup at SS by 38.1 ps with the registered chunk
selection before any ECO (release 1.1's build started its ECO at -33.6 ps,
the clean run of ``b1288a8`` at -25.0 ps), and the latest top register sits
18.4 ps under the insertion limit on the top's own estimate. The ECO added
142 cells and resized 46, and was routing when this record was written.

Not reached in this session: the rest of the timing ECO, the threshold
swaps, the top's hold ECO and final stage, its sign-off run, the project's
own checks and the hand-off. The clone and its build folder are kept, so
the next ``make signoff`` there starts from the saved stages.
