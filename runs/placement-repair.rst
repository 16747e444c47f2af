==========================================
Placement: repair on the legal placement
==========================================

Run P3 (commit b5d4eb0) placed the design with one squarer a group and
missed by 0.445 ns on the die-wide hop, now from column 0 to group 3::

    Startpoint: u_engine.u_snapshot_read.g_column[0].column_register[15]$_DFF_P_
    Endpoint:   u_engine.g_group[3].u_group.stage4_q[3]$_DFF_P_
       1    0.190    1.192    1.002    1.534 ^ load_slew33345/X (sg13g2_buf_1)
       1    0.209    0.858    1.209    2.742 v rebuffer8228/Y (sg13g2_inv_2)
       ...                                   -0.445   slack (VIOLATED)

Electrical repair had left the 2.9 mm net with buffers 1 to 1.5 mm apart at
about a nanosecond a stage. Setup repair before legalisation, with every cell
open to resizing, reached +0.52 ns in its own view but rebuilt 531 cones into
small gates on long wires and ended at -1.49 ns after legalisation. Repair of
the failing paths alone before legalisation, then electrical and setup
repair again on the legal placement, met setup (commit f958809).

In shift mode the raw resets reach every register through the synchronisers'
bypass, and the bound of one functional period failed by 0.456 ns to group
3's reset synchroniser across the die. The tester holds the resets still
around each shift edge, so that tree is now bounded to half the 40 ns shift
period.

.. table:: Before and after, slow corner, ideal clocks

   ====================  ==========  ==========
   Figure                P3          P4
   ====================  ==========  ==========
   func WNS (ns)         -0.445      +0.337
   func TNS (ns)         -1.088      0.000
   shift WNS (ns)        -0.456      met (+11.7)
   Placed utilisation    71%         72%
   ====================  ==========  ==========

Hold is not repaired at placement. Against ideal clocks the snapshot SRAMs'
data inputs miss hold by 0.654 ns (0.94 ns of hold at the slow corner), which
the hold repair after the clock tree must cover. Not run yet: clock trees,
routing, and timing at the fast corner.
