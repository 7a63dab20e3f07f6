# ============================================================================
# spares.tcl
# Spare cell clusters for metal-only changes
# ============================================================================

# Spares are named spare_<cluster>_<index> and ties spare_<cluster>_tie. A
# metal-only change finds them with [get_cells spare_*].

# Keep-out boxes in dbu: each macro grown by its halo; the hard ones, which
# no cluster enters, the halos and the hold buffer room before the pins; and
# the soft ones, which a cluster enters only where no other place covers a
# cell. The room of two macros whose pins face each other across a channel
# leaves no cluster's width free between them, so it is soft, as is the
# decode edge's band along the core's west side.
proc spare_keepouts {block half_w} {
    set dbu  [$block getDbUnitsPerMicron]
    set halo [expr {round($::macro_halo * $dbu)}]
    set room [expr {round(($::macro_halo + $::hold_room_depth) * $dbu)}]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set halos {}
    set hard {}
    set soft {}
    foreach inst $macros {
        set box [$inst getBBox]
        lappend halos [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        if {[$inst getOrient] eq "R0"} {
            set strip [list [expr {[$box xMin] - $room}] [$box yMin] [$box xMin] [$box yMax]]
        } else {
            set strip [list [$box xMax] [$box yMin] [expr {[$box xMax] + $room}] [$box yMax]]
        }
        set facing 0
        foreach other $macros {
            set other_box [$other getBBox]
            if {$other eq $inst || [$other getOrient] eq [$inst getOrient] ||
                [$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} {
                continue
            }
            if {[$inst getOrient] eq "R0"} {
                set gap [expr {[$box xMin] - [$other_box xMax]}]
            } else {
                set gap [expr {[$other_box xMin] - [$box xMax]}]
            }
            if {$gap > 0 && $gap < 2 * $room + 4 * $half_w} {
                set facing 1
            }
        }
        if {$facing} {
            lappend soft $strip
        } else {
            lappend hard $strip
        }
    }
    set core [$block getCoreArea]
    lappend soft [list [$core xMin] [$core yMin] \
        [expr {[$core xMin] + round($::spare_decode_band * $dbu)}] [$core yMax]]
    return [list $halos [concat $halos $hard] $soft]
}

proc spare_box_overlaps {box boxes} {
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
            return 1
        }
    }
    return 0
}

# Candidate centres on a grid of spare_step um whose footprint lies in the
# core and clear of the hard boxes; each is marked when it enters a soft box.
proc spare_candidates {block macros soft half_w half_h} {
    set dbu  [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set step [expr {round($::spare_step * $dbu)}]
    set candidates {}
    set ix 0
    for {set x [expr {[$core xMin] + $half_w}]} {$x <= [$core xMax] - $half_w} {incr x $step} {
        set iy 0
        for {set y [expr {[$core yMin] + $half_h}]} {$y <= [$core yMax] - $half_h} {incr y $step} {
            set box [list [expr {$x - $half_w}] [expr {$y - $half_h}] [expr {$x + $half_w}] [expr {$y + $half_h}]]
            if {![spare_box_overlaps $box $macros]} {
                lappend candidates [list $x $y [spare_box_overlaps $box $soft] $ix $iy]
            }
            incr iy
        }
        incr ix
    }
    return $candidates
}

# Nearest candidate to a point; soft ones only when allowed
proc spare_nearest_candidate {x y candidates allow_soft} {
    set best ""
    set best_d 0
    foreach candidate $candidates {
        lassign $candidate cx cy in_soft
        if {$in_soft && !$allow_soft} {
            continue
        }
        set d [expr {double($cx - $x) * ($cx - $x) + double($cy - $y) * ($cy - $y)}]
        if {$best eq "" || $d < $best_d} {
            set best [list $cx $cy]
            set best_d $d
        }
    }
    return $best
}

proc spare_nearest_distance {x y centres} {
    set best -1
    foreach centre $centres {
        lassign $centre cx cy
        set d [expr {hypot($cx - $x, $cy - $y)}]
        if {$best < 0 || $d < $best} {
            set best $d
        }
    }
    return $best
}

# Centres of fine bins over every row, outside the halos
proc spare_row_points {block macros} {
    set dbu  [$block getDbUnitsPerMicron]
    set fine [expr {round($::spare_cover_bin * $dbu)}]
    set keys {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set by [expr {int(ceil(double([$box yMin]) / $fine - 0.5))}]
        for {} {($by + 0.5) * $fine < [$box yMax]} {incr by} {
            set bx [expr {int(ceil(double([$box xMin]) / $fine - 0.5))}]
            for {} {($bx + 0.5) * $fine < [$box xMax]} {incr bx} {
                dict set keys [list $bx $by] 1
            }
        }
    }
    set points {}
    foreach key [dict keys $keys] {
        lassign $key bx by
        set x [expr {round(($bx + 0.5) * $fine)}]
        set y [expr {round(($by + 0.5) * $fine)}]
        if {![spare_box_overlaps [list $x $y [expr {$x + 1}] [expr {$y + 1}]] $macros]} {
            lappend points [list $x $y]
        }
    }
    return $points
}

# Weighted k-means of count centres, seeded farthest first from the
# heaviest bin
proc spare_kmeans {points count} {
    set heaviest [lindex [lsort -integer -decreasing -index 2 $points] 0]
    set centres [list [lrange $heaviest 0 1]]
    while {[llength $centres] < $count} {
        set far ""
        set far_d -1
        foreach point $points {
            lassign $point x y
            set d [spare_nearest_distance $x $y $centres]
            if {$d > $far_d} {
                set far [list $x $y]
                set far_d $d
            }
        }
        lappend centres $far
    }
    for {set round 0} {$round < $::spare_kmeans_rounds} {incr round} {
        set sums [lrepeat [llength $centres] {0.0 0.0 0}]
        foreach point $points {
            lassign $point x y w
            set best 0
            set best_d -1
            set index 0
            foreach centre $centres {
                lassign $centre cx cy
                set d [expr {($cx - $x) * ($cx - $x) + ($cy - $y) * ($cy - $y)}]
                if {$best_d < 0 || $d < $best_d} {
                    set best $index
                    set best_d $d
                }
                incr index
            }
            lassign [lindex $sums $best] sx sy sw
            lset sums $best [list [expr {$sx + $w * $x}] [expr {$sy + $w * $y}] [expr {$sw + $w}]]
        }
        set moved {}
        foreach centre $centres sum $sums {
            lassign $sum sx sy sw
            if {$sw > 0} {
                lappend moved [list [expr {$sx / $sw}] [expr {$sy / $sw}]]
            } else {
                lappend moved $centre
            }
        }
        set centres $moved
    }
    return $centres
}

# Clusters added until every point has one within the cover radius; a point
# counts from its bin's farthest corner. A greedy set cover runs over every
# third candidate, where one in a soft box counts half its points, and the
# nearest candidate then takes each point still left.
proc spare_cover {placed points candidates} {
    set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
    set bin    [expr {$::spare_cover_bin * $dbu}]
    set reach  [expr {$::spare_cover_radius * $dbu - $bin / sqrt(2.0)}]
    set span   [expr {int(ceil($reach / $bin))}]

    # Points left, in bins for the search
    set left {}
    set grid {}
    foreach point $points {
        lassign $point x y
        if {[spare_nearest_distance $x $y $placed] <= $reach && [llength $placed]} {
            continue
        }
        dict set left $point 1
        dict lappend grid [list [expr {int(floor($x / $bin))}] [expr {int(floor($y / $bin))}]] $point
    }

    # Points that each coarse candidate reaches
    set reached {}
    foreach candidate $candidates {
        lassign $candidate cx cy in_soft ix iy
        if {$ix % 3 || $iy % 3} {
            continue
        }
        set gx [expr {int(floor($cx / $bin))}]
        set gy [expr {int(floor($cy / $bin))}]
        set list {}
        for {set i [expr {$gx - $span}]} {$i <= $gx + $span} {incr i} {
            for {set j [expr {$gy - $span}]} {$j <= $gy + $span} {incr j} {
                if {![dict exists $grid [list $i $j]]} {
                    continue
                }
                foreach point [dict get $grid [list $i $j]] {
                    lassign $point x y
                    if {hypot($x - $cx, $y - $cy) <= $reach} {
                        lappend list $point
                    }
                }
            }
        }
        if {[llength $list]} {
            set weight [expr {$in_soft ? 0.5 : 1.0}]
            lappend reached [list [expr {$weight * [llength $list]}] [list $cx $cy] $list $weight]
        }
    }

    # Lazy greedy: a candidate's score only falls, so the first whose score
    # still holds once recounted is the best.
    set reached [lsort -real -decreasing -index 0 $reached]
    while {[dict size $left] && [llength $reached]} {
        set reached [lassign $reached entry]
        lassign $entry score centre list weight
        set list [lmap point $list {expr {[dict exists $left $point] ? $point : [continue]}}]
        set score [expr {$weight * [llength $list]}]
        if {$score == 0} {
            continue
        }
        if {[llength $reached] && $score < [lindex $reached 0 0]} {
            set position [lsearch -real -decreasing -index 0 -bisect $reached $score]
            set reached [linsert $reached [expr {$position + 1}] [list $score $centre $list $weight]]
            continue
        }
        lappend placed $centre
        foreach point $list {
            dict unset left $point
        }
    }

    # The rest, nearest candidate first
    foreach point [dict keys $left] {
        if {![dict exists $left $point]} {
            continue
        }
        lassign $point x y
        if {[spare_nearest_distance $x $y $placed] <= $reach} {
            continue
        }
        set centre [spare_nearest_candidate $x $y $candidates 1]
        if {[spare_nearest_distance $x $y [list $centre]] > $reach || $centre in $placed} {
            error "spares: no centre covers the rows at [lmap v $point {expr {$v / $dbu}}] um"
        }
        lappend placed $centre
    }
    return $placed
}

# Clusters follow the logic's density by a weighted k-means over bins, keep
# out of the macros' halos, and are added until every logic cell has one
# within the cover radius. The hold room and the decode band are taken only
# where no other place covers a cell.
proc place_spares {} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set dbu   [$block getDbUnitsPerMicron]
    set bin   [expr {round($::spare_bin * $dbu)}]
    set row_h [expr {round($::row_height * $dbu)}]
    set site  [expr {round(0.054 * $dbu)}]

    # The mix, expanded in the order given
    set mix {}
    dict for {master count} $::spare_mix {
        if {[$db findMaster $master] eq "NULL"} {
            error "spares: no master $master"
        }
        for {set i 0} {$i < $count} {incr i} {
            lappend mix $master
        }
    }
    if {[$db findMaster $::spare_tie] eq "NULL"} {
        error "spares: no master $::spare_tie"
    }

    # Footprint: the mix and its tie in spare_rows rows
    set width 0
    foreach master [concat $mix [list $::spare_tie]] {
        incr width [[$db findMaster $master] getWidth]
    }
    set row_w  [expr {int(ceil(double($width) / $::spare_rows / $site)) * $site + 4 * $site}]
    set half_w [expr {$row_w / 2}]
    set half_h [expr {$::spare_rows * $row_h / 2}]

    # 1. Logic cells' centres in bins, for the density
    set logic 0
    set bins {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]} {
            continue
        }
        incr logic
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict incr bins [list [expr {$x / $bin}] [expr {$y / $bin}]]
    }
    set points {}
    dict for {key weight} $bins {
        lassign $key bx by
        lappend points [list [expr {($bx + 0.5) * $bin}] [expr {($by + 0.5) * $bin}] $weight]
    }

    # Every row's area is covered, since repair, the tree and hold repair
    # later place cells where global placement put none.
    lassign [spare_keepouts $block $half_w] halos hard soft
    set cover_points [spare_row_points $block $halos]
    set candidates [spare_candidates $block $hard $soft $half_w $half_h]

    # 2. Clusters for the share of the logic as routed. Cover can add
    # clusters, so the k-means count falls by those until the total meets
    # the target.
    set target [expr {int(ceil($::spare_share * $logic * $::spare_logic_growth / [llength $mix]))}]
    set count $target
    for {set attempt 0} {$attempt < 4} {incr attempt} {
        set placed {}
        foreach centre [spare_kmeans $points $count] {
            lappend placed [spare_nearest_candidate {*}$centre $candidates 0]
        }
        set placed [lsort -unique $placed]
        set kmeans [llength $placed]
        set placed [spare_cover $placed $cover_points $candidates]
        puts "spares: $kmeans clusters by density and [expr {[llength $placed] - $kmeans}] for cover, target $target"
        set excess [expr {[llength $placed] - $target}]
        if {$excess <= 0 || $count - $excess < 1} {
            break
        }
        incr count -$excess
    }

    # 4. Clusters, each cell in the orientation of its row. A cluster is laid
    # out on the rows' sites and moves along its rows, a site at a time, until
    # it meets no tap, macro or other cluster and stays on its rows. It is
    # fixed at once, so legalization moves the logic round it.
    set core [$block getCoreArea]
    set row_orient {}
    set row_spans {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict set row_orient [$box yMin] [$row getOrient]
        dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set fixed {}
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set index 0
    foreach centre $placed {
        lassign $centre cx cy
        set name spare_$index
        set tie [odb::dbInst_create $block [$db findMaster $::spare_tie] ${name}_tie]
        set tie_net [odb::dbNet_create $block ${name}_tie_lo]
        [$tie findITerm L] connect $tie_net
        set cells [list $tie]
        set k 0
        foreach master $mix {
            set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_$k]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
                    $iterm connect $tie_net
                }
            }
            lappend cells $inst
            incr k
        }

        # Offsets of each cell within the footprint, rows from its lower edge
        set offsets {}
        set x 0
        set y 0
        foreach inst $cells {
            set w [[$inst getMaster] getWidth]
            if {$x + $w > $row_w} {
                set x 0
                incr y $row_h
            }
            lappend offsets [list $x $y $w]
            incr x $w
        }
        set y0 [expr {[$core yMin] + (($cy - $half_h - [$core yMin]) / $row_h) * $row_h}]
        set x0 [expr {[$core xMin] + (($cx - $half_w - [$core xMin]) / $site) * $site}]
        set shift 0
        while 1 {
            set boxes {}
            set legal 1
            foreach offset $offsets {
                lassign $offset dx dy w
                set box [list [expr {$x0 + $shift + $dx}] [expr {$y0 + $dy}] \
                              [expr {$x0 + $shift + $dx + $w}] [expr {$y0 + $dy + $row_h}]]
                lassign $box bx0 by0 bx1
                set on_row 0
                if {[dict exists $row_spans $by0]} {
                    foreach span [dict get $row_spans $by0] {
                        if {[lindex $span 0] <= $bx0 && [lindex $span 1] >= $bx1} {
                            set on_row 1
                        }
                    }
                }
                if {!$on_row || [spare_box_overlaps $box $fixed]} {
                    set legal 0
                    break
                }
                lappend boxes $box
            }
            if {$legal} {
                break
            }
            set shift [expr {$shift > 0 ? -$shift : $site - $shift}]
            if {abs($shift) > 200 * $site} {
                error "spares: no legal place for cluster $index near [expr {$cx / $dbu}] [expr {$cy / $dbu}] um"
            }
        }
        foreach inst $cells box $boxes {
            lassign $box bx0 by0
            $inst setOrient [dict get $row_orient $by0]
            $inst setLocation $bx0 $by0
            $inst setPlacementStatus FIRM
            $inst setDoNotTouch 1
        }
        lappend fixed {*}$boxes
        $tie_net setDoNotTouch 1
        incr index
    }
    global_connect

    set spares [expr {[llength $placed] * [llength $mix]}]
    puts [format "spares: %d clusters of %d cells and a tie, %d spares for %d logic cells at global placement" \
        [llength $placed] [llength $mix] $spares $logic]
    return [llength $placed]
}
