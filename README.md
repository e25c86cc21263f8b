# Montauban-KPS

Montauban-KPS is a run-generation key sorter for the ASAP7 kit at 1.0 GHz.
Records arrive on a 256-bit AXI4-Stream, the top level `kps_top` deals them in
blocks of eight to its sort lanes, and every block comes back on a 64-bit
egress as one permutation word: the block tag, the record count, a truncation
flag and the eight slot indices in sorted order. Each lane `kps_lane` is a
hardened partition with eight `fakeram7_256x32` SRAM banks, an 11-stage pass
ring with an 8-input bitonic network, and refinement passes that read the next
chunk of every tied key.

![routed kps_top: two rows of three lanes, the 34.56 um spine between them, ingress column west, egress column east](runs/kps_top_final.png)

The design is not signed off. The lane is signed off (SIGNOFF PASS, 29
checks). The top is routed with no router marker, streamed to GDS with the
lanes merged in, and passes its DRC, LVS, routing, clock and IR checks; its setup,
hold, slew and the flat insertion delay and skew are still short. Every
figure below comes from one build of both levels in a clean clone of the
repository at commit `30f8054`, followed by `make lane-signoff`,
`make top-final`, `make top-signoff` and `make scan-shift flat-checks`
(`runs/signoff_release.rst`).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock, lane | 1.0 GHz at SS, 5% OCV, both modes | setup +14.2 ps, hold +4.0 ps, SIGNOFF PASS | `make lane-signoff` |
| clock, top | 1.0 GHz at SS, 5% OCV, both modes | setup -16.4 ps at SS (14 endpoints), hold -12.4 ps at FF (29 endpoints), -3.8 ps at TT (1) | `make top-signoff` |
| flat timing | both levels, extracted, SS setup, SS and FF hold | func: setup -16.4 ps (SS), hold -7.5 ps (SS), -12.4 ps (FF); shift: hold +3.7 ps (SS), +7.4 ps (FF); paths across the levels +31.0 ps or more | `make flat-timing` |
| insertion delay | 595 ps flat | 609.0 ps at SS (a spine register of lane 5), 465.5 ps at TT, 385.6 ps at FF | `make flat-clock` |
| skew | 100 ps flat, SRAM pins included | 101.3 ps at SS, 91.7 ps at TT, 85.7 ps at FF | `make flat-clock` |
| hold buffers | 10% of cell area, flat | 8.87% | `make hold-buffer-share` |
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
and its SIGNOFF PASS, the top through detailed route with no marker and its
assembled GDS, LVS, routing, clock-pin slew and port-register checks at the
top, the scan shift of every chain, the flat hold-buffer and SLVT shares, the
hand-off views and their read-back checks (`make handoff` on the release
build, `runs/handoff_manifest.csv`), and the seven-lane rate.

Open, each in `signoff/pending` with its figure:

- Top setup at SS (-16.4 ps, 14 endpoints on the spine serializer's read
  select) and hold at FF (-12.4 ps, 29 scan inputs of staging entries). The
  timing ECO stage (`make top-eco`) repairs both, to +6.4 ps and +3.9 ps
  before its route, but its detailed route stops on a pin that loses its
  access point (DRT-1231), so the final stage takes the routed database
  without it (`runs/kps_top_closure.rst`).
- Slew at SS on 302 pins (worst 400 ps), which the ECO's repair would also
  take.
- Flat insertion delay 609.0 ps and skew 101.3 ps at SS. Both come from one
  leaf of the top's tree in lane 5's spine slice, which the clock-tree
  stage estimated at 569 ps and which the routed wires make 40 ps later.
- The release run made its steps one `make` target at a time in one clean
  clone; a single `make signoff` invocation was not run.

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
- Detailed placement of the top moves some cells by up to 47.6 um, because
  global placement keeps other cells out of the spine regions and stops at
  an overflow of 0.25 (`runs/kps_top_closure.rst`).
- The flow's OpenROAD crash of the previous layout could not be reproduced
  (`runs/kps_top_crash.rst`).
- The scan shift simulation is zero-delay and checks length and polarity, so
  a reordering inside a chain would pass it.
- The flat checks count the top's port budgets from the mean of all
  registers of both levels, 3 ps off the top's own reference register
  (`runs/timing_correlation.rst`).
- `rst_n` must arrive within 300 ps of the clock (`runs/kps_top_reset_path.rst`).
- The SRAM model has only a typical timing view, so SRAM paths carry a 10%
  derate and power and IR figures are estimates.
- The layout picture shows mostly the power grid.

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
| `make top-eco` | the timing ECO on the routed top (not yet in the final chain) |
| `make handoff` | hand-off views of both levels, their manifest and read-back checks |
| `make scan-shift`, `make flat-checks` | the project's own scan, flat timing, clock and share checks (`-fails` targets show each failing on a bad input) |
| `make signoff` | all of the above in order, from a clean checkout (hours) |

Tools: the `signoff` command of this machine (the project's sign-off),
OpenROAD, Yosys with read_slang, Verilator 5, Icarus Verilog 13, KLayout,
Python 3 and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`.

Documents: `doc/specification.rst`, `doc/interface.rst`,
`doc/clock_budget.rst`, `doc/design_review.rst`, `doc/integration.rst`. Run
records: `runs/`.
