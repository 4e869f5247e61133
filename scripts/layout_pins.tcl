set layout [expr {[info exists ::env(PINS_LAYOUT)] ? $::env(PINS_LAYOUT) : ""}]
if {$layout eq "" || ![file exists $layout]} {
  puts "pins: FAIL, no layout to read ('$layout')"
  exit 1
}

# a stage's database, or a DEF over the flow platform's views
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
  read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
  foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
  }
  read_def $layout
}
set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
proc um {value} { format %.3f [expr {$value / $::um}] }

# pins and taps
# Columns and order are those of the hand-off pin table: each shape on its nearest die edge, numbered
# from west to east on the south and north edges and from south to north on the west and east edges.
# Centres are in the block's own coordinates, as sign-off takes its sources.
set rows {}
foreach bterm [$block getBTerms] {
  regsub -all {\\(.)} [$bterm getName] {\1} name
  set kind [string tolower [$bterm getIoType]]
  if {[$bterm getSigType] in {POWER GROUND}} { set kind [string tolower [$bterm getSigType]] }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      set distances [list south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}] \
        west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]
      set side [lindex [lsort -stride 2 -index 1 -real $distances] 0]
      set along [expr {$side in {south north} ? $x : $y}]
      lappend rows [list $side $along $name $kind [[$box getTechLayer] getName] [um $x] [um $y]]
    }
  }
}
set table [open $::env(PINS_TABLE) w]
puts $table "pin,direction,side,layer,order,x_um,y_um"
set counts {}
foreach side {south west north east} {
  set order 0
  foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $side]] {
    lassign $row side along name kind layer x y
    puts $table [join [list $name $kind $side $layer [incr order] $x $y] ,]
  }
  lappend counts "$order $side"
}
close $table
puts "pins: $::env(PINS_TABLE) written from $layout, [join $counts {, }]"

# supply straps
if {[info exists ::env(PINS_STRAPS)]} {
  set table [open $::env(PINS_STRAPS) w]
  puts $table "net,layer,shape,x0_um,y0_um,x1_um,y1_um"
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        puts $table [join [list [$net getName] [[$box getTechLayer] getName] [string tolower [$box getWireShapeType]] \
          [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] ,]
        incr count
      }
    }
  }
  close $table
  puts "pins: $::env(PINS_STRAPS) written, $count supply shapes"
}
