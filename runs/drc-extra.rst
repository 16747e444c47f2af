==========================================
DRC with the kit's extra rules
==========================================

The whole sign-off run leaves the kit's extra DRC rules out
(``[decks] extra_rules = false``), as the command's release run does for a
block of over 10,000 cells. ``make drc-extra`` runs the DRC check alone
with them on the final GDS, from a copy of the sign-off configuration with
the extra rules on and the time-outs raised (``patience = 24``), on 4 cores
and with an out folder of its own.

1. Layout of run R3
===================

The first attempt ran on the signed-off layout of run R3 while the changed
design was built. It passed with no marker::

   PASS  drc          3 of 3 items passed, 9152 s
         pass gds/wires: 0 shapes of the database are missing from the GDS
         pass gds/cells: 0 cells differ between the GDS and the database
         pass deck: ran 862 KLayout rules

It took 2 hours 33 minutes. The main rules run in three tables (front end
821 s, back end 873 s, wells 718 s) and the extra rules in six parts, one
core each. The part with the 181 front-end rules (wells, active, gate,
thick oxide) runs flat and took 8,705 s alone. The other five took 779 to
2,575 s and found no marker either. The SRAMs are the kit's black boxes and
are not checked inside, and density was not checked, as in every whole run.

2. Final layout, run R8
=======================

The same run on the final layout, the GDS of run R8 built in the working
repository from a DEF equal to the release clone's, passed with no marker
as well::

   PASS  drc          3 of 3 items passed, 9322 s
         pass gds/wires: 0 shapes of the database are missing from the GDS
         pass gds/cells: 0 cells differ between the GDS and the database
         pass deck: ran 862 KLayout rules

It took 2 hours 35 minutes, beside the whole sign-off runs. The front-end
part of the extra rules again took longest (8,743 s), and every part of the
extra rules reported 0 errors. No marker had to be fixed on either layout.

3. Release 1.1 layout
=====================

The layout of release 1.1 is the routed DEF of run R8 with the FILLED ECO.
``make eco-drc-extra ECO_PATCH=eco/filled.patch THREADS=8`` ran the same
check on its GDS, from a copy of the ECO level's configuration with the
extra rules on and ``patience = 24``. Only bench simulations and one
rebuild of the ECO ran beside it, with no whole sign-off run and no CI. It
passed with no marker::

   PASS  drc          3 of 3 items passed, 9118 s
         pass gds/wires: 0 shapes of the database are missing from the GDS
         pass gds/cells: 0 cells differ between the GDS and the database
         pass deck: ran 862 KLayout rules

The GDS was streamed in the working repository from a DEF byte-equal to
the released one (SHA-256 e9b1e4ec...), so it differs from the package's
GDS only in the dates of its header. The whole command took 2 hours 34
minutes on 8 cores and peaked at 8.0 GB. Its parts took the times below.

.. table:: Parts of the DRC run on the release 1.1 GDS

   =====================================  ============  =======
   Part                                   Time (s)      Markers
   =====================================  ============  =======
   Main rules, back end                   820           0
   Main rules, front end                  889           0
   Main rules, wells                      717           0
   Extra rules, front end (flat)          8,717         0
   Extra rules, other five parts          639 to 2,161  0
   =====================================  ============  =======

An earlier attempt on the same layout was stopped after 1 hour 46 minutes
to free memory for the release run, before the extra rules had finished.
As on the layouts of runs R3 and R8, the SRAMs are the kit's black boxes and
density was not checked. No marker had to be fixed.

4. 140 MHz grade layout
=======================

``make grade-drc-extra THREADS=3`` ran the same check on the GDS of the
grade's layout G11, streamed in the working repository from a routed DEF
equal to the release run's (3d050cb5...). A first try beside the release
run lost its flat front-end part to the kernel's out-of-memory killer. The
second passed with no marker in 10,036 s, its flat front-end part taking
9,462 s (*Speed grade 140 MHz: SRAM read and closure*, section 9)::

   PASS  drc          3 of 3 items passed, 10036 s
         pass gds/wires: 0 shapes of the database are missing from the GDS
         pass gds/cells: 0 cells differ between the GDS and the database
         pass deck: ran 862 KLayout rules
