# Cell count of a synthesized netlist

lassign $argv netlist usage

# Count the instances of each cell in the netlist
set counts [dict create]
set stream [open $netlist]
while {[gets $stream line] >= 0} {
    if {[regexp {^\s+([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($} $line -> cell name]} {
        dict incr counts $cell
    }
}
close $stream

# Take each cell's area from the usage report
set areas [dict create]
set stream [open $usage]
while {[gets $stream line] >= 0} {
    if {[regexp {^\s+(\d+)\s+([0-9.]+)\s+(\S+)$} $line -> count area cell]} {
        dict set areas $cell [expr {$area / $count}]
    }
}
close $stream

# Sort the cells into groups
set total 0
set flops 0
set buffers 0
set ties 0
set area 0.0
set vt_counts [dict create R 0 L 0 SL 0]
set others {}
dict for {cell count} $counts {
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $cell -> vt]} {
        lappend others "$cell $count"
        continue
    }
    incr total $count
    dict incr vt_counts $vt $count
    if {[dict exists $areas $cell]} {
        set area [expr {$area + $count * [dict get $areas $cell]}]
    }
    if {[regexp {^(DFF|SDF|DHL|DLL)} $cell]} {
        incr flops $count
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $cell]} {
        incr buffers $count
    } elseif {[regexp {^TIE} $cell]} {
        incr ties $count
    }
}

puts [format "%-24s %8d" "standard cells" $total]
puts [format "%-24s %8d" "flip-flops" $flops]
puts [format "%-24s %8d" "buffers and inverters" $buffers]
puts [format "%-24s %8d" "ties" $ties]
puts [format "%-24s %8d" "without buffers, ties" [expr {$total - $buffers - $ties}]]
puts [format "%-24s %8.1f" "cell area (um2)" $area]
foreach vt {R L SL} label {RVT LVT SLVT} {
    set count [dict get $vt_counts $vt]
    set share [expr {$total ? 100.0 * $count / $total : 0.0}]
    puts [format "%-24s %8d %5.1f%%" $label $count $share]
}
foreach entry [lsort $others] {
    lassign $entry cell count
    puts [format "%-24s %8d" "macro $cell" $count]
}
