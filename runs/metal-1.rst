.. ===========================================================================
.. metal-1.rst
.. Record of the metal-only change on the base
.. ===========================================================================

==============================================
metal-1: the metal-only change of release 1.5
==============================================

1. Patch
========

The change starts from the base's routed database, rebuilt by ``make spare`` and
identified by the sha256 of its routed DEF (c119e34d...). The stage synthesizes
``metal/files.f`` and compares it with the base by shared random words: only
``refill_owed`` and ``owed_ok`` change, with fan-in cones of 2,609 and 33 gates in
the base. The hand patch (``flow/metal_patch.tcl``) was proved equal to that
synthesis by the equivalence checker in every trial below. Its cells and nets are
listed in the specification, section 13.3.

::

   spare       owed_from_miss       spare_38_6                   AO22x1_ASAP7_75t_R     at 148.284 158.220 um
   connection  owed_from_miss/A1                        _34737_
   connection  owed_from_miss/A2                        _34674_
   connection  owed_from_miss/B1                        _12673_
   connection  owed_from_miss/B2                        _34674_
   connection  u_next_select.refill_owed$_DFFE_PP_/D    metal_spare_38_6_Y
   connection  _41424_/C                                _16069_
   removed net _34787_                                  pins 2 -> 0
   cells added 0, removed 0, moved 0, resized 0

Three layouts were made. Slacks are the flow's own at SS (setup) and FF (hold),
in ps, from its extraction of the routed layout; the base gave +49.1 and +10.0.

=====  ================================  ======  =====  ===============================
Trial  Change                            Setup   Hold   Outcome
=====  ================================  ======  =====  ===============================
a      AO22 fed from the old next        +24.5   +10.0  the AO221's latest input pays
       state, route on M2 to M5                         the AO22's 47 ps
b      AO22 takes ready and no drop,     +47.8   +10.0  sign-off passed every check but
       AO221 left open, M2 to M5                        the record; M5 and V4 changed
c      route on M2 to M4, flags kept     +48.1   +10.0  signoff-16: SIGNOFF PASS
=====  ================================  ======  =====  ===============================

2. Causes and fixes
===================

Trial a: the worst path ran from ``u_address_check.address[16]`` through the
compare logic and the AO221 ``_60115_`` into the new AO22::

     1    1.7   29.2   37.7 1303.0 ^ _60115_/Y (AO221x1_ASAP7_75t_L)
     1    1.6   32.7   47.2 1350.2 ^ spare_38_6/Y (AO22x1_ASAP7_75t_R)
                32.7    0.3 1350.5 ^ u_next_select.refill_owed$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                              24.5   slack (MET)

The AO221's input A2 (``_34674_``) is core ready and no drop, and does not depend
on ``refill_start``, so the new next state is that net with ``miss_start`` or
``refill_owed``. In trial b the AO22 takes it directly, and the AO221 keeps its
inputs with its output open. The worst path of the change then starts at the
I-TLB response and runs through ``refill_start``'s AND5 into the AO22, and it
keeps 47.8 ps in the flow's timing.

Trial b: a whole sign-off passed every check but the record, with the base's
worst setup and hold. One net, the AO22's output, took M5 and two V4 vias. The
router takes M4 as its lowest top layer, because the macros' pins stand there, and
with M2 to M4 it routed the eight nets in 38 um with no violation, so M5 and V4
stay the base's too. The review of the patch plan (design review, R58) found that
the database read back from the spliced DEF had lost every dont_touch flag and
every locked status; trial c restores them from the patch, and an own check
compares them with the base.

3. Sign-off and figures
=======================

Signoff-16 signed off trial c with ``--record``, in 24 minutes::

   PASS  frozen       13 of 13 items passed, 416 s
   PASS  faults       2 of 2 items passed, 15 s
   SIGNOFF PASS ifu_metal: 31 passed; not applicable: antenna, levels, record

The frozen check found no cell added, removed, moved or resized, and 8 nets
rerouted, with every layer from V4 up unchanged. The hand-off's mask comparison
of the GDS with the base's gave::

   metal masks changed: M1 V1 M2 V2 M3 V3 M4
   gds_masks: no base layer changed

M1 changes only by the landing pads of the new V1 vias. The figures are listed
below against the base's sign-off in release 1.4 (signoff-15).

==========================================  =============  =============
Figure                                      Base,          Change,
                                            signoff-15     signoff-16
==========================================  =============  =============
Worst setup slack at SS, ``func``           +52.7 ps       +52.7 ps
Worst hold slack at FF                      +9.8 ps        +9.8 ps
``refill_owed`` D, setup at SS              --             +58.1 ps
``refill_owed`` D, hold at FF               --             +50.6 ps
``owed_ok`` D, setup at SS / hold at FF     --             +125.1 / +39.5 ps
Power, workload                             117.8 mW       117.8 mW
Static IR drop                              1.59%          1.59%
Signal wire                                 479,531 um     479,549 um
Placed cells                                49,444         49,444
Spares used                                 0              1 (spare_38_6)
Cells added, removed, moved, resized        --             0, 0, 0, 0
==========================================  =============  =============

The worst setup and hold paths of the change are the base's own. The flow's own
timing read the ``refill_owed`` path about 10 ps tighter than the sign-off.

.. figure:: metal-1.png
   :width: 600

   Run metal-1, trial c: the changed nets (green) and their cells (yellow), with
   cluster 38 on the left and the AND4 of ``owed_ok`` on the right.

4. Not covered
==============

The own checks of trial c are those of ``make metal-checks``; their figures stand in
runs/release-1.5.rst. No core reset, fabric reset or flush is put inside either
fault's window by a test (design review R63).
