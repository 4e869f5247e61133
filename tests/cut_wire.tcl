source flow/setup.tcl
read_db $::env(CUT_FROM)
set net [[block] findNet $::env(CUT_NET)]
if {$net eq "NULL" || [$net getWire] eq "NULL"} {
  puts "cut: no routed net $::env(CUT_NET)"
  exit 1
}
odb::dbWire_destroy [$net getWire]
write_db $::env(CUT_TO)
