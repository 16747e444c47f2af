==========================================
sarabande-df runs
==========================================

Each row is one run of the flow at full size, at the slow corner (1.08 V,
125 C) with scan flops, clock gates, 5% OCV and 235 ps of setup uncertainty,
and ideal clocks until a clock tree is built. Hold is the worst hold slack in
the same view. Overflow is the global placer's final overflow until the
layout is routed. Area is the placed design area with the ten SRAMs
(1,360,259 um2), and utilisation is over the core.

.. table:: Runs

   ====  =======  ===================  ============  ==========  ==========  =========  ========  =====  ====================
   Run   Commit   Stage reached        Mode          WNS (ns)    TNS (ns)    Hold (ns)  Overflow  DRC    Area (um2)
   ====  =======  ===================  ============  ==========  ==========  =========  ========  =====  ====================
   P1    8731bc6  detailed placement   func          -4.241      -245.608    -0.709     0.099     -      3,880,317 (70%)
   P2    4fff669  detailed placement   func          -0.204      -0.361      -0.680     0.100     -      3,942,871 (71%)
   P3    b5d4eb0  detailed placement   func          -0.445      -1.088      -0.654     0.096     -      3,786,594 (71%)
   P4    f958809  detailed placement   func          +0.337      0.000       -0.654     0.096     -      3,828,235 (72%)
   P4    f958809  detailed placement   shift         met         0.000       -0.654     0.096     -      3,828,235 (72%)
   ====  =======  ===================  ============  ==========  ==========  =========  ========  =====  ====================

The hold figures are the snapshot SRAMs' data-input hold (0.94 ns at the slow
corner) against ideal clocks; hold repair follows the clock tree. No run has
been routed, so there is no DRC count yet.

.. table:: Records

   ===================================  ======================================================
   Record                               Decision
   ===================================  ======================================================
   size.rst                             One squarer per frequency group; GROUPS stays 4
   mutant-reading.rst                   Configuration words written at fixed positions
   placement-fences.rst                 Fences for the read pipeline and the groups; slew limit
   placement-repair.rst                 Setup repair on the legal placement; shift reset bound
   ===================================  ======================================================
