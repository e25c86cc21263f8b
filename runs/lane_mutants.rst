Lane mutant survivors
=====================

The mutant check of ``signoff/kps_lane.toml`` left five survivors. Three of
them now fail the ``backpressure`` run, and two cannot reach the top's pins.
The lane's sign-off run on the bench with all three cases (``signoff run
signoff/kps_lane.toml -j 4 --record``, at ``07a02ff``) caught 29 of 30
mutants and 19 of 20 control mutants, and its survivors are the two below.
It passed with 28 checks.

Caught
------

Survivor 1 holds bit 2 of the ingest FIFO count at 0, and survivor 25 drives
``ing_credit`` high while the lane is in reset. The spine leaves reset on the
same edge as the lane, so it counts that pulse and holds one credit more than
the FIFO has entries. The ``backpressure`` run now ends with the streams of
``indices`` under egress back-pressure. Every lane waits on its block indices
while its serializer still has chunks, so each ingest FIFO fills to its eight
entries. The FIFO with the stuck count bit reads empty at four entries, and
the lane with the extra credit drops its ninth transfer. Both show as wrong
or missing words.

Survivor 107 loads entry 3 of bank 7's write queue whenever its write
pointer is 3, with or without a push. This matters only when the queue is
full with entry 3 at its head and the ring reads the bank, so that the entry
cannot retire. The entry then takes the chunk that the ingest unit is
offering, and the lost chunk leaves stale data at its address. The
``backpressure`` run now goes on after its write queue case with 48 full
blocks at lane 0. Each holds an equal pair of 64-byte keys and six 4-byte
keys, and the bench places the pair in banks 6 and 7 from the lane's bank
offset, which its model keeps. Every block reads both banks on all 16 passes
and several blocks are in the ring while bank 7 takes its next record, so
that queue fills. Chunk c of block n begins with byte n. A lost chunk leaves
the lower chunk of block n - 16 at its address, which moves the record of
bank 7 ahead of its partner and changes the word.

The bench with probes (``make bench``) passed the run in 10,191 cycles,
2,405 more than before, and printed::

  backpressure: bank 7 of lane 0 full under a read for 164 cycles, with its head at entries 0 to 3 for 23 39 62 40
  kps_tb: 314 lane cycles waited on a full write queue

For the mutant, a copy of ``rtl/`` was given a parameter in ``kps_lane`` and
``kps_lane_write_queue`` that sets the load of entry 3 to ``write_pointer ==
2'(e)`` in bank 7 of lane 0 alone. The bench was built on that copy without
probes, as sign-off builds it, with ``$RTL`` standing for the files of
``BENCH_RTL`` in ``mk/bench.mk`` taken from the copy::

  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 1 --top-module kps_tb -Mdir mutant \
    tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram7_256x32.sv $RTL \
    tb/kps_tb_stream.sv tb/kps_tb_model.sv tb/kps_tb.sv
  mutant/Vkps_tb +test=backpressure +period_ns=1

It failed at the word check::

  FAIL at cycle 7418: word 702 is 000002be084f183d (tag 000002be count 8 truncated 0 reserved 0 slots 57041632), expected 000002be084f19c5 (tag 000002be count 8 truncated 0 reserved 0 slots 50741632)

Word 702 is lane 0's word of the eighth block of the new case. The first 16
blocks find chunks of the earlier cases at their addresses. A copy of the
bench that goes on after a wrong word found 14 wrong words of lane 0 in the
case, 11 of them from block 16 on. The same build without the mutation
passed the run, and with seeds 2 to 6 the mutant failed it and the design
passed it.

Not visible at the top
----------------------

Survivor 20 sets bit 4 of ``res_data`` in every cycle without a result word.
It changes the lane's port, since ``res_data`` should hold its last word
between words, but only while ``res_valid`` is low. A word is loaded on the
same edge that raises ``res_valid``, so every valid word is unchanged. The
spine copies ``res_data`` on every edge, but the collector pushes it only
with ``result_valid``, so no output of ``kps_top`` changes. Only a check at
the lane port could catch it, and that needs the probes that sign-off builds
leave out.

Survivor 97 lets every length write change bit 1 of slot 7 in the open row copy
of the length table. That copy feeds a row only through the slots that are
not being written. A block writes its slots in order, and slot 7, when it has
one, is its last write and takes its length straight from the ingest unit.
Rows therefore differ only in slot 7 of blocks with fewer than eight records.
The ring marks those positions empty, so the crossbar gives them no bytes, no
count and nothing left to read, whatever their length. No lane output
changes.
