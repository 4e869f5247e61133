source flow/views_setup.tcl
read_layout
file mkdir $views
set um [expr {double([[block] getDbUnitsPerMicron])}]

# taps as feed points
# Each tap is a block pin at the end of one strap. Its centre is the feed point, and it must lie on a
# strap of its own net on the pin's layer.
set lines [list "\[power\]"]
set faults 0
foreach net {VDD VDDT VSS} {
  set bterm [[block] findBTerm $net]
  if {$bterm eq "NULL"} {
    puts "sources: FAULT no pin $net"
    incr faults
    continue
  }
  set points {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set on_strap 0
      foreach swire [[[block] findNet $net] getSWires] {
        foreach shape [$swire getWires] {
          if {![$shape isVia] && [$shape getTechLayer] eq $layer
              && [$shape xMin] <= $x && $x <= [$shape xMax] && [$shape yMin] <= $y && $y <= [$shape yMax]} {
            set on_strap 1
          }
        }
      }
      if {!$on_strap} {
        puts "sources: FAULT $net pin at [expr {$x / $um}] [expr {$y / $um}] lies on no [$layer getName] strap of its net"
        incr faults
      }
      lappend points [format {["%s", %.3f, %.3f]} [$layer getName] [expr {$x / $um}] [expr {$y / $um}]]
    }
  }
  puts "sources: $net [llength $points] taps"
  lappend lines "sources.$net = \[[join $points {, }]\]"
}
if {$faults} { error "sources: $faults faults" }

set file [open [view power_sources.toml] w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
