Top closure
===========

The top was laid out again from a new floorplan with the fixes below. Every
stage ran through ``make`` in a clean clone of the repository, from synthesis
to GDS, after the lane was built and signed off in the same clone
(``runs/signoff_release.rst``). Stage times are wall-clock at the thread
count that each script pins.

============== ========== ======= =================================
stage          threads    time    result
============== ========== ======= =================================
synthesis      1          31 s    31,508 cells, as before
floorplan      8          55 s    pins on M4
global place   8          96 s
placement      8          32 s    max displacement 47.6 um
clock tree     6          428 s   2,931 hold buffers
global route   8          584 s   no overflow, 20.2% usage
detailed route 10         54 min  0 markers after 4 iterations
route SPEF     8          22 s
timing ECO     10         57 min  whole layout routed again
swaps          8          49 s    62 cells to the low flavour
============== ========== ======= =================================

Edge pins
---------

The first route left 16 router markers, 21 DRC markers and two LVS shorts,
all where edge pins on M6 lay on the core grid's M6 straps, which run out to
the west and east edges. The pins are now placed on M4 only, where the grid
has no shapes, and the detailed route ended with no marker. We stop the
router after 24 iterations, because the first run spent its last 52
iterations, over an hour, on markers that none of them moved. This one
needed 4.

Clock tree
----------

Three faults of the first tree were found in its reports and fixed in
``flow/kps_top/cts.tcl``.

- Leaf buffers far from their registers. The tree builder left some leaf
  buffers up to 101 um from their registers, one with a dummy load beside it,
  which put 69 ps of wire at SS on a spine slice's leaf and made those
  registers the latest of the design. Every leaf buffer now moves to the
  centre of its registers, and leaves whose registers spread over more than
  30 um get a second buffer for half of them.
- Ingress port registers late. They hung on the ungated tree, some 60 ps
  after the FF mean from which their input budget counts, and missed hold
  by 23.7 ps at FF on 214 inputs. They now have a tree of their own, padded
  to 21 ps ahead of the mean at FF, which puts them 6 ps ahead at SS.
- Lane pins. The lanes were padded to the top flops' mean. With the lane
  pins at 270 ps the flat insertion delay was 590 ps against 595, so a lane
  buffer is added only while it stays within 5 ps of the target. The pins
  are at 256.9 ps at SS.

Tries that did not hold: smaller clusters in the tree builder (a 40 ps
slower tree, spread 103 ps), moving late leaves one level up (the latest
register 5 ps later), and ``-balance_levels`` (no change).

=============================== ============ ============
figure at the clock-tree stage  before       after
=============================== ============ ============
top flops, SS                   529.6 ps     530.4 ps mean, 60.6 ps spread
top flops, FF                                319.9 ps mean, 57.6 ps spread
latest top flop, SS             597.7 ps     568.8 ps
lane pins, SS                   270.0 ps     256.9 ps
hold buffers of the stage       8,159        2,931
=============================== ============ ============

Global route and repair
-----------------------

Repair on global-route parasitics completed in every run of this session
(``runs/kps_top_crash.rst``). After the repair and an incremental route,
setup was -6.6 ps at SS and hold -6.4 ps at FF.

Timing ECO
----------

``flow/kps_top/eco.tcl`` (``make top-eco``) restarts from the routed
database and reads the parasitics that ``flow/kps_top/eco_parasitics.tcl``
extracted from it in a session of its own. On the extracted route the top
missed in four classes. Each was traced to its cause:

- Flat insertion at SS, 609.0 ps against 595 ps, 39 registers over: the
  clock-tree stage moves every leaf buffer to the middle of its registers
  and clones the widest leaves. Seven of those leaves, in lane 5's spine
  slice, the framer and one cloned scan gate, were left on input wires of
  24 to 46 ps at SS, with input slews up to 136 ps. The ECO finds every
  buffer of the top's tree whose registers all arrive within 20 ps of
  590 ps and whose input wire takes more than 8 ps, and moves it halfway
  back to its driver.
- Slew at SS, 302 pins over 320 ps: placement buffers driving 25 to 36
  spine loads over 40 to 80 um, and port and lane scan buffers on wires of
  150 to 170 um, which repair on global-route parasitics had read under the
  limit. ``repair_design`` runs with a 20% slew margin.
- Setup at SS, -16.4 ps on the spine serializer's read select, and hold at
  FF, -12.4 ps on scan inputs of staging entries beside the dealer:
  ``repair_timing`` for setup and hold with 8 ps margins. Pin swaps, buffer
  removal and gate cloning are left out, since they would rewire cells that
  stay in place.

New and resized cells are placed with two sites of padding on each side
while every other cell is locked; cells that change only their threshold
flavour keep their place and wires.

The first two routes of changed nets alone stopped on DRT-1231, a pin with
no access point, on the SI and D pins of spine registers that the ECO had
not touched (``g_entry[3].data[129]``, ``g_entry[1].close``,
``g_entry[3].data[94]``), in the router's third iteration, with 134 and
then 528 changed cells and the padding in place. The ECO therefore routes
the whole layout again from the global route's guides, as the first route
did: from 16,949 markers to none in eight iterations.

Routed again and extracted, setup at SS was -24.4 ps on 13 spine endpoints:
the moved leaves clock the serializer's registers some 26 ps earlier than
before, more than the estimates on which the ECO repaired.
``flow/kps_top/eco_vt.tcl`` then reads the ECO's own extracted parasitics
and moves the cells on every path within 5 ps at SS from the regular to the
low threshold flavour, and so the drivers of the two pins still over the
slew limit. The flavours share one layout, so no wire changes.

============================== =================== ==================
figure (final stage's report)  routed top          after the ECO
============================== =================== ==================
setup, SS                      -16.4 ps, 14 ends   +5.1 ps
hold, SS                       +0.3 ps             +6.4 ps
hold, FF                       -12.4 ps, 29 ends   +5.0 ps (sign-off +4.6)
slew over limit, SS            302 pins            0
latest top register, SS        609.0 ps            589.1 ps (flat)
cells added                                        457 (87 hold buffers)
cells resized or swapped                           77 + 62 flavour swaps
ECO stage, 10 threads                              57 min, 19.6 GB
============================== =================== ==================

Left open
---------

Detailed placement still moves some cells by up to 47.6 um. Global placement
treats the six spine regions as out of bounds for the other cells, so it
stops at an overflow of 0.25 after the divergence check, and about 235
framer and dealer cells are left in the channels between the north lanes,
from where legalization moves them to the spine. Without the regions the
same placement stops at 0.15 and moves no cell more than 17 um. We kept the
regions for this run, because they hold each spine slice beside its lane.

Clock slew at TT on ``u_dealer/deal_data[48]_reg/CLK`` reads 62.3 ps
against 60 ps after the ECO, 54.6 ps before it. The register sits at
x = 101 um, 65 um from ``clock_leaf_clone_51``, which the tree stage cloned
from a wide leaf of the dealer's gated clock and placed among its four other
registers at x = 18 to 20 um. The ECO's full reroute gave that branch a
longer wire. A trial that moved such far registers to the nearest leaf of
the same gate in the threshold-swap stage did not pick this register (no
leaf of its gate lay nearer within 8 ps of its arrival) and moved four spine
registers on critical paths instead, so it was dropped. The fix belongs in
the tree stage: split a wide leaf by location.

Flat hold at SS in ``func`` misses by 0.6 ps on ``scan_in[162]`` into
``u_ingress/port_data[5]_reg/SI``, where the top's own sign-off run reads
+6.4 ps at its worst. The flat session counts the port budgets from the
register nearest the mean of both levels' registers, and that mean sits
about 7 ps earlier than the top registers' own, since the lanes' 36,000
registers arrive earlier than the top's. The ECO repairs hold with an 8 ps
margin in the top's own view only; a margin for the input ports equal to
that offset would close it.

Second build: split leaves, input hold for the flat reference
-------------------------------------------------------------

The build of ``runs/signoff_rebuild.rst`` carries three changes for the two
misses above, and one that a first trial of them made necessary.

- Clock tree stage. Each half of a split leaf that still spreads over more
  than 30 um is split again at the largest gap along its longer side, and
  every group gets its buffer at its own centre. The stage made 80 leaf
  copies, 24 of them for such far registers. Its report of the farthest
  clock pin from its buffer names an ICG's clock input 92.4 um from a
  buffer of the tree above it; no register is named, since the check takes
  every clock pin that a buffer drives.
- Timing ECO, input ports. The hold repair reads every input 10 ps earlier
  than the SDC, for the flat reference.
- Timing ECO, leaf moves. A leaf buffer moves toward its driver only so far
  that its farthest register stays within 55 um. The first trial, with
  40 um, held back seven of eight moves and left 37 registers over the
  flat insertion limit (608.4 ps); it was stopped after its first report.
  At 55 um, six buffers moved halfway and two four tenths of the way, and
  the latest top register read 584.0 ps on estimates.

Routed and extracted, the ECO and the threshold swaps (56 cells) closed
setup at SS (+5.2 ps) and hold in the top's own view (+2.8 ps at SS,
+5.6 ps at FF). Two misses came out of that layout, read by a top sign-off
run that was stopped once it had passed timing, and by the flat sessions:

- Clock slew at TT, 70.3 ps on 18 registers of lane 5's spine slice, and
  those registers the latest flat (594.3 ps, skew 100.7 ps against 100).
  All hang on ``clkbuf_6_51__f_clk_regs``, which the ECO moved halfway
  back to its driver and so left 21 to 46 um from its 20 registers. A
  session that gave it a BUFx16f or a BUFx24 read 68.9 and 67.3 ps: the
  wire, not the driver, sets the edge.
- Flat hold, because the flat reference moved: it is now a lane register
  whose inputs launch 25.6 ps before the top's own reference at SS and
  14.2 ps before it at FF. ``scan_in[162]`` held +2.8 ps in the top's view
  and -22.8 ps flat at SS; ``in_tvalid`` into ``u_ingress/port_tvalid_reg/D``
  held +7.3 ps and -6.9 ps at FF.

``flow/kps_top/eco_hold.tcl`` (a stage after the threshold swaps, part of
``make top-eco``) mends both on the routed database and routes only the
nets that it changes:

- every clock leaf whose registers read more than 55 ps of slew at SS gets
  a copy of its buffer beside it, which takes the farther half of its
  registers (two leaves: ``clkbuf_6_51__f_clk_regs``, 73.0 ps, and
  ``clock_leaf_clone_27``, 58.2 ps);
- hold is repaired with every scan input held 30 ps early and every other
  input 16 ps early, with a margin of 4 ps: ten delay cells.

``in_tvalid`` stays outside that repair: its setup at SS leaves 33.3 ps in
the top's view, and the smallest delay cell costs more. A session that put
a BUFx2 before its register read +2.7 ps of hold at FF against the offset
and +4.3 ps of setup at SS, too thin to route on, so it was not made.

Routing only the changed nets, the stage spent two iterations of about
20 minutes each over the whole die and then stopped on DRT-1231 at
``g_lane[4].u_spine/g_entry[0].data[215]_reg/D``, a register it had not
touched, as the timing ECO's first routes had. It now routes the whole
layout again from the guides, which the timing ECO showed to end clean in
about an hour; that version has not been run, so neither fix above has a
routed figure yet. ``in_tvalid`` at FF stays open whatever that run gives.

What the trial showed:

- The split at the tree stage removed the far dealer register, but the
  ECO's leaf moves can make a new far group: a reach limit on the farthest
  register does not bound the edge when twenty registers hang at the end
  of a 21 to 46 um wire. The move and the split belong together in one
  stage, with the slew measured, not the distance.
- The flat reference register is chosen anew at every build, and its
  offset from the top's reference moved from about 7 ps to 25.6 ps at SS.
  A fixed offset in a repair stage therefore cannot be trusted; the offset
  must be read from the flat view of the same layout, or the two views
  must count the top's port budgets from the same register.

Hold ECO stage, routed
~~~~~~~~~~~~~~~~~~~~~~

The gap between the two references has a cause that the trial had not
found: the tree stage balances the lane pins with the lane's latency from
its own sign-off run, where the sign-off's BUFx2 port driver feeds the
lane's clock root. Behind the top's column buffers the lane flops sit
29 ps (SS) and 13 ps (FF) earlier than that figure. The lanes therefore
came out 36.4 ps (SS) and 20.3 ps (FF) before the top flops, and the flat
reference, pulled toward the lanes' 36216 registers, moved with them.

``eco_hold.tcl`` now delays the lane trunk at its root with one BUFx4
(the count follows from the estimated gap), besides the leaf splits and
the input hold repair above. It routes the whole layout again from the
guides. In that run the router went from 16852 markers to 0 in seven
iterations (47 min on 14 threads). The layout then passed the top's
sign-off and every flat check:

- clock slew at TT: 50.9 ps (limit 60);
- flat insertion: 589.3 ps (limit 595);
- flat skew: 68.4 ps at SS (limit 100);
- flat hold: +3.9 ps at FF, inside a lane, and +6.6 ps on ``in_tvalid``.

The lane flops now sit 4.4 ps (SS) and 2.7 ps (FF) before the top flops.
The record is ``signoff_rebuild.rst``, last section.

The tree stage itself still balances with the sign-off figure. Built from
the start, it would give the same gap, which this stage then closes. The
right figure for ``cts.tcl`` is the flat one (``make flat-lane-latency-SS``
and ``-FF``), but changing it means building the top again from its tree
stage, and that has not been done.
