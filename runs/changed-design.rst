==========================================
Closure of the changed design
==========================================

The RTL changed after its freeze for review cases S5 and S6 (commits
853be16 and c6d8876), the outline is now fixed in the flow's settings, and
a timing ECO stage follows detailed routing. Runs R4 to R7 rebuilt the
layout from a clean build folder in the frozen outline. Each was judged by
the sign-off command's slack and electrical checks alone (``--only
slack,electrical``, an out folder of its own) on the extraction of its
routed layout, and the next run took every fix that its report supported.

R4 (RTL 853be16, flow 029d14f)
==============================

The first layout of the changed RTL missed setup in the bearing fitter and
broke the slew limit on twelve reset pins::

   fail setup/func/slow_1p08V_125C: -0.084515 ns (at least 0),
        u_engine.u_bearing_fitter.error[16]$_DFF_P_/Q to u_engine.u_bearing_fitter.square_cross[23]$_DFF_P_/D
   fail slew/func/slow_1p08V_125C: 12 pins over; worst u_engine.released$_DFF_P_/RESET_B 2.656 ns (at most 2.507)

The fitter path spent 1.8 ns in the buffers of one long wire from the error
register, a placement accident of the control band that the tree stage's
setup margin of 0.05 ns did not cover. The twelve pins are reset pins of
flops that have no reset. Synthesis ties all 17,252 of them to one tie cell,
and timing-driven global placement buffered that net into a tree of twelve
levels of small buffers and inverters across the die, whose far leaves
reached 2.66 ns of slew. The flow's own view also showed -0.737 ns at global
routing on the test-mode bypass of the resets, which only the shift mode
uses, because the flow leaves test_mode free and timed that path against
the functional mode's 7.843 ns bound.

R5 (flow 3c1b716)
=================

The flow's view now bounds the reset bypass to the shift mode's 20 ns and
keeps 7.843 ns to the first synchroniser stage, the tree stage repairs setup
with 0.3 ns in hand, and the ECO's margins cover the gap between the
router's extraction and sign-off's (hold 0.034 ns in R4). Tie cells were
split in the repair stage, which came too late, since placement had already
built the tree. Sign-off then found a path that the functional mode should
not have::

   fail recovery/func/slow_1p08V_125C: -2.3725 ns (at least 0), rst_cfg_n to
        u_register_file.ambiguity[58][6]$_DFFE_PP0P_/RESET_B; 1961 of 3868 endpoints miss
   fail slew/func/slow_1p08V_125C: 9 pins over; worst u_engine.released$_DFF_P_/RESET_B 3.028 ns

Synthesis had built the test-mode select of the domain reset
(``test_mode ? rst_port_n : late_stage``) with a consensus term, a NAND of
the port and the late stage, through which rst_cfg_n reaches every register
clear of the register file with test_mode low. In R4 the flow's tighter bound
had buffered that path under 7.843 ns, which hid it.

R6 (RTL c6d8876, flow 8351308)
==============================

The test-mode select of both reset wrappers is now a kit mux cell, so case
analysis on test_mode cuts the port, and the structural reset check models
that cell. Tie nets of over 64 loads are held out of timing-driven
placement, and repair then gave the reset pins 4,122 tie cells near their
loads. Electrical passed 19 of 19, and setup and hold were met at every
corner, but setup was +0.318 ns, below the +0.471 ns of run R3. The worst
path was the sequencer's cycle counter, again with most of its delay in the
buffers of long wires.

R7 (flow 7e6d121)
=================

The tree stage repairs setup with 0.6 ns in hand and the ECO with 0.55 ns,
because the routed result followed the tree stage's margin almost one for
one (0.3 ns gave +0.386 ns on the router's extraction) and sign-off read
0.07 ns less than the router. Sign-off gave setup +0.600 ns and hold
+0.078 ns, and the design area grew by 4,117 um2 (0.1%).

.. table:: Runs R4 to R7, sign-off's slack and electrical checks

   ====  ===========  ==========  ==========  =================  ============  ========
   Run   Setup (ns)   Hold (ns)   Slew pins   Worst path         Area (um2)    Overflow
   ====  ===========  ==========  ==========  =================  ============  ========
   R3    +0.471       +0.057      0           (signed off)       3,939,124     5,498
   R4    -0.085       +0.016      12          bearing fitter     -             -
   R5    -2.373       +0.069      9           rst_cfg_n bypass   3,957,887     -
   R6    +0.318       +0.073      0           sequencer          3,921,395     4,093
   R7    +0.600       +0.078      0           (met)              3,925,512     3,898
   ====  ===========  ==========  ==========  =================  ============  ========

Area is the flow's design area after global routing, and overflow the
global router's count in tracks. The reports of R4 were not kept beyond its
sign-off figures.

Timing ECO stage
================

The ECO stage reads the routed database, the router's extraction at both
corners (or sign-off's, when ``ECO_PARASITICS`` names its folder), and runs
each repair only for what misses its margin, so that a layout that meets
them all is written back unchanged. In every run it acted on real misses of
the layout before it, on the router's extraction in the flow's view.

.. table:: What the ECO stage changed

   ====  =====================  =====================  =====  =======  =====  ========
   Run   Setup before, after    Hold before, after     Added  Resized  Moved  Rerouted
   ====  =====================  =====================  =====  =======  =====  ========
   R4    -0.341, +0.029         +0.020, +0.050         79     21       0      381
   R5    +0.561, +0.561         -0.014, +0.097         144    49       0      1,149
   R6    +0.386, +0.387         +0.060, +0.105         143    77       0      1,147
   R7    +0.592, +0.592         +0.033, +0.103         128    66       0      1,081
   ====  =====================  =====================  =====  =======  =====  ========

Slack is the worst of both corners in ns. The stage was also run once with
its hold margin raised from 0.05 to 0.15 ns (``ECO_HOLD_MARGIN``) on the
layout of R4 in a build folder of its own. It added 1,577 hold cells,
resized 296 and rerouted 8,055 nets, and took the fast corner's hold from
+0.020 to +0.145 ns. On the layout of run R3's RTL built by the flow of
commit 029d14f, which met every margin, it ran no repair and wrote a final
DEF equal to the routed one.
