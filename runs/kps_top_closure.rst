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
timing ECO     12         see below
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

``flow/kps_top/eco.tcl`` restarts from the routed database, reads the
parasitics that ``flow/kps_top/eco_parasitics.tcl`` extracted in a session
of its own, repairs slew, setup and hold, places the changed cells with the
others locked and routes the touched nets again. Its report
(``eco.rpt`` in the top's build folder) lists every cell it added or
resized. On the extracted route, setup was -16.4 ps at SS and hold -12.4 ps
at FF. The repair changed 134 cells and gave +6.4 ps and +3.9 ps before the
route. The first ECO route stopped on a neighbour's pin that had lost its
access point (DRT-1231), so the nets of the cells within a micron of each
changed cell are now routed again as well.

Left open
---------

Detailed placement still moves some cells by up to 47.6 um. Global placement
treats the six spine regions as out of bounds for the other cells, so it
stops at an overflow of 0.25 after the divergence check, and about 235
framer and dealer cells are left in the channels between the north lanes,
from where legalization moves them to the spine. Without the regions the
same placement stops at 0.15 and moves no cell more than 17 um. We kept the
regions for this run, because they hold each spine slice beside its lane.
