read_db $::env(CLOCK_DB)
lassign [split [string trim [read [open tests/cases/moved_clock_pin.txt]]]] register neighbour

proc find_register {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string map {\\ ""} [$inst getName]] eq $name} { return $inst }
  }
  error "no register $name"
}

# the tracking register takes the clock net of an always-on one
set pin [[find_register $register] findITerm CLK]
set net [[[find_register $neighbour] findITerm CLK] getNet]
$pin disconnect
$pin connect $net
puts "moved $register/CLK to [$net getName]"
write_db $::env(MOVED_DB)
