# Montauban-KPS

Montauban-KPS is a run-generation key sorter for the ASAP7 kit at 1.0 GHz.
Records arrive on a 256-bit AXI4-Stream, the top level `kps_top` deals them in
blocks of eight to its sort lanes, and every block comes back on a 64-bit
egress as one permutation word: the block tag, the record count, a truncation
flag and the eight slot indices in sorted order. Each lane `kps_lane` is a
hardened partition with eight `fakeram7_256x32` SRAM banks, an 11-stage pass
ring with an 8-input bitonic network, and refinement passes that read the next
chunk of every tied key.

![kps_top as routed: six lanes in two rows with their eight SRAMs each, the spine slices between the rows, the west and east columns of top logic, and the clock tree](runs/kps_top_final.png)

Status: main's design is signed off at both levels. `make signoff` in a
clean clone at `87a5f49`, whose stage inputs are release 1.2's, rebuilt both
levels to GDS, read `SIGNOFF PASS kps_lane: 29 passed` and `SIGNOFF PASS
kps_top: 30 passed`, and passed every project check; it made release 1.2's
layout again (`runs/release_1_2_clean_run.rst`). `signoff run
signoff/kps_top.toml -j 7 --record` read `SIGNOFF PASS kps_top: 29 passed`
on the top built at `a3af2c9`, and `signoff run signoff/kps_lane.toml -j 4
--record` read `SIGNOFF PASS kps_lane: 28 passed` on the lane at `07a02ff`;
`make -k signoff-checks` passes every project check on that build
(`runs/rate_mend_layout.rst`, Top routed with the three fixes). This build
is release 1.2 (below). Release 1.1 was the last design before the
ingest-rate mend.

Main mends two ingest-rate faults and one constraint found on release 1.1
(`doc/design_review.rst`, Found after release 1.1):
- Each lane stores its records in the SRAM banks in turn, with a step of
  three banks after a full block, so short blocks of tied keys, and full
  blocks with tied keys behind short ones, no longer put every write and
  refinement read on the same banks.
- The top's staging holds five entries per lane, so records that span three
  beats no longer starve the lanes while the dealer stalls. The top's scan
  chains rise from 32 to 40 for the extra flops.
- The lane's input budgets follow the clock budget's 60 ps spread of the top
  flops, at 165 ps (max) and -65 ps (min).

The workload's rate is now counted at the lane ports in steady state
(`runs/rate_tests.rst`). Every rate run and all 393 cases of
`make bench-rate` reach their bound. The top's outline stays at
403.488 x 259.2 um with a fixed spine height, and the lane's at
110.592 x 111.78 um.

The lane is laid out again from this RTL (its stages' inputs as at `71d3cb5`)
and reads `SIGNOFF PASS kps_lane` (28 passed) at `07a02ff`, with setup
+28.9 ps at SS, hold +3.4 ps at FF and 52.05 mW in the workload
(`runs/rate_mend_layout.rst`, recorded in `runs/signoff.csv`).

The top is routed on this lane from the tree stage through its timing ECO,
threshold swaps and hold ECO, with setup +19.4 ps at SS and hold +6.3 ps at
FF in sign-off. The lane trunk's rule keeps the minimum width and doubles
only the spacing. The timing ECO puts a repeater halfway along every two-pin
net over 180 um behind a buffer, and moves late clock leaves toward their
drivers to a target taken from the earliest sink.

## Releases

Release 1.2 is commit `20492c3`, signed off: `make signoff` from a clean
checkout at `87a5f49`, whose stage inputs equal it, read SIGNOFF PASS at
both levels and passed every project check (`runs/release_1_2_clean_run.rst`).
Its build is the
lane of `07a02ff` and the top of `a3af2c9` (`runs/rate_mend_layout.rst`);
the commits between change only records and documents, so `make` rebuilds
none of its stages. Its sign-off figures are in `runs/signoff.csv`.
`make handoff` at `20492c3` wrote its hand-off views, with the manifest
`runs/handoff_manifest.csv`, and every read-back check passes (`make
handoff-check`, `make handoff-check-fails`; `runs/handoff.rst`, Release
1.2). Its worst-path and congestion excerpts are in
`runs/signoff_paths.txt`. The integration notes' status, clock and port
timing are written from this release.

Release 1.1 was commit `e279e90`, signed off. Its build is the
one that `make signoff` at `81661d3` read (`runs/signoff_rebuild.rst`).
`e279e90` changes only records, so `make` rebuilds none of its stages.
`make handoff` at `e279e90` wrote its hand-off views. Their manifest and
its worst-path excerpts are `runs/handoff_manifest.csv` and
`runs/signoff_paths.txt` at that commit. Its figures stay within 2% of
the recorded ones (`runs/signoff.csv`, the sign-off's record check), so the
record was not written again.

Release 1.0 was commit `648307b`, whose build is the one of
`runs/signoff_release.rst`, made on 2026-12-23 by `make signoff` and
`make handoff` in a clean clone. It was released for integration but not
signed off, with two misses. Its records are `runs/signoff_release.rst`,
`runs/release_paths.txt` and, at that commit, `runs/handoff_manifest.csv`.

## Targets and results

From the build of release 1.2: the lane's sign-off run at `07a02ff`, the
top's sign-off run on the top built at `a3af2c9`, and `make -k
signoff-checks` on that build (`runs/rate_mend_layout.rst`). The sustained
ingress is the bench of main counted at the lane ports (`runs/rate_tests.rst`).

| target | specification | measured | run |
|---|---|---|---|
| clock, lane | 1.0 GHz at SS, 5% OCV, both modes | setup +28.9 ps at SS, hold +3.4 ps at FF, SIGNOFF PASS | `make lane-signoff` |
| clock, top | 1.0 GHz at SS, 5% OCV, both modes | setup +19.4 ps at SS, hold +20.4 ps at SS, +12.4 ps at TT, +6.3 ps at FF, SIGNOFF PASS | `make top-signoff` |
| slew, top | kit limit 320 ps | 0 pins over at SS, TT and FF; worst `output8120/A` 312.6 ps at SS | `make top-signoff` |
| clock pin slew, top | 60 ps at TT | 33.6 ps at worst | `make top-signoff` |
| flat timing | both levels, extracted, SS setup, SS and FF hold | func: setup +19.4 ps (SS), hold +15.7 ps (SS), +2.0 ps (FF); shift: hold +16.9 ps (SS), +2.0 ps (FF) | `make flat-timing` |
| insertion delay | 595 ps flat | 568.3 ps at SS, 436.6 ps at TT, 363.7 ps at FF | `make flat-clock` |
| skew | 100 ps flat, SRAM pins included | 99.2 ps at SS, 89.1 ps at TT, 88.9 ps at FF | `make flat-clock` |
| hold buffers | 10% of cell area, flat | 6.74% | `make hold-buffer-share` |
| SLVT share | 25% of cells per level | 0% at both levels | `make slvt-share` |
| IR drop | 3% (0.8% lane, 2.2% top) | lane 0.48%, top 1.10% | `make lane-signoff`, `make top-signoff` |
| power | | lane 52.05 mW, top with six lanes 331.64 mW at TT in the workload (estimates: typical-only SRAM view) | `make lane-signoff`, `make top-signoff` |
| sustained ingress | 3.94 GB/s per lane | 4.000 GB/s per lane (24.000 GB/s at 6 lanes, in steady state at the lane ports); 28.000 and 32.000 GB/s at 7 and 8 lanes; every rate case at its bound | bench `+test=workload`, `make bench-lanes`, `make bench-rate` |
| cells | about 205,000, 6 to 8 lanes | 210,124 at `LANES` = 6 after synthesis (top 33,076, lane 29,508) | `make synth` |
| lane outline | near square, 54% starting utilization | 110.592 x 111.78 um, 54.8% | `make check-targets` |
| top outline | follows from the lane | 403.488 x 259.2 um | `make check-targets-top` |
| channels between lanes | at most 12 um | 10.368 um | `make check-targets-top` |
| scan chains | at most 400 flops, shifted through | lane 24 chains of at most 255, top 40 of 360; all 184 shift clean | `make scan-shift` |
| mutants, coverage | 85% / 70%, 90% lines and branches | pass at both levels | `make ci` |

## RTL freeze

The RTL is frozen at the commit that declared it. The lane outline is fixed
at 110.592 x 111.78 um from its 54% starting utilization, and the top outline
that follows from it is 403.488 x 259.2 um. Since then two RTL changes were
made, each with its reason. At `LANES` = 7 the top took a fifth staging entry
(`runs/lanes7.rst`). The ingest-rate mend then gave every lane count five
staging entries and 40 top chains, and made the lanes take the banks in turn
(`doc/design_review.rst`, Found after release 1.1). Both outlines stay as
they were frozen.

## What is closed and what is open

Closed in release 1.1:
- the specification and the full-size RTL of both levels;
- the self-checking testbench, with mutants and coverage in CI;
- the four-state reset simulation;
- constraints for both modes;
- the lane through GDS, and its SIGNOFF PASS;
- the top through detailed route with no marker, its timing ECO, threshold
  swaps and hold ECO (`runs/kps_top_closure.rst`), its assembled GDS, and
  its SIGNOFF PASS;
- the flat checks: timing in both modes, insertion delay and skew, and the
  hold-buffer and SLVT shares;
- the scan shift of every chain;
- the hand-off views of release 1.1 and their read-back checks;
- the seven-lane rate.

Closed on main since:
- the ingest rate on records that span three beats and on short blocks of
  tied keys, with `staging_rate` and `queue_rate` in `make bench` and 393
  cases in `make bench-rate`, all at their bound;
- the workload's rate counted in steady state, with a run that fails above
  `LANES` x 4 GB/s;
- the lane's input budgets derived from the clock budget's spreads, and the
  lane laid out again to SIGNOFF PASS against them;
- the top laid out again on that lane to SIGNOFF PASS, and every project
  check on that build, flat skew included (release 1.2);
- one `make signoff` from a clean checkout for release 1.2's design, which
  made the same layout and passed at both levels.

`signoff/pending` is empty.

Open:
- The eight-lane derivative `kps_top8` is not part of main. Its placement
  study is recorded in `runs/kps_top8_placement.rst`.

## Known misses and weaknesses

- Groups that mix short and long keys can give every lane the same chunks
  and still fall short of the lanes' rate, because dealing in record order
  puts the lanes' long records further apart than five staging entries
  hold. With seven 4-byte keys ahead of one 64-byte key per lane, a group
  takes 30 cycles against 23 at six lanes (0.767) and 36 at eight (0.639).
  The figure depends on where the long keys sit, and no floor is derived.
  `make bench-rate-mixed` fails on 28 of its 60 cases (12 of 30 at six
  lanes, 16 of 30 at eight), listed misses (`runs/rate_tests.rst`, Mixed
  key lengths).
- A full write queue can still stop a lane's ingest for a cycle where the
  ring reads one bank cycle after cycle, which needs several blocks whose
  tied records lie in that bank. Of the bench's runs, `lengths` loses one
  lane cycle to it, `backpressure` 314 on purpose and the others none
  (`make bench` prints each run's count).
- The rate runs measure at the lane ports, which the sign-off bench cannot
  reach, so they run in `make bench` and CI but not in the sign-off's bench
  of twelve runs.
- Both levels are over their cell estimates: the lane by 19% at first
  synthesis (29,389 cells now), the top logic about three times, mostly
  staging (`runs/first_synthesis.rst`). The fifth staging entry fills the
  spine's fullest pair of slices to 38.7% of its share, against 32% when
  the spine height was set.
- Two lane mutants survive the lane's sign-off run: the hold value of
  `res_data` between words, seen only at the lane port, and a bit of a
  length-table row, which changes no output by reasoning. The run caught 29
  of 30 and 19 of 20 (`runs/lane_mutants.rst`). Cases of the `backpressure`
  run catch the three other survivors of earlier runs.
- Three flops of the lane's sort network have their D input tied low
  (`u_ring.u_sort.g_column[0].u_stage.q[40]`, `g_column[1]` `q[41]` and
  `q[84]`), found by the scan shift trace.
- The top's flops spread about 60 ps, against a budget first planned at
  30 ps and now set from that measurement (`doc/clock_budget.rst`).
- In release 1.1 the spine serializer's setup at SS is closed by sizing,
  buffering and low-threshold swaps in the ECO (`runs/kps_top_closure.rst`).
  Main registers the chunk selection instead.
- The timing ECO and the hold ECO each route the whole top again from its
  guides, because routing only the changed nets stopped on DRT-1231 (a pin
  with no access point) on registers they had not touched. Each route
  takes about 50 minutes on 14 threads. A route of the changed nets in the
  lane stopped the same way after 90 minutes, so the lane's hold ECO swaps
  thresholds only.
- Detailed placement of the top moves some cells by up to 47.6 um, because
  global placement keeps other cells out of the spine regions and stops at
  an overflow of 0.25 (`runs/kps_top_closure.rst`).
- The flow's OpenROAD crash of the previous layout could not be reproduced
  (`runs/kps_top_crash.rst`).
- The scan shift simulation is zero-delay and checks length and polarity, so
  a reordering inside a chain would pass it. The tree stage now orders the
  top's chains again, and the chain report gives only each chain's ends.
- The flat checks count the top's port budgets from the register nearest
  the mean of all registers of both levels. The top's sign-off counts them
  from its own registers' mean. How far apart the two are follows the
  lanes' balance against the top flops: about 7 ps in release 1.0, 27.1 ps
  (SS) in the trial build, and 4.4 ps (SS) and 2.7 ps (FF) in release 1.1, after the
  hold ECO's lane trunk delay (`runs/timing_correlation.rst`,
  `runs/signoff_rebuild.rst`).
- The tree stage's lane latency (231.2 ps at SS, 141.2 ps at FF) is
  measured with a BUFx8 driver and a 40 ps input slew at the lane's clock
  port; the trunk's slew there is an assumption, not read from the top.
  Release 1.1 balanced with 254.6 and 151.1 ps from the lane's sign-off run
  and corrected it in the hold ECO with one BUFx4 in front of the trunk.
- The mirroring pass left out of both place stages gained 1.2% of the
  lane's wire. The lane's route repeated byte for byte at 4 threads; the
  top's stages after placement were not compared run to run.
- Margins are thin in places (release 1.2):
  - the flat skew is 99.2 ps at SS against 100 ps; the timing ECO's
    estimate of the latest top register read 22.8 ps low against
    extraction (545.5 against 568.3 ps);
  - flat hold at FF is +2.0 ps, from `g_lane[1].u_lane/res_data[20]_reg`
    to `g_lane[1].u_spine/result_data[20]_reg`;
  - the worst slew at SS is 312.6 ps at `output8120/A` against 320 ps;
  - with the inputs held early by the ECO's offsets, one path keeps
    -2.0 ps at FF, which repair did not raise; the SDC alone reads +6.3 ps.
- `rst_n` must arrive within 300 ps of the clock (`runs/kps_top_reset_path.rst`).
- The SRAM model has only a typical timing view, so SRAM paths carry a 10%
  derate and power and IR figures are estimates.

## Using it

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off function checks at both levels, the lane's flow through global placement, early constraint checks and the floorplan targets |
| `make bench` | the seventeen testbench runs in Verilator, with the rate and drain runs |
| `make bench-probe-fails` | the bench's chunk-select probe on a faulty copy of the spine, which must fail |
| `make bench-rate-bound-fails` | the workload's rate bound on the earlier window, which must fail |
| `make bench-drain-fails`, `make bench-drain-credits-fails` | the drain run with `out_ready` toggling, and with eight result credits, each of which must fail |
| `make bench-rate-mixed` | 30 cases of short keys ahead of tied 64-byte keys, at six and at eight lanes; 28 of the 60 are listed misses |
| `make bench-lanes` | the bench at the other lane counts |
| `make bench-rate` | the rates at the lane ports against their bound, 393 cases at 6, 7 and 8 lanes, about three minutes |
| `make xcheck` | four-state reset simulation in Icarus |
| `make synth`, `make place` | synthesis and placement of both levels |
| `make lane-final`, `make lane-signoff` | the lane to GDS with its views (its hold ECO, `make lane-eco`, included), and its sign-off run |
| `make top-final`, `make top-signoff` | the top to GDS with its views, and its sign-off run |
| `make top-eco` | the timing ECO on the routed top, its threshold swaps and the hold ECO stage on the input ports and slow clock leaves (part of `make top-final`) |
| `make handoff` | hand-off views of both levels, their manifest and read-back checks |
| `make scan-shift`, `make flat-checks` | the project's own scan, flat timing, clock and share checks (`-fails` targets show each failing on a bad input) |
| `make signoff` | both levels to GDS, both sign-off runs and the project's own checks, from a clean checkout (5 h 39 min in `runs/release_1_2_clean_run.rst`) |
| `make flat-lane-latency-SS`, `-FF` | the lane's clock latency behind the top's tree, flat, and the lanes' balance against the top flops (a measurement, no check) |
| `make release-excerpts` | short excerpts of the worst paths and congestion for `runs/` (`runs/signoff_paths.txt`) |

Tools: the `signoff` command of this machine (the project's sign-off),
OpenROAD, Yosys with read_slang, Verilator 5, Icarus Verilog 13, KLayout,
Python 3 and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`.

Documents: `doc/specification.rst`, `doc/interface.rst`,
`doc/clock_budget.rst`, `doc/design_review.rst`, `doc/integration.rst`. Run
records: `runs/`.
