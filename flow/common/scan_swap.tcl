source $::env(DESIGN_FLOW_DIR)/common/scan_util.tcl

# SWAP FLOPS FOR SCAN FLOPS
# The scan flop has two more pins than the plain one, so each flop is
# rebuilt under its own name rather than given a new master.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [port_net scan_en]
set swapped 0

foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_dfrbpq?_([12])$} [[$inst getMaster] getName] -> drive]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster sg13g2_sdfrbp_$drive] $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  incr swapped
}
puts "Scan: $swapped flops swapped for scan flops"

# CLOCK GATES
# Every clock gate must already take scan_en as its test enable.
set loose {}
foreach inst [$block getInsts] {
  set sce [$inst findITerm SCE]
  if {$sce eq "NULL" || [is_scan_flop $inst]} {
    continue
  }
  if {![driven_by_port [$sce getNet] scan_en]} {
    set drivers {}
    foreach iterm [[$sce getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [[[$iterm getInst] getMaster] getName]
      }
    }
    lappend loose "[$inst getName] on [[$sce getNet] getName] from $drivers"
  }
}
if {[llength $loose] > 0} {
  error "Scan: clock gates without scan_en on their test enable: [lrange $loose 0 9]"
}
