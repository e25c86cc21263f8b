Seven lanes: the rate with 4-byte keys
======================================

At ``LANES`` = 7 the rate run of ``make bench-lanes`` missed the
specification's 3.94 GB/s per lane with 4-byte keys, while every other key
length and lane count reached 4.0::

   rate: 4-byte keys: 1001 beats in 1251 cycles, 25.605 GB/s, 3.658 GB/s per lane
   rate: 8-byte keys: 1008 beats in 1150 cycles, 28.049 GB/s, 4.007 GB/s per lane
   FAIL at cycle 19210: ingress rate below 3.94 GB/s per lane

Cause
-----

A beat of 4-byte keys holds eight records, and at seven lanes record ``r``
goes to lane ``r mod 7``. Every beat therefore gives one entry to each lane,
and one of them (lane ``k mod 7`` for beat ``k``) gets two chunks. That lane
needs two serializer cycles for the entry, so each lane needs 8 cycles for
every 7 beats, and the best the ingress can do is 7 beats in 8 cycles
(0.875 beats per cycle, 4.0 GB/s per lane).

With four staging entries the credit loop of the specification (Staging
depth) is exactly four cycles, so a lane running at one beat per cycle has
all four credits in flight and nothing queued ahead. The double entry returns
its credit one cycle late and the dealer stalls for a cycle. That stall clears
the backlog only of the lanes whose double entry is still inside the loop,
which are the lanes of the last four beats. The lane that got the next double
then blocks the dealer four beats later. The ingress stalls once every four
beats instead of once every seven, which gives 0.8 beats per cycle, or
1001 beats in 1251 cycles. We reproduced the pattern (four beats, then one
cycle blocked by a different lane each time) with a cycle model of the credit
loop alone, which is not kept in the repository. The same model gives 0.75
beats per cycle at six lanes (the serializer limit, because each beat has two
double lanes) and 1.0 at eight, at four and at five entries alike.

Six lanes are not affected because every beat there gives two chunks to two
lanes, so the lane limit of 0.75 beats per cycle is lower than what four
entries allow. Eight lanes get one chunk per lane per beat.

Fix
---

Seven lanes now get a fifth staging entry. The depth is set in ``kps_top``,
and the dealer's credit counters and the spine's entry pointers follow the
parameter::

   -  localparam int STAGE_DEPTH = 4;
   +  localparam int STAGE_DEPTH = (LANES == 7) ? 5 : 4;

With one spare entry a lane can carry its extra chunk until the stall that
serves all seven lanes, and the ingress reaches the serializer limit. The
credit counters stay 3 bits wide.

Netlists at six and eight lanes
-------------------------------

The top was synthesized with the recipe of ``build/kps_top/synth.v``
(``flow/common/synth.tcl``, ``FLATTEN=0``, ``kps_lane`` as a black box) into
``build/lanes7/``, on the RTL before and after the change. For seven and
eight lanes the top was a copy with its ``LANES`` default changed by the same
``sed`` that ``make bench-lanes`` uses.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - netlist before and after
     - top cells
     - flops
     - spine cells per lane
   * - 6
     - identical text (3,983,900 bytes), also identical to ``build/kps_top/synth.v``
     - 31,508
     - 12,352
     - 3,296
   * - 8
     - identical text (4,888,638 bytes)
     - 38,658
     - 15,232
     - 3,288
   * - 7, before
     - 
     - 36,049
     - 13,792
     - 3,409
   * - 7, after
     - changed
     - 40,592
     - 15,892
     - 4,056

The fifth entry costs 300 flops per lane (297 bits of entry and one bit in
each of the write, read and valid vectors). At seven lanes the top logic is
then larger than at eight, because the spine's chunk select grows from 32 to
40 slots.

Bench
-----

All runs were built with Verilator at ``-j 2``.

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - ``make bench-lanes``, ``LANES`` = 7, ``rate`` with 4-byte keys
     - 3.658 GB/s per lane, FAIL
     - 4.003 GB/s per lane (1001 beats in 1143 cycles), PASS
   * - ``make bench-lanes``, ``LANES`` = 7, ``workload``
     - ``FIGURE ingress_gbps 28.135``
     - ``FIGURE ingress_gbps 28.226``
   * - ``make bench-lanes``, ``LANES`` = 7, other runs
     - 5 of 5 PASS
     - 5 of 5 PASS
   * - ``make bench-lanes``, ``LANES`` = 8
     - 6 of 6 PASS, 4.000 GB/s per lane
     - 6 of 6 PASS, logs identical
   * - ``make bench``, ``LANES`` = 6
     - 12 of 12 PASS, ``FIGURE ingress_gbps 24.077``
     - 12 of 12 PASS, logs identical

After the change the twelve runs of ``make bench`` were also run once on the
seven-lane build, and all passed. ``make bench-checker``, ``make xcheck`` and
``make xcheck-fails`` passed at six lanes.

Not checked
-----------

Seven lanes have not been placed or timed. The serializer's chunk select
is 40 slots wide instead of 32 at that count, and at six lanes the spine
serializer selects already carry the worst setup path of the routed top. The
scan chains of the top were not counted at seven lanes either. Its 15,892
flops over the 32 top chains would come to about 497 per chain, against the
limit of 400 (eight lanes would give about 476).
