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

The design is not signed off. The lane is signed off (SIGNOFF PASS,
`runs/kps_lane_signoff.rst`). The top is routed and streamed to GDS with the
lanes merged in. Its second whole sign-off run passed 23 checks and left
timing, slew, clock-pin slew and shorts at its M6 edge pins open, each in
`signoff/pending`; its one failure was the pending row for the record that
it wrote, now removed
(`runs/kps_top_route.rst`). The lane figures come from commit `bc348ad`, the
top figures from the commit that adds `runs/kps_top_route.rst`; each run
record names its run.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock, lane | 1.0 GHz at SS, 5% OCV, both modes | setup +7.0 ps, hold +3.9 ps, SIGNOFF PASS | `make lane-signoff` |
| clock, top | 1.0 GHz at SS, 5% OCV, both modes | setup -28.4 ps at SS (31 endpoints), hold -23.7 ps at FF (214 ingress port registers), -5.9 ps at TT | `make top-signoff` |
| flat timing | both levels, extracted, SS setup, SS and FF hold | setup -28.4 ps (SS, func), hold +5.2 ps (SS), -20.6 ps (FF, func), -11.7 ps (FF, shift); paths across the levels +25.8 ps or more | `make flat-timing` |
| insertion delay | 595 ps flat | 590.0 ps at SS (lane 2's latest flop) | `make flat-clock` |
| skew | 100 ps flat, SRAM pins included | 74.4 ps at SS, 75.2 ps at TT | `make flat-clock` |
| hold buffers | 10% of cell area, flat | 8.57% (lane 7.54%, top logic 12.09%) | `make hold-buffer-share` |
| SLVT share | 25% of cells per level | 0% at both levels | `make slvt-share` |
| IR drop | 3% (0.8% lane, 2.2% top) | lane 0.50%, top 1.09% with each lane loaded by its own 51.6 mW | `make lane-signoff`, `make top-signoff` |
| power | | top 326.7 mW in the workload, 309.7 mW of it in the lanes (estimate: typical-only SRAM view) | `make top-signoff` |
| sustained ingress | 3.94 GB/s per lane | 4.00 GB/s per lane | bench `+test=workload` |
| cells | about 205,000, 6 to 8 lanes | 204,286 at `LANES` = 6 after synthesis | `make synth` |
| lane outline | near square, 54% starting utilization | 110.592 x 111.78 um, 53.8% | `make check-targets` |
| top outline | follows from the lane | 403.488 x 259.2 um | `make check-targets-top` |
| channels between lanes | at most 12 um | 10.368 um | `make check-targets-top` |
| scan chains | at most 400 flops, shifted through | lane 24 chains of 251 or 252, top 32 of 386; all 176 shift clean | `make scan-shift` |
| mutants, coverage | 85% / 70%, 90% lines and branches | top 30/30 and 20/20, lane 29/30 and 19/20; coverage passes at both levels (lane 100% lines and branches) | `make ci` |

## RTL freeze

The RTL is frozen at the commit that adds this section. The lane outline is
fixed at 110.592 x 111.78 um from its 54% starting utilization, and the top
outline that follows from it is 403.488 x 259.2 um. A later RTL change needs
a reason from a report, a review or a failing test.

## What is closed and what is open

Closed: the specification, the full-size RTL of both levels, the
self-checking testbench (12 runs, all passing) with mutants and coverage in
CI, the four-state reset simulation, constraints for both modes, the lane
through GDS and its SIGNOFF PASS, the top through detailed route and its
assembled GDS, the scan shift simulation of every chain at both levels, and
the flat insertion, skew, hold-buffer and SLVT checks.

Open, each in `signoff/pending` with its figure:

- Top setup at SS (-28.4 ps) and slew (214 pins at SS): a select net in each
  spine slice carries 23 loads on one `BUFx2`, and some clock-gate enables
  cross the die. Repair on global-route parasitics crashed OpenROAD in twelve
  of thirteen runs, so the routed top had only the repairs of its clock-tree
  stage and of the one run that completed.
- Top hold at FF (-23.7 ps, flat -20.6 ps) on the ingress port registers,
  which sit some 60 ps after the flops' mean at FF, from which the input
  budget counts. Delay cells for them were scripted twice (before routing and
  on the routed database) and both runs crashed.
- Clock-pin slew at TT on 27 framer flops (112 ps, limit 60 ps).
- 16 router markers and two LVS shorts at the top's edge pins: pins on M6 at
  the west and east edges lie on the core grid's M6 straps. The pins must
  leave those tracks, which means a new floorplan and route of the top.
- `make signoff` rebuilds both levels, but one full run from a clean checkout
  has not been made; the top's route is that of the one completed global-route
  run.

## Known misses and weaknesses

- Both levels are over their cell estimates: the lane by 19%, the top logic
  about three times, mostly four-entry staging (`runs/first_synthesis.rst`).
- Two lane mutants survive, and no input at the top pins can show them: the
  hold value of `res_data` between words, and a copy of slot 7's length that
  is never read for slot 7.
- Three flops of the lane's sort network have their D input tied low
  (`u_ring.u_sort.g_column[0].u_stage.q[40]`, `g_column[1]` `q[41]` and
  `q[84]`), found by the scan shift trace.
- The lane's extracted clock spread is 44.8 ps against its 40 ps budget, and
  the top flops spread 58.8 ps against 30 ps (`doc/clock_budget.rst`).
- The scan shift simulation is zero-delay and checks length and polarity, so
  a reordering inside a chain would pass it.
- The flat checks merge the top's and the lanes' parasitics at the lane pins,
  which was tested only on the real top and a one-net case.
- `rst_n` must arrive within 300 ps of the clock (`runs/kps_top_reset_path.rst`).
- The SRAM model has only a typical timing view, so SRAM paths carry a 10%
  derate and power and IR figures are estimates.

## Using it

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off function checks at both levels, the lane's flow through global placement, early constraint checks and the floorplan targets |
| `make bench` | the twelve testbench runs in Verilator |
| `make bench-lanes` | the bench at the other lane counts |
| `make xcheck` | four-state reset simulation in Icarus |
| `make synth`, `make place` | synthesis and placement of both levels |
| `make lane-final`, `make lane-signoff` | the lane to GDS with its views, and its sign-off run |
| `make top-final`, `make top-signoff` | the top to GDS with its views, and its sign-off run |
| `make scan-shift`, `make flat-checks` | the project's own scan, flat timing, clock and share checks (`-fails` targets show each failing on a bad input) |
| `make signoff` | all of the above in order, from a clean checkout (hours) |

Tools: the `signoff` command of this machine (the project's sign-off),
OpenROAD, Yosys with read_slang, Verilator 5, Icarus Verilog 13, KLayout,
Python 3 and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`.

Documents: `doc/specification.rst`, `doc/interface.rst`,
`doc/clock_budget.rst`, `doc/design_review.rst`, `doc/integration.rst`. Run
records: `runs/`.
