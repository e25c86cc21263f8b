Timing correlation
==================

The flow's two-corner sessions, the sign-off run and the flat check read
different FF hold on the same databases. We traced each difference with
small OpenROAD 26Q2 and OpenSTA sessions on the stored results
(``build/kps_lane/final.odb`` and ``final.spef`` of the lane's final stage
at 00:56, ``build/kps_top/final.odb`` and ``final.spef`` of 05:29) at two
threads, in ``func``. These sessions rebuilt nothing in build/. The SPEF
bodies that the flow wrote are the ones that sign-off extracted (the lane's
byte for byte, the top's once the escaped dividers are removed), so every
difference below comes from how a session is set up.
All figures are in ps.

Lane hold
---------

The lane's final report (``make lane-final``, flow/kps_lane/finish.tcl)
read FF hold at -8.0, the sign-off run (build/signoff/kps_lane/timing/func/FF)
at +3.9. Sign-off loads the kit's LVT and RVT files of the FF corner and the
SRAM view, as the flow does, reads the SPEF before and after the SDC, and
sets ``SIGNOFF_MODE``, ``SIGNOFF_CORNER`` and ``SIGNOFF_ROLE``, of which the
lane's SDC reads only the mode. ``::clock_tree_built`` is 1 in both and
``::timing_view`` is unset in both, so both keep the input drivers.
Sign-off's SEQ files are copies with the ``when`` conditions of the ICG
clock arcs removed.

The smallest session that gives the flow's figure is this one. The
sign-off figure comes from the same lines with one corner, without
``define_corners`` and ``-corner``.

.. code-block:: tcl

   source flow/common/platform.tcl
   define_corners slow fast
   foreach corner {slow fast} {
     foreach file [concat [cell_liberty_files $corner] [list $sram_liberty]] {
       read_liberty -corner $corner $file
     }
   }
   read_db build/kps_lane/final.odb
   set ::SIGNOFF_MODE func
   set ::clock_tree_built 1
   read_sdc constraints/kps_lane.sdc
   set_propagated_clock [all_clocks]
   read_spef build/kps_lane/final.spef
   puts [sta::worst_slack_scene [sta::find_scene fast] min]

We then changed one thing at a time.

.. list-table::
   :header-rows: 1

   * - session
     - FF hold
     - FF setup
     - SS hold
   * - sign-off run
     - 3.9
     - 459.2
     - 11.9
   * - one corner, kit SEQ files, SPEF after the SDC
     - 3.9
     - 459.2
     - 
   * - one corner, sign-off's SEQ copies, SPEF before and after the SDC
     - 3.9
     - 459.2
     - 
   * - two corners, one ``read_spef`` (the flow's session)
     - -8.0
     - 491.3
     - 11.9
   * - two corners, ``read_spef -corner`` for each
     - 3.9
     - 459.2
     - 11.9
   * - ``define_corners fast`` alone, one ``read_spef``
     - 3.9
     - 459.2
     - 
   * - two corners, ``read_spef -corner slow`` only
     - -26.8
     - 543.6
     - 11.9

Only the SPEF read moves the figure. Read once in a two-corner session, the
SPEF reaches the fast corner as the slow corner's reduced networks. On the
net ``clknet_6_42_0_clk_regs``, ``report_dcalc`` gives the same pi model at
both corners (C1 11.24 fF, C2 1.69 fF), against C1 13.26 fF and C2 1.99 fF
when each corner reads the file. The reduction holds the slow pin
capacitances, which are smaller, so ``report_net -scene fast`` shows
1.92 to 2.42 fF of wire where the SPEF has 4.32 fF. The worst path
(``u_ingest.u_fifo.entries[2][9]_reg`` to ``entries[0][9]_reg/SI``) then has
38 ps of skew at FF in place of 30, and reads -8.0 where sign-off reads
+7.2.

The SDC's port budgets add a smaller offset. ``at_mean_arrival`` picks its
register from whatever parasitics are loaded when the SDC is read, and the
flow reads the SDC first, with none. The worst input hold
(``ing_entry_q[30]_reg/D``) shows it.

.. list-table::
   :header-rows: 1

   * - session
     - reference register
     - offset from the FF mean
     - input hold at FF
   * - sign-off run, one corner, SPEF first
     - ``g_column[0].u_stage.q[162]_reg``
     - 0.0
     - 10.0
   * - two corners, SPEF per corner after the SDC
     - ``g_column[1].u_stage.q[130]_reg``
     - -5.9
     - 5.0
   * - two corners, SPEF per corner before the SDC
     - ``g_bank[6].u_queue.entries[66]_reg``
     - 0.0
     - 10.7

The two-corner session picks the register nearest the mean at both corners,
so it can differ from sign-off's pick by a fraction of a ps (0.7 here).

Repair runs on ``estimate_parasitics``, which fills each corner on its own.
With ``estimate_parasitics -placement`` on the final database, FF hold reads
5.5 with one corner and with two. The repair at global route brought FF
hold to 9.9 with its 10 ps margin, and extraction left 3.9. The 18 ps of FF
hold loss that the lane routing record gives was measured against the
-8.0, and the true loss from the global-route estimate to extraction is
6 ps, so the margin of 10 is enough.

We changed flow/kps_lane/finish.tcl so that its final report reads the
SPEF with ``-corner`` for each corner and reads the SDC after it. Run on
a copy with its outputs in /tmp, the edited script gave the sign-off
figures (fast hold 3.9, fast setup 459.2, slow 7.0 and 11.9) and a final
database, DEF, netlist, abstract and SPEF body identical to those in
build/kps_lane. A make of the top's clock tree has since rerun the lane's
final stage and views with the edited script. Its ``final.odb`` and the
three views are identical to the earlier ones, and ``final.rpt`` now reads
the sign-off figures. flow/kps_lane/route.tcl has the same two faults in its
closing report, and reads the SDC before any parasitics exist, so its
repair counts the port budgets from a register picked on bare pins. Any
edit to it makes the lane route again (an hour), so it is left as it is,
with this change for the next routing run.

.. code-block:: diff

    # Repair on global-route parasitics
    estimate_parasitics -global_routing
   +read_constraints
    file delete $build_dir/global_route.rpt
   ...
    write_spef $build_dir/route.spef
   -read_spef $build_dir/route.spef
   +foreach corner {slow fast} {
   +  read_spef -corner $corner $build_dir/route.spef
   +}
   +read_constraints
    report_stage route

Top and flat hold
-----------------

The three readings of the top's FF hold share one endpoint and one capture
path. The worst path runs from ``in_tdata[102]`` to
``u_ingress/port_data[102]_reg/D``, whose clock arrives at 359.3 in the
sign-off run and in the flat check alike. They differ only in the register
that the input delay counts from.

.. list-table::
   :header-rows: 1

   * - session
     - FF hold
     - reference register
     - its offset from the session's FF mean
   * - top sign-off run (build/signoff/kps_top/timing/func/FF)
     - -23.7
     - ``g_lane[1].u_spine/g_entry[0].ends[3]_reg``
     - 0.0
   * - one corner with the lane's FF view, SPEF before and after the SDC
     - -23.7
     - the same
     - 0.0
   * - ``build/kps_top/final.rpt`` and its replay, two corners, one
       ``read_spef`` after the SDC
     - -12.0
     - ``g_lane[5].u_spine/g_entry[1].data[130]_reg``
     - +12.9
   * - two corners, SPEF per corner after the SDC
     - -11.8
     - the same
     - +13.0
   * - two corners, SPEF per corner before the SDC
     - -23.9
     - ``g_lane[2].u_spine/g_entry[3].data[130]_reg``
     - +0.4
   * - ``make flat-timing``, FF func, lane netlists
     - -20.6
     - ``g_lane[1].u_lane/g_bank[7].u_queue.entries[20]_reg``
     - 0.0 (+4.4 from the top's own mean)

The flow's top reading is 11.7 better than sign-off because its SDC is read
before the SPEF, so the reference register is picked on bare pins and sits
13 ps after the routed mean at FF (and 15 at SS). Every ingress input then
launches that much later. The reused slow reduction costs only 0.2 on this
path, but it moves the total negative slack from -233.5 to -170.7. Read in sign-off's
order, the two-corner session gives -23.9 at FF and 3.0 at SS, against
sign-off's -23.7 and 3.4, where the flow's report has 14.4 at SS.

The flat check reads the SPEFs before the SDC, as sign-off does, but it sees
every register of both levels. Its mean over 48,568 registers is 315.2, and
its reference is a lane register at that mean. The top's sign-off reads the
lanes as macros and takes the mean over the top's own 12,352 registers,
310.8, which is where its reference sits. The reference launches at 292.2
in the flat path and at 289.2 in sign-off, and that 3.0 (with rounding) is
the whole difference between -20.6 and -23.7.

The lane's view and its netlist part company on the paths that cross the
lane boundary. These paths are not the worst ones, and they differ by more.

.. list-table::
   :header-rows: 1

   * - FF hold
     - flat (lane netlist)
     - top sign-off (lane view)
   * - lane to top, ``g_lane[1].u_spine/result_data[25]_reg/D``
     - 25.8
     - 37.6
   * - top to lane, ``g_lane[5]`` ``ing_data[24]``
     - 62.5
     - 80.6

The view keeps one clock-to-output value per edge, near the lane's late
path. At the lane's own 2 fF load it gives 234 for ``res_data[25]``, while
the lane's own session times that output at 220 early and 231 late without
derates. In a one-corner top session the view's arc from
``g_lane[1].u_lane/clk`` reads 227.4 with the top's early derate (239.4
with the derate lifted from the lane), and the data reaches the spine
register at 383.1, against 371.2 through the netlist in the flat path. The
view-based sessions are therefore optimistic on every hold check across
the boundary, and flat timing must stay the final word there.

To correlate, the flow's top should read each SPEF with ``-corner`` and the
SDC after the SPEF, in flow/kps_top/finish.tcl and in the timing ECO, which
reads its SPEF per corner but its SDC first and so repairs ingress hold
against -11.8 where sign-off has -23.7. The top's global-route repair
should read the SDC again after ``estimate_parasitics -global_routing``.
The flat check counts the top's port budgets 4.4 ps later than the top's
sign-off. The simplest place to remove that offset is the top's SDC, for
example by letting a session name the reference register. Until then the
flat figure on the top's ports is 3 ps optimistic against sign-off.

On the release build after the timing ECO the offset changed sign and
grew: the flat session's reference lies about 7 ps earlier than the top's
own, so the flat figure on the top's input ports is pessimistic against the
top's sign-off run. ``scan_in[162]`` into ``u_ingress/port_data[5]_reg/SI``
holds by +6.4 ps or more in the top's run at SS and reads -0.6 ps flat
(``runs/signoff_release.rst``). The offset was read from the two reports'
hold margins on port paths, not traced register by register.

Lane views
----------

``mk/backend.mk`` makes each of build/kps_lane/views/kps_lane_{SS,TT,FF}.lib
with ``CORNER`` set, and flow/kps_lane/finish.tcl then loads that corner
alone with ``read_views``, reads the SPEF, sets ``::timing_view`` so that
the SDC skips ``set_driving_cell``, and writes the model. We wrote each view
again in the same way into /tmp, and all three are identical to the stored
ones. build/kps_lane/kps_lane_{slow,typical,fast}.lib are copies of them,
byte for byte. The ``.time`` files beside those copies date from an earlier
rule and were written by no current target.

Two variants of the FF view show what the setup guards against.

.. list-table::
   :header-rows: 1

   * - FF view written
     - clk to ``res_valid`` at 1.44 fF
     - ``ing_valid`` hold (rise)
   * - as stored, one corner, no driving cell
     - 234.4
     - 12.3
   * - with ``set_driving_cell`` kept
     - 250.3
     - 21.0
   * - with slow and fast loaded, ``-scene fast``
     - 416.0
     - 12.3

The views need no change.

Not checked
-----------

Only ``func`` was replayed (sign-off's ``shift`` FF hold on the lane is the
same 3.9). The route.tcl change above was not run, and the port-budget
offset at global route was not measured. No top script was changed or run, so the
top's recommendations rest on replays of ``build/kps_top/final.odb``. The
reason why one ``read_spef`` shares the slow reduction comes from
``report_dcalc`` and ``report_net``, not from the timer's source.
