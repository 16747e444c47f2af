==========================================
Placement: fences and the slew limit
==========================================

Run P1 (commit 8731bc6) placed the design on the plan's floorplan and missed
setup by 4.24 ns at the slow corner::

    wns max -4.241
    tns max -245.608
    Startpoint: u_engine.g_group[3].u_group.stage4_i[2]$_DFF_P_
    Endpoint:   u_engine.g_group[3].u_group.u_rotator.i_cos[24]$_DFF_P_
       3    0.090    1.356    1.249    3.172 ^ _187386_/Y (sg13g2_o21ai_1)
       1    0.080    1.190    1.399    4.571 ^ _187397_/Y (sg13g2_xnor2_1)
       ...                                   -4.241   slack (VIOLATED)

The rotator's cells stood partly in the channel between the SRAM rows
(y 287 to 329 um) and partly above the upper row (y 552 um), 220 um apart
over the macro, and every net between them had 1.2 to 1.4 ns of slew. The
placer had drawn the group's input registers towards the column registers in
the channel, and the channel's free rows took the rotator with them. Liberty
allows 2.5 ns of slew, so electrical repair left those nets alone.

Three changes followed (commit 4fff669):

* the read pipeline (capture, snapshot read and its reset) keeps the
  snapshot band to itself through an exclusive fence;
* each frequency group is fenced above its own column, and the lanes band
  takes the share of the rows that gives the groups the same density as the
  control cells (65.7% of the rows above the snapshot band, 657 um);
* unnamed gates of the flat netlist join the fence of the nearest register
  that they feed, and the constraints hold every net to 0.75 ns of slew.

The placer keeps cells outside every fence out of the inclusive fences too,
which the first attempt at a fixed 62% lanes density showed as 7,819 sites
short in legalisation.

.. table:: Before and after, func mode, slow corner, ideal clocks

   ==============  ==========  ==========
   Figure          P1          P2
   ==============  ==========  ==========
   WNS (ns)        -4.241      -0.204
   TNS (ns)        -245.608    -0.361
   Worst path      rotator     column 3 to group 0 input
   ==============  ==========  ==========

P2's worst path is the die-wide hop of the read pipeline (cycle 3 to 4), from
the column register at the east end to group 0's input register at the west
end, which the plan gives a whole cycle.
