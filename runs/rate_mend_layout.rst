Layout of the ingest-rate mend
==============================

The ingest-rate mend changes both levels. The lane stores its records in the
banks in turn and takes the input budgets that the clock budget now derives
(165 ps max, -65 ps min). The top holds five staging entries per lane and
40 top scan chains. Both levels are laid out again from synthesis, on a new
machine with an empty build folder, from the branch that became main. The
rates are recorded in ``runs/rate_tests.rst``.

Synthesis
---------

The ring carries each block's bank offset in its pass tag, decodes the next
pass's banks at stage 10, and stores each position's bank at stage 0. A first
version added the offset inside the crossbar, on the select of the 8:1 read
multiplexers behind the SRAMs, and flattened synthesis grew the lane by
170 um². With the bank stored at stage 0 the crossbar selects straight from a
register again.

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - area (um², SRAMs included)
     - flops
   * - lane, release 1.1 RTL
     - 28,527
     - 6,526.6
     - 6,028
   * - lane, offset added in the crossbar
     - 29,994
     - 6,696.3
     - 6,075
   * - lane, bank stored at stage 0
     - 29,397
     - 6,638.9
     - 6,099
   * - top logic, five staging entries
     -
     - 6,091.2
     - 14,392

The lane's core stays at the frozen 110.592 x 110.70 um (floorplan:
``cells 3887.0 um2, banks 2809.0 um2, utilization 54.7%``), and the
floorplan no longer sizes it from the netlist. The top's spine height stays
at the frozen 34.56 um, where the fullest pair of slices now fills 38.7% of
its share (``fullest pair 1612.6``), against 32% when the height was set.
The top's die is 403.488 x 259.2 um as before.

Lane layout
-----------

``make lane-final``, with the lane's detailed route on 8 threads in place of
4.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - setup at SS
     - hold
   * - clock tree
     - 310 s
     - +28.3 ps
     - +2.6 ps
   * - route (detailed route 38.6 min, 0 violations, 0 antenna)
     - 2,678 s
     - +26.3 ps
     - +1.5 ps (FF)
   * - hold ECO (one threshold swap on an SRAM write-data path)
     - 38 s
     - +26.3 ps
     - +6.2 ps (FF)

The worst setup path runs from the ring's entry pointer through the block
count and the entry's bank mask to the SRAM enables
(``entry_block[3]_reg`` to ``g_bank[7].u_bank.u_sram.u_ram``), where the
rotation by the block's offset now sits. The lane's tree is 255.6 ps mean at
SS with a spread of 39.7 ps over 6,099 flops, and the SRAM clock pins are
7.3 to 10.6 ps before the flops' mean.

Lane sign-off
-------------

The first sign-off run of this lane (``signoff run signoff/kps_lane.toml
-j 4 --record``) failed one item:

::

    fail slew/func/SS: 2 pins over; worst place1272/A 0.3207 ns (at most 0.32), _47458_/A1 0.3201 ns (at most 0.32)

Both pins hang on one net of 41 loads, driven by ``place1274``
(``BUFx3_ASAP7_75t_R``), which the route stage had repaired on global-route
parasitics. The lane's hold ECO stage now also swaps the driver of every net
with a pin over 312 ps at SS to the low threshold, on the same footprint,
while hold at FF keeps its 6 ps margin. It swapped that one driver, and no
pin is left over 312 ps. The stage's flow timing matched sign-off's slew to
0.01 ps (320.66 ps).

The second run reads ``SIGNOFF PASS kps_lane: 28 passed``, and its figures
are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 lane
     - this lane
   * - setup at SS
     - +7.0 ps
     - +26.3 ps
   * - hold
     - +3.9 ps
     - +6.2 ps (FF)
   * - worst slew at SS
     -
     - under 312 ps
   * - IR drop (VDD, VSS)
     -
     - 0.41%, 0.40% (limit 0.8%)
   * - power in the workload, TT
     - 51.6 mW
     - 52.1 mW
   * - synthesized cells
     - 28,527
     - 29,389
   * - mutants
     - survivors noted in the log
     - two survivors, ``res_data[4]`` held between words and bit 7 of a
       length-table row, as before

The lane's bench, gate simulation and mutants ran with the longer workload
(53,725 cycles), and every run passed.

Top, first tree stage and global route
--------------------------------------

The top was placed and its tree built on the lane above, before the lane's
bank step after full blocks, to judge the denser spine and the trunk rule.
Its lane views (LEF and timing) did not change with the lane's slew swap,
so the top's stages stayed valid across it.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - setup at SS
     - hold
     - notes
   * - placement (ideal clocks)
     - 25 s
     - +55.0 ps
     - +5.8 ps
     - worst path ``u_dealer/stage_credits`` to ``deal_take``
   * - tree stage
     - 493 s
     - +17.7 ps
     - +3.7 ps
     - 921 hold buffers (1,470 in the last clean build); top flops 481.5 ps
       mean at SS, spread 67.8 ps; lane pins 256.4 ps, spread 2.9 ps
   * - global route and repair
     - 741 s
     - +14.1 ps
     - +15.3 ps (SS), +8.0 ps (FF)
     - no overflow, 873 hold buffers in repair, 667,182 um of wire

The first global route of this tree stage, with the wider rule on all seven
trunk nets, did not end: the router spent 37 minutes in its extra
iterations and dropped the rule net by net (``GRT-0273 Disabled NDR (to
reduce congestion) for net: lane_clock_column_0_clk``). Global routes of the
tree stage's database alone, ten congestion iterations each, gave:

.. list-table::
   :header-rows: 1

   * - trunk rule
     - layer adjustment
     - result
   * - on all seven nets
     - 0.25
     - rule dropped on the column nets, one at a time
   * - on all seven nets
     - 0.20
     - rule dropped on ``lane_clock_column_2_clk``, then no overflow
   * - on all seven nets
     - 0.15
     - no overflow, 19.8% of the resources used
   * - double width, single spacing
     - 0.25
     - rule dropped on ``lane_clock_column_2_clk``, then no overflow
   * - none
     - 0.25
     - no overflow in 76 s
   * - on the four nets above the columns
     - 0.25
     - no overflow in 73 s

The column nets meet the lane clock pins among the lanes' signal pins, so
the tree stage now leaves them on the default rule. On global-route
parasitics, the lane pins of the west and east columns read 239.1 to
239.7 ps at SS, within 0.6 ps of each other, and the middle column's
249.2 ps, where the tree stage's delay buffer, sized on placement
estimates, now makes it 10 ps late. At FF all six pins lie within 0.8 ps.
The last clean build had its west column 30 ps late only after detailed
routing, so this is judged again on the routed top.

Lane with the bank step after full blocks
-----------------------------------------

The lane then took a step of three banks after each full block, which kept
full blocks with short keys ahead of tied ones from losing rate to the write
queues (``make bench-rate-mixed``), and was laid out again from synthesis:
29,516 cells, 6,647.4 um², 54.8% of the frozen core.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - setup at SS
     - hold
   * - clock tree
     - 257 s
     - +24.7 ps
     - +5.0 ps
   * - route (detailed route 34.6 min, 0 violations, 0 antenna)
     - 2,418 s
     - +28.9 ps
     - +3.4 ps (FF)
   * - hold ECO (ten threshold swaps, no slew swap)
     -
     - +28.9 ps
     - +3.4 ps (FF)

The last path under the 6 ps margin runs from the port ``scan_in[0]`` to a
length-table register's scan input, with no cell of the lane on it to swap.
The lane's tree is 253.0 ps mean at SS with a spread of 33.0 ps. The top's
stages before it were made on the lane of the section above and start again
from the floorplan, since the lane's timing views changed.

Its sign-off run (``signoff run signoff/kps_lane.toml -j 4 --record``) reads
``SIGNOFF PASS kps_lane: 28 passed``: setup +28.9 ps at SS, hold +3.4 ps,
IR drop 0.48% (VDD) and 0.39% (VSS) against 0.8%, 52.05 mW in the workload
at TT, and 29,508 cells. The mutant check passes with five survivors noted
in its log, a different draw from the run above, since the RTL changed:
bit 2 of the ingest FIFO's count, ``res_data[4]`` held between words, the
reset value of ``ing_credit``, bit 7 of a length-table row, and one write
queue's push held high for its fourth entry. ``runs/signoff.csv`` holds
this run's figures.

Top on the final lane
---------------------

``make top-groute`` on the lane above ran every top stage again from the
floorplan. The fullest pair of spine slices fills 38.7% of its share, and
placement, at +55.0 ps with ideal clocks, and the tree stage, at +17.7 ps
and +3.7 ps with 932 hold buffers, came out as on the earlier lane.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - setup at SS
     - hold
     - notes
   * - global route, before repair
     -
     - -12.2 ps
     - -22.8 ps (SS), -35.3 ps (FF)
     - no overflow, 665,851 um of wire
   * - global route, after repair
     - 1,148 s
     - +17.1 ps
     - +16.1 ps (SS), +0.9 ps (FF)
     - 529 hold buffers, no overflow after the incremental routes

On global-route parasitics the lane pins of the west and east columns read
240.0 to 240.3 ps at SS and the middle column's 250.1 and 250.2 ps. At FF
all six lie between 142.0 and 142.4 ps. The top is not routed in detail in
this record.

Its detailed route (``make top-route``, 14 threads) was first stopped
unfinished after three iterations by the end of a session, and then run
again from the global route's database. The router's markers went:

.. code-block:: text

   iteration 0  22,764   30 min
   iteration 1   3,186   14 min
   iteration 2   2,177   10 min
   iteration 3     131    7 min
   iteration 4      31    2 min
   iteration 5      28   14 min, guide tiles, one thread
   iteration 6      22   10 min, guide tiles, one thread
     Viol/Layer          M3     M5
     Metal Spacing        1      0
     Rect Only            0     21

The 21 Rect Only markers on M5 stayed from the fourth iteration on, while
the router worked on the others one tile at a time. M4 and M5 are
rectangle-only layers in the kit, and the trunk's rule gave its nets twice
the width there, so a wide wire meets narrower via landings. No earlier
route of the top, all without the rule, left such a marker. With up to 24
iterations at about ten minutes each the run would have gone on for hours
on markers that it did not move, so it was stopped in its seventh iteration
and nothing was saved. The trunk's rule now keeps the width of M4 and M5
and doubles only the spacing there, with twice the width on M6 and M7, and
the top's stages run again from the tree stage.


Top routed on the final lane
----------------------------

``make top-final`` ran the top's stages again from the tree stage, with the
trunk's rule narrow on M4 and M5, the timing ECO on 14 threads holding the
inputs early by the hold ECO's offsets, and the threshold swaps kept off
cells with under 15 ps of hold slack. Stage times are on 14 threads for the
routes.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - setup at SS
     - hold
     - notes
   * - tree stage
     - 581 s
     - +17.7 ps
     - +7.1 ps (SS), +3.7 ps (FF)
     - 932 hold buffers; lane pins 256.4 ps mean at SS, spread 2.9 ps
   * - global route and repair
     - 727 s
     - +12.6 ps
     - +16.1 ps (SS), +9.6 ps (FF)
     - 1,213 hold buffers; lane pins 268.5 to 274.5 ps at SS
   * - detailed route
     - 3,634 s
     - -27.0 ps
     - -15.7 ps (SS), -20.4 ps (FF)
     - 0 markers after seven iterations; extracted, before the ECO; 55
       pins over the slew limit
   * - timing ECO
     - 4,143 s
     - +23.7 ps
     - +22.2 ps (SS), +6.6 ps (FF)
     - 139 cells added (51 of them hold buffers), 53 resized; the whole
       layout routed again from its guides, 0 markers
   * - threshold swaps
     - 74 s
     - +23.7 ps
     - +6.6 ps (FF)
     - no path within 5 ps; two slew drivers to the low flavour, one pin
       left over the limit
   * - hold ECO
     - 101 s
     - +23.7 ps
     - +6.6 ps (FF)
     - nothing changed, so the wires stayed and no route ran

The detailed route showed no Rect Only marker. On the extracted parasitics of
the ECO the lane pins read 242.5 ps at SS and 153.2 ps at FF, and the hold
ECO's estimate puts the lane flops 21.5 ps (SS) and 10.9 ps (FF) before the
top flops' mean. With the inputs held early, one input path keeps 0.1 ps of
the 4 ps margin at FF, which repair did not raise.

Sign-off of this layout
-----------------------

``signoff run signoff/kps_top.toml -j 7 --record`` on this layout failed two
checks, each at one place:

::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 1 pins over; worst wire8232/A 0.3344 ns (at most 0.32)
            fail slew/func/TT: 1 pins over; worst wire8232/A 0.3277 ns (at most 0.32)
            fail slew/func/FF: 1 pins over; worst wire8232/A 0.3263 ns (at most 0.32)
    FAIL  drc          3 of 4 items passed, 2682 s
            fail rule/M6.W.3: 2 of 'M6 vertical width may not be an even integer multiple of its minimum width'
              at (197.04, 129.49) in kps_top, (196.64, 129.49) in kps_top; stock blocks have none
            note: the deck ran on 214 of the die's 1066 windows; --seed draws others
    figures: synth_cells=33076 cell_area_um2=8533.8 wire_length_um=5.5777e+05 power_mw=331.63
             setup_slack_ns=0.023703 hold_slack_ns=0.006552 timed_endpoints=58682 ingress_gbps_per_lane=4
    SIGNOFF FAIL kps_top (not signed off): 27 passed; failed: drc, electrical

Since the run failed, its figures were not kept in ``runs/signoff.csv``,
which still holds those of the last build signed off.

The DRC markers lie at the die's centre, where the trunk starts, and the
trunk's nets are the only ones that the flow makes wider on M6. The width
tables of M6 and M7 allow 1, 5, 9 and more times the minimum
width, and the deck flags even multiples, so the double width is illegal
there as well as on the rectangle-only M4 and M5. The deck judged 214 of
1066 windows, so other trunk segments may break it too. The trunk's rule
now keeps the minimum width on every layer and doubles only the spacing.
Whether the lane columns then stay within 10 ps of each other is to be
measured on the next routed top.

The slew miss is at ``wire8232``, a repeater in the chain from
``scan_out_buffer_145`` to the port ``scan_out[145]``, which global-route
repair built. Its input net is
200 um long, from a BUFx8 at (283.5, 121.2) to a BUFx12f at (383.4, 20.5), with
31.4 fF of wire and one load. The slew is almost the same at FF as at SS,
so the wire sets it, and the threshold swap of its driver could not mend
it. The hold ECO stage now puts a copy of the driver halfway along such a
net. Its run on this layout added ``slew_repeater_0`` (a BUFx8 halfway
along) and began to route the whole layout again from the guides. It was
stopped in the router's second iteration, to leave the machine to the
sign-off run, so the repair is not yet routed.

Project checks on this layout
-----------------------------

``make -k signoff-checks`` on the same layout (``build/flat_checks``):

.. code-block:: text

   xcheck: outputs known for 1113 cycles, XCHECK PASS
   check-targets, check-targets-top: PASS
   scan shift: lane 24 chains of at most 255 flops, top 184 chains of at most 360, PASS
   flat timing SS func: setup +23.7 ps, hold +15.7 ps; FF func and shift: hold +0.4 ps
     (g_lane[1].u_lane/res_data[20]_reg to g_lane[1].u_spine/result_data[20]_reg)
   flat insertion: 575.7 ps at SS (u_dealer/deal_data[57]_reg), limit 595
   flat skew: 108.2 ps at SS, 96.7 ps at TT, 94.8 ps at FF, limit 100   FAIL at SS
   hold buffers: 6.74% of the flat cell area, limit 10%
   SLVT share: 0% at both levels, limit 25%

At SS the lanes' flops read 484.5 to 493.9 ps on average, the middle column
the earlier, and the SRAMs 471.0 to 480.4 ps. The top's own flops span
472.2 to 575.7 ps, 103.5 ps, so the top's tree alone breaks the limit. Its
latest registers sit behind leaf clones of the tree stage: the clock path to
``u_dealer/deal_data[57]_reg`` passes ``clkbuf_3_4_0_u_dealer/deal_clk``,
which drives 47.4 fF, and then ``clock_leaf_clone_0``, whose stage takes
77.7 ps for a load of 4.8 fF, so most of it is the clone's input wire. The
framer's ``clock_leaf_clone_39`` takes 66.8 ps the same way. The timing
ECO moves such buffers toward their drivers only for registers near the
595 ps insertion limit, and these are at 575 ps, so it left them. The next
step is to give that move a target from the earliest sink as well, which
has not been tried.

Skew target for the timing ECO
------------------------------

The timing ECO's clock-buffer move now takes its target from the flat skew
as well: no top register later than the earliest sink plus 100 ps less an
8 ps margin. The earliest sink is the earliest top register, or a lane's
clock pin plus the lane's measured latency (216.8 ps at SS) less 15.5 ps,
since the lane's flops span 201.3 to 238.4 ps in that measurement.

A probe ran the ECO's first step alone, without placement or routing, on
the routed database of this layout (``route.odb`` and its SPEF, trunk rule
still twice as wide on M6 and M7). Its first version counted the lanes' own
clock pins, which ``all_registers`` returns for the lane's timing view, as
the earliest sinks (255.0 ps), and moved 380 buffers up to the tree's root.
They are now left out. The second run reads:

.. code-block:: text

   before insertion at SS: latest top register 574.9 ps at u_framer/frame_push_reg/CLK
   clock move target 548.3 ps at SS: earliest sink 456.3 ps at g_lane\[1\].u_lane (estimate)
   clock buffer clock_leaf_clone_31 moved 4 tenths of the way ...: input wire 53.2 ps, registers below 574.9 to 574.9 ps, farthest 47.3 um
   clock buffer clock_leaf_clone_0 moved 4 tenths of the way ...: input wire 42.6 ps, registers below 571.8 to 572.1 ps, farthest 49.1 um
   clock buffers moved, insertion at SS: latest top register 545.5 ps at u_framer/frame_descriptor[10]_reg/CLK

Eleven buffers moved: eight leaf clones (input wires of 14 to 53 ps), a
leaf of the dealer (41 ps) and two buffers of one clock gate's branch
(10 ps). The figures after the move are on
placement estimates for the moved nets, which read low against extraction,
so the routed skew is still to be measured.

With the spacing-only trunk rule (``fcc2554``), ``make top-groute`` ran the
tree stage and global route again (609 s for the global route). Both read
as before: setup +12.6 ps at SS, hold +16.1 ps (SS) and +9.6 ps (FF) after
repair with 1,213 hold buffers, and the lane pins at 268.5 to 274.5 ps at
SS, since the global route's parasitics take no account of a wire's width.
Its detailed route, the ECO stages and the sign-off run follow in the next
section.

Top routed with the three fixes
-------------------------------

``make top-final`` on 2026-12-26 ran the detailed route from that global
route (spacing-only trunk rule), then the ECO stages at ``a3af2c9``: the
timing ECO with the skew target and, new here, a halfway repeater on every
two-pin signal net behind a buffer longer than 180 um, and the hold ECO with
its slew repeater. The long-net split first ran after the placement
estimates of the clock moves, and ``repair_design`` stopped on EST-0104
(inconsistent parasitics state); it now runs before them. Stage times are
on 14 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - setup at SS
     - hold
     - notes
   * - detailed route
     - 3,454 s
     - -27.0 ps
     - -15.7 ps (SS), -20.4 ps (FF)
     - 0 markers after seven iterations (21,795, 3,184, 2,136, 82, 7, 7,
       0); extracted, before the ECO; 55 pins over the slew limit, the same
       as the build before
   * - timing ECO
     - 4,258 s
     - +17.4 ps
     - +20.1 ps (SS), +6.6 ps (FF)
     - 11 clock buffers moved (target 548.3 ps at SS from lane 1's
       estimate of 456.3 ps, latest top register 574.9 to 545.5 ps on
       estimates), 3 long nets split (184.9, 274.2 and 200.6 um), 143
       cells added (57 hold buffers), 52 resized; the whole layout routed
       again, 18 markers in the 5th and 6th iterations and 0 after the 7th
   * - threshold swaps
     - 58 s
     - +17.4 ps
     - +6.6 ps (FF)
     - no path within 5 ps; one slew driver to the low flavour
   * - hold ECO
     - 3,773 s
     - +19.4 ps
     - +20.4 ps (SS), +6.3 ps (FF)
     - one clock leaf split: ``clkbuf_5_18_0_u_dealer/deal_clk``, which
       the timing ECO had moved 43 um toward its driver, read 74.1 ps of
       clock slew at SS at its two registers; its copy
       ``clock_leaf_split_0`` takes the farther one. No slew miss was left
       for the repeater. The whole layout was routed again (22,487 markers
       in the first iteration, 0 after the 7th).

The hold ECO's estimate puts the lane flops 25.7 ps (SS) and 14.6 ps (FF)
before the top flops' mean (483.7 ps at SS). With the inputs held early one
path keeps -2.0 ps at FF against the over-constrained budget in both ECO
stages, which repair did not raise; the SDC alone reads +6.3 ps.

Project checks on the layout with the three fixes
-------------------------------------------------

``make -k signoff-checks`` on that layout, run beside the sign-off run
(``build/flat_checks``), 2026-12-26, every check PASS:

.. code-block:: text

   xcheck: outputs known for 1113 cycles, XCHECK PASS
   check-targets, check-targets-top: PASS
   scan shift: lane 24 chains of at most 255 flops, top 184 chains of at most 360, PASS
   flat timing SS func: setup +19.4 ps, hold +15.7 ps; SS shift: hold +16.9 ps
   flat timing FF func and shift: hold +2.0 ps
     (g_lane[1].u_lane/res_data[20]_reg to g_lane[1].u_spine/result_data[20]_reg)
   flat insertion: 568.3 ps at SS (u_framer/frame_data[48]_reg), 436.6 ps TT, 363.7 ps FF, limit 595
   flat skew: 99.2 ps at SS, 89.1 ps at TT, 88.9 ps at FF, limit 100
   hold buffers: 6.74% of the flat cell area, limit 10%
   SLVT share: 0% at both levels, limit 25%

The flat skew passes with 0.8 ps to spare at SS. Its earliest sink is a lane
1 flop at 469.1 ps, and the top's own flops now span 472.6 to 568.3 ps
(95.7 ps), against 472.2 to 575.7 ps before the skew target. The latest top
register moved from 575.7 ps to 568.3 ps, 22.8 ps later than the timing
ECO's estimate of 545.5 ps: the estimates of the moved buffers' nets read
low against extraction, as the ECO's margin of 8 ps assumed, but by more.
