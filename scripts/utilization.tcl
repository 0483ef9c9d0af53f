set fixed_core {2106.24 1402.38}

# LOGIC AT SYNTHESIS
set cell_area {}
set channel [open $::env(SYNTH_CELLS)]
foreach line [split [read $channel] \n] {
  regexp {^cell_area_um2\s+([0-9.]+)$} $line -> cell_area
}
close $channel
if {$cell_area eq {}} {
  error "no cell_area_um2 line in $::env(SYNTH_CELLS)"
}

# MACROS AND CORE
read_db $::env(UTILIZATION_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set macro_area 0.0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + [$master getWidth] / $dbu * [$master getHeight] / $dbu}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
if {$macros == 0 || $core_area <= 0} {
  error "no macros or no core area in $::env(UTILIZATION_ODB)"
}

set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "%-20s %12.1f um2" "cells at synthesis" $cell_area]
puts [format "%-20s %12.1f um2" "macros ($macros)" $macro_area]
puts [format "%-20s %12.1f um2 (%.2f x %.2f um, fixed at %s um)" "core" $core_area $core_width $core_height [join $fixed_core " x "]]
puts [format "%-20s %12.2f %%" "utilization" [expr {100 * $utilization}]]
if {abs($core_width - [lindex $fixed_core 0]) > 0.005 || abs($core_height - [lindex $fixed_core 1]) > 0.005} {
  error "core [format {%.2f x %.2f} $core_width $core_height] um is not the fixed outline"
}
puts "UTILIZATION PASS"
