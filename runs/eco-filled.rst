==========================================
Functional ECO FILLED on the layout of release 1.0
==========================================

The FILLED change (STATUS[11] and IRQ_ENABLE[3], *sarabande-df interface*,
section 4.2) was carried into the routed layout of release 1.0 (run R8) by
``make eco-functional ECO_PATCH=eco/filled.patch``, with the frozen RTL,
testbench and flow untouched. The layout it wrote is release 1.1, row E1 of
the run table. The procedure is described in *sarabande-df functional ECO*.

1. What the ECO did
===================

The equivalence checker found 9 compare points that differ: the data pins of
s_axi_rdata[3], s_axi_rdata[11] and irq, and the data and clear pins of the
three new registers. It left 23 points open, the data pins of the phase
estimator's product register, whose multiplier synthesis built anew; the
frozen and the new netlist agree on every random pattern there, so they
were taken as unchanged, and the routed proof decided them. Synthesis also
left the 11 read-address registers behind an enable multiplexer instead of
three clock gates, which the comparison read as no change; the layout keeps
its gates.

.. code-block:: text

   registers, gates and macros paired       20644
   changed register and macro pins          3
   open points equal on random patterns     23
   registers added                          3
   gates copied from the new netlist        836
   frozen nets reused                       41
   layout cells created                     839
   layout cells removed                     256
   nets touched                             1660
   cells added or resized by repair         495

The cones copied for the two read-data bits are whole read multiplexers,
since the new netlist groups their legs otherwise than the frozen one and
only nets of the same structure are reused. A first try that also reused
frozen nets of equal values on the random patterns copied 67 gates, but its
routed proof was stopped after 34 minutes without a verdict. Values on
2,048 patterns miss a term behind a decoded address, such as the new
IRQ_ENABLE[3] leg, about one time in three, so such a match can be wrong. A
second try that also demanded the same ports and registers behind both nets
copied 534 gates, and its proof was stopped after 33 minutes without a
verdict. Both were dropped, and the procedure reuses by structure alone, as
before.

2. Layout
=========

.. table:: DEF of release 1.0 against the ECO's

   ================================  ==============================================================
   Figure                            Value
   ================================  ==============================================================
   Cells added, removed, replaced,   1,148, 256, 0, 0
   moved
   Fill cells added, removed         976, 1,621
   Nets with other pins or wires     2,248
   Nets whose wires the ECO removed  1,811
   Route pieces changed, by layer    Metal1 2,272, Metal2 20,494, Metal3 15,654, Metal4 8,945,
                                     Metal5 3,723; TopMetal1 and TopMetal2 none
   Router and antenna violations     0 and 0, in the functional step and the timing ECO
   ================================  ==============================================================

The router moved wires of nets beyond the touched ones: 2,248 nets have
other pins or wires, against 1,811 whose wires the ECO removed. The new
registers joined leaves of clk_cfg's tree and the scan chains as below.

.. code-block:: text

   register                   leaf by name             leaf chosen              loads    um
   u_register_file.irq_enable[3]  clknet_leaf_312_clk_cfg  clknet_leaf_312_clk_cfg      7  19.9
   u_register_file.sticky[3]      clknet_leaf_311_clk_cfg  clknet_leaf_307_clk_cfg      7  35.3
   u_register_file.full_copy      clknet_leaf_301_clk_cfg  clknet_leaf_305_clk_cfg      6  12.9

   register                   chain  position  ahead of                            added um
   u_register_file.irq_enable[3]  3      423  u_register_file.bin_freq[0][9]             7.6
   u_register_file.sticky[3]      3      394  u_register_file.ambiguity[0][16]          30.2
   u_register_file.full_copy      2      639  u_register_file.ambiguity[52][24]        141.1

.. figure:: eco-filled.png

   Cells added (red) and removed (blue) over the layout; below, the
   register-file band that holds most of them

3. Timing
=========

The first run of the change left the new read-data path from the engine
(clk_core) into s_axi_rdata[11] (clk_cfg, one clk_core period) 5.1 ns
short, with the copied gates at synthesis' sizes on long wires. Repairing
the new logic before routing, with every other cell held, brought it to
+0.49 ns with the router's extraction, but the sign-off extraction at the
slow corner's maximum RC read -0.20 ns. With 0.7 ns more setup uncertainty
on clk_cfg during that repair, the path reads +0.55 ns on the sign-off
extraction. The timing ECO stage after routing found nothing under its
margins.

.. table:: Slack before and after the ECO, router's extraction

   ==========================  =========  =========
   Figure                      R8         ECO
   ==========================  =========  =========
   Setup, slow corner (ns)     +0.512     +0.499
   Hold, slow corner (ns)      +0.226     +0.226
   Setup, fast corner (ns)     +2.556     +2.551
   Hold, fast corner (ns)      +0.094     +0.094
   ==========================  =========  =========

The run took 1 minute 57 seconds on 8 threads, of which 30 s went to the
functional step and 14 s to the timing ECO.
