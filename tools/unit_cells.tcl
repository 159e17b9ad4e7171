proc read_modules {netlist} {
    set modules {}
    set module ""
    set file [open $netlist]
    foreach line [split [read $file] \n] {
        if {[regexp {^module ([^\s(]+)} $line -> name]} {
            set module $name
            dict set modules $module {}
        } elseif {$module ne "" && [regexp {^\s+(\S+)\s+\\?(\S+)\s+\($} $line -> master instance]} {
            dict lappend modules $module [list $master $instance]
        }
    }
    close $file
    return $modules
}

proc cell_area {master} {
    global area_of
    if {![info exists area_of($master)]} {
        set cell [lindex [get_lib_cells */$master] 0]
        set area_of($master) [expr {$cell eq "" ? 0.0 : [get_property $cell area]}]
    }
    return $area_of($master)
}

# inclusive counts {cells flops slvt macros area}, one row per module instance
proc count_instance {modules module path} {
    global rows
    set total {0 0 0 0 0.0}
    foreach child [dict get $modules $module] {
        lassign $child master instance
        if {[dict exists $modules $master]} {
            set below [count_instance $modules $master [expr {$path eq "" ? $instance : "$path.$instance"}]]
        } elseif {[string match fakeram* $master]} {
            set below [list 0 0 0 1 [cell_area $master]]
        } else {
            set below [list 1 [string match DFF* $master] [string match *_ASAP7_75t_SL $master] 0 [cell_area $master]]
        }
        set total [lmap a $total b $below { expr {$a + $b} }]
    }
    if {$path ne ""} {
        lappend rows [list $path [regsub {(\$|__).*} $module ""] {*}$total]
    }
    return $total
}

proc report_units {netlist top report} {
    global rows
    set rows {}
    set modules [read_modules $netlist]
    lassign [count_instance $modules $top ""] cells registers slvt macros area
    set own 0
    foreach child [dict get $modules $top] {
        lassign $child master
        if {![dict exists $modules $master] && ![string match fakeram* $master]} {
            incr own
        }
    }
    set file [open $report w]
    puts $file [format "%-8s %8d" "cells" $cells]
    puts $file [format "%-8s %8d" "flops" $registers]
    puts $file [format "%-8s %8d" "macros" $macros]
    puts $file [format "%-8s %8.1f um2" "area" $area]
    puts $file [format "%-8s %8d (%.1f%% of cells)" "slvt" $slvt [expr {100.0 * $slvt / max($cells, 1)}]]
    puts $file [format "%-8s %8d (cells of the top outside any module instance)" "glue" $own]

    puts $file "\nby module (cells and flops of one instance on average)\n"
    puts $file [format "%-18s %9s %8s %8s %8s %10s" module instances cells flops total area]
    set by_module {}
    foreach row $rows {
        lassign $row path module count flops slvt_count macro_count area_sum
        set entry {0 0 0 0.0}
        if {[dict exists $by_module $module]} {
            set entry [dict get $by_module $module]
        }
        dict set by_module $module [lmap a $entry b [list 1 $count $flops $area_sum] { expr {$a + $b} }]
    }
    foreach module [lsort [dict keys $by_module]] {
        lassign [dict get $by_module $module] number sum flop_sum area_sum
        puts $file [format "%-18s %9d %8.0f %8.0f %8d %10.1f" $module $number \
            [expr {double($sum) / $number}] [expr {double($flop_sum) / $number}] $sum $area_sum]
    }

    puts $file "\nby instance\n"
    puts $file [format "%-44s %-16s %8s %8s %8s %10s" instance module cells flops slvt area]
    foreach row [lsort -index 0 -dictionary $rows] {
        lassign $row path module count flops slvt_count macro_count area_sum
        puts $file [format "%-44s %-16s %8d %8d %8d %10.1f" $path $module $count $flops $slvt_count $area_sum]
    }
    close $file
    return [list $cells $slvt]
}
