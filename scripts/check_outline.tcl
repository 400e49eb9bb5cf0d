source [file join [file dirname [info script]] checks.tcl]

set block [load_layout]
set low [setting ASPECT_MIN]
set high [setting ASPECT_MAX]

set die [$block getDieArea]
set width [microns [$die dx]]
set height [microns [$die dy]]
set aspect [expr {$width / $height}]

set failures {}
if {$aspect < $low || $aspect > $high} {
  lappend failures [format "aspect %.2f:1 outside %.2f to %.2f" $aspect $low $high]
}
verdict outline $failures [format "%.2f x %.2f um, %.2f:1" $width $height $aspect]
