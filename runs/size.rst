==========================================
Size and the number of groups
==========================================

The plan estimates 104,000 cells at four frequency groups and, from its
review, moves the lanes' squarer out of the lane when the first synthesis is
more than 15% over (119,600 cells). Fewer than four groups cannot meet the
40,000-cycle bound, and five add a group's cells, so GROUPS stays 4 and the
squarer is shared.

Each lane holds four accumulators, not two, because the second review found
that the conjugate code alone cancels opposite OQPSK symbols (case S2 of the
review table). The counts below are from synthesis at the slow corner with
the technology LEF, registers kept one for one.

.. table:: Cell counts at GROUPS = 4

   ==================================  ===========  =============  ===================
   Squarer                             Lane cells   Group cells    Design cells
   ==================================  ===========  =============  ===================
   One in every lane                   1,656        32,712         about 150,000 (est.)
   One for each four lanes             1,095        23,551         132,549
   One for each group                  about 835    20,263         118,436
   ==================================  ===========  =============  ===================

The design figures are the sums of the unit counts from the synthesis run
that keeps every module, which ``make synth`` writes to
``build/units/units.rpt`` (commit b5d4eb0 for the last row). The flow's flat
netlist at that commit has 120,949 cells, ten of them SRAMs, and 20,256
flops. The last row is 13.9% over the estimate. A shared
squarer serves 64 held values at each segment end, so a task's totals are
final 75 cycles after its last sample's issue instead of 16, which costs 48
cycles on each of the 33 waits of a search.

The same synthesis at other sizes, with one squarer a group, gives the
counts below (commit f69012d, ``make GROUP_COUNT=N``).

.. table:: Cell counts by GROUPS

   ======  =========  ==============================================
   GROUPS  Cells      Cycle bound
   ======  =========  ==============================================
   3       98,829     missed: the search alone takes 43 passes, over 44,000 cycles
   4       118,436    met: 39,297 cycles
   5       140,501    met, with 26 passes
   ======  =========  ==============================================

Three groups come nearest the estimate but cannot meet the cycle bound, so
GROUPS is 4, 13.9% over the estimate.

.. table:: Search cycles, workload run of the bench

   ==================================  ================
   Squarer                             bearing_cycles
   ==================================  ================
   One for each four lanes             37,713
   One for each group                  39,297
   ==================================  ================

The largest units beyond the lanes are the register file (12,020 cells, of
which the 64 ambiguity vectors are most), the bearing fitter (10,989) and the
phase estimator (6,379), which are each twice to three times the plan's
budget. They are left as they are for this synthesis; the count stays within
the plan's 15% margin.
