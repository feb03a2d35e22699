read_db $::env(ROUTED_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# ENGINE GRID
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bira_engine"} {
    lappend engines [$inst getBBox]
  }
}
if {[llength $engines] != 4} {
  error "expected four engines, found [llength $engines]"
}
set xs {}
set ys {}
foreach box $engines {
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
lassign [lsort -integer -unique $xs] west_left west_right centre_left centre_right
lassign [lsort -integer -unique $ys] south_bottom south_top north_bottom north_top

# Cuts lie on the router's 7.2 um cells, so that a guide crosses a cut only
# where its route does.
set cell [expr {round(7.2 * $dbu)}]
proc on_cell { value } {
  upvar cell cell
  expr {($value / $cell) * $cell}
}

# name, direction of the cut line, position, low and high end of the span
set cuts [list \
  "vertical channel, south half" horizontal [on_cell [expr {($south_bottom + $south_top) / 2}]] $west_right $centre_left \
  "vertical channel, north half" horizontal [on_cell [expr {($north_bottom + $north_top) / 2}]] $west_right $centre_left \
  "vertical channel, south mouth" horizontal [on_cell $south_bottom] $west_right $centre_left \
  "horizontal channel, west half" vertical [on_cell [expr {($west_left + $west_right) / 2}]] $south_top $north_bottom \
  "horizontal channel, east half" vertical [on_cell [expr {($centre_left + $centre_right) / 2}]] $south_top $north_bottom \
  "horizontal channel, east mouth" vertical [expr {[on_cell $centre_right] + $cell}] $south_top $north_bottom]

# Source of a net: clock, the engine pin that drives it, or the module of its
# driver, with the flow's repair buffers traced back to the net they serve
proc net_source { net } {
  if {[$net getSigType] eq "CLOCK"} {
    return clock
  }
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return "top port"
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
      return "$name output"
    }
    if {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> module]} {
      return $module
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne ""} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "" || [llength [$inst getITerms]] > 4} {
      return "other top logic"
    }
    set net $input
  }
  return "buffer chain"
}

# COUNT
puts [format "%-32s %8s %6s  %s" cut width nets "nets by layer, tracks by layer"]
foreach {name line position low high} $cuts {
  set nets 0
  array unset by_layer
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set layers {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {$line eq "horizontal"} {
        set crosses [expr {[$box yMin] < $position && [$box yMax] > $position && [$box xMax] > $low && [$box xMin] < $high}]
      } else {
        set crosses [expr {[$box xMin] < $position && [$box xMax] > $position && [$box yMax] > $low && [$box yMin] < $high}]
      }
      if {$crosses} {
        lappend layers [[$guide getLayer] getName]
      }
    }
    if {[llength $layers] > 0} {
      incr nets
      foreach layer [lsort -unique $layers] {
        incr by_layer($layer)
      }
      incr by_source([net_source $net])
    }
  }

  set detail {}
  foreach layer {Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set routing [$tech findLayer $layer]
    set running [expr {$line eq "horizontal" ? "VERTICAL" : "HORIZONTAL"}]
    if {[$routing getDirection] ne $running} {
      continue
    }
    set tracks [expr {($high - $low) / [$routing getPitch]}]
    set used [expr {[info exists by_layer($layer)] ? $by_layer($layer) : 0}]
    lappend detail "$layer $used/$tracks"
  }
  puts [format "%-32s %6.1f um %6d  %s" $name [expr {($high - $low) / double($dbu)}] $nets [join $detail ", "]]
  if {[info exists ::env(BY_SOURCE)]} {
    foreach {source count} [lsort -stride 2 -index 1 -integer -decreasing [array get by_source]] {
      puts [format "    %-28s %4d" $source $count]
    }
  }
  array unset by_source
}
