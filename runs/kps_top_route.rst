Top floorplan, global route and detailed route
==============================================

These runs took the top from the first clock tree to a routed database,
around the routed lane's abstract and timing views (``build/kps_lane/views``).
Figures are in ps and um unless stated.

Spine height
------------

The first global route of the top (22 um spine) did not converge. One pass
of the router without congestion iterations, on the tree's database, showed
where it stood:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              664263        235438           35.44%            10 /  0 / 35504
   M4              674214        273487           40.56%             8 /  0 / 38485
   M5              637483         42963            6.74%             0 /  5 / 125
   M6              417278        134820           32.31%             6 /  0 / 4192
   M7              399691           215            0.05%             0 /  0 /  0

All of the overflow was horizontal, and all of it lay in the spine's band
(y from 107 to 140) or in the lanes' blocked area next to it, where the
router had pushed nets once the spine was full. The vertical layers were
nearly empty. The spine carries the 256-bit deal bus and its control to all
six slices, and the result buses to the east column, besides its own
wiring, and the lanes block M1 to M6. The spine's utilization was lowered
from 0.50 to 0.32, which makes it 34.56 um high and the die 403.488 x
259.2 um. The same pass on the new placement overflowed by 1,865 (from
78,593), and the full global route with 30 congestion iterations ended with
no overflow on any layer.

Global placement
----------------

With the taller spine, global placement at a target density of 0.60
diverged (GPL-0305) in the top-level region, which holds the west and east
columns, and the timed pass then inflated the design by 89%. Runs at 0.66
(failed, GPL-0307), 0.60 without timing (completed) and 0.50 with timing
(completed) were made side by side. The stage now uses 0.50. Both passes
still revert once to an earlier iteration (GPL-0999, overflow 0.25), and
detailed placement moves cells by 0.6 um on average and 49.5 um at most.
Placed setup slack at SS with ideal clocks is -7.5 (TNS -15.7), on a path
inside one spine slice.

Repair after global route
-------------------------

Repair on global-route parasitics crashed OpenROAD in twelve of thirteen
runs (signal 11 or 6), in repair_timing, in the incremental route after it
or in the next timing query, with and without the platform's dont-use list
and ``pin_access``, on one, six and eight threads. The one that completed
had the same script as one that crashed. The last trace was an index out of
range in the timer's edge table. A session that had made no edit yet, on
the same database, crashed too while another passed, and with address
randomization off a crashing script crashed every time, so the crash
follows the session's contents rather than chance alone. The cause was not
found.

The route comes from the one global-route run that completed (02:13, the
``route.tcl`` now committed). Before its repairs it read setup -73.1 at SS
and hold -23.2 at FF. Its repairs brought setup to -23.3 (TNS -56.0) and FF
hold to -21.4 (TNS -1,627.4), with no overflow. A clock-tree stage with a
60 ps setup margin and delay cells for the ingress hold misses, followed by
a global-route stage that edits nothing, was written next. Its clock-tree
runs crashed three times before their first save (once with two copies side
by side), so the global-route half never ran. On the routed database, a
session that adds the delay cells crashed twice right after extraction, and
an ECO session that repairs slew, setup and hold on the extracted
parasitics got through its repairs (175 buffers for slew, 75 hold buffers,
311 new or resized cells) but was stopped in its detailed route for lack of
time. None of these is committed.

Detailed route
--------------

The detailed route (``flow/kps_top/droute.tcl``) ran 2 h 49 min on six
threads (21.4 GB), in a scratch copy of the checkout on the same global-route
database, and its database was copied into the build folder. The first pass
left 16,897 markers, the eighth 27, and from the twelfth on 16 that 52 more
iterations did not move. All 16 are on M6 at the west edge, where ingress
pins on M6 lie on the core grid's M6 straps:

.. code-block:: text

   violation type: Short
           srcs: net:VSS net:in_tdata[27]
           bbox = (0.0000, 119.7090) - (0.0830, 119.7120) on Layer M6
   violation type: Metal Spacing
           srcs: net:VDD net:in_tdata[122]
           bbox = (0.0000, 66.3810) - (0.1790, 66.4320) on Layer M6

The pin placer must keep M6 pins off the straps' tracks, or the pins must
move to M4, which needs a new floorplan and route of the top. Wire length is
504,533 um and there are 508,811 vias. No antenna rule exists in the kit's
technology LEF, and check_antennas found nothing.

Extracted timing
----------------

``make top-final`` (66 s) renames the clock trunk's and cloned gates' nets,
which had the names of their driving instances and lost their parasitics in
a SPEF read, extracts the SPEF, writes the netlist, the abstract and the
per-corner views, and streams the GDS with the lane's own merged in.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (SS)
     - setup TNS (SS)
     - hold (SS)
     - hold (FF)
     - hold TNS (FF)
   * - clock tree, placement parasitics
     - +3.0
     - 0
     - +7.2
     - -19.9
     - -1,416.6
   * - global route, after repair
     - -23.3
     - -56.0
     - +12.3
     - -21.4
     - -1,627.4
   * - routed and extracted (``final.rpt``)
     - -28.4
     - -303.2
     - +14.4
     - -12.0
     - -233.5
   * - flat, with each lane's netlist and SPEF
     - -28.4
     - -303.2
     - +5.2
     - -20.6
     - -1,069.0

The worst setup path runs from a staging entry's mask register in a spine
slice through a ``BUFx2`` that drives 23 loads (281 ps of slew) into the
serializer's chunk mux. The worst hold paths are the ingress inputs into
their port registers, which the input budget counts from the flops' mean at
FF while they are clocked some 60 ps after it.

The project's own checks on the routed top (``make flat-checks``,
``make scan-shift``):

.. code-block:: text

   insertion: 590.0 ps at g_lane[2].u_lane/g_bank[7].u_queue.entries[38]_reg/CLK, limit 595 ps
   skew: 74.4 ps, earliest sink 515.6 ps at g_lane[4].u_lane/u_ring.u_sort.g_column[2].u_stage.q[96]_reg/CLK, limit 100 ps
   flat: hold buffers 3228.4 of 37682.8 um2, 8.57%, limit 10%
   kps_top      47482       0   0.00%  build/kps_top/final.v
   SCAN SHIFT PASS: top, 176 chains, longest 386 flops

Flat timing fails on setup at SS (func) and hold at FF (func -20.6, shift
-11.7). The paths that cross between the levels keep +313.9 of setup and
+25.8 of hold or more.
