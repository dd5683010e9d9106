# Interleaved VDD and VSS bumps on a square grid: a bump is VDD where its column and row
# indices add up to an even number. Each bump lands on a pair of M9 straps, VDD west of its
# centre and VSS east of it, and feeds the strap of its own net over the width of its pad.
set bump_pitch 27.0
set bump_pad 8.0
set bump_strap_offset 3.0
set bump_columns [expr {int(round($die_width / $bump_pitch))}]
set bump_rows [expr {int(round($die_height / $bump_pitch))}]
set bump_x0 [snap [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2}] 0.08]
set bump_y0 [snap [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2}] 0.08]

# feed points for static drop analysis, three along the strap under each pad
proc write_bump_sources {path} {
    global bump_pitch bump_pad bump_strap_offset bump_columns bump_rows bump_x0 bump_y0
    set points [dict create VDD {} VSS {}]
    for {set column 0} {$column < $bump_columns} {incr column} {
        for {set row 0} {$row < $bump_rows} {incr row} {
            set x [expr {$bump_x0 + $column * $bump_pitch}]
            set y [expr {$bump_y0 + $row * $bump_pitch}]
            if {($column + $row) % 2} {
                set net VSS
                set strap [expr {$x + $bump_strap_offset}]
            } else {
                set net VDD
                set strap [expr {$x - $bump_strap_offset}]
            }
            foreach shift [list [expr {-$bump_pad / 2 + 1}] 0 [expr {$bump_pad / 2 - 1}]] {
                dict lappend points $net [format {["M9", %.3f, %.3f]} $strap [expr {$y + $shift}]]
            }
        }
    }
    set out [open $path w]
    dict for {net list} $points {
        puts $out "power.sources.$net = \[[join $list {, }]\]"
    }
    close $out
    puts "bumps: $bump_columns x $bump_rows at $bump_pitch um"
}
