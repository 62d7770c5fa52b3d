source flow/settings.tcl

read_kit_views
set eco_dir $::env(NRC_ECO_BUILD)
set reports $eco_dir/reports
file mkdir $reports
source $::env(NRC_ECO_PATCH)
read_def $::env(NRC_ECO_START_DEF)
set block [ord::get_db_block]
set started [clock seconds]

proc find_iterm {inst_name pin} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name in the start layout"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$inst_name has no pin $pin"
  }
  return $iterm
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in the start layout"
  }
  return $net
}

# moves one pin to a net; both the old and the new net are routed again
set changed {}
proc move_pin {inst_name pin net_name} {
  global changed
  set iterm [find_iterm $inst_name $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set changed [$old getName] 1
    $iterm disconnect
  }
  set net [find_net $net_name]
  $iterm connect $net
  dict set changed $net_name 1
}

# patch nets, spare gate pins, the moved data pins
foreach name $eco_new_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  odb::dbNet_create $block $name
}
foreach connection $eco_spare_pins {
  lassign $connection inst_name pin net_name
  move_pin $inst_name $pin $net_name
}
foreach moved $eco_moved_pins {
  lassign $moved inst_name pin old_name new_name
  set iterm [find_iterm $inst_name $pin]
  if {[[$iterm getNet] getName] ne $old_name} {
    error "$inst_name/$pin is not on $old_name in the start layout"
  }
  move_pin $inst_name $pin $new_name
}

# revision cells: the output net goes to the other tie cell, which hands its unread net over
foreach revision $eco_revision_moves {
  lassign $revision from from_pin to to_pin net_name spare_name
  set from_iterm [find_iterm $from $from_pin]
  set to_iterm [find_iterm $to $to_pin]
  $from_iterm disconnect
  $to_iterm disconnect
  $to_iterm connect [find_net $net_name]
  $from_iterm connect [find_net $spare_name]
  dict set changed $net_name 1
  dict set changed $spare_name 1
}

set changed_nets [lsort [dict keys $changed]]
set file [open $eco_dir/changed_nets.txt w]
puts $file [join $changed_nets \n]
close $file
set dbu [$block getDbUnitsPerMicron]
set start_lengths {}
foreach name $changed_nets {
  set wire [[find_net $name] getWire]
  dict set start_lengths $name 0.0
  if {$wire ne "NULL"} {
    dict set start_lengths $name [expr {double([$wire getLength]) / $dbu}]
    odb::dbWire_destroy $wire
  }
}

# Every other wire becomes a fixed special shape, so that the router sees it as an
# obstruction and can neither move it nor take it up again while it routes the changed nets.
set held 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer
global_route -allow_congestion -verbose
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
set drc_count [detailed_route_num_drvs]
write_def $eco_dir/7_1_routed_changed.def

set file [open $reports/route.txt w]
puts $file [format "%-36s %6s %10s %10s" "changed net" pins "start um" "ECO um"]
foreach name $changed_nets {
  set net [find_net $name]
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / $dbu}]
  puts $file [format "%-36s %6d %10.1f %10.1f" $name [llength [$net getITerms]] [dict get $start_lengths $name] $length]
}
puts $file ""
puts $file "nets held as special wires  $held"
puts $file "changed nets                [llength $changed_nets]"
puts $file "router violations           $drc_count"
puts $file "run time                    [expr {[clock seconds] - $started}] s"
close $file
puts [read [open $reports/route.txt]]
if {$drc_count > 0} {
  error "$drc_count router violations on the changed nets (eco_drc.rpt)"
}
