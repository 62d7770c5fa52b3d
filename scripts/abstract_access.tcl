source flow/settings.tcl

set abstract $::env(NRC_ABSTRACT)
set report $::env(NRC_REPORT)
file delete $report

read_lef $tech_lef
read_lef $abstract

set db [ord::get_db]
set tech [$db getTech]
set master [$db findMaster $design]
if {$master eq "NULL"} {
  error "$abstract has no macro $design"
}

# empty die with the block as its one instance
# The margin of 8.64 um is the least common multiple of the track pitches and of the 0.27 um M2
# pattern, so the block's tracks fall on the die's.
set dbu [$tech getDbUnitsPerMicron]
set margin [expr {round(8.64 * $dbu)}]
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip ${design}_access]
$block setDieArea [odb::Rect 0 0 [expr {[$master getWidth] + 2 * $margin}] [expr {[$master getHeight] + 2 * $margin}]]
make_kit_tracks
set inst [odb::dbInst_create $block $master u_$design]
$inst setLocation $margin $margin
$inst setPlacementStatus FIRM

# a net on every signal pin
set pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set net [odb::dbNet_create $block [$mterm getName]]
    [$inst findITerm [$mterm getName]] connect $net
    lappend pins $mterm
  }
}
if {[llength $pins] == 0} {
  error "$abstract gives $design no signal pin"
}

pin_access

# access points of each pin, and whether one opens across the pin's own edge
set width [$master getWidth]
set height [$master getHeight]
set rows {}
set missing {}
set inward {}
foreach mterm $pins {
  set name [$mterm getName]
  set mpin [lindex [$mterm getMPins] 0]
  set box [$mpin getBBox]
  set layer [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
  if {[$box xMin] == 0} {
    set edge west
  } elseif {[$box xMax] == $width} {
    set edge east
  } elseif {[$box yMin] == 0} {
    set edge south
  } elseif {[$box yMax] == $height} {
    set edge north
  } else {
    set edge inside
  }
  set outward [dict get {west WEST east EAST south SOUTH north NORTH inside NONE} $edge]

  set points 0
  set across 0
  foreach pin [$mterm getMPins] {
    foreach group [$pin getPinAccess] {
      foreach point $group {
        incr points
        if {$outward in [$point getAccesses]} {
          incr across
        }
      }
    }
  }

  set key "$edge $layer"
  if {![dict exists $rows $key]} {
    dict set rows $key {0 0 0 0}
  }
  lassign [dict get $rows $key] count reached crossing unreached
  incr count
  if {$points > 0} {
    incr reached
    if {$across > 0} {
      incr crossing
    } else {
      lappend inward $name
    }
  } else {
    incr unreached
    lappend missing $name
  }
  dict set rows $key [list $count $reached $crossing $unreached]
}

# report
set out [open $report w]
puts $out "abstract $abstract"
puts $out [format "block %s %.3f x %.3f um, placed %.2f um inside an empty die, pin access of the router" \
  $design [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] [expr {double($margin) / $dbu}]]
puts $out ""
puts $out [format "%-6s %-5s %5s %12s %16s %15s" edge layer pins "with access" "across the edge" "without access"]
set totals {0 0 0 0}
foreach key [lsort [dict keys $rows]] {
  lassign $key edge layer
  set row [dict get $rows $key]
  puts $out [format "%-6s %-5s %5d %12d %16d %15d" $edge $layer {*}$row]
  set sums {}
  foreach total $totals value $row {
    lappend sums [expr {$total + $value}]
  }
  set totals $sums
}
puts $out [format "%-12s %5d %12d %16d %15d" all {*}$totals]
puts $out ""
foreach name [lrange $missing 0 39] {
  puts $out "FAULT pin $name has no access point"
}
foreach name [lrange $inward 0 39] {
  puts $out "FAULT pin $name has no access point that opens across its edge"
}
set faults [expr {[llength $missing] + [llength $inward]}]
puts $out "$faults faults"
close $out

if {$faults > 0} {
  exit 1
}
