Top repair crash
================

In the previous layout of the top, repair on global-route parasitics
stopped OpenROAD in 12 of 13 runs of the global-route stage, with signal 11
or with signal 6 and this assertion in the timer::

   stl_vector.h:1149: ... operator[] ... [with _Tp = sta::TableBlock<sta::Edge>*; ...]
   Signal 6 received

The clock-tree stage crashed the same way three times when it was run
again, each time right after hold repair (``Inserted 8159 hold buffers``).

Reduction
---------

We ran every session with address randomization off (``setarch x86_64
-R``), so that a crash would repeat, on the clock-tree database that the
crashing runs had used. Each session changed one thing against the
committed scripts of the time. None of them crashed.

.. list-table::
   :header-rows: 1

   * - session
     - parasitics
     - change
     - result
   * - repair_design, setup and hold repair, legalization, timing
     - placement
     - none
     - completed, 138 s
   * - the same
     - placement
     - nets named as their driving instance renamed (26 nets)
     - completed, 143 s
   * - the same
     - placement
     - port budgets without a reference register
     - stopped by RSZ-0060 (buffer limit), no crash
   * - the same, after a global route
     - global route
     - none, names renamed, 1 thread
     - passed setup repair and ran into hold repair; stopped by hand
   * - the committed global-route stage (``route.tcl``)
     - global route
     - none
     - completed, 651 s, setup -23.3 ps and FF hold -21.4 ps after repair
   * - master of the reference register swapped (L to R) after timing
     - placement
     - ``swapMaster`` on the register that the input budgets count from
     - completed

No crash could be reproduced, so no reduction is committed and no
``tool:`` row stands for it. Two causes that can be named were removed all
the same. The clock-tree stage now names every net that it creates apart
from its driving instance (``_clk`` appended), where before the cloned clock
gates and the lane trunk drove nets of their own instance's name, and the
final stage no longer has to rename them. The global-route stage, the timing
ECO and the final stage read the SDC only after the parasitics are in
place, and once per session, since the sign-off helper warns that OpenSTA
crashes some time after an input delay with a reference pin is replaced.
Every top stage after this record ran through ``make`` in ``build/``
(``runs/kps_top_closure.rst``).
