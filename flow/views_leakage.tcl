# leakage of each domain at the slow and typical corners, from each cell's cell_leakage_power and the
# supply that the DEF joins it to
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set layout $::env(VIEWS_LAYOUT)
set corners {slow_1p08V_125C typ_1p20V_25C}
set macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# cell leakage in watts
proc liberty_leakage {path} {
  set text [read_file $path]
  if {![regexp {leakage_power_unit\s*:\s*"1(pW|nW|uW)"} $text -> unit]} { error "no leakage unit in $path" }
  set scale [dict get {pW 1e-12 nW 1e-9 uW 1e-6} $unit]
  set leakage {}
  foreach {-> cell} [regexp -all -inline {\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)} $text] {
    set start [string first "cell (\"$cell\")" $text]
    if {$start < 0} { set start [string first "cell ($cell)" $text] }
    if {$start < 0} { set start [string first "cell($cell)" $text] }
    if {[regexp -start $start {cell_leakage_power\s*:\s*([-0-9.eE+]+)} $text -> value]} {
      dict set leakage $cell [expr {$value * $scale}]
    }
  }
  return $leakage
}

# instances and their masters, and the instances on VDDT
set def [read_file $layout]
set start [string first "\nCOMPONENTS " $def]
set end [string first "\nEND COMPONENTS" $def]
set masters {}
foreach {-> name master} [regexp -all -inline {\n\s*-\s+(\S+)\s+(\S+)} [string range $def $start $end]] {
  dict set masters [string map {\\ {}} $name] $master
}
set tracking {}
foreach {-> joined} [regexp -all -inline {\n\s*-\s+VDDT\s+((?:\(\s*\S+\s+\S+\s*\)\s*)+)} $def] {
  foreach {-> name pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $joined] {
    if {$name ne "PIN"} { dict set tracking [string map {\\ {}} $name] 1 }
  }
}
if {![dict size $tracking]} { error "no instance on VDDT in $layout" }
puts "leakage: [dict size $masters] instances, [dict size $tracking] on VDDT"

foreach corner $corners {
  set leakage [liberty_leakage $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib]
  foreach macro $macros {
    set memory [string map {fast_1p32V_m40C fast_1p32V_m55C} $corner]
    set leakage [dict merge $leakage [liberty_leakage $kit/sg13g2_sram/lib/${macro}_$memory.lib]]
  }
  set sums {aon 0.0 trk 0.0}
  set missing {}
  dict for {name master} $masters {
    if {![dict exists $leakage $master]} {
      if {![string match sg13g2_fill* $master]} { dict incr missing $master }
      continue
    }
    dict set sums [expr {[dict exists $tracking $name] ? "trk" : "aon"}] \
      [expr {[dict get $sums [expr {[dict exists $tracking $name] ? "trk" : "aon"}]] + [dict get $leakage $master]}]
  }
  if {[dict size $missing]} { error "leakage: no cell_leakage_power for [dict keys $missing]" }
  puts [format "leakage: %s PD_AON %.1f uW, PD_TRK %.1f uW" $corner \
    [expr {[dict get $sums aon] * 1e6}] [expr {[dict get $sums trk] * 1e6}]]
}
