Montauban-KPS specification
===========================

Montauban-KPS is the run-generation key sorter of the analytics accelerator,
which carries four of them, one per query pipeline. Records arrive on a 256-bit
AXI4-Stream at 1.0 GHz. The top level ``kps_top`` deals them in blocks of eight
to its six sort lanes, and each block comes back as one 64-bit permutation word
that lists the block's slots in sorted order. The lane ``kps_lane`` is hardened
once and placed ``LANES`` = 6 times. Each lane contains eight
``fakeram7_256x32`` SRAMs of the ASAP7 kit, so the design holds 48.

Ports, bit fields, transfer rules and the order of results are specified in
*Montauban-KPS interfaces*, which the testbench and the reference model are
written from. This page explains how the design meets that contract. Both
levels of this design are routed and signed off (release 1.2). Here the cell
counts and areas come from synthesis, the rates from the testbench and the
outlines from the floorplan, and every other figure is a planned target, a
value derived from one, an estimate or a figure of the kit, as the text says.

Data flow
---------

A beat holds eight 32-bit chunks, and records are packed on chunk boundaries,
so one beat can carry up to eight short keys. The framer in the west column
finds the records, drops key bytes beyond the configured limit, and deals the
records like cards. A group holds ``8*LANES`` records, 48 at six lanes.
Record ``r`` of a group goes to lane ``r mod LANES`` as slot ``r div LANES``,
so every lane builds one block of eight records per group and all lanes fill
at the same time. Lane ``L`` of group ``g`` carries the tag
``tag_base + LANES*g + L``.

The beat is broadcast along the spine, with a mask for each lane that marks
its own chunks. Each lane has a staging buffer in the spine beside it, and a
serializer that sends the lane's chunks over ``ing_`` at one chunk per cycle.
A beat is dealt only when every lane that has a chunk in it has a free staging
entry.

At one chunk per cycle a lane takes 4 bytes per ns, so six lanes take 24 GB/s.
The sustained workload of the testbench must reach 3.94 GB/s per lane, which
is one chunk per cycle less 1.5%. Its run (``+test=workload`` of ``make
bench``) counts the chunks that the lanes take in steady state and measured
24.0 GB/s at six lanes, or 4.0 GB/s per lane. Both rates need key lengths that
spread the chunks evenly over the lanes. The rate holds for every stream of
equal key lengths, also with null chunks between records and with key bytes
beyond the limit, and for every block size and tie depth of such keys (``make
bench-rate``). A lane frees a staging entry only when it has sent every chunk
of its own in it, so a lane that receives a long key while the others receive
short ones fills its staging, and the ingress then waits for it. The rate of
the lane that receives the most chunks is therefore a bound on the ingress: a
group of 4-byte keys with one 64-byte key holds one lane for 16 cycles on that
key, while the other lanes need one cycle per record. When all keys have one
length, the streams of ``make bench-rate``, the ingress runs at that bound or
at its own beat per cycle, whichever is lower; otherwise the busiest lane's
rate is only a bound. When a group mixes short and long keys, dealing in
record order puts the lanes' long records further apart in the stream than
five staging entries hold, and the ingress stays below the bound even where
every lane receives the same chunks. How far below depends on where the long
keys sit, and no floor is derived for such streams. With seven 4-byte keys
ahead of one 64-byte key in every lane's block, a group of 23 chunks per lane
takes 30 cycles at six lanes (0.767 of the bound) and 36 at eight (0.639), in
the ``queue_rate`` cases of ``make bench-rate-mixed``.

When a group closes, the framer pushes its record count into a descriptor
FIFO of 16 entries to the collector in the east column. One entry can stand
for two groups, when a beat closes one group and then another. The collector reads
lanes 0 up to ``min(count, LANES) - 1`` in turn, adds the tag, and drives the
egress register. Words therefore leave in tag order, also after a short group.

Record framing
~~~~~~~~~~~~~~

The framer applies the record rules of *Montauban-KPS interfaces* (Ingress,
Records). Whether a record ends on the last chunk of a beat is decided by the
first chunk of the next beat, so the framer holds one beat of lookahead. In a
sustained stream this costs one cycle of latency and no throughput. The last
record of a run is dealt when ``in_tlast`` or a configuration beat closes it.

Closing a group
~~~~~~~~~~~~~~~

A group closes at its ``8*LANES``-th record, at a configuration beat, or at
the end of a beat with ``in_tlast``. A lane closes its block by itself at the
end of its eighth record. A lane whose block holds 1 to 7 records when the
group closes receives a close transfer on ``ing_``, which carries no chunk and
spends one credit like a chunk (*Montauban-KPS interfaces*, Lane ports). A
lane with no record in the group receives nothing, and the descriptor's count
makes the collector skip it.

The descriptor FIFO takes one push per beat. A beat can fill one group and
then end the next one at ``in_tlast``, and such a beat pushes one double
descriptor. The collector then walks all lanes for the full group and goes on
with the lanes of the second group, with the tag counting on.

Staging depth
~~~~~~~~~~~~~

The staging depth follows from the credit loop between the framer and the
serializers at one beat per cycle, and from the stalls of the dealer when
every lane runs at its bound. The loop alone is set by the case in which
every lane takes a beat every cycle, which happens with 4-byte keys at
``LANES`` = 8, where every beat holds one chunk for each lane.

==== ==========================================================
edge event
==== ==========================================================
E    the deal register loads the beat, and the lane's credit is spent
E+1  the staging entry captures the beat
E+2  the serializer sends the entry's only chunk and frees the entry
E+3  the framer's credit counter sees the free entry
E+4  the framer deals the next beat on that credit
==== ==========================================================

The serializer picks each chunk one cycle ahead. A register of one bit per
staging slot (``chunk_select``) holds the head entry's lowest unsent chunk and
drives only the read multiplexer into ``ing_data``, so the decode of the masks
and the sent chunks lies in the cycle before and the edges above stay as they
are. The testbench decodes the masks again and compares in every cycle with a
valid head entry.

A credit comes back for reuse four edges after it was spent, so the loop
needs four entries per lane. With three, a lane takes three beats in four
cycles, which at eight lanes cuts the rate with 4-byte keys by a quarter. A
further spine register on either path of the loop adds one edge and needs
one more entry.

The dealer stalls the whole beat when one lane that has a chunk in it has no
free entry, and every other lane must then keep sending from its own
entries. A lane that frees an entry can send from the entry's next beat
only four edges later, so its other entries must hold at least three chunks,
and one more for each cycle that the dealer stalls on another lane. When
every lane runs at its bound the dealer does stall, because the ingress
brings beats a little faster than the lanes take them. At six lanes, records
of 64-byte keys with five null chunks between them bring 15.75 beats for
every 16 cycles that a lane spends on a record. Seven records in eight then
start late in a beat and span three beats, whose first or last beat carries
only a few of the lane's chunks. Four entries can then hold fewer of the
lane's chunks than the loop and a stall take, and the lane loses the cycle.
A fifth entry holds one more beat. ``STAGE_DEPTH`` is therefore five entries
per lane at every lane count. The ``staging_rate`` run of ``make bench`` and
every case of ``make bench-rate`` at six, seven and eight lanes check that
each lane then runs at its bound.

Each entry holds 297 bits: 256 bits of beat data, 4 bits per chunk for the
2-bit byte count, end of record and truncation (32 bits), the 8-bit chunk mask
and the close flag. Six lanes of five entries take 6 x 5 x 297 = 8,910 flops,
the largest single item of the top logic.

Seven lanes meet the same stall with 4-byte keys, where every beat carries two
chunks for one of the lanes, and that lane holds its entry one cycle longer
than the four-cycle credit loop allows. Four entries fall short there too,
and with five the ingress takes 4.0 GB/s per lane (``make bench-lanes``, run
``rate``).

Sort lane
---------

A lane writes the chunks of each record into one of its eight SRAM banks,
and sorts each closed block on a ring of 11 pipeline stages. Every pass reads one
chunk of each record that is still tied with another, sorts the eight
positions, and splits the tied groups further. A block is done when no tied
record has a chunk left.

Ingest
~~~~~~

Every lane input is captured by a register, and chunks enter an ingest FIFO
of ``ING_DEPTH`` entries. The ingest unit opens block indices in order, counts
records and chunks within a record, and writes each chunk into the write queue
of its record's bank (Banks and addressing). On the way it swaps the chunk's bytes, so that byte 0 is
bits [31:24] of the stored word, and zeroes the bytes beyond the chunk's
count. The key length of each record goes to a length table in flops (16
blocks by 8 slots by 7 bits), and the truncation flag of each block is kept
beside it.

The lane stops taking chunks when all 16 block indices are in use, or for a
cycle when the target bank's write queue is full. No chunk is lost, because
the serializer sends only on a credit. Both cases can be reached from the
top's pins. A full write queue stops ingest only where the ring reads the
bank in cycle after cycle, which needs several blocks whose tied records lie
in that bank in the ring at once. Streams whose keys all have one length
never meet it, whatever the block size (Write queues). ``make bench`` prints
the count of such cycles for each run. Under
egress back-pressure a full descriptor FIFO holds back only the beat that
closes a group, and the other beats of the open group are still dealt. Since
one descriptor entry can stand for two groups, a lane can then fill all 16
block indices with 11 descriptor entries queued, and it waits on its index
count until the egress drains.

Banks and addressing
~~~~~~~~~~~~~~~~~~~~

Each bank (``kps_sram``, one single-port ``fakeram7_256x32``) holds at most one
record of each of the 16 buffered blocks, at address ``{block[3:0],
chunk[3:0]}``. Sixteen chunks of 4 bytes cover a 64-byte key, and 16 blocks
of 16 chunks fill the 256 words. A read and a write never share a cycle on
one bank. A block index is freed when its result word leaves the lane.

The records of a lane go to the banks in turn. Slot ``s`` of a block lies in
bank ``(s + o) mod 8``, where the block's bank offset ``o`` moves on by the
block's record count after a block of one to seven records and by three
after a full block, modulo 8. The ingest unit keeps this count for the
writes, and the ring keeps the same count as blocks enter, since they enter
in the order they were opened. The ring carries the offset in its pass tag,
stage 10 decodes the banks that the next pass reads, and stage 0 stores the
bank of every position for the crossbar. For example, after a block of three
records with offset 0 (banks 0 to 2), a block of two records has offset 3
and uses banks 3 and 4, and a full block after that has offset 5, so the
next block starts at bank 0.

Write queues
~~~~~~~~~~~~

Each bank has a write queue of 4 entries, which retires in arrival order
whenever the ring does not read that bank. A block enters the ring only when
none of its writes is still queued.

Because records go to the banks in turn, a bank takes at most one record of
a block, and with blocks of one to seven records one record in eight. With
64-byte keys it takes a record for 16 cycles and is then idle for the next
seven records, at least 112 cycles, so every write that a read delays
retires before the bank's next record. Reads
therefore take nothing from the ingest rate. The queue must hold the reads
that fall into one record. A block tied through ``d`` chunks stays in the
ring for at most ``d`` passes of 11 cycles, while the eight records between
two writes of a bank take at least ``8d`` cycles to arrive, so about two
blocks at most read a bank while it takes a record. Each reads it at most once per
pass, so about 2 x 16 / 11, or three, reads fall into a 16-cycle record, and
four when both blocks' passes land at the two ends of the record. Four
entries cover that. A full queue still takes a chunk in a cycle in which its
head is sure to retire.

Short blocks of tied keys show why the banks are taken in turn. If slot
``s`` were always stored in bank ``s``, blocks of two records would put
every write and every refinement read on banks 0 and 1. With keys tied
through 16 chunks, about five such blocks are in the ring at once, and each
of the two banks then needs 32 accesses in every 33 cycles, more than a queue
of four entries absorbs. The step after a full block serves full blocks
whose tied records sit in the same slots, behind short keys. A step of eight,
the block's record count, would leave them in the same banks block after
block. Three is prime to eight, so the tied slots pass through every bank in
eight full blocks, and two blocks in a row share no bank for tied groups of
up to three slots. With the banks taken in turn, every block size from
one to eight records and every tie depth from 1 to 16 chunks runs at its
bound (``make bench-rate``).

The ring
~~~~~~~~

Eleven stage registers rotate every cycle, and each holds at most one block. A
closed block enters at stage 0 when the ring slot coming from stage 10 is
empty, and makes one pass per trip. The first pass reads chunk 0 of every
record.

===== ===============================================================
stage operation
===== ===============================================================
0     issue: address ``{block, pass}`` and chip enables of the banks whose
      record is tied and has a chunk left
1     SRAM read, crossbar by slot pointer, byte mask, capture register
2-7   8-input bitonic network, one compare-exchange column per stage
8     equal-neighbour compare on (rank, empty, chunk, valid bytes)
9     new group ranks, done test, result of a finished block
10    re-entry register of an unfinished block
===== ===============================================================

A block with keys of ``n`` chunks, all tied, makes up to ``n`` passes, or
``11n`` cycles in the ring, while its eight records take ``8n`` cycles to
arrive at one chunk per cycle. About 1.4 blocks are therefore in the ring on
average, and at most two at full ingest rate. A block makes at most 16
passes, and pass 15 always ends it.

Sort order
~~~~~~~~~~

Keys compare as unsigned byte strings with byte 0 most significant. A key that
is a proper prefix of another orders first, equal keys order by slot, and
empty slots order after every key. Because the ingest unit swaps the bytes of
each chunk, a stored chunk compares as an unsigned 32-bit number in the same
order as its bytes compare as a string.

In each pass every position carries this compare key, most significant field
first:

=========== ===== =========================================================
field       bits  purpose
=========== ===== =========================================================
group rank  3     keeps the order of earlier passes, so a group re-sorts only
                  among its own members
empty       1     puts empty slots after every key
chunk       32    the chunk of this pass, bytes beyond the key zeroed
valid bytes 3     0 to 4, puts the shorter key first when the bytes agree
slot        3     puts equal keys in slot order
=========== ===== =========================================================

The zeroed bytes of a short chunk match a real ``00`` byte, so the count
decides between them. Keys C = ``41 42`` and D = ``41 42 00`` both store
``0x41420000``, and C orders first on its count of 2 against 3. A record
whose key ended in an earlier pass presents chunk 0 with a count of 0, so it
orders ahead of the tied keys that go on. Two positions belong to one group
when rank, empty, chunk and count are equal. Empty slots are never equal and
are never read.

Keys A = ``00 00 00 01`` and B = ``01 00 00 00`` (listed from byte 0) show why
the swap is needed.

.. list-table::
   :header-rows: 1

   * - word
     - A
     - B
   * - chunk on ``in_tdata`` and ``ing_data``
     - ``0x01000000``
     - ``0x00000001``
   * - stored word after the swap
     - ``0x00000001``
     - ``0x01000000``

The stored words give A before B, as byte-string order requires. Compared
without the swap, A would order after B.

Results
~~~~~~~

The ring writes a finished block's slot order into a 16-entry result table
indexed by block, so results arrive in completion order. The table returns
them in the order the blocks were opened, with the block's record count and
truncation flag, one ``res_`` word per credit.

Credits
~~~~~~~

Both lane interfaces cross two registers, one in the spine and one in the
lane, so both use credits (*Montauban-KPS interfaces*, Ingest credits and
Result credits). The ``ing_`` loop runs from the spine register through the
lane's input register, the ingest FIFO and the lane's credit register back to
the spine and the serializer's counter. That is six edges from a credit spent
to its next use when the lane takes each chunk at once, so ``ING_DEPTH`` = 8
keeps one chunk per cycle with two entries to spare. The four result credits
of ``RES_DEPTH`` can limit the egress when its words come from one lane. With
groups of one record every word comes from lane 0, and a backlog of such words
(``out_ready`` held low until the ingress stops, then high) drains at 0.63
word per cycle with 4-byte keys, and lane 0's result table alone at 0.52,
four words in each credit loop. Groups of two records drain at 1.00
(``+test=drain`` of ``make bench``). Longer keys drain slower, because the
lanes then finish their blocks later. A steady stream is not limited, because every block takes
at least two ingest transfers (a chunk and its close transfer, or eight
chunks), so a lane makes at most one word per two cycles.

Reset
-----

``rst_n`` is synchronous, and one domain is reset as a whole. Its minimum
length is one cycle (*Montauban-KPS interfaces*, Reset). The registers that
drive ``in_tready`` and ``out_valid`` are cleared from the first edge that
samples ``rst_n`` low, and they stay low until every lane has been released,
so no port accepts a transfer while the logic behind it is in reset. The
egress register on the east edge takes the raw ``rst_n`` for this, so the
reset must cross the die within one cycle, and ``rst_n`` has its own input
budget (*Montauban-KPS clock budget*, Top ports).

The reset is piped in three register stages. A register in the west column
captures ``rst_n``, and copies of the next two stages serve the west column,
the collector and each lane. A lane's copy has its second stage in the spine
beside the lane, driving the lane's ``rst_n`` pin, and its third stage inside
the lane. The copies have equal delay, so every lane and the top logic enter
and leave reset on the same edge, three edges after the first edge that
samples ``rst_n`` high. A one-cycle pulse travels down the pipe as a
one-cycle pulse and reaches every register. Because the boundary registers,
FIFOs and credit counters on both sides of each interface reset on the same
edge, no transfer or credit is left in flight across a level. A reset drops
every record, block and word that is not yet out, including an ingress beat
taken on the first reset edge.

Clocks
------

There is one clock domain, ``clk``, at 1.0 GHz in the ``func`` mode and
100 MHz in the ``shift`` mode. The chip clock enters at the middle of the west
edge, runs as a trunk along the spine to its centre, and then through a
balanced tree to the six lane clock pins, one at the middle of each lane's
spine-facing edge. The top's own flops hang off the same tree, delayed to
match the lanes. The insertion delay and spread of each segment, the lane port
budgets and the SRAM read path are given in *Montauban-KPS clock budget*.

Port budgets count from the mean clock arrival at the port registers, and not
from the clock pin (decision 3 below).

Clock gating
~~~~~~~~~~~~

Register groups that load on an enable are clocked through ``kps_clock_gate``,
the wrapper of the kit's ``ICGx1_ASAP7_75t_R``. In the lane these are the ring
stages, the write queue entries and the result table entries, and in the top
the staging entries and the FIFOs. The gate's test enable is ``scan_en``, so
scan shift opens every gate.

Scan
~~~~

Full scan uses the kit's scan flops, swapped in by an odb script after the
floorplan, with chains stitched by placement. A lane has ``LANE_CHAINS`` = 24
chains and the top logic ``TOP_CHAINS`` = 8 x ``LANES`` - 8 = 40, each of at
most 400 flops, and each lane's chains stay chains of their own at the top.
The lane holds 6,099 flops, about 250 per chain. The top logic holds 14,392
flops at six lanes (synthesis), 360 per chain, most of them in staging, and
each further lane adds about 1,780. The kit's scan
flop has only a ``QN`` output, so the data inverts at every flop along a
chain.

Floorplan
---------

Lane
~~~~

The lane is near square at 54% starting utilization (standard-cell area plus
SRAM area over the core). The eight banks take 8 x 8.36 x 42.0 = 2,809 um².
At the planned size of 106 x 106 um the core holds 11,236 um², and 54% of
that leaves about 3,260 um² for about 24,000 cells (estimate). First
synthesis gave more cells than that (Sizes), so the lane comes out larger. The
core was sized at RTL freeze from the synthesized cell area and the bank
area at 54%, and the outline (110.592 x 111.78 um) is fixed since then.

In the lane's own frame the pins are on the north edge, which faces the spine,
with ``clk`` at its middle. The 122 pins need about 0.87 um each on the
106 um edge. The banks form one row along the south edge as four facing
pairs. The kit macro has its pins on one long edge on M4, so each pair puts
its pin edges across a shared channel of 8 um. The channel carries the pair's
150 bank nets (75 per macro) on M3 and M5, which offer about 220 and 166
tracks across 8 um, and a few rows for hold buffers. A pair is
2 x 8.36 + 8 = 24.72 um wide, so the row is 98.9 um, and the core width is
the larger of the square side and the row plus 3 um at each end (104.9 um).
The square side wins by 1.1 um.

Above the banks sit the crossbar and the capture registers, in the middle the
network and the ring, and near the pin edge ingest, the write queues and the
result table. The lane routes on M2 to M6. Its height is an even number of
0.27 um rows, so that the mirrored copies keep their rail order.

Top
~~~

The top is a rectangle. The six lanes sit in two rows of three, the south row
(lanes 0 to 2) at R0 and the north row (lanes 3 to 5) mirrored (MX), so every
lane's pins face the horizontal spine between the rows. Lane ``L`` is in
column ``L mod 3``, so lanes 0 and 3 face each other across the spine. The
spine holds the staging buffers and serializers, the lane-facing registers,
the result FIFOs, and the clock trunk. The west column holds the ingress port
registers and the framer, and the east column the collector and the egress
registers. The channels between neighbouring lanes are plain and at most
12 um wide.

A row of three lanes, with a channel between neighbours and one at each end
beside the columns, is at most 3 x 106 + 4 x 12 = 366 um long at the planned
lane size. The spine's height depends on the logic beside each lane and not
on the number of lanes. The plan put about 4,400 um² of spine logic on eight
lanes (estimate), or about 1,100 um² for each facing pair of slices, and at
about 50% density over one lane and one channel (118 um) that needs a spine of
about 20 um. That proved too low. At 50% the synthesized fullest pair
(1,332 um²) gave a 22 um spine, whose horizontal layers were overflowed by
the beat, the result buses and the slices' own wiring together, while the
lanes block M1 to M6 on either side. The floorplan script now sets the
height from the fullest pair at 32% density, which gives 34.56 um, and
global routing then has no overflow. Each column is sized for its logic at
50% density and is at least 15 um wide. The die is 403.488 x 259.2 um
around the routed lane (110.592 x 111.78 um). The spine's
centre line is at the middle of the west edge, so the clock pin enters
straight into it, beside the ingress pins.

Top signals route on M2 to M7. The top's grid uses M8 and M9 and drops to the
lanes' supply pins.

Power
-----

The static IR-drop limit of 3% per rail is shared between the levels, because
their drops add. The lane gets 0.8% and the top 2.2%. The top gets the
larger part because its grid carries the current of all six lanes across
the die, while a lane carries only its own over 106 um. At the kit's 0.7 V
typical supply these are 5.6 mV and 15.4 mV. Each SRAM macro is taken at
3 mW.

At the top each lane's supply pins carry that lane's whole current, which is
8 x 3 = 24 mW of SRAM power plus its logic and clock power from the sustained
workload. The SRAMs alone draw about 34 mA per lane at 0.7 V, and about
206 mA over six lanes. The top grid is therefore checked with the lanes'
current and not only with that of its own cells.

Sizes
-----

The cell counts below come from first synthesis (``make synth``, at the kit's
slow corner), which ran the top at eight lanes and then at six. The total at
seven lanes is an estimate between the two.

============================== ======================= ==========================
item                           plan (estimate)         first synthesis
============================== ======================= ==========================
lane                           24,000 cells, 8 SRAMs   28,527 cells
top logic at ``LANES`` = 8     13,000 cells            39,772 cells
top logic at ``LANES`` = 6                             33,124 cells
whole design at ``LANES`` = 8  205,000 cells, 64 SRAMs 267,988 cells
whole design at ``LANES`` = 7                          about 236,000 cells
whole design at ``LANES`` = 6                          204,286 cells, 48 SRAMs
============================== ======================= ==========================

Both levels came out over their estimates, the lane by about 19% and the top
logic by a factor of three. The four-entry staging (8 x 4 x 297 = 9,504 flops
at eight lanes) and the result and descriptor FIFOs hold most of the top
logic. No function was cut and nothing was added to reach a size. Six lanes
come nearest to the planned 205,000 cells (decision 7).

Decisions
---------

These decisions differ from or extend the first architecture (*Montauban-KPS
architecture*).

1. Staging holds five entries per lane instead of three. The depth follows
   from the registered credit loop at one beat per cycle and from the
   dealer's stalls while every lane runs at its bound (Staging depth). Three
   entries fall short with 4-byte keys, and four with records that span
   three beats. The cost is the larger top logic given under Sizes.

2. Each bank has its own write queue of 4 entries, instead of one shared
   buffer that retires two chunks per cycle, and the records of a lane go to
   the banks in turn. The shared buffer could retire two chunks only at
   record boundaries, so it recovered 8 of the 16 cycles that a block of
   64-byte keys sharing 60 bytes loses to refinement reads. Such a block then
   took 128 + 16 - 8 = 136 cycles for 512 bytes, which is 3.76 GB/s per
   lane, below the 3.94 GB/s required. Per-bank queues with the banks taken
   in turn lose no ingest cycle for any block size of keys of one length, as
   shown under Write queues.

3. Port budgets count from the mean clock arrival at the port registers. The
   neighbouring engines are clocked with a matched insertion delay, and the
   SDC uses the sign-off tool's ``at_mean_arrival``, which adds the right
   reference at every corner once the tree is built. Counted from the clock
   pin, the 530 ps latency of the top flops would consume the 320 ps that
   ``in_tready`` has from its register to the pin (*Montauban-KPS clock
   budget*, Top ports), and the egress budgets would fail in the same way.

4. A record ends at its first chunk with fewer than four bytes, or at the
   chunk before the next null chunk, start mark or configuration beat, or at
   the end of a beat with ``in_tlast``. Records then cross beats without a
   length field. The framer holds one beat of lookahead, because only the
   next beat shows whether a record that fills a beat's last chunk goes on.

5. Close transfers on ``ing_`` go to lanes whose block holds 1 to 7 records
   when a group closes, and a lane closes its block itself after its eighth
   record. The lanes then need no group count of their own.

6. The minimum reset is one cycle. ``in_tready`` and ``out_valid`` are
   cleared from the first edge that samples ``rst_n`` low, and a three-stage
   reset pipeline with copies of equal delay resets the top and every lane on
   the same edge. No port then takes a transfer while the logic behind it is
   in reset, and no word from before a reset can leave after it.

7. The design has six lanes and 48 SRAMs instead of the planned eight and 64.
   Both levels synthesized above their estimates, and at six lanes the whole
   design is nearest the planned cell count (Sizes). Six lanes lie in the
   accepted range of 6 to 8, and the ingress then takes 24 GB/s.
