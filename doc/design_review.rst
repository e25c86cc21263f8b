Montauban-KPS design review
===========================

The plan was reviewed against the requirements before design work, and each
finding came with a case that fails. The plan was fixed for every finding
below. Bench runs are ``+test=NAME`` runs of the top testbench
(``tb/kps_tb.sv``), and ``make bench-lanes`` runs it at ``LANES`` = 7 and 8.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 3 30 8 30 29

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - With one record per beat, 8-byte keys reach 8 GB/s and 36-byte keys
       18 GB/s. Only multiples of 32 bytes reach 32 GB/s.
     - high
     - Records are packed on chunk boundaries, ``in_tuser[7:0]`` marks
       record starts and ``in_tuser[8]`` a configuration beat.
     - ``+test=rate`` at equal 4, 8, 12, 16, 36 and 64-byte keys, and
       ``+test=workload`` for the sustained figure
   * - 2
     - A group closed short by a configuration beat or the end of a run
       leaves lanes without a word, and a fixed collector rotation then
       reorders every later group or hangs.
     - high
     - The framer passes each closed group's record count to the collector
       in a descriptor FIFO, and the collector visits only lanes that got a
       record.
     - ``+test=groups`` (groups closed after 0, 1, 7, 8 and 63 records,
       two configuration beats back to back)
   * - 3
     - An empty slot has length 0 and sorts ahead of a real ``00`` key.
     - high
     - The empty bit follows the group rank in the compare key, so empty
       slots sort last, and they are never read.
     - ``+test=cases`` (blocks of 1, 3 and 7 records with keys ``00``,
       ``00 00`` and ``FF``)
   * - 4
     - Two beats of staging leave no cycle for the credit loop to the far
       lanes, and 64-byte keys lose 1 to 3 cycles per record.
     - high
     - Three beats of staging, since raised to four (second review, case 3).
     - ``+test=rate`` with 64-byte keys, ``in_tready`` high for 10,000
       beats after warm-up
   * - 5
     - At ``LANES`` = 6 or 7, records dealt ``r mod 8`` go to lanes that do
       not exist.
     - medium
     - Groups of ``8*LANES`` records, lane ``r mod LANES``, slot
       ``r div LANES``, tag ``tag_base + LANES*g + L``.
     - ``make bench-lanes`` at ``LANES`` = 7 and 8, with full and partial
       groups
   * - 6
     - Valid and ready across two boundary registers deliver three more
       chunks to a lane that has dropped ready, and show the collector one
       word up to three times.
     - high
     - Both lane interfaces use credits, with a receiver FIFO of at least
       four entries.
     - ``+test=backpressure`` (``out_ready`` low until the ingress stops
       after at least 16 groups, then toggled every cycle)
   * - 7
     - The lanes leave reset two cycles after the spine, so a one-cycle
       reset lets a word from before the reset out as the first word.
     - high
     - Reset copies of equal delay for the lanes, the lane-facing logic and
       the collector. ``in_tready`` and ``out_valid`` stay low until every
       lane is released. The minimum length is one cycle.
     - ``+test=reset`` (minimum reset with finished words held, a record in
       the first cycle after release) and the four-state reset simulation
   * - 8
     - No path carries the truncation flag from the framer to a lane or to
       the egress word.
     - medium
     - ``ing_trunc`` comes with a record's last chunk, and the lane keeps
       one flag per block and returns it in ``res_data``.
     - ``+test=truncation`` (keys of the limit plus one and of 100 bytes at
       limits 1, 4 and 64, and a key exactly at the limit)
   * - 9
     - A row of four bank pairs with 10 um channels is 106.9 um, wider than
       the 106 um core.
     - high
     - 8 um channels give a 98.9 um row, and the core width is the larger of
       the square side and the row plus 3 um at each end.
     - The floorplan check script in CI, and ``signoff run --early`` on
       ``kps_lane``
   * - 10
     - A lane insertion delay of 220 ps has no basis, and a 300 ps lane tree
       with a 280 ps top segment gives 607 ps flat, over 595 ps.
     - medium
     - Lane 280 ps, top to lane pins 250 ps, top flops 530 ps. The lane is
       measured at its first clock tree, before the top's trunk.
     - The lane's clock latency at SS in its ``signoff`` timing run, then
       the flat insertion and skew script over both levels

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 3 30 8 30 29

   * - #
     - failing case
     - severity
     - fix and outcome
     - covered by
   * - 1
     - With port delays counted from the clock pin, port registers clocked
       530 ps after the pin break ``in_tready`` (650 ps output delay) and
       the egress budgets.
     - high
     - Port delays count from the mean clock arrival at the port registers,
       as the neighbouring engines' clocks are matched, through
       ``at_mean_arrival`` in the SDC. Fixed.
     - ``signoff run --early`` now, and the sign-off ``sdc`` and ``clocks``
       checks once the tree is built
   * - 2
     - The shared two-wide write buffer recovers only half of the refinement
       read cycles for 64-byte keys that share 60 bytes, which gives
       3.76 GB/s per lane.
     - high
     - One write queue of four entries per bank. Fixed, and the records
       go to the banks in turn since (finding 2 below).
     - ``+test=rate`` with that workload
   * - 3
     - At eight lanes, three staging beats give 24 GB/s for 4-byte keys.
     - high
     - Four staging entries per lane, derived from the credit loop.
       ``LANES`` = 7 took a fifth entry to reach 4.0 GB/s per lane with
       4-byte keys, and every lane count has five since (finding 1 below).
     - ``+test=rate`` with 4-byte keys, and ``make bench-lanes``
   * - 4
     - The top's IR-drop check has no current for the lanes.
     - medium
     - Each lane is loaded at the top's analysis with the power of its own
       sign-off run (51.6 mW in the workload, of which 46.7 mW in the
       SRAMs). Fixed: the top drops 1.09% against its 2.2%.
     - The top's ``ir`` check in its whole sign-off run
   * - 5
     - The significance of the bytes within a chunk is undefined.
     - high
     - Keys compare as byte strings with byte 0 most significant, the lane's
       ingest unit swaps the bytes of each chunk, and the model compares
       whole byte strings. Fixed.
     - ``+test=cases`` with A = ``00 00 00 01`` and B = ``01 00 00 00``

Found after release 1.1
-----------------------

These were found on the signed-off design, each with a stream or a figure
that showed it, and are fixed in the RTL and constraints of main.

.. list-table::
   :header-rows: 1
   :widths: 3 30 8 30 29

   * - #
     - failing case
     - severity
     - fix and outcome
     - covered by
   * - 1
     - At six lanes, 64-byte keys with five null chunks between records
       (or 81 to 84-byte keys cut at 64) span three beats while every lane
       runs at its bound, and the dealer's stalls starve the lanes: a
       record every 16.5 cycles per lane against 16 (3.88 GB/s).
     - high
     - Five staging entries per lane at every lane count, and 40 top scan
       chains for the extra flops. Both streams run at 16.0 cycles a
       record.
     - ``+test=staging_rate`` in ``make bench``, and ``make bench-rate`` at
       six, seven and eight lanes
   * - 2
     - Runs of two equal 64-byte keys per lane put every write and every
       refinement read on banks 0 and 1, the write queues fill, and a lane
       takes a run every 43 cycles against 33 (0.767 of the bound).
     - high
     - The records of a lane go to the banks in turn, a full block moves the
       next block on by three banks, and the ring adds each block's bank
       offset to its reads. Every block size from one to eight records and
       every tie depth runs at its bound, and short keys ahead of tied ones
       no longer lose rate with the tie depth.
     - ``+test=queue_rate`` in ``make bench``, ``make bench-rate`` and
       ``make bench-rate-mixed``
   * - 3
     - The lane's input hold budget of -50 ps was built from a top-flop
       spread of 30 ps, while the clock budget sets 60 ps, which gives
       -53.5 ps.
     - medium
     - The lane's input budgets are 165 ps (max) and -65 ps (min), derived
       again in the clock budget's Lane ports.
     - The lane's sign-off port check against its SDC
   * - 4
     - The workload's rate counted the fill of the skid, staging and ingest
       FIFOs and read 24.077 GB/s, above the 24 GB/s that six lanes take.
     - medium
     - The rate is counted at the lane ports in steady state, and a run
       fails above ``LANES`` x 4 GB/s. It reads 24.000 GB/s.
     - ``+test=workload``, and ``make bench-rate-bound-fails`` on the
       earlier window
   * - 5
     - Groups that mix short and long keys can give every lane the same
       chunks and still fall short: with seven 4-byte keys ahead of one
       64-byte key per lane the lanes take 0.767 of their rate at six lanes
       and 0.639 at eight, because dealing in record order puts the lanes'
       long records further apart than five staging entries hold.
     - medium
     - Not fixed. The specification's Data flow states which streams the rate
       holds for and gives no floor for the others, and 28 of the 60 cases
       of ``make bench-rate-mixed`` (six and eight lanes) stay under 0.985 of
       their bound as listed misses.
     - ``make bench-rate-mixed``
