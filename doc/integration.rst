==========================================
sarabande-df integration notes
==========================================

1. Views
========

The macro is handed to chip integration as the views below. ``make handoff``
builds them from the final layout after the whole sign-off run, whose
extracted parasitics they carry. The README states the sign-off status.

.. table:: Hand-off views

   ==================  ================================================  ==================================
   View                File                                              Made by
   ==================  ================================================  ==================================
   Layout              build/handoff/sarabande_df.gds                    GDS merge of the layout
   Abstract            build/handoff/sarabande_df.lef                    abstract writer
   Timing, slow        build/handoff/sarabande_df_slow.lib               timing model, slow corner alone
   Timing, fast        build/handoff/sarabande_df_fast.lib               timing model, fast corner alone
   Netlist             build/handoff/sarabande_df.v                      final netlist without fill cells
   Parasitics, slow    build/handoff/sarabande_df_slow.spef              sign-off extraction, maximum RC
   Parasitics, fast    build/handoff/sarabande_df_fast.spef              sign-off extraction, minimum RC
   Path report         build/reports/critical_paths.rpt                  stall and broadcast paths, routed
   Constraints         sdc/func.sdc, sdc/shift.sdc                       committed
   ==================  ================================================  ==================================

The abstract blocks Metal1 to TopMetal1 over the whole macro and leaves
TopMetal2 to the chip. Its supply pins are the TopMetal1 straps. The die's
lower left corner lies at (0.04, 2.80) um in the layout, so the abstract
carries ORIGIN -0.04 -2.80 and places the GDS with that offset.

Each timing view is written in a session that holds only its own corner's
cell and SRAM views, so that the fast view carries the fast clock-to-output.
The views are written from func.sdc without its driving cells, so that no
arc includes the clock port's driver. The timing model drops the
constraints' exceptions that end on a pin (the scan outputs' false paths),
so the views still time scan_out against clk_core.

2. Placement in the chip
========================

The macro is a 2.5:1 rectangle with its long edges north and south. The
digital downconverter must sit beside the south edge, where the 193 sample
inputs lie, and the processor subsystem beside the north edge, where the
AXI4-Lite port (west half) and the result stream and interrupt (east half)
lie. Clocks, resets and scan enter at the middle of the west edge.

3. Supplies
===========

The supply pins are the TopMetal1 vertical straps of VDD and VSS, 4 um wide
at a 75.6 um pitch for each net. The chip joins them from its TopMetal2
straps, which cross them at right angles. TopMetal2 over the macro belongs to
the chip, and the macro draws nothing on it.

The macro assumes that the chip's east-west TopMetal2 straps cross it at a
pitch of at most 150 um for each net, so that one VDD and one VSS strap
lie in every 150 um of its height. Every crossing with a TopMetal1 strap of
the same net must carry a TopVia2 array across the full overlap of the two
straps. At this pitch the TopMetal1 straps carry less than 1% of their
electromigration limit wherever the chip's straps fall. The static IR drop of
the macro is held to 3% of the supply per rail when it is fed at every
crossing. The chip's own drop adds to this, so the chip's budget must leave
room for it.

4. Clocks and resets
====================

clk_core and clk_cfg must come from one source with aligned rising edges,
clk_cfg at half the frequency. The macro times them as synchronous clocks with
one clk_core period on every path between them. The ports of the macro are
timed against the mean clock arrival at its registers; the insertion delay of
each tree is stated in the timing views.

rst_core_n and rst_cfg_n are asynchronous and active low, and each must stay
low for at least four clk_cfg cycles with both clocks running. For scan,
test_mode high opens every clock gate and takes the resets straight from the
ports, and scan_en selects shift. The 32 chains run from scan_in[n] to
scan_out[n] at 25 MHz.

5. Software
===========

PROJ and BASE carry the array geometry. With B the 7 x 2 matrix of baselines
from the reference element to the other seven elements, in wavelengths (east
and north), the bearing fit's formulas give BASE[i][k] = round(1024 x B[i][k])
and PROJ = round(16384 x pinv(B)). The direction cosines d_0 and d_1 then read
16384 for 1.0, and the azimuth counts from east towards north in 65,536 units
to a turn. The ambiguity vectors list the integer turns that each difference
may have wrapped by, for the directions that the array can see.
