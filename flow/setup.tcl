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

# The cells are timed by the platform's Liberty, the views that sign-off reads. The kit's newer release
# of the same corners times the labeler's lookup paths 0.07 ns slower.
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macros {
  read_liberty -corner slow $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}

# cells that layout must not pick
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}

# tracking domain, fenced as two regions
set trk_prefix u_trk/
set trk_region TRK
set frame_region TRK_FRAME

proc block {} { ord::get_db_block }

# the database keeps the netlist's escapes (u_trk\/x); patterns match the plain name
proc plain_name {object} {
  string map {\\ ""} [$object getName]
}

proc trk_groups {} {
  list [[block] findGroup $::trk_region] [[block] findGroup $::frame_region]
}

proc in_trk {inst} {
  set group [$inst getGroup]
  expr {$group ne "NULL" && [$group getName] in [list $::trk_region $::frame_region]}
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

proc in_strip {inst} {
  set fence [lindex [[[block] findRegion $::trk_region] getBoundaries] 0]
  expr {[$inst isPlaced] && [[$inst getBBox] yMax] <= [$fence yMin]}
}

proc drives_port {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] > 0} { return 1 }
  }
  return 0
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

# Cells that the tools add (buffers, clock tree, repair) join no group by themselves. One whose driver
# lies in the tracking domain joins it, and so does one whose loads all lie there unless the tool put
# it in the strip, so that it is placed and powered there: the group of its driver, or else the group
# of most of its loads. Every other one stays in the always-on strip, and so does any cell on a port's
# net, since every port is always-on. A buffer that the repair put by an always-on driver would
# otherwise be legalized past the memory rows at the boundary, and leave its driver a long wire.
proc assign_domains {} {
  set added 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [[block] getInsts] {
      if {[$inst getGroup] ne "NULL"} continue
      if {[odb::dbIntProperty_find $inst netlist] ne "NULL"} continue
      if {[odb::dbIntProperty_find $inst always_on] ne "NULL"} continue
      if {[[$inst getMaster] isBlock]} continue
      if {[drives_port $inst]} continue
      set loads [inst_loads $inst]
      set all_trk [expr {[llength $loads] > 0}]
      set votes {}
      foreach load $loads {
        if {![in_trk $load]} { set all_trk 0; break }
        dict incr votes [[$load getGroup] getName]
      }
      set from_trk 0
      foreach driver [inst_drivers $inst] {
        if {[in_trk $driver]} {
          set from_trk 1
          dict incr votes [[$driver getGroup] getName] 1000
        }
      }
      if {$all_trk && !$from_trk && [in_strip $inst]} { set all_trk 0 }
      if {$all_trk || $from_trk} {
        set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
        [[block] findGroup $best] addInst $inst
        incr added
        set changed 1
      }
    }
  }
  puts "domains: $added added cells joined the tracking groups"

  # Always-on cells that the tools dropped inside the fences go to the strip, just under the boundary,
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
  foreach group [trk_groups] {
    foreach inst [$group getInsts] {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "POWER"} {
          $iterm connect $vddt
          incr count
        }
      }
    }
  }
  puts "supplies: $count power pins of tracking cells on VDDT"
}

# plain fill in the sites that decap leaves
# A filler north of the strip joins the group of the region that holds its middle, so that it is
# powered from VDDT.
proc place_fillers {} {
  filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
  set boundary [[lindex [[[block] findRegion $::trk_region] getBoundaries] 0] yMin]
  set frame_bottom [[lindex [[[block] findRegion $::frame_region] getBoundaries] 0] yMin]
  foreach inst [[block] getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]] || [$inst getGroup] ne "NULL"} continue
    set box [$inst getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$middle < $boundary} continue
    [[block] findGroup [expr {$middle < $frame_bottom ? $::trk_region : $::frame_region}]] addInst $inst
  }
  connect_supplies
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

# Signals and clocks route on Metal2 to Metal5. The global router holds back half of Metal2, which
# the cell pins crowd, and 40% of Metal3, against 15% of Metal4 and Metal5, which the detailed router
# fills almost fully. A flat 30% left the vertical layers overflowing in the labeler's part of the band
# with Metal2 only 29% used.
proc routing_layers {} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  set_global_routing_layer_adjustment Metal2 0.5
  set_global_routing_layer_adjustment Metal3 0.4
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
}

# Wire values by corner
# Sign-off extracts the layout once and scales all capacitance by 1.12 at the slow corner and by 0.88 at
# the fast one, so the estimates and the extracted wires here are scaled alike. The platform's values
# put 2 ohm on each cut, which set_layer_rc also writes into the database, while sign-off takes the
# kit's 20 ohm, so the cuts are set to that.
set corner_scales {slow 1.12 fast 0.88}
set layer_rc {
  Metal1 8.54576e-03 1e-10
  Metal2 2.53519e-03 1.69121e-04
  Metal3 1.54329e-03 1.82832e-04
  Metal4 6.31424e-04 1.66454e-04
  Metal5 6.84051e-04 8.57431e-05
}
set via_rc {Via1 2.0e-02 Via2 2.0e-02 Via3 2.0e-02 Via4 2.0e-02 TopVia1 4.0e-03 TopVia2 2.2e-03}

proc set_parasitics {} {
  foreach {corner scale} $::corner_scales {
    foreach {layer resistance capacitance} $::layer_rc {
      set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
    set_wire_rc -corner $corner -signal -resistance 2.07259e-03 -capacitance [expr {1.73072e-04 * $scale}]
    set_wire_rc -corner $corner -clock -resistance 2.48603e-03 -capacitance [expr {1.44812e-04 * $scale}]
  }
  foreach {via resistance} $::via_rc {
    set_layer_rc -via $via -resistance $resistance
  }
}

# One extracted SPEF is read at each corner with its capacitance unit scaled, as sign-off reads it.
proc read_parasitics {spef} {
  foreach {corner scale} $::corner_scales {
    set copy [file rootname $spef]_$corner.spef
    set in [open $spef]
    set out [open $copy w]
    while {[gets $in line] >= 0} {
      if {[regexp {^\*C_UNIT ([0-9.eE+-]+) (\S+)} $line -> value unit]} {
        puts $out "*C_UNIT [expr {$value * $scale}] $unit"
        break
      }
      puts $out $line
    }
    fcopy $in $out
    close $in
    close $out
    read_spef -corner $corner $copy
  }
}
