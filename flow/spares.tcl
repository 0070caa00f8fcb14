# Spare cells of the pfb block

source [file join [file dirname [info script]] open.tcl]
pfb_open $::env(PFB_IN)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set geometry [pfb_geometry]
lassign [dict get $geometry core] core_llx core_lly core_urx core_ury
set column_east [dict get $geometry column_east]

proc to_dbu {value} {
    return [expr {round($value * $::dbu)}]
}

# Collect the keep-outs: fences, blockages, macros with their halo and cells
# already placed
set keepouts {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
lassign [dict get $geometry strip] strip_x0 strip_y0 strip_x1 strip_y1
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]

    # Thinned logic beside the corridor strip takes spares like any other
    if {[$blockage getMaxDensity] > 0 && ([$box xMax] == [to_dbu $strip_x0] || [$box xMin] == [to_dbu $strip_x1])} {
        continue
    }
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set halo [to_dbu $floor_macro_halo]
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    set grow [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
    lappend keepouts [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
        [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
}
lassign [dict get $geometry strip] x0 y0 x1 y1
lappend keepouts [list [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]]

# Index the row segments by height
set row_height 0
set site_width 0
set rows_at [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    set row_height [$box dy]
    set site_width [[$row getSite] getWidth]
}

# Name a spare by its function, without the library prefix and drive
proc spare_kind {master_name} {
    regsub {_[0-9]+$} [string map {sg13g2_ ""} $master_name] "" kind
    return $kind
}

# Order a cluster's cells: each tie cell ahead of the gates whose inputs it
# takes, with no more loads than the library's fanout limit
set gates {}
set inputs 0
foreach {master_name count} $spare_mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no master $master_name"
    }
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
            lappend pins [$mterm getName]
        }
    }
    for {set k 0} {$k < $count} {incr k} {
        lappend gates [list $master_name [spare_kind $master_name]_$k $pins]
        incr inputs [llength $pins]
    }
}
set tie_count [expr {($inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
set tie_load [expr {($inputs + $tie_count - 1) / $tie_count}]
set cells {}
set ties {}
set loads 0
foreach gate $gates {
    lassign $gate master_name suffix pins
    set connections {}
    foreach pin $pins {
        if {$loads % $tie_load == 0} {
            set tie [llength $ties]
            lappend ties $tie
            lappend cells [list $spare_tie_cell [spare_kind $spare_tie_cell]_$tie {}]
        }
        lappend connections $pin $tie
        incr loads
    }
    lappend cells [list $master_name $suffix $connections]
}
puts "spares: [llength $cells] cells a cluster, $inputs inputs on [llength $ties] tie cells of up to $tie_load loads"

# Pack the cells into a block of rows, as narrow as the row count allows
set total_width 0
set widest 0
foreach cell $cells {
    set width [[$db findMaster [lindex $cell 0]] getWidth]
    incr total_width $width
    set widest [expr {max($widest, $width)}]
}
set block_width [expr {max($widest, ($total_width / $spare_block_rows + $site_width - 1) / $site_width * $site_width)}]
while 1 {
    set layout {}
    set row 0
    set x 0
    foreach cell $cells {
        set width [[$db findMaster [lindex $cell 0]] getWidth]
        if {$x + $width > $block_width} {
            incr row
            set x 0
        }
        lappend layout [list $row $x]
        incr x $width
    }
    if {$row < $spare_block_rows} {
        break
    }
    incr block_width $site_width
}
set block_height [expr {$spare_block_rows * $row_height}]
puts [format "spares: block of %.2f x %.2f um" [expr {$block_width / double($dbu)}] [expr {$block_height / double($dbu)}]]

# Find a free place for a block: row segments under each of its rows, and no
# keep-out
proc free_block {x y} {
    global keepouts rows_at row_height block_width block_height spare_block_rows
    for {set k 0} {$k < $spare_block_rows} {incr k} {
        set found 0
        if {[dict exists $rows_at [expr {$y + $k * $row_height}]]} {
            foreach segment [dict get $rows_at [expr {$y + $k * $row_height}]] {
                lassign $segment x0 x1
                if {$x >= $x0 && $x + $block_width <= $x1} {
                    set found 1
                    break
                }
            }
        }
        if {!$found} {
            return 0
        }
    }
    foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        if {$x < $x1 && $x + $block_width > $x0 && $y < $y1 && $y + $block_height > $y0} {
            return 0
        }
    }
    return 1
}

# Lay the grid of tiles over the rows east of the history column
set grid_x0 [to_dbu $column_east]
set grid_y0 [to_dbu $core_lly]
set grid_x1 [to_dbu $core_urx]
set grid_y1 [to_dbu $core_ury]
set columns [expr {int(ceil(($grid_x1 - $grid_x0) / double([to_dbu $spare_pitch]) - 1e-9))}]
set tile_rows [expr {int(ceil(($grid_y1 - $grid_y0) / double([to_dbu $spare_pitch]) - 1e-9))}]
set tile_width [expr {($grid_x1 - $grid_x0) / double($columns)}]
set tile_height [expr {($grid_y1 - $grid_y0) / double($tile_rows)}]
puts [format "spares: %d x %d tiles of %.2f x %.2f um from x %.2f um" $columns $tile_rows \
    [expr {$tile_width / $dbu}] [expr {$tile_height / $dbu}] $column_east]

# Place each tile's cluster at the free place nearest the tile's centre, on
# the site grid, with the block's centre inside the tile
set site_origin [to_dbu $core_llx]
set report [open $stage_out/spares.rpt w]
puts $report [format "%-12s %6s %6s %10s %10s %6s %9s %9s" cluster column row x_um y_um cells area_um2 off_um]
set unplaced 0
set placed_cells 0
set placed_area 0.0
for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $tile_rows} {incr j} {
        set tx0 [expr {$grid_x0 + $i * $tile_width}]
        set ty0 [expr {$grid_y0 + $j * $tile_height}]
        set centre_x [expr {$tx0 + $tile_width / 2.0}]
        set centre_y [expr {$ty0 + $tile_height / 2.0}]
        set candidates {}
        dict for {y segments} $rows_at {
            set middle_y [expr {$y + $block_height / 2.0}]
            if {$middle_y < $ty0 || $middle_y >= $ty0 + $tile_height} {
                continue
            }
            set first [expr {$site_origin + int(ceil(($tx0 - $block_width / 2.0 - $site_origin) / $site_width)) * $site_width}]
            for {set x $first} {$x + $block_width / 2.0 < $tx0 + $tile_width} {incr x [expr {2 * $site_width}]} {
                set off [expr {abs($x + $block_width / 2.0 - $centre_x) + abs($middle_y - $centre_y)}]
                lappend candidates [list $off $x $y]
            }
        }
        set name "$spare_prefix${i}_$j"
        set spot ""
        foreach candidate [lsort -real -index 0 $candidates] {
            lassign $candidate off x y
            if {[free_block $x $y]} {
                set spot $candidate
                break
            }
        }
        if {$spot eq ""} {
            puts "spares: no free place for $name"
            incr unplaced
            continue
        }
        lassign $spot off x y
        lappend keepouts [list $x $y [expr {$x + $block_width}] [expr {$y + $block_height}]]

        # Make the cells and their tie nets
        set tie_nets {}
        foreach tie $ties {
            lappend tie_nets [odb::dbNet_create $block "${name}_low_$tie"]
        }
        set area 0.0
        foreach cell $cells place $layout {
            lassign $cell master_name suffix connections
            lassign $place row offset
            set master [$db findMaster $master_name]
            set inst [odb::dbInst_create $block $master "${name}_$suffix"]
            set row_y [expr {$y + $row * $row_height}]
            foreach segment [dict get $rows_at $row_y] {
                lassign $segment x0 x1 orient
                if {$x >= $x0 && $x + $block_width <= $x1} {
                    $inst setOrient $orient
                }
            }
            $inst setLocation [expr {$x + $offset}] $row_y
            $inst setPlacementStatus FIRM
            if {$master_name eq $spare_tie_cell} {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isOutputSignal]} {
                        $iterm connect [lindex $tie_nets [lindex [split $suffix _] end]]
                    }
                }
            }
            foreach {pin tie} $connections {
                [$inst findITerm $pin] connect [lindex $tie_nets $tie]
            }

            # Keep repair off the spare gates by dont_touch. The flops stay
            # free, because the clock tree builder stops on a dont_touch
            # register.
            if {[lsearch -exact [lmap mterm [$master getMTerms] {$mterm getSigType}] CLOCK] < 0} {
                $inst setDoNotTouch 1
            }
            set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
            incr placed_cells
        }

        # Keep the tie nets whole. The tie repair of placement would
        # otherwise give every spare input a tie cell of its own, outside
        # the cluster.
        foreach net $tie_nets {
            $net setDoNotTouch 1
        }
        set placed_area [expr {$placed_area + $area}]
        puts $report [format "%-12s %6d %6d %10.2f %10.2f %6d %9.1f %9.1f" $name $i $j \
            [expr {($x + $block_width / 2.0) / $dbu}] [expr {($y + $block_height / 2.0) / $dbu}] \
            [llength $cells] $area [expr {$off / $dbu}]]
    }
}
set mix [join [lmap {master_name count} $spare_mix {string cat "$count $master_name"}] ", "]
puts $report ""
puts $report [format "%d clusters of %d cells (%s, %d %s), %d cells, %.0f um2" \
    [expr {$columns * $tile_rows - $unplaced}] [llength $cells] $mix [llength $ties] $spare_tie_cell $placed_cells $placed_area]
puts $report [format "grid %d x %d tiles of %.2f x %.2f um from (%.2f, %.2f) um" $columns $tile_rows \
    [expr {$tile_width / $dbu}] [expr {$tile_height / $dbu}] $column_east $core_lly]
close $report
set channel [open $stage_out/spares.rpt r]
puts -nonewline [read $channel]
close $channel
pfb_gate unplaced_spare_clusters $unplaced

# Join the new cells to the supplies
global_connect

pfb_check_supplies
pfb_check_macros
pfb_hook spares
pfb_write
