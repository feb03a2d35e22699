# PLACED DESIGN CHECKS
# The flow stops here on an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro or an unconnected supply pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# Unconstrained endpoints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained [sta::redirect_string_end]
if {[regexp -nocase {warning} $unconstrained]} {
  lappend failures "unconstrained endpoints:\n$unconstrained"
}

# Constraints that match nothing, as reported when the SDC was first read
foreach log [glob -nocomplain $::env(LOG_DIR)/1_*.log $::env(LOG_DIR)/2_1_*.log] {
  set channel [open $log]
  foreach line [split [read $channel] \n] {
    if {[regexp {not found} $line] && [regexp {STA-|\.sdc} $line]} {
      lappend failures "unmatched constraint in [file tail $log]: $line"
    }
  }
  close $channel
}

# Macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros $inst
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % 5 != 0 || $y % 5 != 0} {
    lappend failures "macro $name is off the 5 nm grid at $x $y"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# Supply pins
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      incr open_supply
      if {$open_supply <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
    }
  }
}
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  if {$supply eq "NULL" || [llength [$supply getBTerms]] == 0 || [llength [$supply getSWires]] == 0} {
    lappend failures "supply net $net has no grid or no pins"
  }
}

# RESULT
set report [open $::env(REPORTS_DIR)/placed_checks.rpt w]
puts $report "macros [llength $macros], open supply pins $open_supply, failures [llength $failures]"
foreach failure $failures {
  puts $report $failure
}
close $report
if {[llength $failures] > 0} {
  error "placed design checks failed:\n[join $failures \n]"
}
puts "Placed design checks passed"
