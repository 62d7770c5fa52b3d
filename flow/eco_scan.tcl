source flow/settings.tcl
source flow/scan.tcl
source flow/eco_common.tcl

read_kit_views
read_kit_libraries {slow fast}
set eco_dir $::env(NRC_ECO_BUILD)
set reports $eco_dir/reports
file mkdir $reports/place
read_db $eco_dir/7_1_patch.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set started [clock seconds]

# every scan flip-flop with its clock and place, and the chains' pins along the edge
set file [open $eco_dir/scan_flops.tsv w]
puts $file "name clock falling first_stage x y"
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^SDF(H|L)} $master -> edge]} {
    continue
  }
  lassign [inst_centre $inst] x y
  puts $file [format "%s %s %d %d %.3f %.3f" [$inst getName] [clock_source [pin_net $inst CLK]] \
    [expr {$edge eq "L"}] [is_synchronizer_first_stage $inst] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $file

set chain_count [llength [lmap bterm [$block getBTerms] {expr {[string match {scan_in*} [$bterm getName]] ? 1 : [continue]}}]]
set file [open $eco_dir/scan_pins.tsv w]
puts $file "chain x"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set pin_x 0.0
  foreach name [list scan_in\[$chain\] scan_out\[$chain\]] {
    lassign [[$block findBTerm $name] getFirstPinLocation] found x y
    set pin_x [expr {$pin_x + $x / 2.0 / $dbu}]
  }
  puts $file [format "%d %.3f" $chain $pin_x]
}
close $file

set summary [exec python3 scripts/scan_recut.py --report $::env(NRC_ECO_START_CHAINS) \
  --flops $eco_dir/scan_flops.tsv --pins $eco_dir/scan_pins.tsv \
  --out $reports/place/scan_chains.txt --links $eco_dir/scan_links.tsv]

# the signal that a link starts from, and the pin that it ends on
proc link_source {name} {
  set block [ord::get_db_block]
  if {[regexp {^scan_in\[(\d+)\]$} $name]} {
    return [[$block findBTerm $name] getNet]
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "$name is not in the database"
  }
  foreach pin {QN Q} {
    set net [pin_net $inst $pin]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "$name drives no net"
}

proc link_end {name} {
  set block [ord::get_db_block]
  if {[regexp {^scan_out\[(\d+)\]$} $name -> chain]} {
    set inst [$block findInst scan_out_buffer_$chain]
    return [$inst findITerm A]
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "$name is not in the database"
  }
  foreach pin {SI D} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
}

# a link's load leaves its old source, with any shift-hold cells that then drive nothing
set changed_nets {}
set candidates {}
set file [open $eco_dir/scan_links.tsv]
gets $file
set links 0
while {[gets $file line] >= 0} {
  lassign $line chain driver load
  set source [link_source $driver]
  set iterm [link_end $load]
  set old [$iterm getNet]
  if {$old eq $source} {
    continue
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend candidates $old
    lappend changed_nets [$old getName]
  }
  $iterm connect $source
  lappend changed_nets [$source getName]
  incr links
}
close $file

set tie [$block findInst eco_scan_tie_cell]
set tie_net [$block findNet eco_scan_tie]
if {$tie_net ne "NULL" && [net_is_read $tie_net]} {
  error "eco_scan_tie still drives [llength [$tie_net getITerms]] pins after the recut"
}
if {$tie ne "NULL"} {
  odb::dbInst_destroy $tie
}
if {$tie_net ne "NULL"} {
  odb::dbNet_destroy $tie_net
}
set removed [sweep_dead $block $candidates changed_nets]
set unwired [unroute_changed $block $changed_nets $eco_dir/changed_nets_scan.txt]

write_db $eco_dir/7_2_scan.odb

set file [open $reports/scan.txt w]
puts $file $summary
puts $file "links rewired         $links"
puts $file "shift-hold cells gone [llength $removed]"
puts $file "nets unrouted         $unwired"
puts $file "run time              [expr {[clock seconds] - $started}] s"
puts $file ""
puts $file "removed cells"
foreach line $removed {
  puts $file "  $line"
}
close $file
puts [read [open $reports/scan.txt]]
