.. ===========================================================================
.. tall-3.rst
.. Record of the tall derivative on release 1.9's RTL
.. ===========================================================================

===========================================================
tall-3: the tall derivative laid out from release 1.9's RTL
===========================================================

1. Runs
=======

The derivative was laid out anew by ``make BASE=tall views`` from ``fix/files.f`` and
signed off. The runs are listed below with what changed between them.

=========  ==========================================================  ============
Layout     RTL and settings                                            Sign-off run
=========  ==========================================================  ============
tall-3a    ``fix/`` of commit af59b81, release 1.8's settings           none
tall-3b    ``fix/`` of commit bfccf29, release 1.8's outline kept       none
tall-3c    as tall-3b, the ECO stage starting with no held cells        tall-d
tall-3d    as tall-3c, leaf clusters of up to 60 um                     signoff-23
tall-3e    as tall-3d, dec_ready's derated cone in SLVT                 signoff-24
=========  ==========================================================  ============

Tall-3a was laid out before the mark's delivery required a good tag read (design
review, R102). Tall-3b's ECO stage stopped. Run tall-d was a first full sign-off of
tall-3c, and signoff-23 and signoff-24 were recorded with ``--record``.

2. Causes and fixes
===================

Tall-3a sized its outline from the new netlist's cell area, as release 1.8's settings
did, and came out at 168.912 by 253.260 um against release 1.8's 169.074 by 253.530 um.
That moved the macros, the pins and the grid, and left two spacing faults between VSS
shapes on M5 under the data array, which the router could not mend::

   Violations left: 2 Metal Spacing on M5.
     1 at ( 73.90 160.40 ) - ( 73.92 160.47 ): pins or wires hemmed in by obstructions or supply wires

The core variant's floorplan holds release 1.8's outline, so the derivative now takes it
as a setting (``released_core_size``), and tall-3b has release 1.8's die, pins, macros
and grid.

Tall-3b's ECO stage read one clock net slower than its limit once routed, and its first
clock round stopped on a list of held cells that only a trunk round sets::

   Error: 7_eco.tcl, 394 can't read "held": no such variable

The stage now starts with an empty list, and tall-3c's two clock rounds upsized one
buffer and ended with no clock limit miss.

Tall-3c passed every sign-off check but the record in run tall-d, whose rows were
release 1.8's. The own clock latency check failed, at 338.6 ps of insertion at SS
against the 325 ps that the reserve allows::

   ss     clk       338.59     233.05     105.54     309.88      64.57   u_direction_counters.g_bank[1].u_bank.u_macro/clk
   CHECK clock_latency FAIL 338.6ps insertion<=325.0ps

Release 1.8's layout, built again at commit d654458, read 311.8 ps with the same script
on its own extraction. The new tree had eleven levels against ten. Its gated branches
were up to one level deeper, since the new placement spread the pipeline and queue
registers more thinly (the pipe gate's 1,577 registers over 201 um of height against
184 um), and with 50 um clusters 155 of 411 leaves held only 23 registers. The tree
balances every branch to the deepest, so the ungated branch and its macros took the
same delay, and the counter macro was the latest sink. Tall-3d takes leaf clusters of
up to 60 um. Its tree has ten levels, 241.0 to 263.9 ps at the tree stage, and 301.9 ps
of insertion on the flow's extraction.

On tall-3d every sign-off check passed (signoff-23) and the clock latency check read
304.4 ps, but the Liberty check failed, as it had on release 1.8's second layout
(runs/tall-2.rst, section 5)::

   SS     decode  input   setup     98.735   101.387       2.65    0.00  over   dec_ready -> u_next_select.requesting$_DFF_P_/D
   CHECK liberty FAIL 2.65ps difference<=2.0ps

Without derates the worst ``dec_ready`` path ends at the decode output register's clock
gate, which sets the view's arc. With the derates the path through the credit count
(two full adders, eleven cells) to the restart request at the loop centre is the worst,
and the view, which derates its lumped arc as one cell, reads it 2.65 ps optimistic.
The pins are release 1.8's, so they could not move again. The ECO stage now gives the
cells of the worst path from each listed input their SLVT flavour, which keeps every
footprint and wire, and the tall derivative lists ``dec_ready``::

   derated cone of dec_ready: 10 cells to SLVT, dec_ready_pin_buffer load_slew137100 _36613_ remap157107 ...
   SS     decode  input   setup    153.497   153.503       0.01    0.00  ok     dec_ready -> u_output_gate.u_cell/ENA
   CHECK liberty PASS 0.50ps difference<=2.0ps

3. Results
==========

The flow's figures once routed and the sign-off's are listed below beside release
1.8's layout (signoff-21). Slacks are in ps, setup at SS and hold at FF.

========================  ==============  ==============  ================  ================
Figure                    tall-2d,        tall-3c,        tall-3d,          tall-3e,
                          signoff-21      tall-d          signoff-23        signoff-24
========================  ==============  ==============  ================  ================
Setup, flow               +82.9           +81.5           +81.0             +81.0
Hold, flow                +9.6            +12.1           +11.6             +11.6
Setup, sign-off           +81.3           +90.8           +86.6             +86.6
Hold, sign-off            +11.2           +11.9           +11.9             +11.9
Static IR drop            1.13%           1.24%           1.13%             1.13%
Power, workload (mW)      117.5           117.9           117.4             117.4
Insertion at SS (ps)      314.7           338.6           304.4             304.4
Liberty check (ps)        0.57            --              2.65, FAIL        0.50
Router violations         0               0               0                 0
Sign-off verdict          PASS            FAIL, record    PASS, 31 checks   PASS, 31 checks
========================  ==============  ==============  ================  ================

The insertion delays are those of the own clock latency check on the sign-off's SS
parasitics. SLVT on ten cells of tall-3e moved none of the figures that the sign-off
records: signoff-24 wrote the same 19 rows to runs/signoff.csv as signoff-23.

The sign-off's last lines for tall-3e were::

   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ifu_tall: 31 passed; not applicable: antenna, levels, record

4. Abstract
===========

The LEF of tall-3d and tall-3e equals release 1.8's by sha256 (210db8ed), as ``make
released-lef-check`` holds, since the outline, pins, macros and grid are release
1.8's. Release 1.8's layout was built again at commit d654458 for that comparison, and
its routed DEF equalled signoff-21's (b8dc2d9c). Every timing arc of the Liberty views
moves, since the cells are placed anew: at SS, on the first point of each table, the
output arcs by -42 to +116 ps and the setup arcs of the inputs by -83 to +105 ps.

.. figure:: tall-3.png
   :width: 300

   Routed layout of tall-3e with the units in colour, from ``make BASE=tall views``,
   signed off in signoff-24: the data array from the north edge, the NLP (cyan) east of
   it, the decode and queue logic (green) by the west edge, and the predictor macros on
   the south edge.

5. Own checks
=============

Every own check passed on tall-3e with signoff-24's parasitics (``make tall-checks``),
and its floorplan check passed 14 of 14 items (``make tall-floorplan-check``)::

   CHECK clock_tree PASS transition=39.2ps,trunk_off_M6_M7=0.0um transition<=50.0ps,trunk_off_M6_M7=0um
   CHECK clock_latency PASS 304.4ps insertion<=325.0ps
   CHECK slvt_share PASS 2.95% 25.0%
   CHECK utilization PASS 52.10% 52.0+-1.0%
   CHECK idle_power PASS 11.18% 15.0%
   CHECK scan_shift PASS 8 8
   CHECK liberty PASS 0.50ps difference<=2.0ps
   CHECK directed_netlist PASS 16 16
   CHECK counter_reset_top PASS 0 0
   CHECK lef_new_outline PASS 0 0 (aspect ratio 1.500)
   CHECK released_lefs PASS 0 0

The checks not shown (xcheck, ahb_reset, bench_depths, cell_breakdown, spares) passed
with no miss. The routed DEF of tall-3e has the sha256 6f2b22fe....

6. Not covered
==============

The upset part of ``tests/found_mark`` runs on RTL only, and the netlist runs use the
cells' models without routed delays. The SLVT cone is chosen from one path per listed
input, so another derated path from ``dec_ready`` could set the view's arc after a
later change.
