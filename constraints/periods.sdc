# core clock period of each speed grade in the functional and BIST modes, ps
set core_periods {1100 909 1250 800}
if {![info exists grade]} {
    set grade 1100
}
set core_period [dict get $core_periods $grade]
