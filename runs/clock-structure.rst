============================================
Clock structure: hand trunk and tree builder
============================================

The design review's fix for the insertion risk (finding R10) was a planned
trunk of strong buffers at long spacing with a non-default routing rule. The
flow had neither. Its clocks came from the tree builder alone, with the
builder's own rule (double spacing at default width) on 46 top nets, and the
routed layout of run R3 gave clk_core 2.035 to 2.439 ns of insertion and
0.404 ns of skew at the slow corner. This record compares a hand-placed
trunk with the builder's own tree, both with a wide rule, and gives the
structure that the flow keeps.

1. Sinks and floorplan
======================

Every run below starts from one placed layout, the detailed placement of
run C0. Global placement from the floorplan did not repeat exactly from one
run to the next on this machine, and a rebuilt placement gave a different
tree, so the structures are compared on the same placement.

The clock pins of the placed layout fall into the regions below.

.. table:: Clock pins by region

   ==================  ========  ===========  ===========================================
   Region              Clock     Clock pins   Where
   ==================  ========  ===========  ===========================================
   Group fence, each   clk_core  3,503        22 clock gates in one part of the fence;
                                              3,502 pins behind them, up to 1,408 on
                                              one gate
   Read pipeline       clk_core  944          Snapshot channel, x 148 to 3,504 um; 12
                                              gates with 480 pins behind them; 8 SRAMs
   Control band        clk_core  3,020        x 207 to 3,732 um; no gates; 2 SRAMs
   Control band        clk_cfg   2,562        x 43 to 1,830 um; 6 gates
   ==================  ========  ===========  ===========================================

Both ports stand at the middle of the west edge (clk_core at y = 758 um,
clk_cfg at y = 957 um). The farthest group pins lie 4.1 mm (Manhattan) from
clk_core's port and the farthest control pins 4.4 mm. Nearly all of a
group's pins sit behind its gates, so the latest sinks of the tree are those
of the large gated trees at the east end.

The builder's own tree already has a trunk of the planned kind. Its top
levels on the layout of run C4 are ``sg13g2_buf_8`` and ``sg13g2_buf_16``
cells 0.8 to 1.1 mm apart, and the two halves of the die are reached at
0.87 ns (slow corner, placement estimate, arrival at each cell's input)::

    level  cell           x (um)  y (um)  arrival (ns)
    2      sg13g2_buf_8      916     911         0.338
    3      sg13g2_buf_16    1870    1024         0.606
    4      sg13g2_buf_16    1125     741         0.882
    4      sg13g2_buf_16    2551     873         0.868

2. Structures tried
===================

Each structure was judged at the clock tree and global routing stages and
then routed once. A run took 3 to 4 minutes from the placed layout to the
GDS (4 threads), and the sign-off command's extraction another 9. The runs
are listed below.

.. table:: Runs

   ====  ===================================================================
   Run   Structure
   ====  ===================================================================
   C0    The builder's tree as the flow had it (commit 98cc380)
   C1    (a) The builder's tree with its root cell set to ``sg13g2_buf_16``,
         every clock net that reaches no register on Metal3 to Metal5, and
         the wide rule (twice the width and spacing on Metal3 to Metal5) on
         all 1,252 of them
   C2    (b) A hand trunk of ``sg13g2_buf_16`` to nine taps, the builder
         below the taps, the same layers, the rule on 1,433 nets
   C3    C1 with the rule on the 245 nets of 200 um and more, a root
         buffer beside the clk_cfg pin and the delay cells of section 4
   C4    The builder's tree priced on Metal3 to Metal5, a ``sg13g2_buf_16``
         beside each clock pin, the rule on the 279 nets of 200 um and more;
         the flow as this record leaves it
   ====  ===================================================================

The trunk of C2 runs from a root buffer beside the clk_core pin along the
port's height to the middle of the core, and forks there into one branch for
each half, which turns into the column gap between SRAM columns 0 and 1 or
2 and 3. Taps stand at the middle of each group's clock gates, in each half
of the snapshot channel, and at three points along the control band that
share its pins equally. The clock gates were first moved to the middle of
their registers, as the builder does; left at the fence edge, their trees
took 1.1 ns instead of 0.8 ns. The builder then made the trees behind the
106 clock gates, and after them the trees of the tap nets, so that each tap
tree was balanced against the gated trees below it. Chains of
``sg13g2_buf_2`` ahead of the earlier taps brought each tap's latest pin to
the latest tap's.

With buffers 800 um apart the trunk reached the column gaps at 1.0 ns. The
delay of each stage was mostly the buffer's own, so a spacing of 1,400 um
brought that to 0.9 ns, about what the builder's own top levels reach.
Below a group tap the gates took 0.45 ns to reach, the gate itself 0.35 ns
and its tree 0.35 to 0.85 ns, so the group trees ended 1.1 to 1.2 ns after
the tap. The control and channel trees end 0.4 to 0.9 ns after theirs, and
needed four to eight trim buffers each.

3. Comparison
=============

The clock figures below come from ``make clock-check`` in func mode. At the
clock tree stage the wires are estimated from placement; on the routed
layout the parasitics are the sign-off command's extraction
(``--only parasitics``). The shift mode gives the same figures.

.. table:: clk_core at the clock tree stage (ns)

   ====  ==============  ======  ==============  ======
   Run   Slow            Skew    Fast            Skew
   ====  ==============  ======  ==============  ======
   C0    2.015 - 2.306   0.291   0.997 - 1.216   0.219
   C1    2.099 - 2.428   0.329   1.011 - 1.203   0.193
   C2    2.086 - 2.480   0.395   1.002 - 1.257   0.255
   C3    2.099 - 2.428   0.329   1.011 - 1.203   0.193
   C4    2.104 - 2.377   0.273   1.032 - 1.193   0.160
   ====  ==============  ======  ==============  ======

C2's figures at this stage come from a second build of its tree on the same
placement and code, since the first was overwritten; its routed figures are
those of the first.

Timing is the flow's view at one corner per session, func mode, with the
port budgets read from the built tree: placement estimates after the repair
behind the tree, the sign-off extraction on the routed layout. The clock
cells are counted from both ports, clock gates left out. Delay cells are
the ``sg13g2_dlygate4sd*`` cells; an ``sg13g2_buf_2`` that serves as a delay
counts as a buffer. Clock power is the clock group of the timer's power
report, with every input switching 0.1 times per clk_core period and the
clocks at their own frequency.

.. table:: Routed layouts

   ===============================  ==============  ==============  ==============  ==============  ==============
   Figure                           C0              C1              C2              C3              C4
   ===============================  ==============  ==============  ==============  ==============  ==============
   clk_core slow (ns)               2.035 - 2.439   2.174 - 2.584   2.161 - 2.806   2.097 - 2.557   2.198 - 2.568
   clk_core skew, slow (ns)         0.404           0.410           0.645           0.461           0.370
   clk_core fast (ns)               0.899 - 1.070   0.977 - 1.171   0.962 - 1.361   0.917 - 1.131   1.012 - 1.174
   clk_core skew, fast (ns)         0.172           0.195           0.399           0.214           0.162
   clk_cfg slow (ns)                2.266 - 2.331   2.534 - 2.621   2.657 - 2.740   2.470 - 2.552   2.429 - 2.495
   clk_cfg fast (ns)                0.933 - 0.968   1.048 - 1.086   1.136 - 1.190   1.053 - 1.107   1.072 - 1.127
   Clock buffers                    5,429           5,555           1,257           5,558           5,381
   Clock inverters                  0               0               4,482           0               0
   Delay cells                      1               2               2               2               3
   Clock power, slow (mW)           26.4            26.4            41.5            26.3            27.0
   Clock power, fast (mW)           40.5            40.5            68.4            40.5            41.7
   Setup WNS after repair (ns)      +0.457          +0.545          +0.330          +0.471          +0.507
   Hold WNS after repair (ns)       +0.142          +0.140          +0.137          +0.140          +0.144
   Setup WNS routed, slow (ns)      +0.470          +0.330          +0.205          +0.222          +0.394
   Hold WNS routed, fast (ns)       +0.058          +0.011          -0.031          +0.017          +0.059
   Global routing overflow          5,365           18,637          6,991           13,625          12,750
   First-pass overflow              111,125         121,491         122,914         115,360         115,286
   Router violations                0               0               0               0               0
   ===============================  ==============  ==============  ==============  ==============  ==============

Setup is the slow corner's and hold the fast corner's; hold at the slow
corner was +0.155 ns (C0) and +0.294 ns (C4) on the routed layouts. C0's
routed slacks agree within 1 ps with the sign-off figures of run R3 (+0.471
and +0.057 ns).

Where global routing could not clear its overflow, the router packed the
upper layers closer than their tracks and routed again, which C0 and C2
did and the others did not, so the first-pass figure is the fairer
comparison. The wide rule applied and routed without an error in every
run, and antenna checks stayed clean. In C4 the 279 nets of the rule have
135 mm of wire, 130 mm of it on Metal4 and Metal5 and under 1 mm on Metal2
at the pins.

4. Structure kept
=================

C4 is kept. It has the least skew of all the runs at both corners, its hold
slack equals C0's and its setup slack is met, 76 ps below C0's. Its
insertion is 0.13 ns above C0's and 0.43 ns inside the 3.0 ns limit, and its
clock power 2.6% (slow) to 2.9% (fast) above C0's. The builder prices the
upper nets on the layers where they will route, and its tree on Metal3 to
Metal5 was the best balanced of the builder's trees.

The hand trunk (C2) did not lower the insertion. The trunk reaches the
taps no sooner than the builder's own top levels do, and most of the
insertion lies below it, in the gated group trees. The trim chains that
then hold back the shallow control and channel trees are single cells in
series, which track the corners less well than the group trees. Routed, C2
missed the 0.6 ns skew limit at the slow corner and hold at the fast corner
by 31 ps, and it had 57% more clock power.

Setting the builder's root cell (C1 and C3) made a later and more skewed
tree than letting it choose, and left less setup and hold slack. C4 keeps
the builder's own choice and puts a ``sg13g2_buf_16`` beside each pin
instead. The builder had placed its roots 160 um (clk_core) and 310 um
(clk_cfg) from the pins, so that the ports drove that wire. The extra stage
costs about 0.12 ns of insertion.

The rule on every net above the leaves (C1) raised the first-pass overflow
of global routing by 9% and left 18,637 tracks at the end. On the nets of
200 um and more it still covers the trunk and the long upper levels (279
nets in C4), and the first-pass overflow is 4% above C0's.

clk_cfg's delay cells now take, at each step, the cell that leaves the
smallest gap short of clk_core's mean latency. Taking the largest cells
first had stopped 94 ps past it in C1, and 185 ps past it once clk_cfg had
its root buffer. The gap is now 3 ps in C4, with three delay cells.

5. Open points
==============

* The planned trunk of the review is not built: the runs show the
  builder's own tree, with a root buffer at each pin and the wide rule, to
  be the better structure. Insertion rose by 0.13 ns rather than fell.
* C2 was routed once. Its tap trees came out mostly of inverters, and its
  trims were matched at the slow corner only; neither was pursued, since
  the trunk itself gave no gain.
* Overflow of global routing stays above C0's (12,750 tracks against
  5,365), in the control band near the surface SRAMs. The detailed router
  cleared it.
* The sign-off command's parasitics, slack, electrical, placement, grid and
  macro checks passed on the layout of C4 (39 of 39 slack items, setup
  +0.394 ns, hold +0.058 ns; 19 of 19 electrical items). No whole sign-off
  run was made on it. A build of the flow from an empty folder
  reached the GDS in 5 minutes 12 seconds with no router or antenna
  violation, on a placement of its own.
