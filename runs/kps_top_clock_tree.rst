Top clock tree and global route
===============================

The top's tree was built with ``make top-cts`` on the placed top
(six lanes, 12,352 flops, 74 clock gates) and the lane views from the
placed lane. Parasitics are estimated from placement, with clock wires on
M5. All figures are in ps.

The lane clock pins are taken off the clock net before the tree builder
runs, because it would put them on a macro tree of their own. The flops get
the builder's tree, and the lanes get a trunk of placed buffers along the
spine: a root beside the clock pin, a repeater halfway, a centre buffer and
one buffer between the two lane pins of each column. The timing views of
the lane are rewritten for the top with the lane tree's measured mean
(268.5 at SS, 158.2 at FF) added to their clock-to-output arcs and to their
setup and hold checks, so that timing across the lane boundary sees the
lane flops where they are clocked.

Flop tree
---------

The first tree clocked the flops at a mean of 559.9 with 172.5 of spread.
The framer's and the dealer's clock gates each drive about 300 flops in the
west column and about 50 in the east one, and global placement had put both
gates at the middle of the spine. The builder clocked those two gates
150 ps before the others and delayed the rest of the tree to match, and the
far flops under them came late. Moving each gate to the centre of its
registers did not help, since that centre is the middle of the die.

Each gate is now cloned for every third of the die that holds four or more
of its registers (20 clones), and each copy sits at the centre of its
group. With 16 as the threshold, the few framer flops along the spine stayed
on the original gate and reached 597.7 before the padding below. After the tree, gates whose
registers average more than 12 ps before the flops' mean get a buffer in
front of their clock pin (36 buffers in three rounds), and one buffer at the
root brings the mean to its target.

.. list-table::
   :header-rows: 1

   * - run
     - flops' mean (SS)
     - spread (SS)
     - hold repair
   * - tree as built
     - 559.9
     - 172.5
     - not run
   * - gates cloned at 16 registers
     - 527.6
     - 116.6
     - stopped at 4,095 buffers (RSZ-0060)
   * - gates cloned at 4 registers
     - 531.9
     - 60.4
     - 35 buffers

Clock arrivals
--------------

Final figures after repair, from ``cts_clock.rpt`` in the top's build
folder. The lane flops' mean is the pin arrival plus the lane tree's mean.

.. list-table::
   :header-rows: 1

   * - sinks
     - target (SS)
     - SS
     - FF
   * - top flops, mean
     - 530
     - 531.9 (513.6 to 574.0)
     - 321.4 (300.6 to 361.8)
   * - top flops, spread
     - 30
     - 60.4
     - 61.3
   * - lane clock pins
     - 261.5
     - 257.5 to 259.6
     - 152.8 to 164.4
   * - lane clock pins, spread
     - 15
     - 2.2
     - 11.6
   * - lane flops' mean
     - 530
     - 526.0 to 528.1
     - 311.0 to 322.6

At FF the middle column's lanes are 11.6 ahead of the outer ones. Their
delay buffer matches 121 um of spine wire at SS, and at FF the buffer gets
faster while the wire does not.

Flat figures were not measured. Combining the top's flops with the lane's
own range (252.2 to 290.5 from its pin at SS) gives a worst sink of about
574 against the 595 limit and a spread of about 64 against 100.

Timing
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (SS)
     - setup TNS (SS)
     - hold (SS)
     - hold (FF)
     - hold TNS (FF)
   * - tree, before repair
     - -88.6
     - -204.9
     - -93.1
     - -86.0
     - -54,787.2
   * - after repair
     - -30.9
     - -117.6
     - 5.1
     - -40.3
     - -1,271.0

The stage ran in 359 s (1.5 GB). Hold repair stopped with RSZ-0064 after
35 buffers and left FF hold at -40.3. The worst setup paths are ingress
inputs (``in_tdata``) into their port registers. On the worst of them, hold
repair put two ``HB4xp67`` cells (233 at SS). The port budgets count from a
spine register 40 after the flops' mean at SS, while the ingress registers
sit on the ungated part of the tree near the mean.

Global route
------------

Global route on M2 to M7 (``flow/kps_top/route.tcl``, adjustment 0.25 on
every layer) did not converge. A first run spent nine minutes in
``pin_access`` without output and was stopped. Without it, the router
overflowed after its first pass and then repeated rounds of ten
congestion iterations, each ending with GRT-0273 as it took the non-default
rule off more clock nets. Most of those nets were the roots of the spine
slices' gated trees, which points at the spine, and at its middle above
all. After four rounds (19 minutes in all) the run was stopped, so there is
no overflow count, no congestion report and no timing on global-route
parasitics. The lane abstract blocks M1 to M6, so over the lanes only M7 is
free, and it runs north and south. The lanes fill the die's height, so
every east-west top net must pass through the 22 um spine.

Not yet done
------------

The top flops' spread is twice its 30 ps target. The gated branches are
brought within 12 ps of the mean, but the ungated flops and a few late
gates are not, because only delay can be added after the tree. FF hold
across the lane and port boundaries is not closed, and nothing here was
checked flat with the lane's own netlist and parasitics.

Since this run, ``cts.tcl`` changed only in how it finds a delay buffer
that it has just inserted, which this run never needed, since each chain
stopped at its first buffer.


Hold repair at the tree stage, 2026-12-24
-----------------------------------------

With the registered chunk selection, the measured lane latency and no
mirroring pass, the tree stage stopped in hold repair:

.. code-block:: text

   [INFO RSZ-0046] Found 9601 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 7706 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Before repair the worst hold was -58.6 ps at FF (TNS -54.3 ns) and -57.1 ps
at SS. On the first variant below, saved before repair, about 2,500 of the
3,892 endpoints that miss at FF are scan inputs fed by the neighbouring
register of their chain, and 1,188 are data inputs of the ingress skid
buffer fed by the ingress port registers. Those sit 22 to 33 ps ahead of
the flops' mean at FF, while the skid's gated registers sit about 30 ps
after it. We ran the stage on variants, each from a placement of its own.
The lane views are either written from the lane's clock-tree database
(estimate) or the lane's final views.

========================================== ========= ========= ============
variant                                    lane      endpoints hold buffers
                                           views
========================================== ========= ========= ============
new serializer, tree stage, no mirroring   estimate  9556      7705, stopped
same, clock gates ICGx3                    estimate  8300      7352
same, builder's latency balancing off      estimate  8602      6128
same, tree stage of ``b1288a8``            estimate  9594      7705, stopped
same, mirroring kept                       estimate  10315     7703, stopped
old serializer                             estimate  10010     8391, stopped
new serializer, tree stage, no mirroring   final     9601      7706, stopped
commit ``b1288a8`` as it stands            final     10474     2905
``b1288a8``, its placement, new tree stage final     10424     2895
``b1288a8`` with the new serializer        final     10360     7704, stopped
``b1288a8`` without mirroring              final     10062     8390, stopped
========================================== ========= ========= ============

The new tree stage on ``b1288a8``'s own placement needs the same 2,895
buffers, so the change to the tree stage is not the cause. Every other
placement of the same design needs more than the 20% limit: a new
placement from one changed cell group (the serializer) or from three
cells mirrored differently is enough. Release 1.1's tree stage therefore
passed on the luck of its placement, and the hold repair of the flow is
not robust. The misses are mostly scan inputs between chain neighbours on
different clock branches and the ingress port registers into the gated
skid buffer, and the fix belongs there (chains ordered by clock branch as
well as by location, and the port tree's lead against the skid's gated
registers), not in a higher buffer limit. That fix has not been made.


Scan chains by clock leaf, 2026-12-24
-------------------------------------

The scan chains are stitched at global placement, by location only, in 32
horizontal bands. After the tree is built, a band runs through the leaves
of many clock branches in turn. A session on the tree stage's database
saved just before hold repair (main's placement, run ``h0``) listed the
FF hold misses by kind:

========================================== ========= ================
endpoints missing hold at FF before repair count     mean slack (ps)
========================================== ========= ================
scan inputs (chain neighbours)             2,574     -7.7
ingress skid data, from the port registers 1,192     -26.2
ingress port registers, from the inputs    279       -3.3
other data inputs                          141       -2 to -7
========================================== ========= ================

The tree stage now cuts the top's 12,544 flops into the 32 chains again
once every register has its leaf (``cts.tcl``, "Scan chains by clock
leaf"): leaves in order of their centres from south to north, cut into
chains of equal count (392), each chain's leaves from west to east. A
chain then steps from one leaf to another 1,425 times in all, against
1,429 leaves. The lanes' chains and every chain's ports are unchanged,
and 40 repair buffers that the old scan paths no longer use are removed.
The stage writes ``scan_chains.rpt`` again, which the scan shift check
reads.

On the same saved database, the new order took the scan inputs that miss
hold at FF from 2,574 to 262. The whole tree stage from main's placement
(run ``h1``, 921 s at 6 threads):

.. code-block:: text

   scan: 12544 flops in 32 chains by clock leaf, 1429 leaves, 1425 steps between leaves, 40 buffers left without loads removed
   fast hold: worst slack -51.8 ps, total negative slack -35979.5 ps
   [INFO RSZ-0046] Found 2357 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1468 hold buffers.
   slow setup: worst slack 22.4 ps, total negative slack 0.0 ps
   slow hold: worst slack 9.4 ps, total negative slack 0.0 ps
   fast hold: worst slack 4.6 ps, total negative slack 0.0 ps

Hold repair now ends at its 5 ps margin with 1,468 buffers (+0.2% area),
where it stopped at the 20% limit with 7,706 before, and where release
1.1's placement needed 2,905 and left -20.8 ps at FF. The ingress skid's
data inputs remain the largest group: the port registers sit 22 ps ahead
of the flops' mean at FF for their input budgets, and the skid's gated
registers after it, so the delay between them is repair's to add.
