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

Status: the lane is signed off (SIGNOFF PASS, 29 checks). The figures
below are those of release 1.0 (`648307b`, `runs/signoff_release.rst`):
every sign-off check of the top passed but one, clock slew at TT on a
single register, 62.3 ps against 60 ps, and the flat checks passed but for
one func hold path at SS, -0.6 ps from a scan input.

The flow in this repository has moved on since, and is not yet proven: a trial
build on 2026-12-23 (`runs/signoff_rebuild.rst`) split far clock leaves at
the tree stage, held the inputs early in the timing ECO and limited its
leaf moves. It left 18 registers at 70.3 ps of clock slew at TT, flat hold
at -22.8 ps (SS) and -6.9 ps (FF) on input ports and flat skew at 100.7 ps.
The hold ECO stage added for those (`flow/kps_top/eco_hold.tcl`) stopped on
a router error in its first run and now routes the whole layout from its
guides; that version has not been run, so `make top-final` at this commit
has no measured result yet.

## Release 1.0

Release 1.0 is commit `648307b`, whose build is the one of
`runs/signoff_release.rst`, made on 2026-12-23 by `make signoff` and
`make handoff` in a clean clone. It ended with only the two misses listed
under "What is open", so the design is released for integration but not
signed off; the hand-off views' manifest is `runs/handoff_manifest.csv`.
The records of that build (this README's figures, `runs/signoff.csv` from the
`--record` run, `runs/release_paths.txt` and its generator) were committed after it, with no
change to the design or to any build stage.

## Targets and results

From the build of release 1.0 (`648307b`); the lane's figures are the same in the trial build.


| target | specification | measured | run |
|---|---|---|---|
| clock, lane | 1.0 GHz at SS, 5% OCV, both modes | setup +7.0 ps, hold +3.9 ps, SIGNOFF PASS | `make lane-signoff` |
| clock, top | 1.0 GHz at SS, 5% OCV, both modes | setup +5.1 ps at SS, hold +6.4 ps at SS, +6.0 ps at TT, +4.6 ps at FF | `make top-signoff` |
| slew, top | kit limit 320 ps | 0 pins over at SS, TT and FF | `make top-signoff` |
| clock pin slew, top | 60 ps at TT | 62.3 ps on one register (`u_dealer/deal_data[48]_reg`), 12,351 pins within | `make top-signoff` |
| flat timing | both levels, extracted, SS setup, SS and FF hold | func: setup +5.1 ps (SS), hold -0.6 ps (SS, one scan-in port), +2.8 ps (FF); shift: hold +10.9 ps (SS), +7.4 ps (FF); paths across the levels +29.6 ps or more | `make flat-timing` |
| insertion delay | 595 ps flat | 589.1 ps at SS, 449.6 ps at TT, 376.0 ps at FF | `make flat-clock` |
| skew | 100 ps flat, SRAM pins included | 83.6 ps at SS, 77.5 ps at TT, 77.6 ps at FF | `make flat-clock` |
| hold buffers | 10% of cell area, flat | 8.88% | `make hold-buffer-share` |
| SLVT share | 25% of cells per level | 0% at both levels | `make slvt-share` |
| IR drop | 3% (0.8% lane, 2.2% top) | both levels pass their sign-off limits | `make lane-signoff`, `make top-signoff` |
| power | | lane 51.6 mW in the workload (estimate: typical-only SRAM view) | `make lane-signoff` |
| sustained ingress | 3.94 GB/s per lane | 4.00 GB/s per lane at 6 lanes; 4.00 at 7 and 8 lanes | bench `+test=workload`, `make bench-lanes` |
| cells | about 205,000, 6 to 8 lanes | 204,286 at `LANES` = 6 after synthesis | `make synth` |
| lane outline | near square, 54% starting utilization | 110.592 x 111.78 um, 53.8% | `make check-targets` |
| top outline | follows from the lane | 403.488 x 259.2 um | `make check-targets-top` |
| channels between lanes | at most 12 um | 10.368 um | `make check-targets-top` |
| scan chains | at most 400 flops, shifted through | lane 24 chains of at most 252, top 32 of 386; all 176 shift clean | `make scan-shift` |
| mutants, coverage | 85% / 70%, 90% lines and branches | pass at both levels | `make ci` |

## RTL freeze

The RTL is frozen at the commit that declared it. The lane outline is fixed
at 110.592 x 111.78 um from its 54% starting utilization, and the top outline
that follows from it is 403.488 x 259.2 um. Since then one RTL change was
made, with its reason: at `LANES` = 7 the top takes a fifth staging entry
(`runs/lanes7.rst`); the six- and eight-lane netlists are unchanged.

## What is closed and what is open

Closed: the specification, the full-size RTL of both levels, the
self-checking testbench (13 runs) with mutants and coverage in CI, the
four-state reset simulation, constraints for both modes, the lane through GDS
and its SIGNOFF PASS, the top through detailed route with no marker, its
timing ECO (`runs/kps_top_closure.rst`), its assembled GDS, and every top
sign-off check but the one below: setup, hold and slew at every corner,
DRC, LVS, routing, IR drop and the port registers' clocks. Also closed: flat
insertion delay and skew, the scan shift of every chain, the flat
hold-buffer and SLVT shares, the hand-off views and their read-back checks,
and the seven-lane rate.

Open, each in `signoff/pending` with its figure:

- Clock slew at TT. Release 1.0: `u_dealer/deal_data[48]_reg/CLK`, 62.3 ps
  against 60 ps, 65 um from the cloned leaf that drives it. The trial
  build's tree stage splits such leaves again by location, which removed
  that register from the list, but the timing ECO then moved
  `clkbuf_6_51__f_clk_regs` halfway back to its driver and left its 20
  registers 21 to 46 um away: 70.3 ps on 18 of them. A larger buffer reads
  67.3 ps, so the wire is the cause. The hold ECO stage splits every leaf
  over 55 ps at SS; it has not been routed.
- Flat func hold on input ports. Release 1.0: -0.6 ps at SS on
  `scan_in[162]`. The flat view counts the port budgets from the register
  nearest the mean of both levels' registers, which is chosen anew at each
  build: it sat about 7 ps before the top's own reference in release 1.0
  and 25.6 ps (SS) and 14.2 ps (FF) before it in the trial, where
  `scan_in[162]` read -22.8 ps at SS and `in_tvalid` into
  `u_ingress/port_tvalid_reg/D` -6.9 ps at FF. `in_tvalid` has 33.3 ps of
  setup at SS in the top's view, less than any delay cell costs, so no
  hold repair can reach it with that offset: the two views must count the
  top's port budgets from one register.
- Flat skew: 83.6 ps in release 1.0, 100.7 ps in the trial (limit 100),
  from the same late leaf in lane 5's spine slice.
- The hold ECO stage as committed (whole-layout route from the guides)
  has not been run.

## Known misses and weaknesses

- Both levels are over their cell estimates: the lane by 19%, the top logic
  about three times, mostly four-entry staging (`runs/first_synthesis.rst`).
- Three lane mutants survive in the sign-off run, each noted in its log: the
  hold value of `res_data` between words, a compare bit of the sort network,
  and a bit of a length-table row.
- Three flops of the lane's sort network have their D input tied low
  (`u_ring.u_sort.g_column[0].u_stage.q[40]`, `g_column[1]` `q[41]` and
  `q[84]`), found by the scan shift trace.
- The top's flops spread about 60 ps, against a budget first planned at
  30 ps and now set from that measurement (`doc/clock_budget.rst`).
- The spine serializer's setup at SS is closed by sizing, buffering and
  low-threshold swaps in the ECO, not by a change of structure: the read
  select still fans out through 32 chunk selects of 32 bits each into one
  AND-OR tree (`runs/kps_top_closure.rst`).
- The ECO routes the whole top again from its guides, because routing only
  the changed nets stopped twice on DRT-1231 (a pin with no access point)
  on registers it had not touched; that costs about an hour. The hold ECO
  stage met the same error and now does the same.
- Detailed placement of the top moves some cells by up to 47.6 um, because
  global placement keeps other cells out of the spine regions and stops at
  an overflow of 0.25 (`runs/kps_top_closure.rst`).
- The flow's OpenROAD crash of the previous layout could not be reproduced
  (`runs/kps_top_crash.rst`).
- The scan shift simulation is zero-delay and checks length and polarity, so
  a reordering inside a chain would pass it.
- The flat checks count the top's port budgets from the mean of all
  registers of both levels, about 7 ps off the top's own reference
  register in release 1.0 and 25.6 ps off in the trial build
  (`runs/timing_correlation.rst`, `runs/signoff_rebuild.rst`).
- `rst_n` must arrive within 300 ps of the clock (`runs/kps_top_reset_path.rst`).
- The SRAM model has only a typical timing view, so SRAM paths carry a 10%
  derate and power and IR figures are estimates.

## Using it

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off function checks at both levels, the lane's flow through global placement, early constraint checks and the floorplan targets |
| `make bench` | the thirteen testbench runs in Verilator |
| `make bench-lanes` | the bench at the other lane counts |
| `make xcheck` | four-state reset simulation in Icarus |
| `make synth`, `make place` | synthesis and placement of both levels |
| `make lane-final`, `make lane-signoff` | the lane to GDS with its views, and its sign-off run |
| `make top-final`, `make top-signoff` | the top to GDS with its views, and its sign-off run |
| `make top-eco` | the timing ECO on the routed top, its threshold swaps and the hold ECO stage on the input ports and far clock leaves (part of `make top-final`) |
| `make handoff` | hand-off views of both levels, their manifest and read-back checks |
| `make scan-shift`, `make flat-checks` | the project's own scan, flat timing, clock and share checks (`-fails` targets show each failing on a bad input) |
| `make signoff` | both levels to GDS, both sign-off runs and the project's own checks, from a clean checkout (about four hours) |
| `make release-excerpts` | short excerpts of the worst paths and congestion for `runs/` |

Tools: the `signoff` command of this machine (the project's sign-off),
OpenROAD, Yosys with read_slang, Verilator 5, Icarus Verilog 13, KLayout,
Python 3 and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`.

Documents: `doc/specification.rst`, `doc/interface.rst`,
`doc/clock_budget.rst`, `doc/design_review.rst`, `doc/integration.rst`. Run
records: `runs/`.
