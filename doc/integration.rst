Montauban-KPS integration notes
===============================

``kps_top`` is handed to chip integration as one hardened block. The
analytics accelerator carries four of them, one per query pipeline, and each
takes its records from the pipeline's filter engine on its west edge and
sends its permutation words to the merge unit on its east edge. The block
contains six placed copies of the hardened lane ``kps_lane`` (``LANES`` = 6)
and their 48 SRAMs. Its ports and their behaviour are given in
*Montauban-KPS interfaces*, and its clocking in *Montauban-KPS clock budget*.

For release 1.2 the sign-off command read ``SIGNOFF PASS kps_lane``
(28 passed) on the lane built at ``07a02ff`` and ``SIGNOFF PASS kps_top``
(29 passed) on the top built at ``a3af2c9``; ``make -k signoff-checks``
passed every project check on that build, and ``make handoff`` wrote its
views and passed its read-back checks (run record *Layout of the ingest-rate
mend*, sections Top routed with the three fixes and Project checks on the
layout with the three fixes). ``make signoff`` from a clean checkout at
``87a5f49``, whose stage inputs are release 1.2's, made the same layout
again and read SIGNOFF PASS at both levels with every project check
passing, so release 1.2 is signed off (run record *make signoff from a
clean checkout, release 1.2's design*). Every figure below comes from that
build.

Outline and pins
----------------

The block is a rectangle of 403.488 x 259.2 um. Its abstract obstructs M1 to
M9 over the whole outline, so chip routing must pass around it. Signals route
on M2 to M7 inside the block, and M8 and M9 carry its power grid.

All signal pins lie on the west or the east edge, at the die boundary, on
M4. Only ``clk`` and ``rst_n`` are fixed by the floorplan script. The
pin placer put the others where their loads are, so no bus is in bit order
and the lanes' scan pins sit among the data pins. The table gives the span of
each group (y from the south edge), and the abstract
(``build/kps_top/views/kps_top.lef``) holds the exact positions, which
integration must read from it.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layers (pins)
     - y span (um)
   * - ``clk``
     - west
     - M4
     - 129.612, fixed
   * - ``rst_n``
     - west
     - M4
     - 130.380, fixed
   * - ``in_tdata[255:0]``
     - west
     - M4
     - 70.956 to 189.804
   * - ``in_tkeep[31:0]``
     - west
     - M4
     - 68.940 to 125.196
   * - ``in_tuser[8:0]``
     - west
     - M4
     - 108.972 to 121.932
   * - ``in_tlast``, ``in_tvalid``, ``in_tready``
     - west
     - M4
     - 153.708, 153.996, 152.652
   * - ``scan_en``
     - west
     - M4
     - 200.748
   * - ``scan_in[143:0]`` (lane chains)
     - west
     - M4
     - 108.108 to 151.308
   * - ``scan_in[183:144]`` (top chains)
     - west
     - M4
     - 254.604 to 258.348
   * - ``out_data[63:0]``
     - east
     - M4
     - 1.836 to 154.284
   * - ``out_valid``, ``out_ready``
     - east
     - M4
     - 141.132, 141.036
   * - ``scan_out[143:0]`` (lane chains)
     - east
     - M4
     - 108.204 to 150.732
   * - ``scan_out[183:144]`` (top chains)
     - east
     - M4
     - 2.892 to 6.636
   * - ``VDD``, ``VSS``
     - top face
     - M9
     - 19 straps each, full height

The pins are 0.084 x 0.024 um, except ``clk`` and ``rst_n``
(0.240 x 0.024 um). They keep to M4, where the block's grid has no shapes at
its edges.

Clock
-----

``clk`` runs at 1.0 GHz in the ``func`` mode and at 100 MHz in scan shift,
and it enters at the middle of the west edge. The flat insertion delay to
the latest flop or SRAM clock pin is 568.3 ps at SS, against the 595 ps
limit, and the flat skew over all sinks is 99.2 ps at SS, 89.1 ps at TT and
88.9 ps at FF, against 100 ps (``make flat-clock``). The worst clock slew at
a top register is 33.6 ps at TT, against 60 ps (``make top-signoff``).

The port budgets do not count from the ``clk`` pin. They count from the mean
clock arrival at the top's own registers, which is the reference of the SDC
(the sign-off tool's ``at_mean_arrival``). The filter engine and the merge
unit must therefore be clocked with a matched insertion delay, so that their
port registers see the edge at about the arrivals in the table. Any mismatch
comes off the port budgets.

.. list-table::
   :header-rows: 1

   * - corner
     - mean arrival at the top's registers, sign-off
     - furthest port register from that mean
     - mean arrival in the hand-off SDC's session, ``func`` / ``shift``
   * - SS
     - 481.4 ps
     - 28.3 ps
     - 481.4 ps / 482.5 ps
   * - TT
     - 363.3 ps
     - 32.7 ps
     - not computed
   * - FF
     - 297.6 ps
     - 38.7 ps
     - 285.7 ps / 283.9 ps

The sign-off figures come from its port-register clock check, which loads
one corner at a time. The hand-off SDC of each mode is written from the
final database with the slow and fast corners loaded together, and its
writer prints the mean it picked the reference from; at FF that session
reads 11.9 ps (``func``) and 13.7 ps (``shift``) earlier than sign-off.

``at_mean_arrival`` picks the register clock pin nearest the mean and gives
it to each port delay as ``-reference_pin``. In release 1.2's hand-off SDC
the reference pin is ``g_lane[0].u_spine/g_entry[1].data[85]_reg/CLK`` in
``kps_top_func.sdc`` and ``g_lane[3].u_spine/ing_data[4]_reg/CLK`` in
``kps_top_shift.sdc``, one pin for both corners in each file. The SDC needs
no file from outside the repository. The pin can change with a rebuild.

Port timing
-----------

All ports are timed with a ``BUFx2_ASAP7_75t_R`` driving each input,
``clk`` included, and a 4 fF load on each output, with 30 ps of setup and
8 ps of hold uncertainty and 5% derates. The port delays below are on the
reference above. A minimum input delay of 0 means that the chip side must not
change an input before that reference edge, and a minimum output delay of 0
that the receiving register may need no hold time after it.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - max
     - min
   * - ``in_tdata``, ``in_tkeep``, ``in_tuser``, ``in_tlast``, ``in_tvalid`` (inputs)
     - both
     - 650 ps
     - 0 ps
   * - ``in_tready`` (output)
     - both
     - 650 ps
     - 0 ps
   * - ``out_ready`` (input)
     - both
     - 450 ps
     - 0 ps
   * - ``out_data``, ``out_valid`` (outputs)
     - both
     - 450 ps
     - 0 ps
   * - ``rst_n`` (input)
     - both
     - 300 ps
     - 0 ps
   * - ``scan_in`` (inputs), ``scan_out`` (outputs)
     - ``shift``
     - 2500 ps
     - 0 ps

The reserved bits ``out_data[31:29]`` are tied to 0, so the timing views
have no arc for them. In ``func`` the scan ports keep only their hold checks, because ``scan_en``
is low and no flop samples scan data. ``scan_en`` is held at a constant in
each mode, so no path from it is timed, and the tester must treat it as a
static signal.

In the top's own views every port path meets setup and hold at SS, TT and
FF. Flat timing (``make flat-timing``), with both levels' registers setting
the reference, meets setup by +19.4 ps at SS and hold by +15.7 ps at SS and
+2.0 ps at FF over all paths, ports included; its worst hold path runs from
a lane's ``res_data`` register to the spine. The input paths alone were not
timed apart on release 1.2.

Reset
-----

``rst_n`` is synchronous and active low, with a minimum length of one cycle.
It is captured by plain registers with no synchronizer, so it must be driven
from the chip's reset logic in step with ``clk``. Its 300 ps budget leaves
670 ps inside the block, because ``out_valid`` falls on the first edge that
samples ``rst_n`` low and the raw reset therefore crosses to the egress
register on the east edge within the cycle (run record *Top placement: the
raw reset to the egress register*). The ``rst_n`` pin sits 0.768 um above
``clk``, and the chip should drive it from a register of its reset logic
next to them.

A reset drops every record and word that has not left. ``in_tready`` rises
on the fourth edge that samples ``rst_n`` high, and the key-length limit and
tag base are then back at 64 bytes and 0, so the filter engine must resend
its configuration beat after each reset.

Power
-----

The block's grid is a mesh of 1.6 um straps at a 21.6 um pitch, horizontal
on M8 and vertical on M9, with VDD and VSS 2.4 um apart. Its supply pins are
the 19 M9 straps of each net, over the full height, at x = 3.6 + 21.6k um for
VDD and x = 1.2 + 21.6k um for VSS (k = 0 to 18). The chip grid feeds the
block through these straps.

The current below is the power of the testbench's sustained workload at TT
divided by the 0.70 V supply. It is an estimate, because the kit gives the
SRAM a typical view only and the activity comes from a simulation without
cell delays, which leaves glitch power out.

.. list-table::
   :header-rows: 1

   * - part
     - power (TT, workload)
     - current at 0.70 V
   * - six lanes (52.0 mW each, 46.7 mW of it in the eight SRAMs)
     - 312.3 mW
     - 446 mA
   * - top logic (6.8 mW of it in the clock)
     - 19.4 mW
     - 28 mA
   * - block
     - 331.6 mW
     - 474 mA
   * - four blocks
     - 1.33 W
     - 1.90 A

The static IR-drop limit of 3% per rail is shared between the levels, because
their drops add. The top's analysis loads each lane with the 52.0 mW of the
lane's sign-off run, which is about 5.8 mW per SRAM, above the 3 mW per
macro of the planning figure. Both analyses take the supply at the level's
pins as ideal, so the drop in the chip grid up to the M9 straps is not part of
these figures.

.. list-table::
   :header-rows: 1

   * - level
     - limit
     - measured
     - run
   * - lane
     - 0.8% (5.6 mV)
     - VDD 0.48% (3.37 mV), VSS 0.39% (2.73 mV)
     - ``make lane-signoff`` (*Lane sign-off*)
   * - top
     - 2.2% (15.4 mV)
     - VDD 1.10% (7.71 mV, over lane 5), VSS 1.06% (7.44 mV)
     - ``make top-signoff``
   * - block
     - 3%
     - 1.58% at most
     - sum of the two

Scan
----

``scan_en`` high selects scan shift at 100 MHz and opens every clock gate.
There are 184 chains at ``LANES`` = 6, and each lane's chains stay chains of
their own through the top.

.. list-table::
   :header-rows: 1

   * - chains
     - ports
     - flops per chain
   * - lane ``L``, 24 chains
     - ``scan_in[24L+23:24L]``, ``scan_out[24L+23:24L]``
     - 254 or 255
   * - top logic, 40 chains
     - ``scan_in[183:144]``, ``scan_out[183:144]``
     - 359 or 360

Every chain is within the 400-flop limit. The kit's scan flop has only a
``QN`` output, so the data inverts at every flop, and the pattern generator
must take each chain's inversion from the stitched netlist. The scan shift
simulation (``make scan-shift``) shifted all 184 chains through the final
netlists, 1,801 shift cycles at the top. It runs without delays and checks
length and polarity, so an order change inside a chain would pass it. Its
trace of the chains found three lane flops of the sort network with their D
input tied low. In the RTL ``scan_out`` is tied low, and only the netlist
carries the chains.

Views
-----

``make handoff`` collects the views of both levels in ``build/handoff/``,
with a manifest of the files.

.. list-table::
   :header-rows: 1

   * - view
     - ``kps_lane``
     - ``kps_top``
   * - abstract (LEF)
     - 110.592 x 111.78 um
     - 403.488 x 259.2 um
   * - GDS
     - yes
     - assembled, with the lanes' GDS merged in
   * - timing (Liberty)
     - SS, TT, FF
     - SS, TT, FF
   * - netlist (Verilog)
     - yes
     - yes, with the six lanes as ``kps_lane`` instances
   * - parasitics (SPEF)
     - one file per corner
     - one file per corner, the lanes' apart
   * - SDC
     - ``func`` and ``shift``
     - ``func`` and ``shift``

.. list-table::
   :header-rows: 1

   * - corner
     - supply
     - temperature
   * - SS (setup and hold)
     - 0.63 V
     - 100 C
   * - TT
     - 0.70 V
     - 25 C
   * - FF (hold)
     - 0.77 V
     - 0 C

The timing views are written from the routed and extracted layout in the
``func`` mode, with the clock tree propagated and without driving cells, so
their arcs include the insertion delay. The kit has one set of extraction
rules, so the three SPEF files of a level hold one extraction under three
names (104.9 pF of wire at SS, TT and FF in release 1.2's top sign-off run). The kit
gives ``fakeram7_256x32`` as an abstract only, and the SRAMs are empty cells
in both GDS files. The manifest (``build/handoff/manifest.csv``) records for
each file its size, checksum, commit and the run that made it. Flat timing
of the top with each lane's netlist and SPEF is the reference for all paths
that cross a level.

Open items
----------

None. The sign-off pending list of release 1.2 is empty.
