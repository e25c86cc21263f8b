Run-to-run spread of the flow
=============================

A clean clone of ``b1288a8`` with an empty build folder and one ``make
signoff`` did not give the build that was handed off as release 1.1. The
lane signed off with setup +14.2 ps and hold +4.0 ps, against +7.0 and +3.9
ps, and the top ended SIGNOFF FAIL on one setup path (-1.8 ps at SS), with
the flat insertion delay at 595.5 ps against its 595 ps limit. This record
finds the first stage that differs and its cause.

Where the builds part
---------------------

On 2026-12-24 we built the lane twice from the same commit side by side on
one machine, in ``build/`` and in a second clone, and compared each stage's
database. Then we made the place stage again seven times from the same
global placement, in clones of their own, two of them with address-space
randomization off (``setarch -R``) and three of them at once to load the
machine, and ran its mirroring pass alone on a database saved just before
it, 20 times, five at a time.

=============================== =============================================
lane stage                      result
=============================== =============================================
synthesis, floorplan,           byte for byte the same in both builds
global placement
place (repair, legalizing)      the same cells at the same places
place (``optimize_mirroring``)  a different orientation on 3 cells
clock tree, from one place      byte for byte the same in two runs
database
route (4 threads), from one     byte for byte the same in two runs
clock-tree database
=============================== =============================================

============================================ ======== ==================
place stage runs                             mirrored wire after (um)
============================================ ======== ==================
``make lane-final`` in ``build/``            9444     139457.9
second clone, beside it                      9443     139457.6
seven runs in clones (ASLR on and off,       9443     139457.6
three at once)
mirroring alone on the saved database,       9444     139457.6
20 runs
============================================ ======== ==================

The two routes from the clock tree of the 9443 outcome read setup +14.2 ps
and hold +11.4 ps (SS) in the route stage's report, the clean run's lane;
the route of ``build/`` (9444, 139457.9 um) read +7.0 and +11.9 ps.

So ``optimize_mirroring`` does not give one answer for one database: which
cells it flips depends on the state of the process that runs it, not on
its input. Address-space randomization alone does not move it, and we did
not find which earlier step of the OpenROAD session does. Every later stage follows
the three flipped cells: the clock tree, the router and the repairs all
start from a different layout, and the figures at the end differ by a few
ps. The lane of ``build/`` on 2026-12-24 came out with setup +7.0 ps and
hold +3.9 ps at its final stage, the figures of release 1.1's lane, while
the clean run's lane gave +14.2 ps.

Size of the spread
------------------

One different mirroring outcome moved these figures between the two
builds of the same commit:

================================================ ============ ============
figure                                           release 1.1  clean run
================================================ ============ ============
lane setup at SS (sign-off)                      +7.0 ps      +14.2 ps
top setup at SS before the timing ECO            -33.6 ps     -25.0 ps
lanes before the top flops, SS / FF              36.3 / 20.2  19.6 / 5.4
top setup at SS, signed off                      +4.0 ps      -1.8 ps
flat insertion delay, SS                         589.3 ps     595.5 ps
flat skew, SS                                    68.4 ps      86.9 ps
================================================ ============ ============

A margin of about 10 ps on setup and on the insertion delay covers this
spread, and the clock budget keeps more than that (``doc/clock_budget.rst``).

Fix
---

Both place stages no longer mirror cells (``flow/kps_lane/place.tcl``,
``flow/kps_top/place.tcl``). The pass gained 1.2% of the lane's wire
length. The lane and the top must be built again from their place stage,
and the next clean ``make signoff`` is the test: the lane of ``build/`` was
built before the change. Detailed routing at a fixed thread count was
compared above and repeats exactly; the top's stages after the tree were
not compared.
