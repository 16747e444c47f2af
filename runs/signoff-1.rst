==========================================
First whole sign-off run
==========================================

The sign-off command ran whole on the routed layout of commit 4b172ef (run
R1), with 12 cores, outside the repository's checkout, so the lock check had
no lock to compare. Its verdict lines:

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  bench        13 of 13 items passed
   PASS  placement    3 of 3 items passed
   FAIL  structure    5 of 6 items passed
           fail unread_input: 8 unread inputs not listed under [[allow]]
   PASS  grid         7 of 7 items passed
   PASS  crossings    4 of 4 items passed
   PASS  macros       11 of 11 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   15 of 19 items passed
           fail slew/func/slow_1p08V_125C: 5945 pins over; worst
           u_engine.u_bearing_fitter.operand[0][4]$_DFF_P_/RESET_B 1.765 ns (at most 0.75)
   FAIL  slack        37 of 39 items passed
           fail hold/func/fast_1p32V_m40C: -0.018461 ns, u_engine.u_capture.sample_data[70]
           to u_engine.u_snapshot_read.g_element[2].u_sram.u_macro/A_DIN[46]; 3 endpoints
   PASS  corners      12 of 12 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   (routing, antenna, lvs: all items passed; each failed only on a pending
   row under which nothing failed)

Setup met in both modes at the slow, typical and fast corners. The DRC
deck's extra rules, which run on one core, had not finished after 50
minutes when this record was written, so the run has no DRC verdict and no
report.json figures yet.

The three failures and what followed (commits f278253 and 783f2c3):

* Unread inputs: AXI address bits 1 and 0 and data bits 31 to 28 are unread
  by design (byte addresses of 32-bit registers; no register has those
  bits). They are listed under ``[[allow]]`` with that reason.
* Hold: three snapshot SRAM data inputs missed by up to 18 ps at the fast
  corner. Hold repair behind the tree had kept 0.1 ns; it now keeps 0.15 ns.
  The timing checks alone on the layout built that way met hold by
  +0.057 ns and setup by +0.471 ns.
* Slew: 4,697 of the 5,945 pins over the 0.75 ns limit were unused reset
  pins on the tie nets of the flops that have no reset, and most others the
  buffers of those nets; none of them switches. The limit had been added to
  the constraints so that repair would space the buffers of long nets, and
  Liberty's own limit is 2.5 ns. It now stands in the flow's settings as
  repair's aim and leaves the constraints, so the sign-off holds the design
  to Liberty's limits. Giving every reset pin its own tie cell instead added
  18,700 cells and took global routing from 4,442 (T4) to 225,380 tracks of
  overflow, and was dropped.

Second run
==========

The layout rebuilt with those fixes (commit f278253's flow, global routing
overflow 5,365, no router or antenna violation) went through every check
but the DRC deck, again outside the checkout, with 6 cores:

.. code-block:: text

   PASS  design, size, bench, placement, structure (7 of 7), grid, antenna,
         crossings, coverage, equiv, parasitics, macros, corners,
         exceptions, clocks, constrained, sdc
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim, ir, rtl, mutants, goals
   ERROR lvs          3 of 4 items passed
           error run: signoff itself failed (AttributeError("'NoneType' object
           has no attribute 'begin_shapes_rec'"))

Setup met by +0.471 ns and hold by +0.057 ns over both modes and all
corners. The LVS check stopped inside the sign-off command while it built
its view of a cell master from the GDS; the first run's LVS had passed on
the previous layout of the same flow and GDS writer. The cause is not
established, and the item stays open. The run's verdict was SIGNOFF FAIL
with 26 checks passed, LVS failed and the DRC deck not run.

Not run in this record: the DRC deck to its end on either layout. On the
first layout its part of extra rules that runs on one core had not finished
after 85 minutes, so the first run has no verdict either.
