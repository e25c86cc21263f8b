Hand-off views of both levels, first run
========================================

This run wrote the hand-off views of ``kps_lane`` and ``kps_top`` into
``build/handoff/`` and read them back with ``make handoff-check``. It used
the routed databases that were in ``build/`` at commit ``fdce8ea`` with
uncommitted changes (lane final stage of 00:56 UTC, top final stage of
05:29 UTC). These are not the signed-off databases, so the views and figures
below prove the scripts and say nothing about the release.

How it was run
--------------

``make handoff`` depends on the back end's own targets. For the lane they
were up to date: every stage's ``.inputs`` file matched the hashes of its
inputs. For the top they were not, because ``flow/kps_top/route.tcl``,
``droute.tcl`` and ``setup.tcl`` had changed since the stored databases were
built and ``mk/top_backend.mk`` had gained an ECO stage. ``make handoff``
would have rerun the top from global routing, so it was not run. We ran
``make handoff-as-built`` instead, which is ``make handoff`` with every
back-end file it reads marked old (GNU make's ``-o``), and then
``make handoff-check-fails``. The first took 2 min 8 s with three threads,
most of it in the four SDC sessions, and the second about 20 s.

Views
-----

Every view but the SDC is a copy of a file that the back end's targets
already write.

.. list-table::
   :header-rows: 1

   * - view
     - source
     - target
   * - ``kps_lane.lef``, ``kps_top.lef``
     - ``views/LEVEL.lef`` of the final stage
     - ``lane-final``, ``top-final``
   * - ``kps_lane.gds``, ``kps_top.gds``
     - ``final.gds``, the top's with the lane's GDS merged in
     - ``lane-gds``, ``top-gds``
   * - ``LEVEL.v``
     - ``final.v``
     - ``lane-final``, ``top-final``
   * - ``LEVEL_{SS,TT,FF}.lib``
     - ``views/LEVEL_CORNER.lib``
     - ``lane-final-views``, ``top-views``
   * - ``LEVEL_{SS,TT,FF}.spef``
     - ``final.spef``, three copies
     - ``lane-final``, ``top-final``
   * - ``LEVEL_{func,shift}.sdc``
     - ``write_sdc`` of ``final.odb``
     - ``handoff``

The final stage of each level extracts once, with the kit's
``rcx_patterns.rules``. That file holds a single process corner
(``DensityRate 1 0``, one density model), and the stage selects it with
``define_process_corner -ext_model_index 0``. The SS, TT and FF SPEF files
are therefore one extraction under three names. The manifest says so in its
note column, and their equal hashes show it.

Both levels write their timing views one corner a session, in the
``CORNER`` branch of ``finish.tcl``, which sets ``::timing_view`` before it
reads the SDC. Both SDCs leave out ``set_driving_cell`` when that variable
is set, so no arc carries the driver. The first clock-to-output arc of each
view confirms that the fast view did not take the slow corner's values:

.. list-table::
   :header-rows: 1

   * - view
     - SS
     - TT
     - FF
   * - ``kps_lane``
     - 370.2 ps
     - 267.4 ps
     - 210.3 ps
   * - ``kps_top``
     - 662.6 ps
     - 494.0 ps
     - 397.9 ps

The views were written in ``func``, so ``scan_en`` is held at 0. The top's
``func`` SDC also sets false setup paths on the scan ports, so the top's
views carry hold arcs only on ``scan_in`` and ``scan_out``. No ``shift``
views exist, so scan shift cannot be timed at the chip from these views.

SDC
---

We chose ``write_sdc`` over the source SDC. The source SDC picks its
reference register through the sign-off tool's ``at_mean_arrival``, which
needs that tool's own SDC procedures and the whole timing graph. The written SDC
names that register as a plain pin and gives every budget as a number, so
it stands on its own. Each mode's session loads the slow and fast corners
and the final SPEF before it reads the constraints, as the final stage
does. The second run wrote files with the same hashes. The reference
registers and the mean clock arrivals that the budgets count from are:

.. list-table::
   :header-rows: 1

   * - level
     - reference pin
     - mean arrival, SS / FF (``func``)
   * - ``kps_lane``
     - ``g_bank[6].u_queue.entries[66]_reg/CLK``
     - 254.6 / 142.6 ps
   * - ``kps_top``
     - ``g_lane[2].u_spine/g_entry[3].data[128]_reg/CLK``
     - 507.4 / 299.9 ps

Note that ``write_sdc`` puts these names in braces with their brackets
unescaped. OpenSTA reads them as names. A tool that takes brackets in a
pattern as a character class needs them escaped.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``lef-kps_lane``
     - outline 110.592 x 111.78 um in LEF, DIEAREA and GDS extent; 124 pins, each with a label on its own shape
   * - ``lef-kps_top``
     - outline 403.488 x 259.2 um; 723 pins, each with a label on its own shape
   * - ``lanes``
     - 6 lanes in the netlist, the DEF and the GDS, at x 25.488, 146.448 and 267.408; lanes 0 to 2 unrotated at y 0.54, lanes 3 to 5 mirrored about the x axis (DEF ``FS`` at y 146.88)
   * - ``liberty-SS``, ``-TT``, ``-FF``
     - every port constrained, finite slacks at every corner (table below)

The timing check reads the corner's ``kps_top`` view into a wrapper of one
instance with the ``func`` SDC. Of the 721 signal ports, 301 inputs and 63
outputs have setup and hold slacks, the 176 ``scan_in`` and 176
``scan_out`` ports have hold slacks only, ``clk`` is the clock and
``scan_en`` is held at 0. ``out_data[31:29]`` are reserved and tied to 0
(a ``TIELOx1`` through one ``BUFx2`` each), so their view has no arc. The
make file lists these three, and the check fails if any other port has no
slack or a listed one gains an arc.

The wrapper holds no register of the block, so the check drops the SDC's
1,438 ``-reference_pin`` options and the budgets count from the clock pin.
Input slacks then come out larger and output slacks smaller, by the
reference register's arrival. These slacks are therefore no sign-off
figures:

.. list-table::
   :header-rows: 1

   * - corner
     - input setup
     - input hold
     - output setup
     - output hold
   * - SS
     - 610.4 (``rst_n``)
     - -437.0 (``scan_in[163]``)
     - -422.7 (``in_tready``)
     - 602.4 (``out_data[24]``)
   * - TT
     - 568.1 (``in_tvalid``)
     - -335.6 (``scan_in[163]``)
     - -228.4 (``in_tready``)
     - 438.4 (``out_data[24]``)
   * - FF
     - 539.4 (``in_tvalid``)
     - -292.5 (``in_tdata[102]``)
     - -118.0 (``in_tready``)
     - 345.7 (``out_data[24]``)

With the mean arrival added back, the worst input hold is about +70 ps at
SS and +7 ps at FF, and the worst output setup about +85 ps at SS. These are
estimates. The flat timing remains the reference for paths that cross the
block's edge.

Runs that must fail
-------------------

``make handoff-check-fails`` ran each check on one bad input, and each of
the eight failed with the expected line:

.. list-table::
   :header-rows: 1

   * - case
     - bad input
     - line
   * - ``lef-pin``
     - lane LEF with ``ing_valid`` renamed
     - ``FAIL LEF pin ing_vld has no label in the GDS``
   * - ``lef-outline``
     - lane LEF one site wider
     - ``FAIL GDS DIEAREA (0,0;110.592,111.78) differs from the LEF outline``
   * - ``lef-line``
     - a ``PROPERTY`` statement in the lane LEF
     - ``FAIL ...lef-line.lef:11: unparsed line``
   * - ``lef-missing``
     - no GDS
     - ``FAIL Unable to open file``
   * - ``lanes-moved``
     - lane 4 one row higher in the GDS list
     - ``FAIL g_lane[4].u_lane at (146.448, 146.880) FS: no GDS instance``
   * - ``lanes-missing``
     - one lane left out of the GDS list
     - ``FAIL GDS holds 5 lanes, the DEF 6``
   * - ``liberty-unconstrained``
     - ``func`` SDC without the output delays of ``out_valid``
     - ``FAIL output out_valid is unconstrained``
   * - ``liberty-port``
     - an input delay on a port that does not exist
     - ``FAIL SDC: Warning 366: ... port 'in_tstrb' not found``

What was not checked
--------------------

The lane's SDCs and the top's ``shift`` SDC were written but not read back
by any check. The lane cell inside the assembled GDS was compared with the
lane's abstract by its outline only, and not shape by shape with the lane's
own GDS. The GDS holds the SRAMs as empty cells, because the kit has no SRAM
layout. The commit in the manifest is that of the hand-off run, and the back
end records no commit of its own for the files it wrote.

Release build
-------------

``make handoff`` ran again in the clean clone of the release build
(``runs/signoff_release.rst``), at commit ``648307b`` with no local change,
once ``make signoff`` had made the final stages of both levels. Every
back-end target it depends on was up to date, so it copied the back end's
views, wrote the SDC of each mode and the manifest, and all read-back checks
passed: the LEF and
GDS of each level, the six lane instances at their floorplan places, and
the top's Liberty views against its SDC at SS, TT and FF. The manifest of
that run is ``runs/handoff_manifest.csv`` at ``648307b``.

Release 1.1
-----------

``make handoff`` ran in the repository's checkout at commit ``e279e90``, with
no local change, on the build that ``make signoff`` at ``81661d3`` had signed
off (``runs/signoff_rebuild.rst``). Every back-end target it depends on was
up to date, so no stage ran. It copied the views, wrote the SDC of each mode
and the manifest, and every read-back check passed (``handoff-check:
PASS``). ``make handoff-check-fails`` then passed: each of its 8 bad inputs
failed its check. The manifest of that run is ``runs/handoff_manifest.csv``;
release 1.0's is in that file at ``648307b``.

The reference pin that the top's SDC of each mode names, and the mean clock
arrivals at the slow and fast corners that the SDC session printed to its
log (``build/handoff_work/kps_top_func_sdc.log``, ``kps_top_shift_sdc.log``),
were not recorded from this run. The pin stands in the SDC files of the
manifest (``kps_top/kps_top_func.sdc``, ``kps_top/kps_top_shift.sdc``).
The nearest recorded figures of the same layout are the top registers'
midway mean from the flat lane-latency session, 511.2 ps at SS and
312.6 ps at FF (*Montauban-KPS clock budget*, Hold ECO build), and the port
registers' furthest clock arrival from the mean in the top's sign-off run,
20.9 ps at SS, 21.5 ps at TT and 28.5 ps at FF (run record *Rebuild with
split leaves, input hold offsets and the hold ECO stage*, last section).

Release 1.2
-----------

``make handoff`` ran in the repository's checkout at commit ``20492c3``, with
no local change, on 2026-12-26 at 04:07 UTC, on the build signed off there
(lane at ``07a02ff``, top at ``a3af2c9``, run record *Layout of the
ingest-rate mend*). Every back-end target it depends on was up to date, so
no stage ran. It copied the views, wrote the SDC of each mode and the
manifest, and every read-back check passed (``handoff-check: PASS``).
``make handoff-check-fails`` then passed: each of its 8 bad inputs failed
its check. The manifest of that run is ``runs/handoff_manifest.csv``.

The SDC session of each mode loads the slow and fast corners together and
prints the mean clock arrival at the top's registers that ``at_mean_arrival``
picks its reference from (``build/handoff_work/kps_top_func_sdc.log`` and
``kps_top_shift_sdc.log``):

.. list-table::
   :header-rows: 1

   * - mode
     - reference pin in the hand-off SDC
     - mean arrival, slow
     - mean arrival, fast
   * - ``func``
     - ``g_lane[0].u_spine/g_entry[1].data[85]_reg/CLK``
     - 481.4 ps
     - 285.7 ps
   * - ``shift``
     - ``g_lane[3].u_spine/ing_data[4]_reg/CLK``
     - 482.5 ps
     - 283.9 ps

The top's sign-off run, one corner at a time, reads the port registers'
mean at 481.4 ps (SS), 363.3 ps (TT) and 297.6 ps (FF), with the furthest
port register 28.3, 32.7 and 38.7 ps from it (its ``port_skew`` items).
