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

   ====  =======  ===================  ============  ==========  ==========  ===========  ========  =====  ====================
   Run   Commit   Stage reached        Mode          WNS (ns)    TNS (ns)    Hold (ns)    Overflow  DRC    Area (um2)
   ====  =======  ===================  ============  ==========  ==========  ===========  ========  =====  ====================
   P1    8731bc6  detailed placement   func          -4.241      -245.608    -0.709       0.099     -      3,880,317 (70%)
   P2    4fff669  detailed placement   func          -0.204      -0.361      -0.680       0.100     -      3,942,871 (71%)
   P3    b5d4eb0  detailed placement   func          -0.445      -1.088      -0.654       0.096     -      3,786,594 (71%)
   P4    f958809  detailed placement   func          +0.337      0.000       -0.654       0.096     -      3,828,235 (72%)
   P4    f958809  detailed placement   shift         met         0.000       -0.654       0.096     -      3,828,235 (72%)
   T1    2a84ead  global routing       func          0.000       0.000       +0.165       193,243   -      3,951,649 (74%)
   T2    df5575f  global routing       func          -           -           -            85,171    -      -
   T3    d5796ad  global routing       func          -           -           -            53,235    -      -
   T4    f5bd678  global routing       func          0.000       0.000       -0.001       4,442     -      -
   R1    4b172ef  detailed routing     func          met (S)     0.000       -0.018 (S)   4,442     0      see signoff-1.rst
   R2    f278253  detailed routing     func          +0.471 (S)  0.000       +0.057 (S)   5,365     0      see signoff-1.rst
   R3    e6487cb  sign-off             func, shift   +0.471 (S)  0.000       +0.057 (S)   5,498     0      3,939,124 (74%)
   R4    853be16  detailed routing     func, shift   -0.085 (S)  -           +0.016 (S)   -         0      -
   R5    3c1b716  detailed routing     func, shift   -2.373 (S)  -           +0.069 (S)   -         0      3,957,887 (74%)
   R6    8351308  detailed routing     func, shift   +0.318 (S)  0.000       +0.073 (S)   4,093     0      3,921,395 (73%)
   R7    7e6d121  detailed routing     func, shift   +0.600 (S)  0.000       +0.078 (S)   3,898     0      3,925,512 (74%)
   R8    1f220f6  sign-off, release    func, shift   +0.521 (S)  0.000       +0.059 (S)   4,768     0      3,923,536 (74%)
   E1    1e529c8  ECO on R8, sign-off  func, shift   +0.506 (S)  0.000       +0.0595 (S)  -         0      3,932,162 (74%)
   G1    591ca97  timing ECO           func          -0.081      -           +0.101       -         0      -
   G2    591ca97  timing ECO           func          +0.105      -           +0.100       -         0      -
   G3    591ca97  timing ECO           func          -0.238      -           +0.101       -         0      -
   G4    591ca97  timing ECO           func          +0.061      -           +0.097       -         0      -
   G5    591ca97  timing ECO           func, shift   +0.089 (S)  -           +0.067 (S)   -         0      -
   G6    591ca97  timing ECO           func          +0.068      -           +0.104       -         0      -
   G7    591ca97  timing ECO           func, shift   -0.292 (S)  -           +0.101       -         0      -
   G8    591ca97  ECO rounds (1)       func, shift   -0.040 (S)  -           +0.102       -         0      -
   G9    a8cad6e  sign-off             func, shift   +0.086 (S)  0.000       +0.102 (S)   -         0      -
   G10   a8cad6e  detailed routing     func          -           -           -            -         -      stopped
   G11   2337282  sign-off, release    func, shift   +0.086 (S)  0.000       +0.100 (S)   -         0      -
   L1    8f51f89  timing ECO           func          +0.603      -           +0.102       5,451     0      3,787,903 (71%)
   L2    8f51f89  timing ECO           func          +0.580      -           +0.077       -         -      -
   L4    8f51f89  detailed routing     func          -           -           -            98,723    -      stopped, 95,869 DRC
   L5    8f51f89  global routing       func          -           -           -            150,468   -      stopped
   L6    8f51f89  detailed routing     func          -2.094      -           -            59,544    -      stopped, 16,633 DRC
   L8    8f51f89  post-CTS repair      func          -10.096     -860.3      -            -         -      stopped
   L9    8f51f89  post-CTS repair      func          -3.039      -50.4       -            -         -      stopped
   L10   8f51f89  detailed routing     func          -2.586      -221.3      -            -         -      stopped, 689,939 DRC
   L11   8f51f89  timing ECO           func          -0.511      -           +0.098       -         0      -
   L14   8f51f89  timing ECO           func          +0.234      -           +0.100       7,753     0      3,884,672 (73%)
   L15   0fbd686  sign-off             func, shift   -0.066 (S)  -0.066      -0.035 (S)   7,753     0      -
   L16   1017254  timing ECO           func          -3.157      -           +0.094       -         0      stopped
   L17   1017254  post-CTS repair      func          -12.663     -886.8      -            -         -      stopped
   L18   1017254  ECO rounds (2)       func          -1.635 (S)  -           +0.100 (S)   -         0      -
   L19   c324b08  sign-off             func, shift   +0.220 (S)  0.000       +0.094 (S)   7,753     0      -
   ====  =======  ===================  ============  ==========  ==========  ===========  ========  =====  ====================

Until P4 the hold figures are the snapshot SRAMs' data-input hold (0.94 ns
at the slow corner) against ideal clocks; hold repair follows the clock tree.
From T1 on the clocks are propagated and the figures are the flow's own at
the slow corner on estimated (T1) or global-routing (T4) wires; overflow is
global routing's, and DRC is the detailed router's count. Rows marked (S)
come from the sign-off command's whole run on extracted parasitics: in R1
setup met at every corner and hold missed at the fast corner, and from R2
on both met in both modes. In R4 to R7 the (S) figures come from the
sign-off command's slack and electrical checks alone on each routed
layout, and the area is the flow's after global routing. In R3 and R8 the
DRC column also counts the sign-off deck's markers, and the area is the
sign-off figure of the routed cells and SRAMs without fill. runs/signoff.csv holds the figures of
R8 as the sign-off command's --record option wrote them, and later whole runs are
compared with it. Row E1 is release 1.1, the FILLED ECO on the layout of R8,
made without a new run of the flow; its own rows in runs/signoff.csv
(sarabande_df-filled) come from its whole run. ``make signoff`` at commit
84f3de6 rebuilt both layouts byte-equal and repeated the figures of rows R8
and E1 in its release runs (signoff-both.rst). With eco/stall_reset.patch,
the ECO rebuilt E1 byte-equal at commit ff0347e, and its whole run with
--release at commit 2e597ef repeated its figures (stall-reset.rst).

Rows G1 to G11 are the 140 MHz speed grade (level sarabande_df_140) at
clk_core 7.142 ns, built from release 1.1's function in its outline. G1 to
G8 ran from working copies on top of commit 591ca97 and G10 from one on top
of a8cad6e, whose settings the record grade-140.rst gives; G9 and G11 are
committed flows. G10 was stopped in detailed routing with 89,098 violations
left after 39 passes. G9 missed the clock skew (0.738 ns); G11 feeds the
surface SRAMs' clock from higher up the tree and meets it (0.555 ns). G11's
(S) figures come from the sign-off command's whole run with --release on
its routed layout in the release run of commit a7ac025 over all three
levels (SIGNOFF PASS, 32 passed; record grade-140.rst, section 8), and
the grade's whole run with --release at commit 2e597ef repeated them on the
layout rebuilt equal with eco/stall_reset.patch (stall-reset.rst). Their figures are
the flow's after its timing ECO stages, on the router's extraction, unless
marked (S) for the sign-off command's slack check on the same layout.

Rows L1 to L19 are the low-power derivative (level sarabande_df_lp) at
127.5 MHz, release 1.1's function with the RTL power changes and spare
cells (record lowpower.rst, which lists every run from L1 to L19 and what
each carried). L1 to L17 ran from working copies on top of the commit
given; their WNS is the flow's at the stage reached, and for the runs
stopped in post-CTS repair it is the worst recovery slack that started the
repair. L18 ran two timing ECO rounds on the sign-off extraction, and the
second took setup from +0.219 to -1.635 ns; L19 is L18's layout with the
first round alone.

.. table:: Records

   ===================================  ======================================================
   Record                               Decision
   ===================================  ======================================================
   size.rst                             One squarer per frequency group; GROUPS stays 4
   mutant-reading.rst                   Configuration words written at fixed positions
   placement-fences.rst                 Fences for the read pipeline and the groups; slew limit
   placement-repair.rst                 Setup repair on the legal placement; shift reset bound
   clock-tree-route.rst                 Tree built with fences lifted; hold chain; SRAM slot closed
   signoff-1.rst                        First whole sign-off run on the routed layout
   signoff-3.rst                        Whole sign-off runs on the layout of run R3
   changed-design.rst                   Runs R4 to R7 of the changed RTL: reset bypass, tie cells, margins, ECO
   clock-structure.rst                  Builder's trunk kept over a hand trunk; root buffers, clock layers, rule
   release-r8.rst                       Whole and release runs on the final layout (run R8): SIGNOFF PASS
   drc-extra.rst                        The kit's extra DRC rules on R3, R8, release 1.1 and G11
   eco-filled.rst                       The FILLED ECO on R8 (E1): points, cells, nets, timing
   signoff-filled.rst                   Sign-off of release 1.1: equiv on the ECO netlist; PASS
   eco-filled-bench.rst                 FILLED monitor in every run; runs for six review rows
   signoff-both.rst                     make signoff over both levels, clean clone: SIGNOFF PASS on both
   grade-140.rst                        140 MHz grade: SRAM read design, clock advance, ECO rounds, sign-off
   power.rst                            Workload power of release 1.1 and the derivative, by unit and cause
   lowpower.rst                         Low-power derivative: spare rows off the channel, reset recovery, repair
   stall-reset.rst                      Stall assertions end at the group's reset; E1 and G11 signed off again
   ===================================  ======================================================
