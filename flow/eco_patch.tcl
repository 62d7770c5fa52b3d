source flow/settings.tcl
source flow/eco_common.tcl

read_kit_views
read_kit_libraries {slow fast}
# the start database is the final one of the build folder; the stage's name follows the ECO
set stage_name 7_1_patch
if {[info exists ::env(NRC_ECO_STAGE)] && $::env(NRC_ECO_STAGE) ne ""} {
  set stage_name $::env(NRC_ECO_STAGE)
}
read_db [stage_odb 6_final]
set ::clock_tree_built 1
set_mode func
read_sdc $::env(NRC_SDC)
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_dir $::env(NRC_ECO_BUILD)
set reports $eco_dir/reports
file mkdir $reports
set started [clock seconds]

# the patch as a Tcl dict, written beside its JSON by the cone script
set file [open $::env(NRC_ECO_PATCH)]
set patch [read $file]
close $file

remove_fillers

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "instance $name is not in the database"
  }
  return $inst
}

proc find_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "cell $name is not in the libraries read"
  }
  return $master
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  return [$iterm getNet]
}

# the signal of a port as the logic reads it, past the port's buffers and delay cells
proc port_signal {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name is not in the database"
  }
  set net [$bterm getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return $net
    }
    set net [pin_net $inst Y]
  }
}

set new_insts {}
set new_registers {}
set changed_nets {}
set adding [llength [lmap entry [dict get $patch registers] {expr {[dict get $entry new] ? 1 : [continue]}}]]
set scan_enable {}
set clock_net {}
set leaf_buffer {}

# new registers: the scan twin of the synthesized flop, its clock from the leaf net of
# the corrector's deviation register, which is ungated
set deviation_flops [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[string match {u_corrector.dev\\\[*} [$inst getName]] ? $inst : [continue]}}]]
if {[llength $deviation_flops] == 0} {
  error "no flop of u_corrector.dev in the database"
}
set corrector_flop [lindex $deviation_flops 0]
if {$adding} {
  set leaf_net [pin_net $corrector_flop CLK]
  set leaf_driver {}
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_driver [$iterm getInst]
    }
  }
  if {$leaf_driver eq "" || [regexp {^ICG} [[$leaf_driver getMaster] getName]]} {
    error "the clock of [$corrector_flop getName] does not come from a clock buffer"
  }
  set leaf_sinks [llength [$leaf_net getITerms]]
  incr leaf_sinks -1
  set scan_enable [pin_net $corrector_flop SE]

  set eco_tie [odb::dbInst_create $block [find_master TIELOx1_ASAP7_75t_R] eco_scan_tie_cell]
  set eco_tie_net [odb::dbNet_create $block eco_scan_tie]
  [$eco_tie findITerm L] connect $eco_tie_net

  set net_index 0
  foreach entry [dict get $patch registers] {
    if {![dict get $entry new]} {
      continue
    }
    set name [dict get $entry name]
    if {![regexp {^(DFFHQN|DFFLQN)x(\d)_ASAP7_75t_} [dict get $entry master] -> kind size]} {
      error "register $name is a [dict get $entry master], which has no scan twin here"
    }
    if {[dict get $entry clock] ne "port:clk"} {
      error "register $name is clocked by [dict get $entry clock], not by clk"
    }
    set target [expr {$kind eq "DFFHQN" ? "SDFH" : "SDFL"}]x${size}_ASAP7_75t_R
    set inst [odb::dbInst_create $block [find_master $target] [db_name $name]]
    [$inst findITerm CLK] connect $leaf_net
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm SI] connect $eco_tie_net
    set output [odb::dbNet_create $block eco_q_[incr net_index]]
    [$inst findITerm QN] connect $output
    lappend new_insts $inst
    lappend new_registers $inst
    lappend changed_nets [$output getName]
  }
  # Where the leaf cluster would grow past the tree's cluster size, the new flops get a leaf
  # buffer of their own, a copy of the corrector's on the same parent net.
  set leaf_after [expr {$leaf_sinks + [llength $new_registers]}]
  set leaf_buffer {}
  if {$leaf_after > $clock_cluster_size} {
    set parent_net [pin_net $leaf_driver A]
    set leaf_buffer [odb::dbInst_create $block [$leaf_driver getMaster] eco_clock_buffer]
    set new_leaf [odb::dbNet_create $block eco_clock_leaf]
    $new_leaf setSigType CLOCK
    [$leaf_buffer findITerm A] connect $parent_net
    [$leaf_buffer findITerm Y] connect $new_leaf
    foreach inst $new_registers {
      [$inst findITerm CLK] disconnect
      [$inst findITerm CLK] connect $new_leaf
    }
    set leaf_after [llength $new_registers]
    lappend new_insts $leaf_buffer
    lappend changed_nets [$parent_net getName] eco_clock_leaf
    set clock_net $new_leaf
  } else {
    lappend changed_nets [$leaf_net getName]
    set clock_net $leaf_net
  }
  if {$leaf_after > $clock_cluster_size} {
    error "the new flops alone are [llength $new_registers], over the tree's cluster size of $clock_cluster_size"
  }
  lappend changed_nets [$scan_enable getName] eco_scan_tie
}

# copied gates, with their outputs first, then every input by reference
set created_nets {}
proc reference_net {reference} {
  switch [dict get $reference kind] {
    new {
      set name [dict get $reference name]
      if {![dict exists $::created_nets $name]} {
        dict set ::created_nets $name [odb::dbNet_create $::block $name]
        lappend ::changed_nets $name
      }
      return [dict get $::created_nets $name]
    }
    pin {
      set net [pin_net [find_inst [dict get $reference inst]] [dict get $reference pin]]
      if {$net eq "NULL"} {
        error "[dict get $reference inst]/[dict get $reference pin] drives no net"
      }
      return $net
    }
    old {
      foreach choice [dict get $reference choices] {
        set inst [$::block findInst [db_name [dict get $choice inst]]]
        if {$inst ne "NULL"} {
          set net [pin_net $inst [dict get $choice pin]]
          if {$net ne "NULL"} {
            return $net
          }
        }
      }
      error "no driver of [dict get $reference choices] is left in the database"
    }
    port {
      return [port_signal [dict get $reference name]]
    }
  }
  error "unknown reference $reference"
}

set gate_count 0
foreach gate [dict get $patch gates] {
  set inst [odb::dbInst_create $block [find_master [dict get $gate master]] [dict get $gate name]]
  lappend new_insts $inst
  incr gate_count
}
set reused {}
foreach gate [dict get $patch gates] {
  set inst [find_inst [dict get $gate name]]
  dict for {pin reference} [dict get $gate pins] {
    set net [reference_net $reference]
    [$inst findITerm $pin] connect $net
    if {[dict get $reference kind] in {old port}} {
      dict set reused [$net getName] 1
      lappend changed_nets [$net getName]
    } elseif {[dict get $reference kind] eq "pin"} {
      lappend changed_nets [$net getName]
    }
  }
}

# Joined gates stay in place with one input moved onto the net of another, so that they pass
# their data; the net that they leave keeps its other loads.
set joined {}
if {[dict exists $patch joins]} {
  foreach join [dict get $patch joins] {
    set inst [find_inst [dict get $join gate]]
    set iterm [$inst findITerm [dict get $join pin]]
    set old [$iterm getNet]
    set net [pin_net $inst [dict get $join from]]
    $iterm disconnect
    $iterm connect $net
    lappend changed_nets [$old getName] [$net getName]
    lappend joined "[dict get $join gate]/[dict get $join pin] ([[$inst getMaster] getName]) onto [$net getName], ahead of [dict get $join register]"
  }
}

# register inputs to their new cones; the old cones are swept below
set candidates {}
set rewired 0
foreach entry [dict get $patch registers] {
  set inst [find_inst [dict get $entry name]]
  dict for {pin reference} [dict get $entry pins] {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    set net [reference_net $reference]
    if {$old eq $net} {
      continue
    }
    if {$old ne "NULL"} {
      $iterm disconnect
      lappend candidates $old
      lappend changed_nets [$old getName]
    }
    $iterm connect $net
    lappend changed_nets [$net getName]
    incr rewired
  }
}

# dead gates
set removed [sweep_dead $block $candidates changed_nets]

# Each new cell starts at the mean of the cells that it connects to, new ones included,
# and moves there again a few times; the legalizer then takes it to the nearest free
# site while every start cell stays locked.
proc inst_position {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set position {}
set neighbours {}
foreach inst $new_insts {
  set others {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
        || ($adding && ([$net getName] eq [$scan_enable getName] || [$net getName] eq "eco_scan_tie"
                        || [$net getName] eq [$clock_net getName]))} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend others [$other getInst]
      }
    }
  }
  dict set neighbours $inst [lsort -unique $others]
}
foreach inst $new_insts {
  set xs {}
  set ys {}
  foreach other [dict get $neighbours $inst] {
    if {$other ni $new_insts} {
      lassign [inst_position $other] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    lassign [inst_position $corrector_flop] x y
    lappend xs $x
    lappend ys $y
  }
  dict set position $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach other [dict get $neighbours $inst] {
      if {[dict exists $position $other]} {
        lassign [dict get $position $other] x y
      } else {
        lassign [inst_position $other] x y
      }
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs] > 0} {
      dict set position $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}
# the new leaf buffer stands at the middle of its flops
if {$leaf_buffer ne ""} {
  set xs {}
  set ys {}
  foreach inst $new_registers {
    lassign [dict get $position $inst] x y
    lappend xs $x
    lappend ys $y
  }
  dict set position $leaf_buffer [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
foreach inst $new_insts {
  lassign [dict get $position $inst] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
if {$adding} {
  lassign [inst_position $corrector_flop] x y
  $eco_tie setLocation [expr {int($x)}] [expr {int($y)}]
  $eco_tie setPlacementStatus PLACED
  lappend new_insts $eco_tie
}

legalize_new $block $new_insts
set failures {}
if {[catch {check_placement -verbose -report_file_name $reports/patch_placement.txt} message]} {
  lappend failures "illegal placement: $message"
}

set unwired [unroute_changed $block $changed_nets $eco_dir/changed_nets_patch.txt]

write_db $eco_dir/$stage_name.odb

set moved 0
set distance 0.0
foreach inst $new_insts {
  if {![dict exists $position $inst]} {
    continue
  }
  lassign [dict get $position $inst] x0 y0
  lassign [inst_position $inst] x1 y1
  set distance [expr {max($distance, (abs($x1 - $x0) + abs($y1 - $y0)) / $dbu)}]
}
set file [open $reports/patch.txt w]
puts $file "registers added      [llength $new_registers]"
if {$adding} {
  puts $file "corrector's leaf     [$leaf_net getName], driven by [$leaf_driver getName] ([[$leaf_driver getMaster] getName]), $leaf_sinks sinks; cluster size $clock_cluster_size"
}
if {$leaf_buffer ne ""} {
  puts $file "new leaf buffer      eco_clock_buffer ([[$leaf_buffer getMaster] getName]) on [[pin_net $leaf_buffer A] getName], beside [$leaf_driver getName], $leaf_after sinks"
}
puts $file "registers rewired    [expr {[llength [dict get $patch registers]] - [llength $new_registers]}] ($rewired register inputs)"
puts $file "gates copied         $gate_count"
puts $file "signals reused       [dict size $reused]"
puts $file "cells removed        [llength $removed]"
if {$adding} {
  puts $file "scan tie             eco_scan_tie_cell (new shift inputs until the chains are recut)"
}
puts $file "gates joined         [llength $joined]"
foreach line $joined {
  puts $file "  $line"
}
puts $file "legalizer distance   [format %.2f $distance] um at most from the cells' mean position"
puts $file "nets unrouted        $unwired of [llength [lsort -unique $changed_nets]] changed"
puts $file "run time             [expr {[clock seconds] - $started}] s"
puts $file "failures             [llength $failures]"
puts $file ""
puts $file "removed cells"
foreach line $removed {
  puts $file "  $line"
}
close $file
puts [read [open $reports/patch.txt]]

if {[llength $failures] > 0} {
  error [join $failures {; }]
}
