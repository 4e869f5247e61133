source flow/views_setup.tcl
set corner typ_1p20V_25C
set profile $::env(PROFILE_DIR)
read_layout
read_corner $corner
read_spef [view ${design}_$corner.spef]
read_sdc [view ${design}_func.sdc]
set scene [sta::cmd_scene]

# supply of each cell
# A cell is on the supply whose net its power pin is on.
set supply_of {}
set supplies {}
foreach net [[block] getNets] {
  if {[$net getSigType] ne "POWER"} continue
  lappend supplies [$net getName]
  foreach iterm [$net getITerms] { dict set supply_of [[$iterm getInst] getName] [$net getName] }
}
puts "profile: supplies [lsort $supplies]"

proc supply {name} {
  if {![dict exists $::supply_of $name]} { error "profile: cell $name is on no supply net" }
  dict get $::supply_of $name
}

switch $::env(PROFILE_STEP) {
  capacitance {
    # decoupling cells by master and supply
    set decaps {}
    foreach inst [[block] getInsts] {
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_decap_* $master]} { dict incr decaps "$master [supply [$inst getName]]" }
    }
    set channel [open $profile/decaps.tsv w]
    puts $channel "master\tsupply\tcount"
    foreach key [lsort [dict keys $decaps]] { puts $channel "[join $key \t]\t[dict get $decaps $key]" }
    close $channel
    puts "profile: [dict size $decaps] decap groups"

    # signal nets with the supply of their driver
    # Nets driven from a port have no supply of the block and are listed as port.
    set channel [open $profile/nets.tsv w]
    puts $channel "net\tsupply\twire_f\tpin_f"
    set count 0
    foreach net [[block] getNets] {
      if {[$net getSigType] in {POWER GROUND}} continue
      set driver port
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [supply [[$iterm getInst] getName]]; break }
      }
      set timer_net [sta::find_net [$net getName]]
      if {$timer_net eq "NULL" || $timer_net eq ""} { error "profile: the timer has no net [$net getName]" }
      puts $channel "[$net getName]\t$driver\t[$timer_net wire_capacitance $scene max]\t[$timer_net pin_capacitance $scene max]"
      incr count
    }
    close $channel
    puts "profile: $count signal nets"

    # net below the domain gate
    set gate [[block] findInst {u_trk_clock_gate\/u_cell}]
    if {$gate eq "NULL"} { error "profile: no domain gate u_trk_clock_gate/u_cell" }
    set channel [open $profile/gate.txt w]
    puts $channel [[[$gate findITerm GCLK] getNet] getName]
    close $channel
  }
  power {
    # power of each window by supply
    set channel [open $profile/power.tsv w]
    puts $channel "window\tsupply\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    foreach {window file} $::env(PROFILE_WINDOWS) {
      # Each net's activity goes on every pin of the net. The timer's own reader of value dumps left a
      # third of the pins unread (those of cells named with a dollar sign) and ran their clock pins at
      # the clock's full rate, also in windows where the tracking clock was stopped.
      set channel_in [open $file]
      set pins 0
      while {[gets $channel_in line] >= 0} {
        lassign $line name density duty
        set net [sta::find_net $name]
        if {$net eq "NULL" || $net eq ""} { error "profile: the timer has no net $name" }
        set iterator [$net pin_iterator]
        while {[$iterator has_next]} {
          set pin [$iterator next]
          if {[$pin is_top_level_port]} {
            if {[get_property $pin direction] eq "input"} {
              set_power_activity -input_ports [get_ports [get_full_name $pin]] -density $density -duty $duty
            }
          } else {
            set_power_activity -pins $pin -density $density -duty $duty
            incr pins
          }
        }
        $iterator finish
      }
      close $channel_in
      puts "profile: $window, activity set on $pins pins"
      set sums {}
      foreach name $supplies { dict set sums $name {0.0 0.0 0.0 0.0} }
      foreach inst [sta::network_leaf_instances] {
        set name [[sta::sta_to_db_inst $inst] getName]
        set power [sta::instance_power $inst $scene]
        if {[lindex $power 3] == 0.0 && ![dict exists $supply_of $name]} continue
        set key [supply $name]
        dict set sums $key [lmap total [dict get $sums $key] value $power { expr {$total + $value} }]
      }
      dict for {name sum} $sums {
        puts $channel "$window\t$name\t[join $sum \t]"
        puts [format "profile: %-10s %-5s %8.3f mW" $window $name [expr {[lindex $sum 3] * 1e3}]]
      }
    }
    close $channel
  }
  default { error "profile: unknown step $::env(PROFILE_STEP)" }
}
