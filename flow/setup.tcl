set design ttp
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build $::env(FLOW_DIR)
set macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

# libraries
# the flow platform's technology and cell views, which sign-off reads too
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

define_corners slow fast
read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macros {
  read_liberty -corner slow $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}

# cells that layout must not pick
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}

# tracking domain
set trk_prefix u_trk/
set trk_region TRK

proc block {} { ord::get_db_block }

# the database keeps the netlist's escapes (u_trk\/x); patterns match the plain name
proc plain_name {object} {
  string map {\\ ""} [$object getName]
}

proc trk_group {} {
  return [[block] findGroup $::trk_region]
}

proc in_trk {inst} {
  set group [$inst getGroup]
  expr {$group ne "NULL" && [$group getName] eq $::trk_region}
}

proc inst_loads {inst} {
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach other [$net getITerms] {
      if {$other ne $iterm} { lappend loads [$other getInst] }
    }
  }
  return $loads
}

proc inst_drivers {inst} {
  set drivers {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { lappend drivers [$other getInst] }
    }
  }
  return $drivers
}

# Cells that the tools add (buffers, clock tree, repair) join no group by themselves. One whose loads
# all lie in the tracking domain, or whose driver does, joins it, so that it is placed and powered
# there; every other one stays in the always-on strip.
proc assign_domains {} {
  set group [trk_group]
  set added 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [[block] getInsts] {
      if {[$inst getGroup] ne "NULL"} continue
      if {[odb::dbIntProperty_find $inst netlist] ne "NULL"} continue
      if {[[$inst getMaster] isBlock]} continue
      set loads [inst_loads $inst]
      set drivers [inst_drivers $inst]
      set all_trk [expr {[llength $loads] > 0}]
      foreach load $loads { if {![in_trk $load]} { set all_trk 0; break } }
      set from_trk 0
      foreach driver $drivers { if {[in_trk $driver]} { set from_trk 1 } }
      if {$all_trk || $from_trk} {
        $group addInst $inst
        incr added
        set changed 1
      }
    }
  }
  puts "domains: $added added cells joined $::trk_region"

  # Always-on cells that the tools dropped inside the fence go to the strip, just under the boundary,
  # where the legalizer finds them a row.
  set fence [lindex [[[block] findRegion $::trk_region] getBoundaries] 0]
  set moved 0
  foreach inst [[block] getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[$box yMax] <= [$fence yMin]} continue
    $inst setLocation [$box xMin] [expr {[$fence yMin] - [[$inst getMaster] getHeight]}]
    incr moved
  }
  puts "domains: $moved always-on cells moved out of $::trk_region"
}

# Supplies by domain. The stock rules give every cell VDD; cells of the tracking group are then moved
# to VDDT by script, because a rule by region leaves them on the first rule's net.
proc connect_supplies {} {
  foreach net {VDD VDDT VSS} {
    if {[[block] findNet $net] eq "NULL"} {
      set made [odb::dbNet_create [block] $net]
      $made setSpecial
      $made setSigType [expr {$net eq "VSS" ? "GROUND" : "POWER"}]
    }
  }
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VDD -inst_pattern {RM_.*|.*u_macro} -pin_pattern {^VDD!$}
  add_global_connection -net VDD -inst_pattern {RM_.*|.*u_macro} -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VSS -pin_pattern {^VSS!$}
  global_connect

  set vddt [[block] findNet VDDT]
  set count 0
  foreach inst [[trk_group] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "POWER"} {
        $iterm connect $vddt
        incr count
      }
    }
  }
  puts "supplies: $count power pins of $::trk_region cells on VDDT"
}

proc save_stage {name} {
  set dir $::build/$name
  file mkdir $dir
  write_db $dir/$::design.odb
  write_def $dir/$::design.def
  write_verilog $dir/$::design.v
}

proc load_stage {name} {
  read_db $::build/$name/$::design.odb
}

proc set_parasitics {} {
  source $::platform/setRC.tcl
}
