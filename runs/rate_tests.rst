Rates at the lane ports
=======================

A lane ingests one 32-bit chunk per cycle, so no run can show more than
``LANES`` x 4 GB/s. The workload run read 24.077 GB/s at six lanes, because
its window counted the beats taken at ``in_tready`` up to the last beat of the
run, and the fill of the ingress skid, the staging and the ingest FIFOs
counted as rate. The bench now measures rates from the transfers at the lane
ports, in steady state, and two new runs and a sweep check the lanes against
their bound.

All figures below were taken with Verilator 5.046 at ``-j 4``. The bench is
that of branch ``rate-tests`` (``df4eacd``, ``2d0fa31`` and ``06ab5d9``). The
RTL is that of ``main`` at ``6b858c5`` unless a row names ``rate-mend``, whose
RTL is ``02b77ad``, simulated with the bench of ``rate-tests`` merged on top of
it without a commit.

Workload
--------

The ``workload`` run sends 4 warm-up groups of 16-byte keys, then the
measured groups, then 2 tail groups that keep the ingress busy while the
window closes. The figure is the key bytes of the chunk transfers at all lane
ports (``ing_valid`` without ``ing_close``) from the cycle in which the lanes
have taken the warm-up chunks to the cycle in which they have taken the last
measured chunk. The skid, the staging and the ingest FIFOs hold at most
``32*SKID_DEPTH + LANES*(32*STAGE_DEPTH + 4*ING_DEPTH)`` bytes, 1,088 at six
lanes with four staging entries. The run takes enough groups for a window of
1000 times that and fails on a shorter one, so these buffers are under 0.1%
of it.

The port probes reach into the design, so they are built only with
``KPS_BENCH_PROBES``, as ``make bench`` does. The sign-off bench is built
without them, and there the figure is the ingress count over the same groups.
A build with probes prints both and fails when they differ by more than 0.1%.
Either way the run fails when its figure exceeds ``LANES`` x 4 GB/s.
``make bench-rate-bound-fails`` builds the earlier window with
``KPS_BENCH_FILL_WINDOW`` and passes only when that check fails.

.. list-table::
   :header-rows: 1

   * - case
     - RTL
     - window
     - figure
   * - six lanes
     - ``6b858c5``
     - 1,417 groups, 1,088,256 bytes in 45,344 cycles, ingress the same
     - ``FIGURE ingress_gbps 24.000``
   * - seven lanes (``make bench-lanes``)
     - ``6b858c5``
     - 1,643 groups, 1,472,128 bytes in 52,576 cycles
     - 28.000 GB/s
   * - eight lanes (``make bench-lanes``)
     - ``6b858c5``
     - 1,375 groups, 1,408,000 bytes in 44,000 cycles
     - 32.000 GB/s
   * - six lanes, sign-off bench without probes
     - ``6b858c5``
     - ingress count
     - ``bench_ingress_gbps=24``
   * - six lanes, earlier window (``make bench-rate-bound-fails``)
     - ``6b858c5``
     - 29,952 bytes in 1,244 cycles
     - 24.077 GB/s, the run fails as it must
   * - six lanes
     - ``rate-mend``
     - 1,667 groups (five staging entries), 1,280,256 bytes in 53,344 cycles
     - 24.000 GB/s
   * - seven and eight lanes
     - ``rate-mend``
     - 52,576 and 52,000 cycles
     - 28.000 and 32.000 GB/s
   * - six lanes, earlier window
     - ``rate-mend``
     - 29,952 bytes in 1,240 cycles
     - 24.155 GB/s, the run fails as it must

Every lane reaches 4.0 GB/s, above the goal of 3.94 GB/s per lane. The
workload run now takes about 45,700 cycles at six lanes instead of 1,469, or
1.2 to 1.8 s in Verilator.

Rate runs
---------

``+test=staging_rate`` sends one run of records, each a key of
``key_bytes`` to ``key_bytes + key_spread - 1`` bytes followed by ``nulls``
null chunks, packed with no other gap. ``+test=queue_rate`` sends runs of
``run_records`` records per lane, each run closed by ``in_tlast``, with keys
of ``key_bytes`` bytes that share their first ``ties`` chunks. Both keep
``in_tvalid`` and ``out_ready`` high and check every word against the
model. For each lane they read the cycle of every transfer at its port and
take the cycles per record or per run over the measured part, after
``skip_groups`` = 2 groups or ``skip_runs`` = 16 runs and with traffic still
behind it.

The bound is the lane's (one cycle per chunk and per close transfer) or the
ingress's (one cycle per beat), whichever is slower, in cycles per record or
run of one lane. A run fails when its slowest lane is under 0.985 of the
bound's rate. Each run prints its bound and a ``RATE`` line.

``make bench`` runs ``staging_rate`` with its defaults (64-byte keys and 5
null chunks) and with ``key_bytes=81,key_spread=4,nulls=0``, and
``queue_rate`` with its defaults (two records per lane, 64-byte keys tied
through 16 chunks). ``make bench-lanes`` runs ``queue_rate`` at seven and
eight lanes. These runs take under 0.15 s each. They fail on ``6b858c5`` and
stay in the lists as misses until the mend lands.

.. list-table::
   :header-rows: 1

   * - case
     - bound, cycles per lane
     - ``6b858c5``
     - ``rate-mend``
   * - ``staging_rate``, six lanes, 64-byte keys, 5 null chunks
     - 16 a record (ingress 15.75)
     - 16.500, 0.970, FAIL
     - 16.000, PASS
   * - ``staging_rate``, six lanes, 81 to 84-byte keys
     - 16 a record (ingress 15.75)
     - 16.500, 0.970, FAIL
     - 16.000, PASS
   * - ``queue_rate``, six lanes
     - 33 a run (ingress 24)
     - 43.000, 0.767, FAIL
     - 33.000, PASS
   * - ``queue_rate``, seven lanes
     - 33 a run (ingress 28)
     - 43.000, 0.767, FAIL
     - 33.000, PASS
   * - ``queue_rate``, eight lanes
     - 33 a run (ingress 32)
     - 43.000, 0.767, FAIL
     - 33.000, PASS

At 16.5 cycles a record a lane takes 3.88 GB/s.

Sweep
-----

``make bench-rate`` runs 393 cases and fails when any of them fails. At
each lane count it runs ``queue_rate`` for 1 to 8 records per lane and ties
through 1 to 16 chunks, with 64-byte keys (128 cases). The staging cases keep
every lane at its bound with records whose chunks at the lane span three
beats. At six lanes they are the two of ``make bench``, where 7 of 8 records
span three beats. At seven lanes 64-byte keys take 1 or 2 null chunks (17 or
18 chunks a record in the stream, ingress bound 14.875 or 15.75 cycles), and
65 to 68 or 69 to 72-byte keys are cut to 64 bytes at the same spacing. At
eight lanes only keys without null chunks or cut bytes leave the lanes at
their bound, where the ingress bound is equal to it. 60-byte keys and 57 to
60-byte keys give 6 of 8 records over three beats and 52-byte keys 4 of 8.

The runs take about 100 s (28 s, 34 s and 37 s at six, seven and eight
lanes), and 2 min 40 s to 2 min 53 s with the builds of the seven- and
eight-lane benches. Every figure is in ``runs/rate_tests.csv``.

On ``6b858c5``, 104 cases fail, 36 at six lanes and 34 each at seven and
eight. The staging cases at seven and eight lanes pass at their bound. The
queue cases give the same cycles at every lane count.

.. list-table::
   :header-rows: 1

   * - records per lane a run
     - bound, cycles a run
     - slowest case on ``6b858c5``
     - failing tie depths
   * - 1
     - 17
     - 17.000, 1.000
     - none
   * - 2
     - 33
     - 43.000 (ties 15 and 16), 0.767
     - 5 to 16
   * - 3
     - 49
     - 56.000 (ties 15 and 16), 0.875
     - 9 to 16
   * - 4
     - 65
     - 69.000 (ties 15 and 16), 0.942
     - 7 to 16
   * - 5
     - 81
     - 82.000 (ties 15 and 16), 0.988
     - none
   * - 6
     - 97
     - 99.000 (ties 13 to 16), 0.980
     - 13 to 16
   * - 7
     - 113
     - 113.000, 1.000
     - none
   * - 8
     - 128
     - 128.000, 1.000
     - none

Two cases pass close to the line. Two records per lane tied through 4
chunks take 33.5 cycles a run (0.9851), and four records tied through 7 to 9
chunks take 66 cycles (0.9848, a miss).

On ``rate-mend`` all 393 cases pass, every one at its bound (share 1.000).
``make bench`` passes its 16 runs, ``make bench-lanes`` its 7 runs at each
count, and ``make bench-checker``, ``make bench-probe-fails`` and
``make bench-rate-bound-fails`` pass. The sign-off bench (``signoff run
signoff/kps_top.toml --only design,bench``) passes on both RTLs. On
``6b858c5`` the sign-off coverage and mutants checks also pass with the
longer workload (``--only coverage,mutants -j 4``, 36 s and 430 s).

Mixed key lengths
-----------------

``make bench-rate-mixed`` runs ``queue_rate`` with 4-byte keys in the first
slots of every lane's block and 64-byte keys tied through 8 or 15 chunks in
the others, 30 cases at six lanes and the same 30 at eight. Run on
2026-12-25 on the RTL and bench of ``9e463f1`` (Verilator 5.046): 28 of the
60 cases fail, 12 at six lanes and 16 at eight, with the same figure at both
tie depths in every case. The cases that fail at either lane count, in
cycles a run against the bound:

.. list-table::
   :header-rows: 1

   * - records per lane, of them 4-byte
     - bound
     - six lanes
     - eight lanes
   * - 4, 3
     - 20
     - 25 (0.800)
     - 24 (0.833)
   * - 6, 3
     - 52
     - 57 (0.912)
     - 56 (0.929)
   * - 6, 4
     - 37
     - 37 (1.000)
     - 48 (0.771)
   * - 6, 5
     - 22
     - 27 (0.815)
     - 35 (0.629)
   * - 8, 4
     - 68
     - 68 (1.000)
     - 74 (0.919)
   * - 8, 5
     - 53
     - 55 (0.964)
     - 66 (0.803)
   * - 8, 6
     - 38
     - 45 (0.844)
     - 51 (0.745)
   * - 8, 7
     - 23
     - 30 (0.767)
     - 36 (0.639)

Earlier figures that the specification quoted, each from the run named:

- Four staging entries at six lanes: each lane took a record every 16.5
  cycles in ``staging_rate`` (3.88 GB/s), on ``6b858c5`` (Sweep, above).
- Four staging entries at seven lanes: 3.66 GB/s per lane in the ``rate``
  run of ``make bench-lanes`` (``runs/first_synthesis.rst``).
- The bank step after a full block (commit ``71d3cb5``): without it, eight
  records a lane with 3, 4, 5 and 6 short keys ahead of keys tied through 15
  chunks ran at 0.965, 0.965, 0.930 and 0.817 of the bound, against 1.000,
  1.000, 0.964 and 0.844 with ties through 8 chunks, at six lanes. With the
  step both tie depths read the same.
- Cycles in which a full write queue held back a lane's ingest, as
  ``make bench`` printed them on the RTL and bench of ``9e463f1`` on
  2026-12-25 (all 17 runs pass): ``lengths`` 1, ``backpressure`` 314, every
  other run 0. The ``backpressure`` run keeps
  the one tied pair of lane 0's full blocks in banks 6 and 7, so that every
  block in the ring reads bank 7 on each pass (``runs/lane_mutants.rst``).

Commands
--------

::

   make bench
   make -k bench-lanes
   make bench-rate-bound-fails
   make bench-rate
   make bench-rate-mixed
   signoff run signoff/kps_top.toml --only design,bench -j 4
   signoff run signoff/kps_top.toml --only coverage,mutants -j 4

One case runs alone as, for example,
``build/bench/kps_top/Vkps_tb +test=queue_rate +run_records=4 +ties=7 +period_ns=1``.
Other lane counts use ``build/bench/lanes7/Vkps_tb`` and
``build/bench/lanes8/Vkps_tb``.

Not checked
-----------

The gate-level runs and the power run of sign-off repeat the workload, which
is now about 30 times longer. Their time was not measured.
