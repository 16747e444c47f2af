==========================================
Clock trees and global routing
==========================================

Run T1 (commit 2a84ead) took the placed design through the clock trees,
repair behind them and global routing.

The tree builder keeps its cells out of every placement fence. With the
fences in place it drove the lanes and the read pipeline from buffers in the
control band, 600 to 900 um away, with 1.4 to 1.5 ns of skew and 3.8 ns of
insertion. The stage now lifts the fences for the build and sets them again
afterwards. clk_cfg's tree ended about 1 ns before clk_core's, and delay
cells at its root bring its mean insertion to clk_core's. Repair behind the
tree buffered the synchronised resets against crosstalk, which no limit asks
for, and took the reset of group 3 from +1.3 to -1.2 ns; that cure is left
out.

.. table:: Clock trees after repair, slow corner, func mode (T1)

   ========  ==============  ===========
   Clock     Insertion (ns)  Skew (ns)
   ========  ==============  ===========
   clk_core  2.266 to 2.552  0.286
   clk_cfg   2.457 to 2.503  0.046
   ========  ==============  ===========

Setup at the slow corner after repair missed by 0.348 ns on one path, from
the peak finder's best code phase through every group's segment-lane select
into the phase estimator, through a chain of about 30 repair buffers. Hold
met at both corners (+0.165 ns slow).

Global routing overflowed by 193,243 tracks, with 16% of the die over
capacity at the top of the lanes band and the bottom of the control band::

    Total          3361709       2058997           61.25%            16 / 40 / 193243

The congestion report named the lanes' held values (plus_i_held and its
three siblings) in most of the crowded cells: each group's segment unit read
its 16 lanes' 64 held words, 1,024 wires, through one 64-to-1 select at the
top of the fence. The holds now shift along the lanes as a chain and the
segment unit reads lane 0 alone (commit df5575f, run T2).

Routability-driven global placement on T2 gave 95,337, worse, and was not
kept. The segment-value select of each group still gathered the 1,024 held
wires for the phase estimator, so each group now catches that lane's four
words from lane 0's chain output as they pass (commit d5796ad, run T3),
which also took the worst setup path of T1 away. The crowding then sat in
the 60 um slot between the two surface SRAMs, where every route to the
cells placed there ran between two macros that block Metal1 to Metal4::

    [WARNING GRT-9012] 7% of the die asks for more than detailed routing can
    fill, up to 156% near (1872.0, 1414.0) um.

A hard placement blockage now keeps the slot empty (commit f5bd678, run T4),
and a layer adjustment of 0.4 or 0.25 on Metal2 instead of 0.65 had changed
nothing there.

.. table:: Global routing, T1 to T4

   ==========================  ==========  ==========  ==========  ==========
   Figure                      T1          T2          T3          T4
   ==========================  ==========  ==========  ==========  ==========
   Overflow (tracks)           193,243     85,171      53,235      4,442
   Worst crowding              -           183%        156%        no warning
   Routing resources used      61%         51%         50%         40%
   ==========================  ==========  ==========  ==========  ==========

Detailed routing of T4 then ended with eight minimum-cut violations on
TopVia1, all on one TopMetal1 strap beside a snapshot SRAM, where a rail
stops inside the strap's width and its via stack was clipped to one cut.
The grid script now takes out such single cuts (55); both supply nets still
check connected, and detailed routing ends with no violation and no antenna
violation (commit 6520fe9, run R1), in under a minute.
