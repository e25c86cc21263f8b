Runs
====

Each row is a run that decided something. Slack is at SS in ``func`` with
5% derates and the specification's uncertainty; hold is the worst of SS and
FF where both were timed. Placement rows use ideal clocks and parasitics
estimated from placement; the lane's SRAMs have only a typical view and carry
a 10% derate. Area is the standard-cell and macro area over the core, as the
flow reports it.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
     - record
   * - first synthesis
     - both
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - lane 28,527 cells, top 39,772 (8 lanes), 33,124 (6 lanes)
     - `first_synthesis.rst`
   * - top at 8 lanes, rst_n at 650 ps
     - kps_top
     - placement
     - -338.1
     - -1,459.6
     - 5.6
     - 
     - 
     - 
     - `kps_top_reset_path.rst`
   * - top at 8 lanes, rst_n at 300 ps
     - kps_top
     - placement
     - 1.1
     - 0
     - 5.6
     - 
     - 
     - 
     - `kps_top_reset_path.rst`
   * - lane
     - kps_lane
     - placement
     - 83.8
     - 0
     - -50.2 (before the tree)
     - 
     - 
     - 7,055 um², 58%
     - `placement.rst`
   * - top at 6 lanes
     - kps_top
     - placement
     - 32.6
     - 0
     - 5.7
     - 
     - 
     - 80,778 um², 81% with the lanes
     - `placement.rst`
   * - lane clock tree
     - kps_lane
     - clock tree and repair
     - -3.3
     - -3.3
     - 3.1
     - 
     - 
     - 
     - `placement.rst`
   * - lane global route
     - kps_lane
     - global route
     - 12.2
     - 0
     - 9.9
     - 0
     - 
     - 7,753 um², 63%
     - `kps_lane_route.rst`
   * - lane detailed route
     - kps_lane
     - detailed route, antenna check
     - 12.2 (global-route parasitics)
     - 0
     - 9.9
     - 0
     - 0
     - 7,753 um², 63%
     - `kps_lane_route.rst`
   * - lane final, extracted
     - kps_lane
     - GDS, extraction
     - 7.0
     - 0
     - -8.0 (FF), TNS -185.9
     - 0
     - 0
     - 7,753 um², 63%
     - `kps_lane_route.rst`
   * - top clock tree
     - kps_top
     - clock tree and repair
     - -30.9
     - -117.6
     - -40.3 (FF)
     - 
     - 
     - 
     - `kps_top_clock_tree.rst`
   * - top global route
     - kps_top
     - global route
     - not reached
     - 
     - 
     - did not converge (stopped after 19 min)
     - 
     - 
     - `kps_top_clock_tree.rst`
   * - lane whole sign-off run
     - kps_lane
     - sign-off
     - 7.0
     - 0
     - 3.9 (FF)
     - 0
     - 0
     - 4,859 um² cells
     - `kps_lane_signoff.rst`
   * - top, 34.56 um spine, one-pass global route
     - kps_top
     - placement
     - -7.5 (ideal clocks)
     - -15.7
     - 
     - 1,865 (from 78,593)
     - 
     - 
     - `kps_top_route.rst`
   * - top global route with repair
     - kps_top
     - global route
     - -23.3
     - -56.0
     - -21.4 (FF)
     - 0
     - 
     - 
     - `kps_top_route.rst`
   * - top detailed route, extracted
     - kps_top
     - GDS, extraction
     - -28.4
     - -303.2
     - -12.0 (FF)
     - 0
     - 16 (router, M6 edge pins)
     - 82,836 um², 80% with the lanes
     - `kps_top_route.rst`
   * - top, M4 pins, port tree, centred leaves
     - kps_top
     - global route
     - -6.6
     - -7.1
     - -6.4 (FF)
     - 0
     - 
     - 
     - `kps_top_closure.rst`
   * - same, detailed route and extraction
     - kps_top
     - GDS, sign-off
     - -16.4
     - -87.2
     - -12.4 (FF)
     - 0
     - 0 (router)
     - 82,972 um², 80% with the lanes
     - `kps_top_closure.rst`
   * - same, timing ECO (leaves moved, full reroute), threshold swaps
     - kps_top
     - GDS, sign-off
     - +5.1
     - 0.0
     - +5.0 (FF)
     - 0
     - 0 (router)
     - 83,023 um², 80% with the lanes
     - `signoff_release.rst`
   * - trial: leaves split at the tree stage, detailed route
     - kps_top
     - detailed route
     - -33.6 (extracted)
     - -168.4
     - -11.9 (SS)
     - 0
     - 0 (router)
     - 
     - `signoff_rebuild.rst`
   * - trial: timing ECO with input hold offset and leaf reach limit, threshold swaps
     - kps_top
     - GDS, sign-off stopped in DRC
     - +5.2
     - 0.0
     - +2.8 (SS); flat -22.8 (SS), -6.9 (FF)
     - 0
     - 0 (router)
     - clock slew 70.3 ps at TT on 18 pins; flat skew 100.7 ps
     - `signoff_rebuild.rst`
   * - trial: hold ECO stage, changed nets routed alone
     - kps_top
     - detailed route, stopped on DRT-1231
     - 
     - 
     - 
     - 
     - 479 (router, iteration 1)
     - 
     - `signoff_rebuild.rst`
   * - hold ECO stage: lane trunk delay, split leaves, inputs held early, whole layout routed from the guides
     - kps_top
     - GDS, sign-off
     - +4.0
     - 0.0
     - +6.0 (FF); flat +3.9 (FF), inputs +6.6 (FF)
     - 0
     - 0 (router)
     - SIGNOFF PASS; clock slew 50.9 ps at TT; flat insertion 589.3 ps, skew 68.4 ps
     - `signoff_rebuild.rst`
   * - lane built twice from one commit; place stage repeated and mirroring run alone
     - kps_lane
     - detailed route
     - +7.0 (mirroring 9444) and +14.2 (9443)
     - 0.0
     - -8.0 and -7.7 (FF, before the final stage)
     - 
     - 0 (router)
     - same route twice from one database
     - `reproducibility.rst`
   * - tree stage: registered chunk selection, measured lane latency, no mirroring
     - kps_top
     - clock tree, stopped in hold repair (RSZ-0060)
     - -151.5 before repair
     - -175.5
     - -58.6 (FF) before repair, 9,601 endpoints
     - 
     - 
     - 7,706 hold buffers at the 20% limit; b1288a8 as it stands: 2,905
     - `kps_top_clock_tree.rst`
   * - tree stage: scan chains ordered by clock leaf (``h1``)
     - kps_top
     - clock tree
     - +22.4
     - 0
     - +9.4 (SS), +4.6 (FF); -51.8 (FF) before repair, 2,357 endpoints
     - 
     - 
     - 1,468 hold buffers, repair at its margin
     - `kps_top_clock_tree.rst`
   * - clean build for release 1.2: lane final, no mirroring
     - kps_lane
     - sign-off run
     - +32.8
     - 0
     - -0.4 (FF), one SRAM write-data pin
     - 
     - 0
     - SIGNOFF FAIL (slack, record)
     - `release_1_2_build.rst`
   * - lane hold ECO by threshold swaps, 41 cells
     - kps_lane
     - sign-off run
     - +32.8
     - 0
     - +6.1
     - 
     - 0
     - SIGNOFF PASS; views byte for byte unchanged
     - `release_1_2_build.rst`
   * - clean build for release 1.2: top detailed route
     - kps_top
     - detailed route, extracted
     - +38.1
     - 0
     - -20.6 (SS), -14.2 (FF) before the ECO
     - 0 (global route)
     - 
     - latest register 576.6 ps at SS
     - `release_1_2_build.rst`
   * - clean build for release 1.2: top sign-off run
     - kps_top
     - sign-off run
     - +39.4
     - 0
     - +18.2 (SS), +5.4 (FF)
     - 0 markers
     - 0
     - SIGNOFF PASS; flat skew 104.3 ps at SS fails
     - `release_1_2_build.rst`
   * - kps_top8 placement (branch top8-rtl)
     - kps_top8
     - place
     - -5.7 (ideal clocks)
     - -40.0
     - +5.6
     - 
     - 
     - beat broadcast to far lanes; reset relay +237.7
     - `kps_top8_placement.rst`
   * - seven lanes, fifth staging entry
     - kps_top
     - bench
     - 
     - 
     - 
     - 
     - 
     - 4.003 GB/s per lane
     - `lanes7.rst`
   * - rates at the lane ports
     - kps_top
     - bench
     - 
     - 
     - 
     - 
     - 
     - 3.88 GB/s per lane in three-beat records, 104 of 393 cases short
     - `rate_tests.rst`
   * - rate mend: banks in turn, five staging entries
     - kps_top
     - bench
     - 
     - 
     - 
     - 
     - 
     - 393 of 393 rate cases at their bound; 12 of 30 mixed-length cases short
     - `rate_tests.rst`, `rate_mend_layout.rst`
   * - rate mend: lane route and sign-off (before the full-block step)
     - kps_lane
     - sign-off run
     - +26.3
     - 0
     - +6.2 (FF)
     - 0
     - 0
     - SIGNOFF PASS after one slew swap; 54.7% starting utilization
     - `rate_mend_layout.rst`
   * - rate mend: top tree stage and global route (lane before the full-block step)
     - kps_top
     - global route
     - +14.1
     - 0
     - +15.3 (SS), +8.0 (FF)
     - 0
     - 
     - spine pair at 38.7% of its share; trunk rule off the column nets
     - `rate_mend_layout.rst`
   * - rate mend: lane with the full-block step, route and sign-off
     - kps_lane
     - sign-off run
     - +28.9
     - 0
     - +3.4 (FF)
     - 0
     - 0
     - SIGNOFF PASS; 54.8% starting utilization
     - `rate_mend_layout.rst`
   * - rate mend: top global route on that lane
     - kps_top
     - global route
     - +17.1
     - 0
     - +16.1 (SS), +0.9 (FF)
     - 0
     - 
     - 529 hold buffers in repair
     - `rate_mend_layout.rst`
   * - rate mend: top detailed route with the trunk wide on M4 to M7
     - kps_top
     - detailed route, stopped
     - 
     - 
     - 
     - 
     - 22 markers (21 Rect Only on M5), iteration 6
     - trunk rule made narrow on M4 and M5
     - `rate_mend_layout.rst`
   * - rate mend: top routed with the trunk narrow on M4 and M5
     - kps_top
     - detailed route, extracted
     - -27.0
     - 
     - -15.7 (SS), -20.4 (FF)
     - 
     - 0 markers
     - 55 pins over the slew limit before the ECO
     - `rate_mend_layout.rst`
   * - rate mend: top timing ECO, swaps and hold ECO
     - kps_top
     - final stage
     - +23.7
     - 0
     - +22.2 (SS), +6.6 (FF)
     - 
     - 0 markers
     - 139 cells added, 53 resized; hold ECO changed nothing
     - `rate_mend_layout.rst`
   * - rate mend: top sign-off run
     - kps_top
     - sign-off run
     - +23.7
     - 0
     - +6.6 (FF)
     - 
     - 2 (M6.W.3)
     - FAIL drc and electrical (one pin at 334.4 ps slew, SS); flat skew 108.2 ps at SS
     - `rate_mend_layout.rst`

   * - rate mend: top routed with the three fixes
     - kps_top
     - final stage
     - +19.4
     - 0
     - +20.4 (SS), +6.3 (FF)
     - 
     - 0 markers
     - 143 cells added; 11 clock leaves moved; 3 long nets split; one dealer clock leaf split
     - `rate_mend_layout.rst`
   * - rate mend: top sign-off run on that build (release 1.2)
     - kps_top
     - sign-off run
     - +19.4
     - 0
     - +6.3 (FF)
     - 
     - 0
     - SIGNOFF PASS, 29 passed; flat skew 99.2 ps at SS, flat hold +2.0 ps at FF
     - `rate_mend_layout.rst`
   * - make signoff from a clean checkout at 87a5f49 (release 1.2's inputs)
     - both
     - to GDS and sign-off
     - +19.4
     - 0
     - +20.4 (SS), +6.3 (FF)
     - 
     - 0 markers
     - SIGNOFF PASS kps_lane (29) and kps_top (30), every project check passes; release 1.2's layout made again
     - `release_1_2_clean_run.rst`
