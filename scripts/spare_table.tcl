set database [expr {[info exists ::env(SPARE_DB)] ? $::env(SPARE_DB) : ""}]
set table [expr {[info exists ::env(SPARE_TABLE)] ? $::env(SPARE_TABLE) : ""}]
if {$database eq "" || ![file exists $database] || $table eq ""} {
  puts "spares: FAIL, no database ('$database') or no table named"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]

set rows {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {^(u_trk/)?spare_} $name]} continue
  set group [$inst getGroup]
  set region [expr {$group eq "NULL" ? "strip" : [$group getName]}]
  set supply ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER" && [$iterm getNet] ne "NULL"} { set supply [[$iterm getNet] getName] }
  }
  if {$supply eq "" || ![$inst isPlaced]} {
    puts "spares: FAIL, $name is not placed or has no supply"
    exit 1
  }
  lassign [$inst getLocation] x y
  lappend rows [list $name [[$inst getMaster] getName] [format %.2f [expr {$x / $um}]] [format %.2f [expr {$y / $um}]] $region $supply]
}
if {[llength $rows] == 0} {
  puts "spares: FAIL, no spare cells in $database"
  exit 1
}

set out [open $table w]
puts $out "# spare cells of [file tail [file dirname $database]]/[file tail $database] written by scripts/spare_table.tcl (make spare_table); x and y in um are the lower left corner"
puts $out "name,cell,x,y,region,supply"
foreach row [lsort -dictionary -index 0 $rows] {
  puts $out [join $row ,]
}
close $out
puts "spares: [llength $rows] spare cells written to $table"
