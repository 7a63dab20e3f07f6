.. ===========================================================================
.. integration.rst
.. Integration data of the ifu block for the core
.. ===========================================================================

=====================================
Hairstreak IFU: integration
=====================================

1. Design
=========

``ifu`` is the instruction fetch unit of the core, handed over as one flat hard block on
ASAP7. It holds about 50,000 placed cells and 20 SRAM macros, runs on the core clock
``clk`` at 850 MHz and on the fabric clock ``hclk`` at 500 MHz, and routes its signals on
M1 to M7. Its own M8 and M9 mesh stands in for the core's grid over its outline. The
ports, registers and their behaviour are specified in the interface document
(*Hairstreak IFU: ports and registers*), and the design itself in the specification
(*Hairstreak IFU: specification*).

The layout of release 1.2 is an ECO on that of release 1.1, which is the layout of run
signoff-9 (commit 47f7a5f, the fetch target queue at 21 entries). Both gave SIGNOFF PASS
in the modes ``func`` and ``shift`` at SS, TT and FF with the grade overlay applied.
Every figure below names the run that made it. Figures that the sign-off does not record
were measured on the build folder of signoff-9 and carry its name, and section 12 gives
what the ECO changed, from signoff-10, whose routed DEF equals that of release-1.2
(runs/release-1.2.rst). Release 1.3 hands off that layout again, as the 850 MHz block,
and adds a grade of the block at 950 MHz on the same outline and pins, whose figures
section 13 gives. Release 1.4 replaces release 1.2's layout of the 850 MHz block with a
new base laid out anew from the same RTL with spare cells, on the same outline and pins
(section 14), and keeps the grade of release 1.3.

2. Hand-off
===========

2.1 Files
---------

``make handoff`` collects the files of the ECO's layout into ``build/ifu_eco/handoff``,
those of the 950 MHz grade into ``build/ifu_950/handoff`` (section 13.1) and those of
the base with spares into ``build/ifu_spare/handoff`` (section 14.1):
the layout and views from the build folder, and the timing reports from the folder of
the sign-off that judged that layout (``build/signoff/ifu_eco``). With
``HANDOFF_BUILD=build/ifu HANDOFF_SIGNOFF=build/signoff/ifu HANDOFF_PREVIOUS=`` it
collects release 1.1's instead.
For a release, that run is the release run, whose ``make signoff`` built the layout and
signed it off. The files are listed below with the step that writes them, and their
places are relative to the hand-off folder.

=====================================  =============================================  ==========================
File                                   Content                                        Written by
=====================================  =============================================  ==========================
``layout/ifu.odb``                     routed database after the ECO, filled          finish stage
``layout/ifu.gds``                     GDS, cells and macros merged                   finish stage
``layout/ifu.def``                     routed DEF                                     finish stage
``layout/ifu.spef``                    parasitics of the flow's extraction            finish stage
``netlist/ifu.v``                      routed netlist without fill, decap and tap     finish stage
                                       cells
``netlist/ifu_physical.v``             routed netlist with every cell and the         ``make handoff``
                                       supply connections
``layout/macros.txt``                  macros with master, place and orientation,     ``make handoff``
                                       from release 1.7 on
``views/ifu.lef``                      abstract (section 3)                           views stage, SS
``views/ifu_SS.lib``                   timing model at SS, 0.63 V, 100 C              views stage
``views/ifu_TT.lib``                   timing model at TT, 0.70 V, 25 C               views stage
``views/ifu_FF.lib``                   timing model at FF, 0.77 V, 0 C                views stage
``views/ifu_func.sdc``                 constraints of ``func`` as read at SS          views stage
``views/ifu_shift.sdc``                constraints of ``shift`` as read at SS         views stage
``overlay/make_grade_overlay.tcl``     generator of the grade overlay (section 8)     committed
``overlay/grade_overlay.sdc``          grade overlay                                  the generator
``overlay/clock_trunk_layers.tcl``     clock trunk layers                             the generator
``timing/MODE/CORNER/``                setup, hold, slew, capacitance and minimum     sign-off
                                       period reports, the constraints as read
                                       (``effective.sdc``) and the timing figures
                                       as rows (``sta.tsv``), for ``func`` and
                                       ``shift`` at SS, TT and FF
``MANIFEST.txt``                       commit, verdict and checksums (section 2.2)    ``make handoff``
=====================================  =============================================  ==========================

The timing models and the abstract are written in the ``func`` mode. The two SDC files
hold the port delays tied to the registers at the mean clock arrival, and the derates of
the slow corner. They record what the block was closed against, for a flat timing run
of the core with the block's netlist and parasitics. ``make handoff`` generates the
overlay again from the installed kit and stops if it differs from the committed one.

2.2 Manifest
------------

The manifest ``MANIFEST.txt`` lists every file with its size and SHA-256. It names the
commit and whether the work tree was clean, the sign-off verdict with any check not run,
and whether the DEF and GDS that the sign-off read equal those handed off. For the ECO
it also compares each file from the build with release 1.1's by SHA-256 and names it
equal or changed. A hand-off whose manifest does not show SIGNOFF PASS and the same
layout is not a release.

3. Outline and abstract
=======================

3.1 Outline
-----------

The block is a square with its origin at the lower left corner. It is to be placed R0,
because its pin sides follow the core's data flow: decode to the west, refill and I-TLB
to the east, the branch unit to the south, and AHB, scan, clocks and resets to the north.
The outline figures are listed below.

=====================================  ===================  ==========
Figure                                 Value                Run
=====================================  ===================  ==========
Die (LEF size)                         207.09 x 207.09 um   signoff-9
Die area                               42,886.3 um2         signoff-9
Core area, 2.16 um inside the die      41,116 um2           signoff-9
Utilisation at the floorplan           52.05%               signoff-9
Placed cells, no fill, decap or tap    49,671               signoff-9
Macros                                 20                   signoff-9
=====================================  ===================  ==========

3.2 Pins
--------

The block has 909 signal pins. Each group lies on the edge of its neighbour, on M4 on the
west and east edges and on M5 on the north and south edges. ``clk`` is on M7, above the
loop centre, so that the core's clock trunk can reach it without leaving the trunk
layers. The LEF gives the place of every pin. The groups and their spans are listed below
(x along the north and south edges, y along the west and east edges, from the die
origin).

=============  =====  =====  =====  =============================  =========
Ports          Pins   Edge   Layer  Span or place (um)             Run
=============  =====  =====  =====  =============================  =========
``dec_*``      348    west   M4     y 30.44 to 101.68              signoff-9
``rfl_*``      295    east   M4     y 48.49 to 173.20              signoff-9
``itlb_*``     59     east   M4     y 110.12 to 153.80             signoff-9
``bru_*``      111    south  M5     x 135.66 to 190.28             signoff-9
``ahb_*``      75     north  M5     x 2.99 to 135.56               signoff-9
``scan_*``     17     north  M5     x 17.58 to 197.00              signoff-9
``clk``        1      north  M7     x 150.99                       signoff-9
``hclk``       1      north  M5     x 136.52                       signoff-9
``hresetn``    1      north  M5     x 138.54                       signoff-9
``rst_n``      1      north  M5     x 140.17                       signoff-9
=============  =====  =====  =====  =============================  =========

3.3 Blockages
-------------

The LEF is an abstract written with ``write_abstract_lef -bloat_occupied_layers``. Every
layer that the layout uses is therefore one obstruction over the whole outline, and the
pins are the only shapes that the core may connect to. No wire of the core may cross the
block on any metal layer, M8 and M9 included, so core nets between the west and east
edges must run around it. The layers are listed below.

=====================  ========================================  ====================================
Layers                 Use inside the block                      Abstract
=====================  ========================================  ====================================
M1                     cell pins, rails                          obstruction over the outline,
                                                                 VDD and VSS rails as pin shapes
M2                     rails, signals                            obstruction over the outline,
                                                                 VDD and VSS rails as pin shapes
M3                     signals, grid vias                        obstruction over the outline
M4                     signals, macro pins and supply stripes,   obstruction over the outline,
                       west and east pins                        west and east pins
M5                     signals, supply straps, north and south   obstruction over the outline,
                       pins                                      north and south pins, straps
M6                     signals, clock trunks, supply straps      obstruction over the outline, straps
M7                     signals, clock trunks, supply straps,     obstruction over the outline,
                       ``clk`` pin                               ``clk`` pin, straps
M8, M9                 supply mesh                               obstruction over the outline,
                                                                 mesh straps as VDD and VSS pins
Threshold implants     cells of every threshold                  obstruction over the outline
=====================  ========================================  ====================================

3.4 Supply mesh and feed points
-------------------------------

The block has no bumps of its own. Its M8 and M9 straps carry VDD and VSS across the
outline and stand in for the core's grid, which must meet them. The block is either
placed so that these straps continue the core's own M8 and M9 mesh net for net, or fed
from above at the feed points below. The straps are listed below, in um from the die
origin.

=====  ==========  =====  =====  =========  =========  =========  =========
Layer  Direction   Width  Pitch  First VSS  First VDD  VSS count  VDD count
=====  ==========  =====  =====  =========  =========  =========  =========
M8     horizontal  1.60   6.40   y 3.16     y 6.36     32         32
M9     vertical    1.60   6.40   x 3.16     x 6.36     32         32
=====  ==========  =====  =====  =========  =========  =========  =========

The widths and the pitch of each net are settings of the flow, and the two nets alternate
3.20 um apart. The VSS straps run from 2.36 to 202.36 um and the VDD straps from 5.56 to
205.56 um. The first centres, the ends and the counts were read from the abstract of
signoff-9.

The feed points stand for the bumps of the core's grid. They lie on a 25 um
checkerboard whose first point is at (14.66, 14.66) um, VDD where the column and row
numbers add up to an even number and VSS where they add up to an odd one, so each supply
has a bump every 50 um along rows and columns. Each bump has a 16 um pad and feeds the M9
straps of its own net that lie within 8 um of its centre, at three points 8 um apart.
This gives 252 VDD and 228 VSS points, which the sign-off configuration lists in
``signoff/ifu.sources.toml``. The flow wrote the same points for signoff-9, and its
sign-off fed the grid at them. The static drop of section 9 was computed with every one
of them held at the supply, so the drop of the core's grid down to these points comes on
top.

4. Clocks
=========

4.1 Clock pins and trees
------------------------

``clk`` enters on M7 on the north edge and drives a trunk on M6 and M7 down to the root
clock gates on the east side of the data array. ``hclk`` enters on M5 on the north edge
and clocks only the AHB slave and its registers. The two clocks are asynchronous, and
every crossing between them is synchronised inside the block. The core's tree must reach
each pin within 50 ps of transition, as the grade overlay asks of every clock net.

4.2 Insertion delay
-------------------

The core's tree is balanced against the block's own delay from each clock pin to its
registers. The port budgets of section 6 count from the mean of that delay, so a core
register that exchanges data with the block should see the clock edge when the block's
registers see it on average. The Liberty views give these delays for each clock pin as
``min_clock_tree_path`` and ``max_clock_tree_path`` tables over the input transition.

The delays at each corner are listed below in ps. The mean is the sign-off's own
figure, taken over the flip-flops midway between their early and late arrival. The
earliest and latest arrivals come from the project's clock latency check on the same
layout and include the macro clock pins. All three carry the grade overlay of the
corner. The last column gives the latest arrival without any derate.

=====  ======  ========  =====  ======  ===============  =========
Clock  Corner  Earliest  Mean   Latest  Latest, plain    Run
=====  ======  ========  =====  ======  ===============  =========
clk    SS      213.6     245.2  314.8   287.8            signoff-9
clk    TT      166.3     187.2  229.8   218.9            signoff-9
clk    FF      141.0     160.8  196.5   183.0            signoff-9
hclk   SS      92.0      103.8  125.1   114.1            signoff-9
hclk   TT      70.9      78.3   88.7    84.4             signoff-9
hclk   FF      59.6      67.0   74.7    69.4             signoff-9
=====  ======  ========  =====  ======  ===============  =========

Every figure was read with the sign-off's extraction, which gives the same parasitics at
each corner. The latest arrival of ``clk`` at SS lies 35 ps under the limit of 350 ps,
and the sign-off of signoff-9 gives 34.7 ps of skew.

4.3 Scan shift
--------------

In the mode ``shift`` both clocks run at 10 ns (100 MHz) with the same uncertainty as in
``func`` (35 ps for setup, 8 ps for hold), and ``scan_en`` is 1. The clocks stay
asynchronous. No chain changes clock, so the paths between them capture nothing, and
each is bounded to one shift period. The port budgets of section 6 apply in both modes.
No mode times the paths from ``scan_en``, because each holds it constant by case
analysis, so no repair bounds the delay of its buffer tree. In signoff-9 it reaches the
last of its 8,319 scan flops and clock gates 1.39 ns after the pin at SS, with the
sign-off's parasitics, so it cannot switch within one cycle of ``clk`` at 850 MHz. The
core must change it with the clocks stopped, or at least one shift period (10 ns) before
the next clock edge.

5. Resets
=========

5.1 Core reset
--------------

``rst_n`` asserts asynchronously. From its fall, the core side's valid and ready outputs
(``dec_valid``, ``bru_redirect_ready``, ``bru_update_ready``, ``itlb_req_valid``,
``rfl_req_valid``, ``rfl_beat_ready``) are 0, so no core port completes a transfer at an
edge inside the reset. A core reset alone empties the pipeline, the FTQ and the queues,
forgets an outstanding miss and every owed I-TLB response, and clears the counters. The
AHB slave keeps running and CTRL keeps its value. An access to FLUSH or a counter ends
with ERROR until the core side is ready again (STATUS.core_ready is 1).

The release is taken through a two-stage synchroniser. The core side then sweeps its
arrays for 256 cycles, during which no core port is ready. ``bru_redirect_ready`` rises
after the 258th rising edge of ``clk`` that follows the release, so the first transfer
that can complete is the start redirect, at the 259th edge. The branch unit may offer
it from the first edge after the release and hold it until it is taken. Fetch then runs
from the redirect's address. The count comes from a simulation of the RTL of 47f7a5f,
which signoff-9 built unchanged, with ``rst_n`` released between two edges, at power-on
and after a reset in mid-run.

5.2 Fabric reset
----------------

``hresetn`` asserts asynchronously. While it is 0, ``ahb_hreadyout`` is 1 and
``ahb_hresp`` is 0, as the AMBA AHB protocol specification requires of a slave in reset
(section 7.1.2). A fabric reset alone returns CTRL to 0x7 and ends any AHB transfer. The
core side keeps fetching, sees the new enables within four core cycles and starts no
flush.

The release must follow a rising edge of ``hclk`` and reach the pin within the AHB input
delay of 800 ps. The slave takes address phases from the next rising edge on. Its
registers leave reset two edges later, and an address phase taken before then is held
with ``ahb_hreadyout`` at 0 until they do, so an access in the first cycle after the
release is served and not lost.

5.3 Neighbours at a core reset
------------------------------

Because a core reset forgets owed beats, responses and updates, the memory side, the
I-TLB and the branch unit must be reset with ``rst_n``. None of them may carry a
transfer across it. In particular, the memory side must drop a line that was requested
before the reset and must not offer its beats afterwards, or they would be written as the
next line that misses. The I-TLB must drop every response owed to a request taken before
the reset, since ``itlb_resp_valid`` has no ready and the block takes every response as
the answer to its oldest request. The branch unit must restart with the start redirect
and send no update for an FTQ entry allocated before the reset.

6. Port budgets
===============

The block was closed against the port budgets below, in both modes. Each budget counts
from the mean clock arrival at the block's registers (section 4.2), not from the clock
pin. For an input, the core's path from its launching register up to the pin must arrive
within the budget after that edge. For an output, the core has the budget from the pin
to its capturing register, setup included. Every minimum delay is 0. The core's data at
an input may therefore change no earlier than the block's mean clock arrival, and the
block's data at an output changes no earlier than that arrival, so a capturing core
register must see its edge early enough for its own hold time.

=================================================  ===  =====  =========  ========
Ports                                              Dir  Clock  Max (ps)   Min (ps)
=================================================  ===  =====  =========  ========
``dec_*`` outputs                                  out  clk    470        0
``dec_ready``                                      in   clk    500        0
``bru_*`` inputs                                   in   clk    640        0
``bru_redirect_ready``, ``bru_update_ready``       out  clk    470        0
``itlb_req_valid``, ``itlb_req_vpn``               out  clk    530        0
``itlb_resp_*``, ``itlb_req_ready``                in   clk    590        0
``rfl_*`` inputs                                   in   clk    530        0
``rfl_*`` outputs                                  out  clk    530        0
``ahb_*`` inputs                                   in   hclk   800        0
``ahb_*`` outputs                                  out  hclk   800        0
``scan_en``, ``scan_in[6:0]``                      in   clk    500        0
``scan_out[6:0]``                                  out  clk    500        0
``scan_in[7]``                                     in   hclk   500        0
``scan_out[7]``                                    out  hclk   500        0
=================================================  ===  =====  =========  ========

The budgets of ``dec_ready``, ``itlb_req_ready``, the refill outputs and the two branch
unit ready outputs were chosen by the specification (section 9.1), not by the core's
requirements, and the core's side must confirm them.

The resets are not budgeted against a clock. ``rst_n`` is bounded to 1,176 ps from the
pin to its synchroniser and to the outputs that it forces, and ``hresetn`` to 2,000 ps,
and to 1,100 ps to every ``hclk`` register. The resets have no hold check.

Every input was timed as driven by a ``BUFx4_ASAP7_75t_L`` through about 20 um of wire,
and every output with a load of 4 fF. The core must drive each input no more weakly and
keep the load on each output at or below 4 fF, so its receiving buffer must stand close
to the pin. Every port that switches meets a buffer of its own inside the block. The
Liberty views leave out the driving cells, so the core's own drivers stand in their
place.

7. Scan chains
==============

The block has 8 chains of scan flops (``SDFH``), stitched by location after the first
global placement. Chains 0 to 6 hold the ``clk`` registers and chain 7 the ``hclk``
registers, so no chain changes clock. No chain ends on the first stage of a
synchroniser. The scan flop has only an inverting output, so a chain of odd length gives
the complement of the bit that was shifted in. The chains are listed below.

=====  =====  ======  ========  =========
Chain  Clock  Length  Inverted  Run
=====  =====  ======  ========  =========
0      clk    1,178   no        signoff-9
1      clk    1,178   no        signoff-9
2      clk    1,178   no        signoff-9
3      clk    1,178   no        signoff-9
4      clk    1,178   no        signoff-9
5      clk    1,178   no        signoff-9
6      clk    1,179   yes       signoff-9
7      hclk   63      yes       signoff-9
=====  =====  ======  ========  =========

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. A full load takes 1,179 shift
cycles, 11.79 us at 100 MHz. The order of the flops in each chain is in the flow's chain
report (``reports/scan_chains.txt`` in the build folder). The floorplan check holds the
placed design to these rules in CI, and the project's shift simulation on the routed
netlist passed all 8 chains in signoff-9.

8. Grade overlay
================

The grade overlay is generated from the installed kit by ``scripts/make_grade_overlay.tcl``
and only tightens. It writes ``grade_overlay.sdc``, which the block's constraints source in
every mode, and ``clock_trunk_layers.tcl`` for the layout. Its contents are listed below.

=====================================  ===============================  ==============
Item                                   Value                            Corner
=====================================  ===============================  ==============
Max transition, data                   100 ps                           all
Max transition, clock paths            50 ps                            all
Variation, cells and nets              early 0.95, late 1.05            all
Typical-only macros                    early 0.90, late 1.10            all
Variation and end of life, late cells  1.10, macros 1.15                SS
Slow capture clock for hold            late clock cells 1.08            FF
Clock trunk layers                     M6 and M7                        layout
=====================================  ===============================  ==============

The corner is chosen by the environment variable ``SIGNOFF_ROLE`` (``slow``, ``typical``
or ``fast``) before the overlay is read. Without it the role is ``all``, which applies
the end-of-life derate at every corner and leaves out the hold derate at FF.

The core applies the overlay at its own level in three steps:

1. Run ``tclsh overlay/make_grade_overlay.tcl FILES.f DIR`` from the hand-off folder
   on the core's own source list, with ``FLOW_HOME`` set to the flow that holds the
   ASAP7 platform. It checks the kit's corners, finds the typical-only macros in those
   sources and writes both files into ``DIR``. It stops when the sources instantiate no
   macro of the kit.
2. Source ``grade_overlay.sdc`` in each mode's constraints, after the clocks, and set
   ``SIGNOFF_ROLE`` in each corner's session. Route the core's clock trunks on the layers
   of ``clock_trunk_layers.tcl``.
3. Derate the ``ifu`` cell like any other cell. Each Liberty view was written with
   the overlay of its own corner applied, which reaches only the setup and hold
   constraints of the inputs: an SS view written with the derates set to 1.0
   differs from the handed one in these tables alone. The delay arcs (clock to
   output) and the clock tree path tables carry no derate, and the core's cell
   derates, which act on delays and not on constraints, then count them once.

The project's Liberty check (``make check-liberty``) times a top that holds the block's
view at SS and FF, with the port budgets as external delays, against the routed block
timed on its own. On the views and layout of signoff-9, with the flow's parasitics from
which the views were written, the delay arcs agree with the block within 0.51 ps
without derates, and the inputs' setup and hold constraints within 1.33 ps with the
SDC's derates. A core that times the block's outputs with the SDC's derates reads less
slack than the block itself, by up to 26.5 ps at SS on the hold path to
``dec_instr[162]``, because a timing model holds no clock reconvergence credit (26.7 ps
on that path inside the block). The error is pessimistic.

9. Static IR drop
=================

The block was signed off for static IR drop at the typical corner (TT, 0.70 V), which
the sign-off takes by default. The cells' power came from the workload's full-load
window, the macro power of the specification was added to each macro, and the grid was
fed at the points of section 3.4. The figures are listed below.

============================================  ======================  =============
Figure                                        Value                   Run
============================================  ======================  =============
Worst static drop, VSS                        1.64% of the supply     signoff-9
Worst static drop, VDD                        1.45% of the supply     signoff-9
Limit                                         2%                      specification
Share of the limit used at this level         82%                     signoff-9
Left for the levels above the feed points     0.36%                   signoff-9
============================================  ======================  =============

The macro power assumed for the drop is that of the specification, and is an estimate.
It is listed below.

==================  =====  ===============  ==========
Macro               Count  Each (mW)        Total (mW)
==================  =====  ===============  ==========
fakeram_256x128     8      4.0              32.0
fakeram7_128x64     6      1.5              9.0
fakeram7_256x32     6      1.5              9.0
All                 20                      50.0
==================  =====  ===============  ==========

In a hierarchy the drops of the levels add. The block's 1.64% was measured from ideal
supplies at its feed points, so the core's grid, the SoC's grid and the bumps together
may drop at most 0.36% (2.5 mV at 0.70 V) down to those points if the block's cells are
to see at most 2%. The core's share of the limit must be set with that in mind.

10. Power
=========

The power figures are listed below. Full load is the workload's full-load window, in
which decode takes a block in every cycle. Idle is the window in which decode is stalled
and the queues are full. Cell power leaves out the macros, whose Liberty views are
typical-only, so every macro figure is an estimate.

=============================================  ======  =========  =========
Figure                                         Corner  Value      Run
=============================================  ======  =========  =========
Full load, cells                               SS      16.47 mW   signoff-9
Full load, cells                               TT      19.57 mW   signoff-9
Full load, macros (estimate)                   TT      48.46 mW   signoff-9
Idle, cells                                    SS      1.74 mW    signoff-9
Idle, cells                                    TT      1.49 mW    signoff-9
Idle, macros (estimate)                        TT      16.30 mW   signoff-9
Idle over full load, cells, worse corner       SS, TT  10.55%     signoff-9
Full load, sign-off figure                     TT      118.0 mW   signoff-9
=============================================  ======  =========  =========

All but the last figure come from the project's idle power check, which read the
sign-off's parasitics. The idle ratio is 7.60% at TT. The sign-off figure is the total
of the full-load window. It holds the cells and the macros' Liberty views at TT
(68.03 mW, against 68.02 mW in the check) and the macro estimates of section 9 (50 mW).

11. Known limits
================

The macros' Liberty views are typical-only (clock to output 218 ps, setup and hold
50 ps). They serve at every corner with the derates of section 8, so every timing figure
on a path through a macro, every macro power figure and the macro figures of the IR
drop are estimates, in the block's own sign-off and in the views handed off.

The views leave out timing exceptions with ``-through`` or ``-to``. At the ports that
is the 1,100 ps bound on ``hresetn``, and each view models ``hresetn`` and ``rst_n`` as
inputs with a setup check against their clocks instead. The core must still hold the
release of ``hresetn`` within the 800 ps of section 5.2.

The other known weak points are listed below.

- Hold at FF has +7.9 ps of slack in signoff-9, against +64.7 ps of setup slack at SS.
  It stays under 10 ps because the flow repairs hold to a 10 ps margin on the global
  routes (10.03 ps at FF), and the detailed route takes part of that margin back. The
  flow's extraction of the routed layout reads 6.03 ps at FF, and the sign-off's 7.9 ps.
- The worst clock transition in signoff-9 is 45.5 ps, 4.5 ps under the limit. The tree's
  insertion delay changed by up to 18 ps between tree settings 1 ps of slew apart (run
  cts-3), so another netlist or setting may land elsewhere.
- The Liberty views hold no clock reconvergence credit, so a core that times the outputs
  with the SDC's derates reads less slack there than the block itself (section 8).
- The ECO's clock slew repair only upsizes a slow clock net's driver, and reports a net
  whose driver is already the largest clock buffer.
- The trunk ECO acts only where the router strays. Another run may need it on other
  nets.
- The unit test of the flush request at a fabric reset (design review, R24) skews the
  crossings by exactly one cycle and reads internal signals by name.
- The four-state reset check on RTL did not fail on a copy with the counter rows left
  unswept (design review, R4).
- Some bench thresholds for performance-only mutants are judgement calls.

12. Changes since release 1.1
=============================

Release 1.2 is an ECO on the routed layout of release 1.1 (specification, section
10.3). The outline, the pins and their order, the place of every cell of release 1.1
and the clock tree stay as they were, as the sign-off's frozen check shows, so the
core's floorplan, the abstract and the clock budget need no change. The figures of the
sections above are those of release 1.1 (signoff-9) where this section gives no other.
What the core sees change is listed below.

==========================================  ===================  ===================  ==========
Item                                        Release 1.1          Release 1.2          Run
==========================================  ===================  ===================  ==========
Interface version                           1.1                  1.2                  --
Redirect and the update of its entry at     not allowed          both taken, queue    --
one edge (interface, section 4.3)                                left empty
Placed cells                                49,671               49,779               signoff-10
Worst setup slack at SS, ``func``           +64.7 ps             +31.1 ps             signoff-10
Worst hold slack at FF                      +7.9 ps              +7.9 ps              signoff-10
Setup arc of ``bru_redirect_ftq_id[1]``     -18.8 ps             +170.8 ps            signoff-10
at SS, fastest input transition
Setup arc of ``bru_update_valid``           +149.7 ps            +203.2 ps            signoff-10
Setup arc of ``bru_redirect_valid``         +169.3 ps            +173.8 ps            signoff-10
Scan chain 3                                1,178, not inverted  1,179, inverted      signoff-10
==========================================  ===================  ===================  ==========

The worst path of the block now runs from ``bru_redirect_ftq_id`` through the compare
with the FTQ head to ``count``, within the port budget of section 6, which is unchanged.
The Liberty views give the branch unit's redirect entry and update valid a later setup
requirement, so a core that timed the ports with release 1.1's views must time them
again with the new ones. The abstract and both SDC files equal those of release 1.1
byte for byte, and the manifest lists which other files changed (section 2.2). The new
flop ``u_fetch_target_queue.release_held`` sits on chain 3, and the chain report of the
hand-off lists its place.


13. The 950 MHz grade
=====================

Release 1.3 adds a grade of the block with ``clk`` at 1.052 ns (950 MHz), laid out
anew from the RTL of release 1.2 (specification, section 11). Its outline, pins, pin
order and abstract are those of the released block: the sign-off's frozen check
compares them with release 1.1's routed DEF, and the grade's LEF equals release 1.2's
byte for byte (the manifest of its hand-off). The core therefore changes nothing on its
floorplan to take the grade in the block's place, and keeps the blockages, the supply
mesh and the feed points of section 3. What it changes is its timing at the ports, its
clock balance and its power budget, with the figures below. They are those of run
signoff-12 on the layout of run grade-2 (runs/grade-2.rst).

13.1 Hand-off
-------------

``make handoff`` collects the grade's files into ``build/ifu_950/handoff``, with the same
names as in section 2.1, from ``build/ifu_950`` and the sign-off folder
``build/signoff/ifu_950``. Its manifest compares each built file with release 1.2's
and fails if the LEF differs. The Liberty views and both SDCs differ. The views and
the ``func`` SDC carry the grade's period and budgets, and both SDCs name the grade's
own reference register for the mean clock arrival, while the shift SDC keeps the
block's shift budgets.

13.2 Port budgets
-----------------

Each core port budget keeps its share of the period, with the same reference to the
mean clock arrival as section 6. The budgets that change are listed below. The AHB
budgets, the scan budgets and all shift-mode budgets stay as in section 6, and every
minimum delay is 0.

=================================================  ===  =====  ======  =========
Ports                                              Dir  Clock  Share   Max (ps)
=================================================  ===  =====  ======  =========
``dec_*`` outputs                                  out  clk    40.0%   421
``dec_ready``                                      in   clk    42.6%   449
``bru_*`` inputs                                   in   clk    54.5%   574
``bru_redirect_ready``, ``bru_update_ready``       out  clk    40.0%   421
``itlb_req_valid``, ``itlb_req_vpn``               out  clk    45.1%   475
``itlb_resp_*``, ``itlb_req_ready``                in   clk    50.2%   529
``rfl_*`` inputs                                   in   clk    45.1%   475
``rfl_*`` outputs                                  out  clk    45.1%   475
=================================================  ===  =====  ======  =========

``rst_n`` and the crossings between the clocks are bounded to 1,052 ps, one core period.

13.3 Timing, power and clocks
-----------------------------

The grade's figures are listed below beside those of release 1.2.

============================================  ===================  ===================
Figure                                        Release 1.2,         950 MHz grade,
                                              signoff-10           signoff-12
============================================  ===================  ===================
Period of ``clk``                             1.176 ns             1.052 ns
Worst setup slack at SS, ``func``             +31.1 ps             +45.6 ps
Worst hold slack at FF                        +7.9 ps              +9.0 ps
Power, workload, cells and macros             118.1 mW             131.9 mW
Macro power for the drop (each 256x128,       4.0, 1.5 mW          4.5, 1.7 mW
each other macro)
Static IR drop                                1.64%                1.81%
Idle over full-load power, cells              10.57%               10.72%
SLVT share of cells                           1.19%                3.21%
Placed cells, no fill, decap or tap           49,779               50,514
Insertion delay of ``clk``, SS / TT / FF      314.9 / 229.8 /      309.3 / 223.8 /
                                              196.5 ps             190.1 ps
Port registers from their mean arrival, SS    --                   23.2 ps
Scan chains 0 to 7                            1,178 to 1,179,      1,178 to 1,179,
                                              and 63               and 63               and 63
============================================  ===================  ===================

The insertion delays carry the constraints' derates. The grade's tree is not release
1.2's: a core that balances its own tree against the block must take the grade's
figures, and time hold at its ports again with the grade's fast view. The drop is the
block's own, and a core that shares the 2% between its levels must count 1.81% for the
grade. The macro power is an estimate, since the macros have no power view.


14. The base with spare cells
=============================

Release 1.4 adds a new layout of the 850 MHz block, laid out anew from the RTL of
release 1.2 with spare cells for later metal-only changes (specification, section 12).
It takes the place of release 1.2's layout in the core. Its outline, pins, pin order
and abstract are those of the released block: the sign-off's frozen check compares them
with release 1.1's routed DEF, and its LEF equals release 1.2's byte for byte (the
manifest of its hand-off). The core therefore changes nothing on its floorplan, and
keeps the blockages, the supply mesh and the feed points of section 3. The ports, the
period, the port budgets of section 6, the modes and the overlay are those of release
1.2. The figures below are those of run signoff-15, whose layout release-1.4 rebuilt
byte for byte and signed off again with the same figures.

14.1 Hand-off
-------------

``make handoff`` collects the base's files into ``build/ifu_spare/handoff``, with the
same names as in section 2.1, from ``build/ifu_spare`` and the sign-off folder
``build/signoff/ifu_spare``, and adds ``spares/spares.txt``, the spare list (section
14.3). Its manifest compares each built file with release 1.2's and fails if the LEF
differs. The Liberty views, both SDC files, the scan chain list and the layout files
differ from release 1.2's.

14.2 Timing, power and clocks
-----------------------------

The base's figures are listed below beside those of release 1.2.

============================================  ===================  ===================
Figure                                        Release 1.2,         Base with spares,
                                              signoff-10           signoff-15
============================================  ===================  ===================
Worst setup slack at SS, ``func``             +31.1 ps             +52.7 ps
Worst hold slack at FF                        +7.9 ps              +9.8 ps
Power, workload, cells and macros             118.1 mW             117.8 mW
Static IR drop                                1.64%                1.59%
Idle over full-load power, cells              10.57%               11.18%
SLVT share of cells                           1.19%                3.19%
Placed cells, spares in, no fill, decap       49,779               49,444
or tap
Insertion delay of ``clk``, SS / TT / FF      314.9 / 229.8 /      323.3 / 238.6 /
                                              196.5 ps             205.5 ps
Scan chains 0 to 7                            1,178 to 1,179,      1,178 to 1,179,
                                              and 63               and 63
============================================  ===================  ===================

The tree of the base is its own. A core that balances its tree against the block must
take the base's insertion delays, and time hold at its ports again with the base's fast
view. The Liberty views and both SDC files differ from release 1.2's, since the paths
and the reference register for the mean clock arrival differ. The scan chains hold the
same flops in another order, which ``scan/scan_chains.txt`` gives.

14.3 Spare cells
----------------

The base holds 65 clusters of 16 spare cells and a tie, 1,040 spares in all.
Every logic cell has a complete cluster within 25 um. Each cluster holds two
``DFFHQNx1`` flops and one or two of the netlist's most used gates, all RVT (the
specification, section 12.3, lists the mix). Every input, the flops' clock pins too, is
tied low by the cluster's ``TIELOx1``, and every output is open, so the spares draw
leakage alone. They carry dont_touch and are fixed, and no step after placement moved
or resized one (``make check-spares``).

``spares/spares.txt`` gives each spare's instance, cell, lower-left corner in um and
orientation, written from the routed DEF. The names are ``spare_<cluster>_<index>``
and ``spare_<cluster>_tie``, and ``get_cells spare_*`` finds them in the routed
database. A metal-only change disconnects the inputs it uses from the tie net, wires the
cells into the logic, and connects a flop's clock pin to the nearest leaf buffer's net
of its clock. It then reruns the sign-off, the equivalence check against the changed
RTL and the four-state check, since spare flops have no reset.


15. The metal-only change of release 1.5
========================================

Release 1.5 changes the base of release 1.4 in the metal layers alone, to fix a false
access fault after a redirect in the miss cycle and a wrap of the count of owed I-TLB
responses (specification, section 13). It takes the place of the base in the core. No
port, pin, pin order, outline, cell, spare, fill cell or clock tree cell of the base
changes, and the abstract is the base's: the change's LEF equals release 1.4's by
checksum (the manifest of its hand-off). The interface is version 1.2, as before; the
block now behaves as its sections 2.2, 2.4 and 4.3 state in both cases. The 950 MHz
grade keeps both faults. The figures below are those of run signoff-16, whose layout
release-1.5 rebuilt and signed off again.

15.1 Hand-off
-------------

``make handoff`` collects the change's files into ``build/ifu_metal/handoff``, with the
same names as in section 2.1, from ``build/ifu_metal`` and the sign-off folder
``build/signoff/ifu_metal``. It adds ``spares/spares.txt``, in which the one spare
that the change uses is marked ``used``, and ``layout/masks.txt``, a layer-by-layer
comparison of the GDS with release 1.4's. The manifest compares each built file with the
base's and fails if the LEF differs, and the mask comparison fails if a base layer
differs.

15.2 Masks to re-make
---------------------

The masks that differ from release 1.4's are M1, V1, M2, V2, M3, V3 and M4. M1 differs
only by the landing pads of new V1 vias. Every base layer and every mask from V4 up,
M6 to M9 with the clock trunks and the supply mesh among them, equals release 1.4's.
Wafers held before M1 can take the change.

15.3 Timing, power and clocks
-----------------------------

The change's figures are listed below beside those of the base.

============================================  ===================  ===================
Figure                                        Base, signoff-15     Change, signoff-16
============================================  ===================  ===================
Worst setup slack at SS, ``func``             +52.7 ps             +52.7 ps
Worst hold slack at FF                        +9.8 ps              +9.8 ps
Power, workload, cells and macros             117.8 mW             117.8 mW
Static IR drop                                1.59%                1.59%
Placed cells, spares in, no fill, decap       49,444               49,444
or tap
Spares used                                   0                    1
============================================  ===================  ===================

The clock tree is the base's, cell for cell, and no flop is added, so the insertion
delays of section 14.2 hold. Both SDC files equal the base's. The Liberty views are
written again from the changed layout, and the I-TLB response inputs now reach
``refill_owed`` through the spare AO22, so their arcs move, as listed below against
the base's views. Every other arc moves by less than 1 ps.

===============================================  ==============  ==============  ==============
Arc                                              SS              TT              FF
===============================================  ==============  ==============  ==============
Setup of ``itlb_resp_ppn[*]``, largest rise      +34.5 ps        +12.7 ps        under 0.1 ps
                                                 (bit 6)         (bit 12)
Hold of ``itlb_resp_valid``, largest rise        +3.6 ps         +2.4 ps         +1.9 ps
Hold of ``itlb_resp_fault``                      under 0.1 ps    2.9 ps lower    3.6 ps lower
===============================================  ==============  ==============  ==============

The block's own port budgets still hold at every corner (signoff-16), but a core that
has closed its I-TLB response paths against the base's views must time them again.

15.4 What the core reruns
-------------------------

The core takes the new GDS, netlist, SPEF and Liberty views in place of the base's, and
keeps the LEF. It reruns its own timing with the new views (hold at its ports with the
fast view among it), its equivalence check against the changed RTL (``metal/files.f``),
and its DRC and LVS on the merged GDS, since M1 to M4 changed. Its floorplan, grid, feed
points and scan stitching need no change.

16. The functional ECO on the grade of release 1.6
==================================================

Release 1.6 changes the 950 MHz grade of release 1.3 by a functional ECO, so that it
runs the RTL of release 1.5 and no longer carries the false access fault after a
redirect in the miss cycle or the wrap of the count of owed I-TLB responses
(specification, section 14). It takes the place of release 1.3's grade in the core. No
port, pin, pin order, outline or clock tree cell of the grade changes, and every cell of
the grade keeps its place and master, save the one gate that the patch removes. The
abstract is the grade's: the ECO's LEF equals release 1.3's by checksum. The interface
is version 1.2, as before, and the grade now behaves as its sections 2.2, 2.4 and 4.3
state in both cases. The figures below are those of run signoff-17.

16.1 Hand-off
-------------

``make handoff`` collects the ECO's files into ``build/ifu_950_eco/handoff``, with the
same names as in section 2.1, from ``build/ifu_950_eco`` and the sign-off folder
``build/signoff/ifu_950_eco``. The manifest compares each built file with release 1.3's
grade in ``build/ifu_950`` and fails if the LEF differs. ``layout/masks.txt`` compares
the GDS with the grade's layer by layer, and the manifest repeats its summary.

16.2 Masks to re-make
---------------------

The ECO adds five cells and removes one, and the fill and decap cells are placed again
around them, so the layout's cell instances differ from the grade's on every layer that
a cell draws. The base layers from the wells to V0 and the threshold-voltage layers
differ, as do M1 to M7 and V1 to V6, the changed nets' wires among them. V7, M8, V8,
M9 and the block's pin shapes on M4, M5 and M7 equal the grade's. Every mask of the grade that differs must be made
again, which for this ECO includes the base layers, so wafers of the grade cannot be
held before any layer.

16.3 Timing, power and clocks
-----------------------------

The ECO's figures are listed below beside those of the grade.

============================================  ===================  ===================
Figure                                        Grade, signoff-12    ECO, signoff-17
============================================  ===================  ===================
Worst setup slack at SS, ``func``             +45.6 ps             +45.2 ps
Worst hold slack at FF                        +9.0 ps              +9.0 ps
Power, workload, cells and macros             131.9 mW             131.9 mW
Static IR drop                                1.81%                1.81%
Placed cells, no fill, decap or tap           50,514               50,518
============================================  ===================  ===================

The clock tree is the grade's, cell for cell, and no flop is added, so the grade's
insertion delays hold. Both SDC files equal the grade's. The Liberty views are written
again from the changed layout. The I-TLB response inputs now reach ``refill_owed``
through the new gates, so their setup arcs rise by up to 3.7 ps at SS and 3.2 ps at TT,
and the setup arc of ``itlb_resp_valid`` by up to 3.9 ps at TT and FF, against the
grade's views. No other arc moves by more than 0.3 ps, besides the fast view's minimum
period of ``clk`` (1.7 ps).

16.4 What the core reruns
-------------------------

The core takes the new GDS, netlist, SPEF and Liberty views in place of the grade's, and
keeps the LEF. It reruns its own timing with the new views, its equivalence check
against the changed RTL (``metal/files.f``), and its DRC and LVS on the merged GDS, since
both the base layers and the metal layers changed. Its floorplan, grid, feed points and
scan stitching need no change, since the scan chains and the feed points are the
grade's.

17. The derivative with 256x256 data macros of release 1.7
==========================================================

Release 1.7 adds a derivative of the 850 MHz block whose 32 KB data array is four
``fakeram7_256x256`` macros, one for each way, in place of the eight
``fakeram_256x128`` macros (specification, section 15). It runs the RTL of release 1.5
with the data array's wrapper and the cache unit replaced (``wide/files.f``), and
behaves at the ports as release 1.5 does, so the interface stays at version 1.2. It may
take the place of release 1.5's block in the core: its ports, pins, pin order and
outline are those of release 1.4's base, which the sign-off's frozen check compares,
and the core keeps the blockages, the supply mesh and the feed points of section 3. The
figures below are those of run signoff-18.

17.1 Hand-off
-------------

``make handoff`` collects the derivative's files into ``build/ifu_wide_data/handoff``,
with the same names as in section 2.1, from ``build/ifu_wide_data`` and the sign-off
folder ``build/signoff/ifu_wide_data``, and adds the spare list (section 14.3) and
``layout/macros.txt``, the macros' instances, masters, places and orientations. Its
manifest compares each built file with release 1.5's block in ``build/ifu_metal``.
``overlay/grade_overlay.sdc`` is the derivative's own overlay, which derates the
256x256 macros as typical-only views, written by the same script from its RTL list.

The abstract is that of release 1.5's block for everything that the core's floorplan
and routing read: the size, the obstructions, the 909 signal pins and the supply pins'
shapes on M8, M9 and their vias are equal (``make wide-lef-check``). The LEF does not
equal release 1.5's by checksum, because its VDD and VSS pins also carry the block's
own grid on M1 to M7, whose rails and macro straps follow the new macros. That target
is open in tb/pending.

17.2 Macros for the memory test
-------------------------------

The core's memory test must cover the macros listed below, 16 in place of 20. The
tags, the NLP, the BTB and the counters are unchanged. Each data macro holds one way,
with one 32-byte block in each of its 256 words.

==================  =====  ==================================================
Master              Count  Instances
==================  =====  ==================================================
fakeram7_256x256    4      ``u_icache.g_way[0..3].u_data.u_macro``
fakeram7_128x64     6      ``u_icache.g_tag[0..1].u_tag.u_macro``,
                           ``u_btb.g_way[0..3].u_way.u_macro``
fakeram7_256x32     6      ``u_next_line_predictor.g_way[0..3].u_way.u_macro``,
                           ``u_direction_counters.g_bank[0..1].u_bank.u_macro``
==================  =====  ==================================================

17.3 Timing, power and clocks
-----------------------------

The derivative's figures are listed below beside those of release 1.5's block, whose
layout is release 1.4's base with eight nets changed.

============================================  ===================  ===================
Figure                                        Release 1.5 block,   Derivative,
                                              signoff-16           signoff-18
============================================  ===================  ===================
Worst setup slack at SS, ``func``             +52.7 ps             +70.4 ps
Worst hold slack at FF                        +9.8 ps              +10.0 ps
Power, workload, cells and macros             117.8 mW             108.1 mW
Static IR drop                                1.59%                1.49%
Idle over full-load power, cells              11.18%               10.73%
SLVT share of cells                           3.19%                2.16%
Placed cells, spares in, no fill, decap       49,444               46,766
or tap
Insertion delay of ``clk``, SS / TT / FF      323.3 / 238.6 /      285.8 / 210.5 /
                                              205.5 ps             182.3 ps
============================================  ===================  ===================

The drop counts each 256x256 macro as 8 mW, the two 256x128 macros that it replaces,
so the macros total 50 mW as before, and the core's share of the limit in section 9
grows by 0.10 points. The tree is the derivative's own, so a core that balances its
tree against the block must take these insertion delays, and time hold at its ports
again with the derivative's fast view.

Every timing arc of the Liberty views moves, since the paths behind each port are
placed anew. At SS the output arcs move from -186 ps (``dec_page_fault``) to +159 ps
(``dec_pred_target``), and the setup arcs of the inputs from -142 ps
(``itlb_req_ready``) to +127 ps (``bru_update_target``). Both SDC files differ from
release 1.5's, since the reference register of the mean clock arrival differs. The
block's own port budgets hold at every corner (signoff-18).

17.4 What the core reruns
-------------------------

The core takes the derivative's GDS, netlist, SPEF, Liberty views and LEF in place of
release 1.5's block. Its floorplan, feed points and pin connections need no change. It
reruns its timing with the new views at every corner, its equivalence check against
``wide/files.f``, its DRC and LVS on the merged GDS, its grid analysis with the new
supply shapes below M8, its memory test for the 16 macros of section 17.2 and its scan
stitching, since the chains hold the same flops in another order
(``scan/scan_chains.txt``).

18. The derivative on a tall outline of release 1.8
===================================================

Release 1.8 adds a derivative of the 850 MHz block for a core variant whose floorplan
gives the fetch unit a slot of the same area but one and a half times as tall as it is
wide (specification, section 16). It runs release 1.5's RTL (``metal/files.f``) and
behaves at the ports as release 1.5 does, so the interface stays at version 1.2. Every
port stands on the edge that it has in release 1.5's block, in the same order along
that edge, which the sign-off's frozen check compares with release 1.4's base. The
outline, the pins' places, the macros' places, the grid and the tree are new. The
figures below are those of run signoff-21.

18.1 Hand-off
-------------

``make handoff`` collects the derivative's files into ``build/ifu_tall/handoff``, with
the same names as in section 2.1, from ``build/ifu_tall`` and the sign-off folder
``build/signoff/ifu_tall``, with the spare list (section 14.3) and
``layout/macros.txt``. Its manifest compares each built file with release 1.5's block in
``build/ifu_metal``. The overlay is the block's, since the macros are the block's.

The abstract is new in its size and its pins' places. The die is 169.074 by 253.530 um
(height over width 1.4995, 42,865 um2 against 42,886 um2), and ``make tall-lef-check``
holds everything else that the core reads to release 1.5's LEF: the macro's name, class
and statements, the 909 signal pins with their directions, uses, layers and shape
sizes, each on its released edge in its released order, every obstruction layer over
the new outline, and the supply pins on M8 and M9. The pins' spans along each edge are
listed below, from the die's lower left corner.

==============  =====  ===============  ====================
Edge            Pins   Layer            Span (um)
==============  =====  ===============  ====================
West (dec)      348    M4               114.0 to 201.2
East (rfl,      354    M4               59.4 to 212.0
itlb)
South (bru)     111    M5               110.8 to 155.3
North (ahb,     96     M5, ``clk`` M7   2.5 to 160.9
scan, clocks)
==============  =====  ===============  ====================

The pins stand at least 0.096 um apart, two tracks of their layer, as in release 1.5.
``clk`` stands above the loop centre at x = 140.56 um. The core variant routes to the
new places, and the core's pin assignment must follow the released order on each edge.

18.2 Macros for the memory test
-------------------------------

The macros are the block's 20, with the same masters and instance names (section
2.1), at new places and with the block's orientations, R0 or MY.
``layout/macros.txt`` lists them, and the specification gives the places (section
16.4).

18.3 Timing, power and clocks
-----------------------------

The derivative's figures are listed below beside those of release 1.5's block.

============================================  ===================  ===================
Figure                                        Release 1.5 block,   Derivative,
                                              signoff-16           signoff-21
============================================  ===================  ===================
Worst setup slack at SS, ``func``             +52.7 ps             +81.3 ps
Worst hold slack at FF                        +9.8 ps              +11.2 ps
Power, workload, cells and macros             117.8 mW             117.5 mW
Static IR drop                                1.59%                1.13%
Idle over full-load power, cells              11.18%               10.91%
SLVT share of cells                           3.19%                1.97%
Placed cells, spares in, no fill, decap       49,444               48,071
or tap
Insertion delay of ``clk`` at SS              323.3 ps             314.7 ps
============================================  ===================  ===================

The drop was analysed with feed points on the 50 um bump lattice centred on the
derivative's core (``power/ifu.sources.toml``). The core variant's bumps may sit
elsewhere against the block, so the core must run its grid analysis with its own
bumps. The grid has M7 straps at 10.8 um, half the block's pitch, since the first layout
dropped 2.39% at the loop channel on the block's pitch (specification, section 16.6).

Every timing arc of the Liberty views moves, since the block is placed anew. At SS the
output arcs move from -168 ps (``dec_page_fault``) to +105 ps (``dec_ftq_id[2]``), and
the setup arcs of the inputs from -107 ps (``bru_redirect_pc[35]``) to +95 ps
(``rfl_beat_data[117]``). Both SDC files differ from release 1.5's, since the reference
register of the mean clock arrival differs. The block's own port budgets hold at every
corner (signoff-21), and the Liberty check holds the views within 2 ps of the block.

18.4 What the core reruns
-------------------------

The core variant takes the derivative's GDS, netlist, SPEF, Liberty views and LEF. Its
floorplan places the block in the taller slot, and its pin assignment and routing
follow the new pin places. It reruns its timing with the new views at every corner,
its equivalence check against ``metal/files.f``, its DRC and LVS on the merged GDS, its
grid analysis with its own bumps over the new outline, its memory test for the 20
macros and its scan stitching, since the chains hold the same flops in another order
(``scan/scan_chains.txt``).

19. The layouts of release 1.9
==============================

Release 1.9 brings every layout of release 1.8 to the RTL of ``fix/`` (specification,
section 17). A block that a way-find hit issues is delivered at F4 on the way-find's
translation, so fetch goes on under an I-TLB that refuses in any rhythm or walks on every
request, and a counter read that the core side did not take ends in ERROR whatever the
order of its crossings. The interface is version 1.3, whose sections 2.4, 4.3 and 4.5
state both. No port changes. Each layout takes the place of its release 1.8 layout, as
listed below with the run that signed it off.

===============  ==========================================  ============  ============
Configuration    Layout                                      Sign-off run  LEF
===============  ==========================================  ============  ============
ifu_metal        metal-only change on release 1.5's change   signoff-25    release 1.5's
ifu_950_eco      functional ECO on release 1.6's ECO         signoff-26    release 1.3's
ifu_wide_data    laid out anew from ``fix/wide/files.f``     signoff-22    release 1.7's
ifu_tall         laid out anew from ``fix/files.f``          signoff-24    release 1.8's
===============  ==========================================  ============  ============

Each LEF equals the one named by checksum, so the core's floorplans, pin assignments,
grids and feed points stay as they are.

19.1 Hand-off
-------------

``make handoff`` collects the four layouts into ``build/ifu_metal_fix/handoff``,
``build/ifu_950_fix/handoff``, ``build/ifu_wide_data/handoff`` and
``build/ifu_tall/handoff``, with the same names as in section 2.1. The manifest of the
metal-only change compares each file with release 1.5's change and that of the grade's
ECO with release 1.6's ECO, and both fail if the LEF differs. Those of both derivatives
compare with the 850 MHz block, and ``make released-lef-check`` holds their LEFs to
their first releases'. The scan chains of the 850 MHz block and of both derivatives
hold the flops of release 1.8. The grade's ECO adds its six new flops to chains 2 and
3, which grow from 1,178 to 1,180 and from 1,179 to 1,183 flops, so its
``scan/scan_chains.txt`` differs from release 1.6's.

19.2 Masks to re-make
---------------------

The metal-only change differs from release 1.4's base in M1, V1, M2, V2, M3, V3 and M4
alone, as release 1.5's change does, and every base layer and every mask from V4 up
equals the base's. Wafers held before M1 can take it. The grade's ECO differs from
release 1.3's grade in every base layer and in M1 to M7 and V1 to V6, since it adds
cells. V7, M8, V8, M9 and the pin shapes on M4, M5 and M7 equal the grade's. Both
derivatives are laid out anew, so every mask of each is new.

19.3 Timing, power and clocks
-----------------------------

The sign-off figures of the four layouts are listed below beside those of the layouts
that they replace (release-1.8).

====================================  ================  ================  ================  ================
Figure                                ifu_metal         ifu_950_eco       ifu_wide_data     ifu_tall
====================================  ================  ================  ================  ================
Setup slack at SS, ``func``           +52.7 -> +53.0    +45.2 -> +45.8    +70.4 -> +80.7    +81.3 -> +86.6
Hold slack at FF (ps)                 +9.8 -> +9.8      +9.0 -> +9.0      +10.0 -> +9.7     +11.2 -> +11.9
Power, workload (mW)                  117.8 -> 117.8    131.9 -> 131.9    108.1 -> 108.1    117.5 -> 117.4
Static IR drop                        1.59% -> 1.59%    1.81% -> 1.82%    1.49% -> 1.49%    1.13% -> 1.13%
Insertion delay at SS (ps)            323.3 -> 323.3    309.3 -> 309.5    285.8 -> 295.6    314.7 -> 304.4
====================================  ================  ================  ================  ================

Setup slacks are in ps. Both SDC files of the metal-only change and of the grade's ECO
equal those of their starts. The metal-only change keeps its tree, and its six new
flops hang on leaves of the free-running clock. The grade's ECO adds its six flops to
four leaves, whose worst slew rose from 22.0 to 33.9 ps at SS in the flow's timing.

The Liberty views are written again from each layout. In the metal-only change the
I-TLB response now reaches the queue through the mark's gates, so the setup arcs of
``itlb_resp_valid`` and ``itlb_resp_fault`` rise by up to 22.6 ps at SS, 13.8 ps at TT
and 8.7 ps at FF, the hold arc of ``itlb_resp_fault`` falls by up to 11.4 ps at SS, and
the minimum period of ``hclk`` rises by 15.1 ps, against release 1.5's views. In the
grade's ECO the arcs of ``bru_redirect_pc``, whose flops sit on the changed leaves, move
by up to 7.5 ps less setup and 6.9 ps more hold at SS, and the other arcs by up to 3.7
ps, against release 1.6's views. Every arc of both derivatives moves, since their cells
are placed anew: at SS the output arcs by -99 to +115 ps in the 256x256 derivative and
-42 to +116 ps in the tall one, and the setup arcs of the inputs by -94 to +126 ps and
-83 to +105 ps. The block's own port budgets hold at every corner in each run, and the
Liberty check holds each layout's views within 2 ps of the block.

19.4 What the core reruns
-------------------------

The core takes each layout's GDS, netlist, SPEF and Liberty views in place of release
1.8's, and keeps the LEF. It reruns its timing with the new views at every corner, its
equivalence check against the RTL of ``fix/`` (``fix/files.f``, or ``fix/wide/files.f``
for the 256x256 derivative), and its DRC and LVS on the merged GDS. With the grade's
ECO it also reruns its scan patterns, since two chains grew. Its floorplan, grid, feed
points and memory test need no change.
