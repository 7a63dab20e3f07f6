# ============================================================================
# settings.tcl
# Platform and stage settings of the fetch unit layout
# ============================================================================

set design            ifu
set build_dir         $::env(BUILD_DIR)
set report_dir        $build_dir/reports
set platform_dir      $::env(FLOW_HOME)/platforms/asap7

file mkdir $report_dir
set_thread_count $::env(THREADS)

# Speed grade, from make's GRADE: 850 is the block, 950 the faster grade,
# whose own settings close this file.
set grade 850
if {[info exists ::env(IFU_GRADE)] && $::env(IFU_GRADE) ne ""} {
    set grade $::env(IFU_GRADE)
}

# Base layout, from make's BASE: released is the layout of releases 1.0 to
# 1.3, spare the new base with spare cells, wide the derivative with 256x256
# data macros, tall the derivative on a tall outline, whose settings close
# this file.
set base released
if {[info exists ::env(IFU_BASE)] && $::env(IFU_BASE) ne ""} {
    set base $::env(IFU_BASE)
}

# ============================================================================
# Platform
# ============================================================================

set lef_dir           $platform_dir/lef
set tech_lef          $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs         [list \
    $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters     {fakeram_256x128 fakeram7_128x64 fakeram7_256x32}
if {$base eq "wide"} {
    set macro_masters {fakeram7_256x256 fakeram7_128x64 fakeram7_256x32}
}

# Slow corner only: placement is timed at SS, 0.63 V, 100 C.
set corner_libs {}
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        lappend corner_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    lappend corner_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach master $macro_masters {
    lappend corner_libs $platform_dir/lib/NLDM/$master.lib
}

proc read_libraries {} {
    foreach lib $::corner_libs {
        read_liberty $lib
    }
}

proc read_physical_libraries {} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs {
        read_lef $lef
    }
    foreach master $::macro_masters {
        read_lef $::lef_dir/$master.lef
    }
}

# The kit's own bars, and SLVT, which the clock tree needs, kept from repair
set dont_use_cells    {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_ASAP7_75t_SL}

# Options of the router's own, with the values of these settings
source tools/layout_hooks.tcl

# The kit gives M8 and M9 no resistance, which stops the grid analysis.
proc set_top_layer_rc {} {
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# ============================================================================
# Floorplan
# ============================================================================

set site              asap7sc7p5t
set row_height        0.270
set core_utilization  0.52
set core_margin       2.16

# Height over width of the die; empty keeps the core square.
set die_aspect        ""

# Core width and height of a released outline, which a derivative keeps;
# empty sizes the core from the cell area.
set released_core_size ""

# Macro layout: square as in the block, or tall with the predictors in a
# row of their own under the data array
set macro_layout      square

# Regions along the data flow, in um from the core's lower left corner
set fetch_band_width        45.00
set data_south_margin        6.48
set data_row_gap             6.48
set data_channel_width      10.80
set data_layout             halves
set loop_channel_width      14.04
set tag_logic_width         10.80
set predictor_channel       10.80
set predictor_south_margin   1.08

# A grade that drops into the released block's place takes its core side and
# its pins, from a file of name, layer and box; empty, the core is sized to
# the utilization and the pins are placed.
set released_core_side ""
set released_pins      ""

# A layout on a new outline takes each released pin's edge, order and layer
# from this file, and spreads the pins along the new edges; empty, it does not.
set scaled_pins        ""

# Shift in um along an edge of the moved pins, by edge name
set scaled_pin_shift   {}

# Rows are cut this far from every macro edge; facing backs abut.
set macro_halo        1.08

# Stacked macros whose pins face the same channel stand this far apart.
# Abutted, the router reached the first pin of the upper macro only within
# M4 spacing of the lower one.
set macro_stack_gap   0.54

# Strip before each macro's pins kept for hold buffers, and its cell density
set hold_room_depth   4.32
set hold_room_density 50

# Density of a channel's middle between two strips through global
# placement; empty, the middle is free.
set channel_density   ""

# Macro groups and the F0 position registers by instance query, free of the
# hierarchy separator
set data_macros        {*icache*data*}
set tag_macros         {*icache*tag*}
set nlp_macros         {*next_line*}
set btb_macros         {*btb*}
set counter_macros     {*counter*}
set position_registers {*next_select*}

set tap_master        TAPCELL_ASAP7_75t_R
set tap_distance      20.0

# ============================================================================
# Pins
# ============================================================================

set pin_hor_layer     M4
set pin_ver_layer     M5
set clock_pin_layer   M7

# ============================================================================
# Power grid
# ============================================================================

set rail_width        0.018
#                     width   pitch   offset
set strap_m5          {0.120   5.40   1.50}
set strap_m6          {0.288   5.40   1.50}
set strap_m7          {0.544  21.60   3.00}
set strap_m8          {1.600   6.40   1.00}
set strap_m9          {1.600   6.40   1.00}
set macro_strap_m5    {0.120   4.32   1.08}
set macro_grid_halo   0.0
set cut_pitch_m6_m7   {0.34 0.08}
set cut_pitch_m8_m9   0.114

# Feed points stand for the bumps of the core's grid above the block.
set bump_pitch        50.0
set bump_pad_size     16.0
set supply_voltage    0.63

# Name of the feed points' file in the sign-off configuration
set sources_name      ifu.sources.toml

# Feed points from the core's lower left corner, or centred on the core
set bump_centred      0

# Macro power for the early drop estimate, as the specification counts it
set macro_power_mw    {fakeram_256x128 4.0 fakeram7_128x64 1.5 fakeram7_256x32 1.5}

# ============================================================================
# Placement
# ============================================================================

set signal_layers     M2-M7
set clock_layers      M4-M7
set place_density     0.85
set scan_core_clock   clk
set scan_clock_chains 7
set scan_fabric_clock hclk

# ============================================================================
# Corners and repair after placement
# ============================================================================

# From the tree on, setup is timed at SS and hold at SS and FF together. The
# macros have one view, which serves both corners.
proc read_corner_libraries {} {
    define_corners ss ff
    foreach library $::corner_libs {
        read_liberty -corner ss $library
        read_liberty -corner ff [string map {_SS_nldm_ _FF_nldm_} $library]
    }
}

# Setup and hold at each corner, in ps
proc timing_summary {} {
    set lines {}
    foreach scene {ss ff} {
        lappend lines [format "%-3s setup WNS %8.2f TNS %10.2f   hold WNS %8.2f TNS %10.2f" $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
    return [join $lines \n]
}

# Runs a repair with scan_en free, so that the shift paths into SI and the
# scan_en tree are repaired too. Paths from scan_en then keep no setup check,
# which only the shift period has to meet.
proc with_scan_free {body} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
    uplevel 1 $body
    set_case_analysis 0 [get_ports scan_en]
}

# Repair margins, slew in % and slack in ps
set slew_margin       10
set setup_margin      15
set hold_margin       10
set eco_rounds        3

# Cells that setup repair alone may take besides the others; none at 850 MHz
set setup_repair_cells {}

# Setup repair, with the grade's extra cells freed for it alone
proc repair_setup {args} {
    if {[llength $::setup_repair_cells]} {
        unset_dont_use $::setup_repair_cells
        set_dont_use [lmap pattern $::dont_use_cells {
            if {$pattern in $::setup_repair_cells} continue
            set pattern
        }]
    }
    repair_timing -setup -setup_margin $::setup_margin {*}$args
    if {[llength $::setup_repair_cells]} {
        set_dont_use $::dont_use_cells
    }
}

# Functional ECO on a routed layout: the setup margin of its changed paths
# and its hold repair's options, the block's own at 850 MHz
set eco_setup_margin  $setup_margin
set eco_hold_options  {}

# Inputs whose deep cones read optimistic in the Liberty views under the
# derates; none in the block
set derated_input_ports {}

# Clock nets over this transition at SS get a larger driver in the ECO. It
# stays under the 50 ps limit, because sign-off's extraction reads the same
# nets up to 0.4 ps slower.
set eco_clock_slew    47

# An input's buffer at its pin where placement took the only load farther
# than this, in um; empty, the ports keep the loads that placement gave them.
set port_buffer_reach ""
set port_buffer_cell  BUFx2_ASAP7_75t_R

# ============================================================================
# Clock tree
# ============================================================================

# Clock gates are the cells inside the clock_gate wrappers.
set clock_gate_cells  {*_gate.u_cell}

# Nets of a clock with a gate at or below them, and the registers each reaches
proc trunk_nets {port} {
    set below {}
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    set order {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        lappend order $net
        set children {}
        set gates 0
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match $::clock_gate_cells [$inst getName]]} {
                incr gates
            } elseif {[regexp {^BUF} $master]} {
                lappend children [[$inst findITerm Y] getNet]
            } else {
                incr registers
            }
        }
        dict set below $net [list $gates $registers $children]
        lappend nets {*}$children
    }
    set trunk {}
    foreach net [lreverse $order] {
        lassign [dict get $below $net] gates registers children
        set carries [expr {$gates > 0}]
        foreach child $children {
            if {[dict exists $trunk $child]} {
                set carries 1
            }
        }
        if {$carries} {
            dict set trunk $net $registers
        }
    }
    return $trunk
}

# SLVT serves the clock tree alone.
set clock_cells       {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
                       BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_cell   BUFx16f_ASAP7_75t_SL
set macro_clock_cell  BUFx12f_ASAP7_75t_SL

# A held macro's buffer is driven from the input net of the nearest ungated
# leaf buffer (leaf), or from a copy of that leaf's parent (branch).
set macro_clock_tap   leaf
set gate_feed_cell    BUFx4_ASAP7_75t_SL
set clock_wire_layer  M5
set cluster_size      32
set cluster_diameter  50
set tree_slew         37

# The tree is bounded in skew, since a tree that may spend skew on timing let
# its late branches set the insertion delay. Leaf clusters are sized to the
# slew at the register pins, apart from the slew of the upper levels.
set tree_max_skew     25
set tree_sink_slew    45

# Trunk wire below the trunk layers may only reach into pins; trunk pins
# closer than the spread are moved apart.
set trunk_pin_reach   1.0
set trunk_pin_spread  4.0

# ============================================================================
# Routing and finishing
# ============================================================================

# Gaps are filled beside each cell with the filler of its own implant.
set fill_cells {}
foreach vt {R L SL} {
    foreach master {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${master}_ASAP7_75t_$vt
    }
}

# ============================================================================
# Spare cells
# ============================================================================

# An empty mix places none (flow/spares.tcl).
set spare_mix          {}

# ============================================================================
# Settings by grade
# ============================================================================

# The 950 MHz grade (Specification, section 11) drops into the released
# block's place, so it keeps the block's outline, macros, pins, grid and feed
# points. Its own settings follow, each with its reason.
if {$grade eq "950"} {
    # Outline and pins of release 1.1's layout, which release 1.2 kept
    set released_core_side 202.770
    set released_pins      flow/released_pins.txt

    # Macro power at 950 MHz for the early drop estimate, as the grade's
    # limits scale it with the clock
    set macro_power_mw     {fakeram_256x128 4.5 fakeram7_128x64 1.7 fakeram7_256x32 1.7}

    # SLVT for setup repair, so that only cells on late paths take it
    set setup_repair_cells {*_ASAP7_75t_SL}

    # The tree came to 329 ps of insertion at SS, over the 325 ps that the
    # reserve allows. Upper levels built to 41 ps need one level fewer and
    # took it to about 300; the leaves keep their slew at the pins.
    set tree_slew          41

    # The predictor macros' clock buffers, which drive 25 fF of clock pin,
    # came 16 ps after the registers of their leaf, the latest sinks of the
    # tree. On a branch of their own they pass as many stages as those
    # registers, and leave the parent's net.
    set macro_clock_tap    branch

    # The functional ECO's changed paths are repaired to the grade's worst
    # slack, so that the change leaves the grade's figure
    set eco_setup_margin   45
} elseif {$grade ne "850"} {
    error "settings.tcl: no speed grade $grade"
}

# ============================================================================
# Settings by base
# ============================================================================

# The new base (Specification, section 12) drops into the released block's
# place at 850 MHz, so it keeps the block's outline, macros, pins, grid and
# feed points, and carries spare cells for later metal-only changes. The
# derivative with 256x256 data macros (Specification, section 15) takes the
# same outline, pins and spares, and the derivative on a tall outline
# (Specification, section 16) the same spares.
if {$base in {spare wide tall}} {
    if {$grade ne "850"} {
        error "settings.tcl: the base $base is laid out at 850 MHz only"
    }
    set released_core_side 202.770
    set released_pins      flow/released_pins.txt

    # One mix for every cluster, from the cell types that the synthesized
    # netlist uses most, at small drive and without SLVT. The flops' clock
    # pins are tied too: on the tree they took the insertion delay to 329.5
    # ps and the idle ratio from 10.6 to 12.6%.
    set spare_mix {
        DFFHQNx1_ASAP7_75t_R 2
        INVx1_ASAP7_75t_R    2
        AO32x1_ASAP7_75t_R   1
        AO21x1_ASAP7_75t_R   1
        AO22x1_ASAP7_75t_R   1
        OA222x2_ASAP7_75t_R  1
        NOR2x1_ASAP7_75t_R   1
        OAI22x1_ASAP7_75t_R  1
        OA332x1_ASAP7_75t_R  1
        AO221x1_ASAP7_75t_R  1
        OR2x2_ASAP7_75t_R    1
        AND2x2_ASAP7_75t_R   1
        XOR2x2_ASAP7_75t_R   1
        NAND2x1_ASAP7_75t_R  1
    }
    set spare_tie          TIELOx1_ASAP7_75t_R

    # Spares as a share of the logic cells as routed. Release 1.1 grew from
    # 33,807 logic cells at global placement to 49,671 routed.
    set spare_share        0.02
    set spare_logic_growth 1.47

    # Cluster rows, the bins of the logic's density, the k-means rounds and
    # the grid of candidate centres
    set spare_rows          5
    set spare_bin           5.4
    set spare_kmeans_rounds 12
    set spare_step          1.08

    # Every point of the rows within this distance of a cluster's centre: 25
    # um less the footprint's half diagonal (1.6 um) and 1.4 um for
    # legalization, counted over bins of 2.7 um from their farthest corner
    set spare_cover_radius  22.0
    set spare_cover_bin     2.7

    # The base's netlist left 439 cells before the first tag macro's pins,
    # against 247 in release 1.1, and 21.5 um2 free against 26.6 um2 for its
    # hold buffers, so global placement keeps the strips at a lower density.
    set hold_room_density   40

    # That placement left the FTQ class at -52.9 ps and 34.5 ps of setup once
    # routed, short of the +50 ps that the base aims at, so setup repair may
    # take SLVT, as in the 950 MHz grade.
    set setup_repair_cells  {*_ASAP7_75t_SL}

    # The refill input rfl_beat_data[6] reached its only load 69 um away, and
    # its timing view then read hold at SS 2.7 ps apart from the block.
    set port_buffer_reach   10.0

    # Band along the decode edge, the crowded west side with its 348 pins,
    # where no cluster stands unless a cell has no other cover
    set spare_decode_band  10.8
} elseif {$base ne "released"} {
    error "settings.tcl: no base $base"
}

# The derivative's data array is four 256x256 macros in two rows of facing
# pairs. Each pin edge carries 523 pins at 0.144 um, twice the density of a
# 256x128 macro, so the one channel between a pair is twice the block's.
if {$base eq "wide"} {
    set data_layout        pairs
    set data_channel_width 21.60

    # The way mux, the beat register and the write data's buffers need about
    # a tenth of the channel's middle.
    set channel_density    20

    # On the block's 6.48 um gap between the data rows, the routes detoured
    # where the gap meets the western NLP column, setup fell by 45 ps after
    # hold repair, and a net there missed the slew limit at sign-off. The
    # gap takes a third more horizontal tracks at 8.64 um.
    set data_row_gap       8.64

    # Each 256x256 macro holds a whole 32-byte block of its way, so it counts
    # as the two 256x128 macros that it replaces.
    set macro_power_mw     {fakeram7_256x256 8.0 fakeram7_128x64 1.5 fakeram7_256x32 1.5}
}

# The derivative on a tall outline (Specification, section 16) keeps the
# block's macros, utilization and pin edges on a die one and a half times as
# tall as it is wide. The predictors leave the east band for a row of their
# own under the data array, since the band is 38 um narrower.
if {$base eq "tall"} {
    set released_core_side ""
    set released_pins      ""
    set scaled_pins        flow/released_pins.txt

    # The decode pins move north by 76.7 um, so that their middle stands level
    # with the data array's, where the way mux converges and nearer the loop
    # centre's registers that dec_ready reaches.
    set scaled_pin_shift   {west 76.68}
    set die_aspect         1.5

    # Release 1.8's outline, 169.074 by 253.530 um, which the core variant's
    # floorplan holds. Sizing from the cell area would move it with every
    # change of the netlist.
    set released_core_size {164.754 249.210}
    set macro_layout       tall

    # Same row area as the block's 45 um band on the taller core
    set fetch_band_width   34.56

    # The predictors stand on the south edge, under the branch unit's pins,
    # and the array hangs from the north edge.
    set predictor_side        south
    set predictor_edge_margin 1.08
    set data_north_margin     6.48
    set counter_channel       10.80

    # Feed points of the new outline, laid centred on the core: from the
    # corner, the top and east edges kept up to 46 um from a point of one
    # net, against 28 um in the block.
    set sources_name       ifu_tall.sources.toml
    set bump_centred       1

    # The farthest sink lies about 50 um farther from the root gates than in
    # the block, whose tree was 1.7 ps inside the reserve, so the tree takes
    # the 950 MHz grade's upper slew and macro branches, which saved a level
    # there.
    set tree_slew          41
    set macro_clock_tap    branch

    # Release 1.9's netlist spread the registers more thinly, and with 50 um
    # clusters 155 of 411 leaves held only 23 sinks, so the tree took an
    # eleventh level and 338.6 ps of insertion. Clusters of up to 60 um fill
    # the leaves towards their 32 sinks.
    set cluster_diameter   60

    # The first layout's VDD drop was 2.39% at a clock leaf in the loop
    # channel, with one M7 strap in its 14 um. At half the pitch every point of
    # the rows lies within 5.4 um of an M7 strap (runs/tall-2.rst).
    set strap_m7           {0.544  10.80   3.00}

    # Repair works to the derivative's aims of +50 ps setup at SS and +8 ps
    # hold at FF, with the 2 ps of hold that the last extraction took from
    # the routed estimate.
    set setup_margin       55
    set hold_margin        13

    # dec_ready's path through the credit count to the restart request, at
    # the loop centre, was its worst only under the derates, and the SS view
    # read it 2.65 ps optimistic against the 2 ps that the Liberty check
    # allows (runs/tall-3.rst).
    set derated_input_ports {dec_ready}
}
