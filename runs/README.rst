====
Runs
====

Each run that decided something about the layout has a record of its own in
this folder, with a picture of its clock tree. The runs are listed below.
Slacks are in ps, setup (WNS and TNS) at SS and hold at FF, from the flow's
extraction once routed and from the placement's estimates before. DRC is the
router's count at the end of the route, and area is that of the cells and
macros.

============  ===================  ======  =======  =====  ========  ===  =========
Run           Stage reached        WNS     TNS      Hold   Overflow  DRC  Area um2
============  ===================  ======  =======  =====  ========  ===  =========
cts-1         tree, not repaired   -76.2   -1,811   -50.8  --        --   22,030
cts-2         tree, not repaired   -72.8   -1,729   -40.4  --        --   22,025
route-1       route                35.0    0        9.3    0         5    22,431
route-2       finish               69.5    0        9.7    0         5    22,421
route-3       finish, sign-off     35.7    0        9.6    0         5    22,502
route-4       finish               12.7    0        10.1   0         5    22,517
route-5       finish               3.8     0        9.4    0         5    22,533
route-6       finish, sign-off     16.3    0        9.8    0         5    22,526
route-7       finish, sign-off     43.6    0        9.0    0         0    22,585
route-8       finish, sign-off     44.2    0        9.0    0         0    22,585
route-9       finish, sign-off     44.9    0        9.8    0         0    22,451
route-10      route, ECO stopped   27.8    0        10.1   0         43   22,544
route-11      finish, sign-off     51.7    0        9.8    0         0    22,534
route-12      finish, sign-off     62.4    0        9.0    0         0    22,593
route-13      finish, sign-off     54.5    0        9.4    0         0    22,526
route-14      finish, sign-off     61.4    0        9.3    0         0    22,372
place-1       placement            -131.8  --       --     --        --   --
place-2       placement            30.8    0        --     --        --   21,852
size-1        finish, depth 21     62.3    0        6.0    0         0    22,704
eco-1/1       ECO, first places    -59.2   -343     6.0    0         0    --
eco-1/2       ECO, refined places  -3.9    -3.9     6.0    0         0    --
eco-1/3       ECO, repair effort   23.7    0        6.0    0         0    --
eco-1/4       ECO, corner words    23.8    0        6.0    0         0    --
eco-1/5       ECO, whole cones     -511.7  -1,979   6.0    0         0    --
eco-1/6       ECO, deep check      -0.1    -0.1     6.0    0         0    --
eco-1/7       ECO, pin swaps       22.3    0        6.0    0         0    22,714
grade-1a      placement, 950 MHz   -75.4   -18,575  --     --        --   22,586
grade-1b      placement, 950 MHz   69.4    0        --     --        --   22,338
grade-1       finish, sign-off     54.2    0        5.2    0         0    22,670
grade-2       finish, sign-off     40.2    0        8.9    0         0    22,761
spare-1c      placement, spares    -14.7   --       --     --        --   --
spare-1h      finish, sign-off     54.1    0        9.3    0         0    22,493
spare-2i      finish               48.1    0        9.1    0         0    --
spare-2k      finish               34.5    0        9.0    0         0    --
spare-2l      finish, sign-off     55.7    0        8.4    0         0    --
spare-2m      finish, sign-off     49.1    0        10.0   0         0    --
metal-1a      metal patch, finish  24.5    0        10.0   0         0    --
metal-1b      metal patch, finish  47.8    0        10.0   0         0    --
metal-1c      metal patch, finish  48.1    0        10.0   0         0    --
grade-eco-1a  grade ECO, finish    7.6     0        8.9    0         0    --
grade-eco-1b  grade ECO, finish    23.5    0        8.9    0         0    --
grade-eco-1c  grade ECO, finish    20.8    0        8.9    0         0    --
grade-eco-1d  grade ECO, finish    33.8    0        8.9    0         0    --
grade-eco-1e  grade ECO, finish    40.2    0        8.9    0         0    --
wide-1a       placement, 256x256   70.1    0        --     0         --   22,288
wide-1b       placement, 256x256   86.2    0        --     0         --   22,366
wide-2a       finish, sign-off     15.8    0        9.5    0         0    --
wide-2b       finish               24.3    0        9.7    0         0    --
wide-2c       finish, sign-off     67.1    0        9.7    0         0    22,641
tall-1a       placement, tall      63.9    0        --     1         --   22,388
tall-1b       placement, tall      77.1    0        --     27        --   --
tall-2a       finish, sign-off     56.3    0        9.7    0         0    22,722
tall-2b       finish, sign-off     42.5    0        7.6    0         0    22,814
tall-2c       finish, sign-off     81.3    0        11.3   0         0    22,800
tall-2d       finish, sign-off     82.9    0        9.6    0         0    22,736
wide-3a       finish               --      --       --     --        --   --
wide-3b       finish, sign-off     76.2    0        9.6    0         0    22,481
tall-3a       route                --      --       --     --        2    --
tall-3b       route, ECO stopped   --      --       --     --        --   --
tall-3c       finish, sign-off     81.5    0        12.1   0         0    --
tall-3d       finish, sign-off     81.0    0        11.6   0         0    --
tall-3e       finish, sign-off     81.0    0        11.6   0         0    22,685
metal-fix-1a  metal patch, finish  47.4    0        10.0   0         0    --
metal-fix-1b  metal patch, finish  47.0    0        10.0   0         0    --
grade-fix-1a  grade ECO, route     --      --       --     --        2    --
grade-fix-1b  grade ECO, route     --      --       --     --        5    --
grade-fix-1c  grade ECO, route     --      --       --     --        5    --
grade-fix-1d  grade ECO, finish    36.9    0        8.9    0         0    --
grade-fix-1e  grade ECO, finish    40.3    0        8.9    0         0    --
============  ===================  ======  =======  =====  ========  ===  =========

The whole sign-off runs are listed below. Slacks are the sign-off's, setup at
SS and hold at FF, in ps. DRC is the sign-off's count beyond the markers that
stock blocks share.

============  =============  =====  ====  ==========  =====  ===================
Run           Layout         Setup  Hold  Router DRC  DRC    Verdict
============  =============  =====  ====  ==========  =====  ===================
signoff-1     route-4        23.1   10.6  5           0      FAIL, 11 checks
signoff-2     build/ifu2     44.8   10.0  0           0      FAIL, 3 checks
signoff-3     build/ifu3     48.2   9.4   0           0      PASS, own check open
signoff-4     build/ifu4     48.9   9.4   0           0      PASS
signoff-5     route-11       60.8   9.6   0           0      PASS
signoff-6     route-12       66.4   9.3   0           0      FAIL, 1 check
signoff-7     route-13       59.9   9.4   0           0      PASS
signoff-8     route-14       71.5   9.9   0           0      PASS
release-1.0   route-14       71.5   9.9   0           0      PASS, release bars
signoff-9     size-1, 21     64.7   7.9   0           0      PASS
release-1.1   size-1, 21     64.7   7.9   0           0      PASS, release bars
signoff-10    eco-1/7        31.1   7.9   0           0      PASS
release-1.2   eco-1/7        31.1   7.9   0           0      PASS, release bars
signoff-11    grade-1        63.3   9.7   0           0      FAIL, 3 checks
signoff-12    grade-2        45.6   9.0   0           0      PASS
release-1.3   eco-1/7        31.1   7.9   0           0      PASS, release bars
release-1.3   grade-2        45.6   9.0   0           0      PASS, release bars
signoff-13    spare-1h       61.4   9.6   0           0      FAIL, record
signoff-14    spare-2l       58.8   8.4   0           0      PASS, own check open
signoff-15    spare-2m       52.7   9.8   0           0      PASS
release-1.4   eco-1/7        31.1   7.9   0           0      PASS, release bars
release-1.4   grade-2        45.6   9.0   0           0      PASS, release bars
release-1.4   spare-2m       52.7   9.8   0           0      PASS, release bars
metal-1b      metal-1b       52.7   9.8   0           0      FAIL, record
signoff-16    metal-1c       52.7   9.8   0           0      PASS
release-1.5   metal-1c       52.7   9.8   0           0      PASS, release bars
release-1.5   grade-2        45.6   9.0   0           0      PASS, release bars
grade-eco-1e  grade-eco-1e   45.2   9.0   0           0      FAIL, record
signoff-17    grade-eco-1e   45.2   9.0   0           0      PASS
release-1.6   metal-1c       52.7   9.8   0           0      PASS, release bars
release-1.6   grade-eco-1e   45.2   9.0   0           0      PASS, release bars
wide-a        wide-2a        --     --    0           0      FAIL, 2 checks
signoff-18    wide-2c        70.4   10.0  0           0      PASS
release-1.7   metal-1c       52.7   9.8   0           0      PASS, release bars
release-1.7   grade-eco-1e   45.2   9.0   0           0      PASS, release bars
release-1.7   wide-2c        70.4   10.0  0           0      PASS, release bars
signoff-19    tall-2a        56.2   9.5   0           0      FAIL, ir and record
tall-c        tall-2b        37.6   9.6   0           0      FAIL, record
signoff-20    tall-2c        82.2   11.1  0           0      PASS
signoff-21    tall-2d        81.3   11.2  0           0      PASS
release-1.8   metal-1c       52.7   9.8   0           0      PASS, release bars
release-1.8   grade-eco-1e   45.2   9.0   0           0      PASS, release bars
release-1.8   wide-2c        70.4   10.0  0           0      PASS, release bars
release-1.8   tall-2d        81.3   11.2  0           0      PASS, release bars
wide-b        wide-3b        80.7   9.7   0           0      FAIL, record
signoff-22    wide-3b        80.7   9.7   0           0      PASS
tall-d        tall-3c        90.8   11.9  0           0      FAIL, record
signoff-23    tall-3d        86.6   11.9  0           0      PASS, own check open
signoff-24    tall-3e        86.6   11.9  0           0      PASS
grade-fix-1e  grade-fix-1e   45.8   9.0   0           0      FAIL, faults and record
grade-fix-1e  grade-fix-1e   45.8   9.0   0           0      FAIL, record
metal-fix-1b  metal-fix-1b   53.0   9.8   0           0      FAIL, frozen and record
wide-c        wide-3b        80.7   9.7   0           0      PASS
signoff-25    metal-fix-1b   53.0   9.8   0           0      PASS
signoff-26    grade-fix-1e   45.8   9.0   0           0      PASS
release-1.9   metal-fix-1b   53.0   9.8   0           0      PASS, release bars
release-1.9   grade-fix-1e   45.8   9.0   0           0      PASS, release bars
release-1.9   wide-3b        80.7   9.7   0           0      PASS, release bars
release-1.9   tall-3e        86.6   11.9  0           0      PASS, release bars
signoff-27    metal-fix-1b   53.0   9.8   0           0      PASS
signoff-28    grade-fix-1e   45.8   9.0   0           0      PASS
signoff-29    wide-3b        80.7   9.7   0           0      PASS
signoff-30    tall-3e        86.6   11.9  0           0      PASS
============  =============  =====  ====  ==========  =====  ===================

The records are the following.

- cts-1.rst: trees built one gate at a time came out up to 110 ps apart;
  the tree is now built from the clock ports.
- route-1.rst: a second router call, slew repair with scan_en free and a
  tighter clock tree.
- route-2.rst: trunk nets left M6 and M7; each gate now has a feed buffer.
- route-3.rst: first sign-off of the timing; ports get buffers.
- route-4.rst: clock and data slews missed after a change of the RTL; a
  35 ps tree, several ECO rounds and a setup margin.
- route-6.rst: buffers named apart from their nets; slack, electrical and
  clocks pass at sign-off.
- route-7.rst: gaps between stacked macros clear the router; the ECO moves
  close trunk pins apart where a trunk net left M6 and M7. Route-8 is the
  same flow with that ECO.
- route-9.rst: the AHB slave change; the idle-power ratio went over its
  limit, and the decode output register got a clock gate.
- route-10.rst: 43 router shorts where the data row gap meets the western
  NLP column; capacity cuts over the band cleared them only with global
  overflow, so none was taken; raising the western NLP pair cleared them.
  Route-11, 12 and 13 are the layouts of signoff-5, 6 and 7.
- cts-3.rst: the drift of insertion delay to 336 ps traced to one branch of
  the free tree; trials of the tree's bounds, and the tree of route-14,
  the layout of signoff-8.
- signoff-9.rst: the sign-off at FTQ depth 21, the layout of the depth-21
  trial of size-1, against signoff-8.
- release-1.1.rst: release 1.1 from commit 22ae837, on the layout of
  signoff-9.
- size-1.rst: layouts at FTQ depths 20 to 24 against depth 16; depth 21
  gives the routed placed count nearest 50,000. Its figures stand for the
  depth-21 trial, and depth 24 left 69 router violations on M6.
- eco-1.rst: the trials of the functional ECO of release 1.2 on release
  1.1's layout, two patches that failed the equivalence proof, and the
  deep check that followed.
- signoff-10.rst: the sign-off of the ECO, against signoff-9.
- release-1.2.rst: release 1.2 from commit 3157d26, on the layout of
  signoff-10.
- grade-1.rst: the 950 MHz grade placed with and without SLVT in setup
  repair, its first layout and sign-off (signoff-11), whose tree missed the
  insertion reserve.
- grade-2.rst: trials of the grade's tree, and the layout of signoff-12.
- release-1.3.rst: release 1.3 from commit 7cdac8b, the ECO's layout of
  release 1.2 and the grade's of signoff-12, against release 1.2.
- spare-1.rst: trial placements of the base with spare cells, the spare
  script's faults and fixes, and the checks of the spares failing on bad
  inputs.
- signoff-13.rst: the first sign-off of the base, whose clocked spare flops
  took the insertion delay over the reserve.
- spare-2.rst: the closure of the base (tied flops, fixed clusters, hold
  strips, SLVT repair, held trunk buffers, input buffers at the pins), and
  signoff-14 and signoff-15.
- release-1.4.rst: release 1.4, the base of signoff-15
  and the grade of signoff-12, against releases 1.2 and 1.1.
- metal-1.rst: the metal-only change on the base, its patch in one spare
  and one rewire, the route on M2 to M4 with every other wire held, and
  signoff-16.
- release-1.5.rst: release 1.5, the change of signoff-16 and the grade of
  signoff-12, against release 1.4's base.
- grade-eco-1.rst: the functional ECO on the grade, its hand patch after the
  computed patch failed, the OAI21 in the removed AO32's site, the held
  route on M2 to M7, and signoff-17.
- release-1.6.rst: release 1.6, the change of signoff-16 and the grade's ECO
  of signoff-17, against release 1.3's grade.
- release-1.7.rst: release 1.7, the change, the grade's ECO and the
  derivative of signoff-18, against release 1.5's block.

The five router violations of routes 1 to 6 are M4 spacings at the first
read pin of a macro stacked on another without a gap (BTB ways 1 and 3, both
counter banks, tag macro 1). No route can reach these pins clean; the
floorplan of route-7 leaves 0.54 um between stacked macros, and they are
gone.

The records of the placement and of the whole sign-off runs are the
following.

- place-1.rst: placed timing before the tree, 11% of the period short on
  the F3 recursion through the return stack; closed by repair after the tree.
- signoff-1.rst: a cell and a net of one name stopped every netlist check;
  stacked macros left five M4 spacings.
- signoff-2.rst: unread AHB inputs and crossings listed; the core reset's
  port buffer kept.
- signoff-3.rst: first SIGNOFF PASS; the own clock-tree check found a
  1.42 um trunk jog on M2.
- signoff-4.rst: the trunk ECO clears it; SIGNOFF PASS and every own check
  passes.
- signoff-5.rst: the RTL of the second review and the decode output
  register's gate; SIGNOFF PASS and every own check passes.
- signoff-6.rst: the raised NLP pair; a port left unbuffered by repair and a
  clock net at 52.8 ps, which the ECO had counted as data misses.
- signoff-7.rst: port nets held and a clock slew round in the ECO; SIGNOFF
  PASS and every own check passes.
- place-2.rst: the placer's kept buffers taken out and setup repaired at
  placement; placed slack +30.8 ps and 3,193 fewer cells.
- signoff-8.rst: placement repair and the bounded tree; SIGNOFF PASS with
  the outline goal, every own check passes, insertion delay 296 ps.
- release-1.0.rst: release 1.0, the layout of signoff-8 rebuilt with the
  hand-off; SIGNOFF PASS, the hand-off and the release bars pass.
- wide-1.rst: the derivative with 256x256 data macros at placement and on global
  routes against the base; the channel's middle is held to 20%.
- wide-2.rst: the derivative's layouts; the gap between the data rows is 8.64 um,
  and signoff-18 passes.
- tall-1.rst: the tall derivative at placement and on global routes against the base;
  the predictor row stays on the south edge.
- tall-2.rst: the tall derivative's layouts; M7 straps at half the pitch for the drop,
  repair to the aims, and the decode pins moved north for the Liberty views;
  signoff-21 passes.
- release-1.8.rst: release 1.8, ``make release`` on d654458; the four layouts signed off
  once each with the release bars, and every rebuild byte for byte.
- fix-1.rst: release 1.9's RTL; the new tests' failing lines on release 1.8's RTL and
  the counts before and after.
- wide-3.rst: the 256x256 derivative laid out from release 1.9's RTL; signoff-22
  passes, and wide-c on its rebuild.
- tall-3.rst: the tall derivative laid out from release 1.9's RTL on release 1.8's
  outline, with 60 um leaf clusters and dec_ready's derated cone in SLVT; signoff-24
  passes.
- metal-fix-1.rst: release 1.9's metal-only change on release 1.5's, 20 spares in four
  clusters, six of them clocked flops; signoff-25 passes.
- grade-fix-1.rst: release 1.9's functional ECO on release 1.6's, fifteen gates and six
  scan flops kept off held wires; signoff-26 passes.
- release-1.9.rst: release 1.9, ``make release`` on b579e17; the four layouts signed off
  once each with the release bars, every start rebuilt byte for byte and each layout
  equal to its recorded run's.
- far-target-1.rst: the directed test of direct targets across a 4 MiB boundary, which
  catches a decrement of the target's upper bits that stepped up; signoff-27 to
  signoff-30 pass on the four layouts of release 1.9, with their recorded figures.
