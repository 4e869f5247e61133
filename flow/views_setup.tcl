set design ttp
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set views $::env(VIEWS_DIR)
set layout $::env(VIEWS_LAYOUT)

# corners
# The flow's extraction rules are nominal only. The slow corner takes the capacitance 12% above them
# and the fast corner 12% below, the spread of the kit's other rule sets, as sign-off does.
set corners {
  slow_1p08V_125C {cells slow_1p08V_125C memories slow_1p08V_125C capacitance 1.12}
  typ_1p20V_25C {cells typ_1p20V_25C memories typ_1p20V_25C capacitance 1.0}
  fast_1p32V_m40C {cells fast_1p32V_m40C memories fast_1p32V_m55C capacitance 0.88}
}
set modes {func sleep shift}

proc read_corner {corner args} {
  set cells [dict get $::corners $corner cells]
  read_liberty {*}$args $::platform/lib/sg13g2_stdcell_$cells.lib
  foreach macro $::macros {
    read_liberty {*}$args $::kit/sg13g2_sram/lib/${macro}_[dict get $::corners $corner memories].lib
  }
}

proc read_kit_lefs {} {
  read_lef $::platform/lef/sg13g2_tech.lef
  read_lef $::platform/lef/sg13g2_stdcell.lef
  foreach macro $::macros {
    read_lef $::kit/sg13g2_sram/lef/$macro.lef
  }
}

# The stages keep their own database beside the DEF. The final stage leaves a DEF alone, which is
# read over the kit's views.
proc read_layout {} {
  set database [file rootname $::layout].odb
  if {[file exists $database]} {
    read_db $database
  } elseif {[file exists $::layout]} {
    read_kit_lefs
    read_def $::layout
  } else {
    error "views: no layout at $::layout"
  }
}

proc block {} { ord::get_db_block }

proc view {name} { return $::views/$name }

# UPF commands of a file, each as its list of words
# The file runs in an interpreter that knows only these commands, so any other command, or a word
# that Tcl cannot parse, is an error.
proc record_command {args} { lappend ::upf_commands $args }
proc read_upf_commands {file} {
  set ::upf_commands {}
  set reader [interp create -safe]
  foreach command {upf_version set_design_top create_power_domain create_supply_port create_supply_net
      connect_supply_net create_supply_set associate_supply_set add_power_state set_isolation
      set_level_shifter} {
    interp alias $reader $command {} record_command $command
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  set status [catch { $reader eval $text } message]
  interp delete $reader
  if {$status} { error $message }
  return $::upf_commands
}
