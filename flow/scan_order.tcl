# Serpentine over columns of equal point count, an even number of them, so
# that a chain starts and ends on the south side where its ports are. Each
# point is {item x y}; the items come back in chain order.
proc scan_serpentine_points {points westward} {
    set points [lsort -integer -index 1 $points]
    if {$westward} {
        set points [lreverse $points]
    }

    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set count [llength $points]
    set columns [expr {max(2, 2 * round(sqrt(double($count) * $width / $height) / 2))}]

    set order {}
    for {set column 0} {$column < $columns} {incr column} {
        set first [expr {$column * $count / $columns}]
        set last [expr {($column + 1) * $count / $columns - 1}]
        set slice [lsort -integer -index 2 [lrange $points $first $last]]
        if {$column % 2} {
            set slice [lreverse $slice]
        }
        foreach point $slice {
            lappend order [lindex $point 0]
        }
    }
    return $order
}
