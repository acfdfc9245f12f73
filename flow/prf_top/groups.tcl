# Groups of pins by location: halves along the longer side until each group
# holds at most size pins and, where span is given (in database units),
# spans at most that in half-perimeter. Each load is {iterm x y}.
proc split_by_location {loads size {span 0}} {
  if {[llength $loads] < 2} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $size && ($span <= 0 || $width + $height <= $span)} {
    return [list $loads]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [split_by_location [lrange $sorted $half end] $size $span]]
}
