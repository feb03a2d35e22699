# Run from the project's root: LEVEL=bira_engine openroad -exit -no_splash scripts/check_floorplan.tcl
# VARIANT names the flow variant (base or route). PLACED_DEF and FLOORPLAN_DEF
# name other layouts, such as a bad case. FINAL=1 reads a final DEF, which
# has antenna diodes on the scan inputs and no keep-out obstructions.

# INPUTS
set level $::env(LEVEL)
set variant [expr {[info exists ::env(VARIANT)] ? $::env(VARIANT) : "base"}]
set results build/flow/$level/results/ihp-sg13g2/$level/$variant
set placed_def [expr {[info exists ::env(PLACED_DEF)] ? $::env(PLACED_DEF) : "$results/3_place.def"}]
set floorplan_def [expr {[info exists ::env(FLOORPLAN_DEF)] ? $::env(FLOORPLAN_DEF) : "$results/2_floorplan.def"}]
set final [expr {[info exists ::env(FINAL)] && $::env(FINAL) eq "1"}]

proc read_settings { path settings_name } {
  upvar $settings_name settings
  set channel [open $path]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*([^#]*)} $line -> name value]} {
      set settings($name) [string trim $value]
    } elseif {[regexp {^\s*include\s+.*/common/platform\.mk} $line]} {
      read_settings flow/common/platform.mk settings
    }
  }
  close $channel
}
read_settings flow/$level/config.mk settings

set platform /opt/orfs/flow/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
foreach memory {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  lappend lefs $sram/$memory.lef
}
if {$level eq "bira_top"} {
  lappend lefs build/flow/bira_engine/results/ihp-sg13g2/bira_engine/$variant/bira_engine.lef
}
foreach lef $lefs {
  if {![file exists $lef]} {
    puts "FAIL missing LEF $lef"
    exit 1
  }
}
foreach def [list $floorplan_def $placed_def] {
  if {![file exists $def]} {
    puts "FAIL missing layout $def"
    exit 1
  }
}

set failures 0
proc fail { message } {
  incr ::failures
  puts "FAIL $message"
}
proc pass { message } {
  puts "ok   $message"
}

proc um { value } {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}
proc box_um { box } {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}
proc area_um2 { master } {
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

foreach lef $lefs {
  read_lef $lef
}
read_def $placed_def
set block [ord::get_db_block]
set db [ord::get_db]
lassign [box_um [$block getDieArea]] die_left die_bottom die_right die_top
lassign [box_um [$block getCoreArea]] core_left core_bottom core_right core_top

# START UTILIZATION
# The floorplan's cells are counted from its DEF text, because one session
# holds one layout.
set channel [open $floorplan_def]
set text [read $channel]
close $channel
set first [string first "\nCOMPONENTS " $text]
set components [string range $text $first [string first "\nEND COMPONENTS" $text $first]]
set cells 0.0
set macros 0.0
foreach line [split $components \n] {
  if {![regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
    continue
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    fail "floorplan cell $master_name is in no LEF"
    continue
  }
  if {[$master isBlock]} {
    set macros [expr {$macros + [area_um2 $master]}]
  } else {
    set cells [expr {$cells + [area_um2 $master]}]
  }
}
set utilization [expr {100.0 * ($cells + $macros) / (($core_right - $core_left) * ($core_top - $core_bottom))}]
if {$level eq "bira_engine"} {
  if {$settings(CORE_UTILIZATION) != 52} {
    fail "CORE_UTILIZATION is $settings(CORE_UTILIZATION), not 52"
  }
  if {abs($utilization - 52.0) > 1.0} {
    fail [format "start utilization %.1f %% is not 52 %%" $utilization]
  } else {
    pass [format "start utilization %.1f %%" $utilization]
  }
} else {
  pass [format "start utilization %.1f %%, set by the engines and the outline" $utilization]
}

# ROUTING LAYERS
set signal_top [expr {$level eq "bira_engine" ? "Metal5" : "TopMetal1"}]
set supply_top [expr {$level eq "bira_engine" ? "TopMetal1" : "TopMetal2"}]
set tech [$db getTech]
set highest [[$tech findLayer $signal_top] getRoutingLevel]
if {$settings(MAX_ROUTING_LAYER) ne $signal_top} {
  fail "MAX_ROUTING_LAYER is $settings(MAX_ROUTING_LAYER), not $signal_top"
} else {
  pass "signals routed up to $signal_top"
}
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply && $layer ne $supply_top} {
        fail "supply pin [$bterm getName] on $layer, not $supply_top"
      } elseif {!$supply && [[$box getTechLayer] getRoutingLevel] > $highest} {
        fail "pin [$bterm getName] on $layer, above $signal_top"
      }
    }
  }
}
set grid_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict set grid_layers [[$wire getTechLayer] getName] 1
      }
    }
  }
}
set expected_grid [expr {$level eq "bira_engine" ? {Metal1 Metal5 TopMetal1} : {Metal1 Metal5 TopMetal1 TopMetal2}}]
if {[lsort [dict keys $grid_layers]] ne [lsort $expected_grid]} {
  fail "grid on [lsort [dict keys $grid_layers]], not on $expected_grid"
} else {
  pass "grid on [lsort [dict keys $grid_layers]]"
}

# MACROS
proc instances_of { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}
proc near { a b } {
  expr {abs($a - $b) < 0.01}
}
proc gap { first second } {
  lassign [box_um [$first getBBox]] a_left a_bottom a_right a_top
  lassign [box_um [$second getBBox]] b_left b_bottom b_right b_top
  set dx [expr {max($b_left - $a_right, $a_left - $b_right, 0)}]
  set dy [expr {max($b_bottom - $a_top, $a_bottom - $b_top, 0)}]
  expr {max($dx, $dy)}
}

set memories [instances_of RM_IHPSG13_*]
foreach inst $memories {
  lassign [box_um [$inst getBBox]] left bottom right top
  if {$left < $core_left - 0.01 || $bottom < $core_bottom - 0.01 || $right > $core_right + 0.01 || $top > $core_top + 0.01} {
    fail "memory [$inst getName] leaves the core"
  }
}
for {set i 0} {$i < [llength $memories]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $memories]} {incr j} {
    set distance [gap [lindex $memories $i] [lindex $memories $j]]
    if {$distance < 40.0} {
      fail [format "memories %s and %s are %.1f um apart" [[lindex $memories $i] getName] [[lindex $memories $j] getName] $distance]
    }
  }
}

if {$level eq "bira_engine"} {
  set rowcnt [instances_of RM_IHPSG13_2P_256x16*]
  set logs [instances_of RM_IHPSG13_1P_512x32*]
  if {[llength $rowcnt] != 1 || [llength $logs] != 2} {
    fail "expected one row-counter and two fail-log memories"
  }
  foreach inst $rowcnt {
    lassign [box_um [$inst getBBox]] left bottom right top
    if {[$inst getOrient] ne "MX" || ![near $bottom $core_bottom]} {
      fail "row counters [$inst getName] not flush south with pins north ([$inst getOrient])"
    } else {
      pass "row counters [$inst getName] flush south, MX"
    }
  }
  foreach inst $logs {
    lassign [box_um [$inst getBBox]] left bottom right top
    if {[$inst getOrient] ne "R0" || ![near $top $core_top]} {
      fail "fail log [$inst getName] not flush north with pins south ([$inst getOrient])"
    } else {
      pass "fail log [$inst getName] flush north, R0"
    }
  }
}

# PINS
proc pin_place { bterm } {
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    return {none 0}
  }
  lassign [box_um [lindex [[lindex $bpins 0] getBoxes] 0]] left bottom right top
  global die_left die_bottom die_right die_top
  set x [expr {($left + $right) / 2}]
  set y [expr {($bottom + $top) / 2}]
  if {[near $left $die_left]} {
    return [list left $y]
  } elseif {[near $right $die_right]} {
    return [list right $y]
  } elseif {[near $bottom $die_bottom]} {
    return [list bottom $x]
  } elseif {[near $top $die_top]} {
    return [list top $x]
  }
  global keepout
  if {[info exists keepout]} {
    lassign $keepout k_left k_bottom
    if {abs($right - $k_left) < 1.0 && $y > $k_bottom} {
      return [list keepout_west $y]
    }
    if {abs($top - $k_bottom) < 1.0 && $x > $k_left} {
      return [list keepout_south $x]
    }
  }
  return [list inside 0]
}

# KEEP-OUT HELPERS
# First part of a box left open by rects and allowed holes, all in um as
# {x1 y1 x2 y2}, or an empty list when the box is covered. The sweep stops
# at every edge, so it is exact for rectangles.
proc uncovered { box rects allowed } {
  lassign $box box_left box_bottom box_right box_top
  set shapes [concat $rects $allowed]
  set ys [list $box_bottom $box_top]
  foreach shape $shapes {
    lappend ys [lindex $shape 1] [lindex $shape 3]
  }
  set cuts {}
  foreach y [lsort -real -unique $ys] {
    if {$y >= $box_bottom && $y <= $box_top} {
      lappend cuts $y
    }
  }
  foreach low [lrange $cuts 0 end-1] high [lrange $cuts 1 end] {
    if {$high - $low < 1e-4} {
      continue
    }
    set middle [expr {($low + $high) / 2}]
    set spans {}
    foreach shape $shapes {
      lassign $shape x1 y1 x2 y2
      if {$y1 <= $middle && $y2 >= $middle} {
        lappend spans [list $x1 $x2]
      }
    }
    set reached $box_left
    foreach span [lsort -real -index 0 $spans] {
      lassign $span x1 x2
      if {$x1 > $reached + 1e-4} {
        return [list $reached $low [expr {min($x1, $box_right)}] $high]
      }
      set reached [expr {max($reached, $x2)}]
    }
    if {$reached < $box_right - 1e-4} {
      return [list $reached $low $box_right $high]
    }
  }
  return {}
}

# Every routed signal shape below TopMetal2 that reaches into the keep-out
# fails, unless it is a wire of a fuse pin's net on the pin's layer inside
# that pin's hole.
proc check_keepout_wires { box holes } {
  lassign $box box_left box_bottom box_right box_top
  set block [ord::get_db_block]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  set shapes 0
  set intrusions 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set name [$net getName]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        incr shapes
        set shape [$path_shape cget -shape]
        lassign [list [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]] left bottom right top
        if {$right <= $box_left + 0.001 || $top <= $box_bottom + 0.001 || $left >= $box_right || $bottom >= $box_top} {
          continue
        }
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
          if {$layers eq {TopMetal2 TopMetal2}} {
            continue
          }
          set layer "via [$via getName]"
        } else {
          set layer [[$shape getTechLayer] getName]
          if {$layer eq "TopMetal2"} {
            continue
          }
          set inside 0
          set part [list [expr {max($left, $box_left)}] [expr {max($bottom, $box_bottom)}] \
            [expr {min($right, $box_right)}] [expr {min($top, $box_top)}]]
          foreach hole $holes {
            lassign $hole pin pin_layer x1 y1 x2 y2
            if {$pin eq $name && $pin_layer eq $layer && [lindex $part 0] >= $x1 - 0.001 && [lindex $part 1] >= $y1 - 0.001 \
                && [lindex $part 2] <= $x2 + 0.001 && [lindex $part 3] <= $y2 + 0.001} {
              set inside 1
            }
          }
          if {$inside} {
            continue
          }
        }
        incr intrusions
        if {$intrusions <= 10} {
          fail [format "net %s on %s reaches into the keep-out at (%.3f %.3f) to (%.3f %.3f)" $name $layer $left $bottom $right $top]
        }
      }
    }
  }
  if {$shapes == 0} {
    fail "no routed shapes in the final layout"
  }
  if {$intrusions > 10} {
    fail "[expr {$intrusions - 10}] more routed shapes reach into the keep-out"
  }
}

# Each rule is a list of port patterns, an edge and a span along it in um.
proc check_pins { rules } {
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set rule ""
    foreach candidate $rules {
      foreach pattern [lindex $candidate 0] {
        if {[string match $pattern $name] && $rule eq ""} {
          set rule $candidate
        }
      }
    }
    if {$rule eq ""} {
      fail "pin $name has no side"
      continue
    }
    lassign $rule patterns edge low high
    lassign [pin_place $bterm] place position
    if {$place ne $edge || $position < $low || $position > $high} {
      fail [format "pin %s at %s %.1f, not on %s %.1f to %.1f" $name $place $position $edge $low $high]
      continue
    }
    dict incr ::pins_on $edge
  }
}
set pins_on [dict create]

if {$level eq "bira_engine"} {
  set middle [expr {($die_bottom + $die_top) / 2}]
  check_pins [list \
    [list {fail_valid fail_data* abort} left $die_bottom $middle] \
    [list {*} right $middle $die_top]]
}

if {$level eq "bira_top"} {
  set engines [instances_of bira_engine]
  set die_width [expr {$die_right - $die_left}]
  set die_height [expr {$die_top - $die_bottom}]
  # 25% of the width and 30% of the height, with the west face on the
  # Metal2 track and the south face on the Metal3 track at or outside them
  set keepout [list [expr {floor(($die_right - 0.25 * $die_width) / 0.48 + 1e-6) * 0.48}] \
    [expr {floor(($die_top - 0.30 * $die_height) / 0.42 + 1e-6) * 0.42}]]
  lassign $keepout keepout_left keepout_bottom
  if {abs($die_width / $die_height - 1.3) > 0.01} {
    fail [format "die is %.3f:1, not 1.3:1" [expr {$die_width / $die_height}]]
  }

  # Engine grid: edge space and channels as the flow settings give them
  set edge $settings(ENGINE_EDGE)
  set west $settings(ENGINE_EDGE_WEST)
  set channel $settings(ENGINE_CHANNEL)
  set channel_h $settings(ENGINE_CHANNEL_H)
  set slots {0 {west north MX} 1 {west south R0} 2 {centre south R0} 3 {centre north R0}}
  set engine_width [um [[[lindex $engines 0] getMaster] getWidth]]
  set engine_height [um [[[lindex $engines 0] getMaster] getHeight]]
  foreach engine $engines {
    regexp {(\d+)$} [$engine getName] -> quadrant
    lassign [dict get $slots $quadrant] column row orient
    lassign [box_um [$engine getBBox]] left bottom right top
    set x [expr {$column eq "west" ? $west : $west + $engine_width + $channel}]
    set y [expr {$row eq "south" ? $edge : $edge + $engine_height + $channel_h}]
    if {![near $left $x] || ![near $bottom $y] || [$engine getOrient] ne $orient} {
      fail [format "%s at (%.2f %.2f) %s, not at (%.2f %.2f) %s" [$engine getName] $left $bottom [$engine getOrient] $x $y $orient]
    }
  }
  if {$die_top - (2 * $edge + 2 * $engine_height + $channel_h) > 3.78} {
    fail "the north engines are more than $edge um from the north edge"
  }
  set grid_right [expr {$west + 2 * $engine_width + $channel}]
  pass [format "engine grid with channels of %g um (vertical) and %g um (horizontal), corridor %.1f um" \
    $channel $channel_h [expr {$keepout_left - $grid_right}]]

  # Keep-out
  foreach inst [$block getInsts] {
    lassign [box_um [$inst getBBox]] left bottom right top
    if {$right > $keepout_left + 0.01 && $top > $keepout_bottom + 0.01} {
      fail "[$inst getName] stands in the keep-out"
    }
  }
  # Fuse pin holes: beside each pin, on its own layer, the obstruction may
  # stand back by the clearance, and a wire of the pin's net may enter as far
  set clearance $settings(KEEPOUT_CLEARANCE)
  if {$clearance > 0.5} {
    fail "keep-out clearance of $clearance um is wider than 0.5 um"
  }
  set reach [expr {0.1 + $clearance}]
  set holes {}
  foreach bterm [$block getBTerms] {
    if {![string match fuse_* [$bterm getName]]} {
      continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    lassign [box_um $box] left bottom right top
    set layer [[$box getTechLayer] getName]
    if {[near $right $keepout_left]} {
      set y [expr {($bottom + $top) / 2}]
      lappend holes [list [[$bterm getNet] getName] $layer $keepout_left [expr {$y - $reach}] [expr {$keepout_left + $clearance}] [expr {$y + $reach}]]
    } elseif {[near $top $keepout_bottom]} {
      set x [expr {($left + $right) / 2}]
      lappend holes [list [[$bterm getNet] getName] $layer [expr {$x - $reach}] $keepout_bottom [expr {$x + $reach}] [expr {$keepout_bottom + $clearance}]]
    }
  }
  set fuse_ports 0
  foreach bterm [$block getBTerms] {
    if {[string match fuse_* [$bterm getName]]} {
      incr fuse_ports
    }
  }
  if {$fuse_ports == 0 || [llength $holes] != $fuse_ports} {
    fail "[llength $holes] of $fuse_ports fuse pins end on a keep-out face"
  }
  set before $::failures
  set keepout_box [list $keepout_left $keepout_bottom $die_right $die_top]

  if {$final} {
    # A final DEF holds no obstructions, so every routed shape is searched
    check_keepout_wires $keepout_box $holes
  } else {
    # Every layer up to TopMetal1 is covered, bar the fuse pins' gaps and
    # the Metal1 strip along the west face where the cut rows' rails end
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
      set allowed {}
      if {$layer eq "Metal1"} {
        lappend allowed [list $keepout_left $keepout_bottom [expr {$keepout_left + $clearance}] $die_top]
      }
      foreach hole $holes {
        if {[lindex $hole 1] eq $layer} {
          lappend allowed [lrange $hole 2 5]
        }
      }
      set rects {}
      foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $layer} {
          lappend rects [box_um $box]
        }
      }
      set open [uncovered $keepout_box $rects $allowed]
      if {$open ne ""} {
        fail [format "keep-out open on %s at (%.3f %.3f) to (%.3f %.3f)" $layer {*}$open]
      }
    }
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      lassign [box_um $box] left bottom right top
      if {[[$box getTechLayer] getName] eq "TopMetal2" && $right > $keepout_left + 0.01 && $top > $keepout_bottom + 0.01} {
        fail "keep-out blocked on TopMetal2"
      }
    }
  }
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        lassign [box_um $wire] left bottom right top
        if {![$wire isVia] && [[$wire getTechLayer] getName] ne "TopMetal2" && $right > $keepout_left + 0.01 && $top > $keepout_bottom + 0.01} {
          fail "$net wire on [[$wire getTechLayer] getName] in the keep-out"
        }
      }
    }
  }
  if {$::failures == $before} {
    pass [format "keep-out %s up to TopMetal1, %d fuse pin gaps of %.2f um" [expr {$final ? "free of routing" : "blocked"}] [llength $holes] $clearance]
  }

  # Pins
  set channel_left [expr {$west + $engine_width}]
  check_pins [list \
    [list {q0_*} left [expr {$die_top - $edge - 0.25 * $engine_height}] [expr {$die_top - $edge}]] \
    [list {q1_*} left $edge [expr {$edge + 0.25 * $engine_height}]] \
    [list {q2_* q3_*} bottom [expr {$channel_left - 80}] [expr {$channel_left + $channel + 80}]] \
    [list {s_axi_* axi_clk_en} top $grid_right $keepout_left] \
    [list {scan_* test_mode} right 0 $keepout_bottom] \
    [list {clk rst_n} bottom $grid_right $die_right] \
    [list {fuse_valid fuse_ready fuse_addr*} keepout_west $keepout_bottom $die_top] \
    [list {fuse_data*} keepout_south $keepout_left $die_right]]

  # Engine output buffers: each output drives one fixed buffer of its own
  # within 20 um of the pin, and antenna diodes besides
  set buffered 0
  set farthest 0.0
  foreach engine $engines {
    foreach iterm [$engine getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set where "[$engine getName]/[[$iterm getMTerm] getName]"
      set loads {}
      foreach load [[$iterm getNet] getITerms] {
        if {[$load getInst] ne $engine && [[[$load getInst] getMaster] getName] ne "sg13g2_antennanp"} {
          lappend loads $load
        }
      }
      set ports [llength [[$iterm getNet] getBTerms]]
      if {[llength $loads] != 1 || $ports > 0} {
        fail "$where drives [llength $loads] cells and $ports ports, not one buffer"
        continue
      }
      set buffer [[lindex $loads 0] getInst]
      if {[[$buffer getMaster] getName] ne $settings(ENGINE_OUTPUT_BUFFER) || ![$buffer isFixed]} {
        fail "$where drives [$buffer getName] ([[$buffer getMaster] getName], [$buffer getPlacementStatus]), not a fixed $settings(ENGINE_OUTPUT_BUFFER)"
        continue
      }
      lassign [box_um [$iterm getBBox]] left bottom right top
      lassign [box_um [$buffer getBBox]] buffer_left buffer_bottom buffer_right buffer_top
      set distance [expr {abs(($left + $right - $buffer_left - $buffer_right) / 2) + abs(($bottom + $top - $buffer_bottom - $buffer_top) / 2)}]
      set farthest [expr {max($farthest, $distance)}]
      if {$distance > 20.0} {
        fail [format "%s buffer %s is %.1f um from the pin" $where [$buffer getName] $distance]
        continue
      }
      incr buffered
    }
  }
  pass [format "%d engine outputs buffered, at most %.1f um from the pin" $buffered $farthest]
}
pass "pins by side: $pins_on"

# SCAN
proc is_buffer { inst } {
  regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

# Loads of a net, looking through buffers and inverter pairs. Also reports
# the largest fanout of the nets passed on the way, and drops loads that see
# the net inverted.
proc loads_through_buffers { net fanout_name {inverted 0} } {
  upvar $fanout_name fanout
  set loads {}
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr count
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set flip [string match sg13g2_inv_* [[$inst getMaster] getName]]
      set next [[$inst findITerm [expr {$flip ? "Y" : "X"}]] getNet]
      if {$next ne "NULL"} {
        lappend loads {*}[loads_through_buffers $next fanout [expr {$inverted ^ $flip}]]
      }
    } elseif {!$inverted} {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr count
      if {!$inverted} {
        lappend loads $bterm
      }
    }
  }
  set fanout [expr {max($fanout, $count)}]
  return $loads
}

proc load_name { load } {
  if {[string match *dbBTerm* $load]} {
    return [$load getName]
  }
  return "[[$load getInst] getName]/[[$load getMTerm] getName]"
}

set scan_flops {}
set plain_flops {}
set gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_sdfrbp_[12]$} $master]} {
    lappend scan_flops $inst
  } elseif {[regexp {^sg13g2_(s?df|sdfbb|dll)} $master]} {
    lappend plain_flops $inst
  } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
    lappend gates $inst
  }
}
if {[llength $plain_flops] > 0} {
  fail "[llength $plain_flops] registers are not scan flops, such as [[lindex $plain_flops 0] getName]"
} else {
  pass "[llength $scan_flops] registers, all scan flops"
}

# Scan enable tree
set fanout 0
set enable_loads [loads_through_buffers [[$block findBTerm scan_en] getNet] fanout]
set reached [dict create]
foreach load $enable_loads {
  dict set reached [load_name $load] 1
}
set missing 0
foreach inst [concat $scan_flops $gates] {
  if {[$inst findITerm SCE] eq "NULL"} {
    fail "clock gate [$inst getName] has no test enable"
  } elseif {![dict exists $reached "[$inst getName]/SCE"]} {
    incr missing
  }
}
if {$missing > 0} {
  fail "$missing scan flops or clock gates do not take scan_en"
} elseif {$fanout > 32} {
  fail "scan_en drives $fanout loads from one net, with no buffer tree"
} else {
  pass "scan_en reaches [llength $scan_flops] scan flops and [llength $gates] clock gates, largest fanout $fanout"
}

# Chains
set engines [instances_of bira_engine]
set chain_count [expr {$level eq "bira_engine" ? 2 : 8}]
set on_chain [dict create]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]

  # At the top, the port feeds the engine's chain, whose scan_out starts the
  # top's own segment.
  if {$level eq "bira_top"} {
    set engine [$block findInst "u_eng[expr {$chain / 2}]"]
    set engine_chain [expr {$chain % 2}]
    set fanout 0
    set ins {}
    foreach load [loads_through_buffers $net fanout] {
      if {[catch {[[$load getInst] getMaster] getName} master]} {
        set master ""
      }
      if {!$final || ![string match "sg13g2_antenna*" $master]} {
        lappend ins [load_name $load]
      }
    }
    if {$ins ne [list "[$engine getName]/scan_in\[$engine_chain\]"]} {
      fail "scan_in\[$chain\] reaches '$ins', not [$engine getName]/scan_in\[$engine_chain\]"
    }
    set net [[$engine findITerm "scan_out\[$engine_chain\]"] getNet]
  }
  set length 0
  set last ""
  set end ""
  while {$net ne "NULL"} {
    set fanout 0
    set next ""
    set ends {}
    foreach load [loads_through_buffers $net fanout] {
      if {[string match *dbBTerm* $load]} {
        if {[string match scan_out* [$load getName]]} {
          lappend ends $load
        }
      } elseif {[[[$load getInst] getMaster] isBlock]} {
        if {[string match scan_in* [[$load getMTerm] getName]]} {
          lappend ends $load
        }
      } elseif {[[$load getMTerm] getName] eq "SCD"} {
        lappend next [$load getInst]
      }
    }
    if {[llength $next] == 1} {
      set last [lindex $next 0]
      if {[dict exists $on_chain [$last getName]]} {
        fail "chain $chain runs into [$last getName] a second time"
        break
      }
      dict set on_chain [$last getName] $chain
      incr length
      set net [[$last findITerm Q] getNet]
      if {$net eq "NULL"} {
        set net [[$last findITerm Q_N] getNet]
      }
    } elseif {[llength $next] == 0 && [llength $ends] == 1} {
      set end [load_name [lindex $ends 0]]
      break
    } else {
      fail "chain $chain forks or stops after $length flops"
      break
    }
  }
  lappend lengths $length

  if {$last ne "" && [string match *stage1* [$last getName]]} {
    fail "chain $chain ends on the synchronizer stage [$last getName]"
  }
  set expected "scan_out\[$chain\]"
  if {$end ne $expected} {
    fail "chain $chain ends at '$end', not at $expected"
  }
}
set stitched [dict size $on_chain]
if {$stitched != [llength $scan_flops]} {
  fail "[expr {[llength $scan_flops] - $stitched}] scan flops are on no chain"
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest > 1.05 * $shortest + 1} {
  fail "chains from $shortest to $longest flops are not balanced"
}
pass "$chain_count chains of $shortest to $longest flops hold $stitched scan flops"

# RESULT
if {$failures > 0} {
  puts "FLOORPLAN CHECK FAIL: $failures"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
