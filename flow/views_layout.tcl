source flow/views_setup.tcl
read_layout
file mkdir $views

# abstract
# Every layer that the block uses is closed over the whole die, so the chip routes over it on
# TopMetal2 alone and joins the supplies there at the taps.
write_abstract_lef -bloat_occupied_layers [view $design.lef]

# netlists, without and with supply pins
write_verilog [view $design.v]
write_verilog -include_pwr_gnd [view ${design}_pg.v]

# pin table
# Each pin shape is given its die edge, and pins are numbered along the edge from west to east on the
# south and north edges and from south to north on the west and east edges.
set um [expr {double([[block] getDbUnitsPerMicron])}]
set die [[block] getDieArea]
set width [expr {[$die xMax] - [$die xMin]}]
set height [expr {[$die yMax] - [$die yMin]}]
set rows {}
foreach bterm [[block] getBTerms] {
  regsub -all {\\(.)} [$bterm getName] {\1} name
  set kind [string tolower [$bterm getIoType]]
  if {[$bterm getSigType] in {POWER GROUND}} { set kind [string tolower [$bterm getSigType]] }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2 - [$die xMin]}]
      set y [expr {([$box yMin] + [$box yMax]) / 2 - [$die yMin]}]
      set distances [list south $y north [expr {$height - $y}] west $x east [expr {$width - $x}]]
      set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
      set along [expr {$side in {south north} ? $x : $y}]
      lappend rows [list $side $along $name $kind [[$box getTechLayer] getName] \
        [format %.3f [expr {$x / $um}]] [format %.3f [expr {$y / $um}]]]
    }
  }
}
set table [open [view pins.csv] w]
puts $table "pin,direction,side,layer,order,x_um,y_um"
set counts {}
foreach side {south west north east} {
  set order 0
  foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $side]] {
    lassign $row side along name kind layer x y
    puts $table [join [list $name $kind $side $layer [incr order] $x $y] ,]
  }
  lappend counts "$order $side"
}
close $table
puts "views: pins.csv written, [join $counts {, }]"
