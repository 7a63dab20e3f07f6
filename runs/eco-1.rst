.. ===========================================================================
.. eco-1.rst
.. Record of the functional ECO trials of release 1.2
.. ===========================================================================

=============================================
eco-1: functional ECO on release 1.1's layout
=============================================

1. Runs
=======

Release 1.2 changes the FTQ so that a redirect and the update of the entry
that it names can be taken at one edge (specification, section 10.3). The
layout of release 1.1 is handed off, so the change is an ECO on its routed
database. Eco-1 is the series of trials that built the ECO stage
(``make eco-views``, eco.mk) in the working tree, from commit 580ee59 to
commit 5576b6b, each on the same start.

The start is the routed database of release 1.1, rebuilt by the existing
flow from ``rtl/``. ``make eco-start-check`` compares the sha256 of its
routed DEF with that of release 1.1's, which is committed in eco.mk:

::

    f269262be5012e462f91d15de3b6a711586929d2a5954c7d5793c9df28764e21

On a copy of that DEF with byte 101 changed, given as ``ECO_START_DEF``, the
check stopped the stage with ``eco-start-check: <copy> is not release 1.1's
routed DEF (sha256 2573dfdd...)``.

2. Form of the change
=====================

The patch script (scripts/eco_patch.py) was run on the start with three
forms of the same outcome, and the number of registers whose next state
changes was counted. The first two act on the restore one cycle after the
pair, and the third on the release at the pair's edge.

=========================================  ===================  ==================
Form                                       Registers changed    Kept
=========================================  ===================  ==================
The restore also takes an entry that an    539 (return stack,   no, 290 still
update released at the redirect's edge     history, FTQ)        differed after 363
                                                                loads were moved
The restore reads the queue as it was      633                  no, none settled
before that release                                             by patch points
The release of the head waits one edge     10 (``head``,        yes
when the redirect names it                 ``count``) and the
                                           new register
=========================================  ===================  ==================

The restore's enable reaches the return stack, the history and the address
check through logic that synthesis shares with other terms, so no start net
carries it alone, and the first two forms would have rebuilt hundreds of
register inputs. The third keeps the change inside the queue's pointers, at
the price of a compare of ``bru_redirect_ftq_id`` with ``head`` on the port
path to ``head`` and ``count``.

3. Trials
=========

The trials of the stage are listed below. Cells added include the repair's
buffers and the new flop. Slacks are the flow's, extracted after routing,
setup at SS and hold at FF, in ps. The proof is that of the equivalence
checker, or of the sign-off's equivalence check where so marked.

=====  ========================================  =====  =======  ========  ======  ====  ==============
Trial  Change                                    Added  Removed  Rerouted  Setup   Hold  Proof
=====  ========================================  =====  =======  ========  ======  ====  ==============
1      new cells at their pins' centroid         138    37       228       -59.2   6.0   not run
2      places refined over 20 rounds             115    25       184       -3.9    6.0   not run
3      repair effort for a small patch           94     25       163       +23.7   6.0   failed, sign-off
4      corner words in the simulation            94     25       163       +23.8   6.0   failed
5      whole cones copied (``--exact``)          495    174      619       -511.7  6.0   passed
6      deep check of the changed cones           120    43       206       -0.1    6.0   passed
7      repair may swap pins and clone gates      151    43       237       +22.3   6.0   passed
=====  ========================================  =====  =======  ========  ======  ====  ==============

Trial 1 placed each new cell at the centroid of the start pins that it
meets. Cells that meet only new cells waited and then took the same places,
so the compare of the redirect's entry with the head strung out, and setup
repair put 150 ps of buffers on the worst path:

::

    bru_redirect_ftq_id[0] (in)          640.0 input delay
    eco_cell_23/Y (XNOR2x1)             1059.5
    eco_cell_26/Y (AND5x1)              1117.1
    eco_cell_27/Y (AO21x2)              1158.4
    rebuffer162665, load_slew162630, rebuffer162667 (3 buffers)
    eco_cell_28/Y (AND2x4), eco_cell_37/Y (INVx4)
    rebuffer162669, load_slew162633, rebuffer162671 (3 buffers)
    u_fetch_target_queue.head[3]$_DFFE_PP_/D  1427.2 against 1368.1, slack -59.1

Trial 2 moves every new cell to the centroid of its nets' pins, new cells
included, over 20 rounds, so that a chain of new cells lies along the line
between the start pins that it joins. The worst path then ended on
``count[1]`` through three complex gates of drive 1, where repair stopped
with its area rule. Trial 3 lets the repair of the patch spend area freely
(tools/eco_hooks.tcl).

Trial 3's layout failed the sign-off's equivalence check (a run of the
working tree, not recorded): ``4 of 8317 registers' next states differ from
the synthesised netlist: u_fetch_target_queue.count[1], ... count[4]``, and
the same_edge run failed in gate simulation of the final netlist with ``no
instruction of the path for 3000 cycles``. The patch had passed its own
check with three sets of 16,384 random words. The check's counterexample
holds five of about 10,000 inputs at 1 and all others at 0, a state that
random words do not reach. Trial 4 added words of all zeros and all ones
with up to three of the 43 inputs of the changed cones flipped, and its
patch failed the equivalence checker again. The stage now proves the
patched netlist equal to the changed RTL (``make eco-equiv``) before the
finish, and stops otherwise. Trial 4's netlist failed that proof
(found not equivalent), and trial 5's, which copies the whole cone of each
changed register, passed it, but missed setup by 512 ps: its 327 copied
cells could not be placed near each other.

Trial 6 checks the cones of the changed registers with every pattern of
all zeros or all ones and up to five of the 43 inputs flipped (2,198,592
patterns). A start net that differs there from the changed net that it
stands for is copied in the next attempt, and the patch points are left out
when no such net is found. The patch of commit 5576b6b needed four
attempts: the second found 4 registers and 2 wrong start nets, the third 2
registers and no wrong net, and the fourth passed with 49 start nets taken.
Trial 7 lets the repair swap pins and clone gates, and keeps buffer removal
off, since a removed start buffer would be a removed start cell.

4. Result
=========

The final stage is that of commit 5576b6b. Its patch adds 69 cells and the
flop ``release_held``, removes 43 start cells whose outputs the change left
without loads, and rewires 10 start pins. Repair then adds 81 cells on the
changed nets, no start cell is resized or moved, and 237 nets are routed
again. The signed-off layout of this stage is that of signoff-10
(runs/signoff-10.rst).

The run times of the ECO's steps in release-1.2, at 8 threads on a machine
that ran nothing else, are listed below. The whole ECO takes 8.2 minutes
after the start's views.

==============================================  ========
Step                                            Time
==============================================  ========
Synthesis of the changed RTL (``eco-synth``)    1.6 min
Patch, four attempts (``eco-patch``)            4.9 min
Layout stage (``eco-layout``)                   44 s
Equivalence proof (``eco-equiv``)               13 s
Finish and views                                41 s
==============================================  ========

.. figure:: eco-1.png
   :width: 300

   Cells that the ECO of trial 7 added (yellow), from the south edge, where
   the branch unit's ports are, up to the FTQ pointers beside the tag
   macros. The picture shows the east part of the die, which holds them all
   (flow/picture.tcl with PICTURE_START_DEF).

5. Not checked
==============

The patch script's own checks are simulation and not a proof. The
equivalence checker's proof in the stage and the sign-off's equivalence
check are what the release rests on. Trials 1 to 5 were not signed off.
