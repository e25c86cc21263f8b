Montauban-KPS integration notes
===============================

``kps_top`` is handed to chip integration as one hardened block, which
contains six placed copies (``LANES`` = 6) of the hardened lane ``kps_lane``
and 48 SRAMs. With six lanes the block takes up to 24 GB/s on its ingress.
Its ports and their behaviour are given in *Montauban-KPS interfaces*, and its
clocking in *Montauban-KPS clock budget*.

Views
-----

The hand-off consists of these views, which make builds from a clean checkout.

.. list-table::
   :header-rows: 1

   * - view
     - ``kps_lane``
     - ``kps_top``
   * - abstract (LEF)
     - yes
     - yes
   * - GDS
     - yes
     - assembled, with the lanes' GDS merged in
   * - timing views (Liberty)
     - SS, TT and FF
     - SS, TT and FF
   * - netlist (Verilog)
     - yes
     - yes, with the lanes as instances
   * - parasitics (SPEF)
     - one, since the kit has one set of extraction rules
     - one, the lanes' SPEF apart
   * - SDC
     - ``func`` and ``shift`` modes
     - ``func`` and ``shift`` modes

Flat timing of the top with each lane's netlist and SPEF is the reference
for every path that crosses a level.

Clock and port timing
---------------------

``clk`` enters at the middle of the west edge, beside the ingress pins. The
insertion delay from that pin to every flop and SRAM clock pin is at most
595 ps, flat, to match the neighbouring engines, and the skew over all sinks
is at most 100 ps.

The port budgets (650 ps for ``in_*`` and 450 ps for ``out_*``, input and
output alike) count from the mean clock arrival at the port registers, and
not from the clock pin. This holds only if the upstream filter engine and the
merge unit are clocked with a matched insertion delay, so that their
registers see the clock edge at about the same time as ours. The SDC gives
the reference through the sign-off tool's ``at_mean_arrival``.

``rst_n`` has an input delay of 300 ps on the same reference, because it must
cross the block to the egress register on the east edge within the cycle.
The chip should drive it from a register of its reset logic beside the clock
pin.

Reset
-----

``rst_n`` is synchronous and active low, with a minimum length of one cycle.
``in_tready`` and ``out_valid`` go low on the first edge that samples it low.
A reset drops every record, block and word that has not left, and a transfer
on that first edge is lost (an ingress beat is discarded, an egress word counts
as taken). After release the key-length limit is 64 bytes and the tag base 0,
so the upstream engine must resend its configuration beat. The timing of
release is given in *Montauban-KPS interfaces*, Reset.

Scan
----

``scan_en`` high selects scan shift at 100 MHz. It also opens every clock
gate, so the whole design shifts. Each lane brings its own 24 chains and the
top logic 32, which gives 176 chains at ``LANES`` = 6, each of at most 400
flops. The kit's scan flop has only a ``QN`` output, so the data inverts at
every flop, and the pattern generator must take each chain's inversion from
the stitched netlist. In the RTL ``scan_out`` is tied low.

Power
-----

The block's grid uses M8 and M9, and its signals stay on M2 to M7. The static
IR-drop limit of 3% per rail is shared as 0.8% inside a lane and 2.2% at the
top, with 3 mW for each SRAM macro. Each lane draws 24 mW for its eight SRAMs
plus its logic and clock power under the sustained workload, and all of it
passes through the top's grid.

Not yet delivered
-----------------

Nothing is routed yet, so none of the views above exists. The lane's clock
tree is built and its insertion delay measured (*Montauban-KPS clock budget*,
Measured), and no other timing, power or IR figure has been measured. The
lane outline is fixed at RTL freeze. The top's IR-drop check with the lanes'
current is still open.

The block is delivered with six lanes. A rebuild at ``LANES`` = 7 would miss
the ingress rate with 4-byte keys (*Montauban-KPS specification*, Staging
depth), while eight lanes meet it.
