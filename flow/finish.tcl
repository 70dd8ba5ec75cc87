# Fill, final checks and the sign-off DEF, netlist and parasitics

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/macros.tcl
set_thread_count $thread_count
source $::env(FLOW_DIR)/corners.tcl
read_db $build_dir/[expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : "8_recover"}].odb

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(FLOW_DIR)/parasitics.tcl
use_extraction_rules $platform_dir/rcx_patterns.rules

# Fill, decap first where a gap takes one. Each threshold voltage has its own
# implant layer, so gaps are filled with the flavour of their neighbours.
set fill_cells {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose
check_macros
check_supplies

# Rows must be full for the deck: every site is a cell, a tap, a filler or
# under a macro.
set block [ord::get_db_block]
set row_sites 0
foreach row [$block getRows] {
  incr row_sites [$row getSiteCount]
}
set filled_sites 0
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    incr filled_sites [expr {[$master getWidth] / $site_width}]
  }
}
puts "rows: $filled_sites of $row_sites sites taken"
if {$filled_sites != $row_sites} {
  error "[expr {$row_sites - $filled_sites}] sites are left empty"
}

# Router rules on the filled layout
set drc_report $build_dir/9_final.drc.rpt
drt::check_drc -output_file $drc_report
set violations 0
set report [open $drc_report]
foreach line [split [read $report] \n] {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $report
puts "router violations: $violations"

write_db $build_dir/9_final.odb
write_def $build_dir/9_final.def
write_verilog $build_dir/9_final.v
write_verilog -include_pwr_gnd $build_dir/9_final.pwr.v

# Extracted timing at both corners
read_routed_parasitics $build_dir/9_final.def $build_dir/9_final.spef
set report [open $build_dir/9_final.timing.rpt w]
report_corner_slack $report final
close $report
puts [exec cat $build_dir/9_final.timing.rpt]

# Hold buffers, and those in front of each kind of macro: every buffer of
# the repair's hold naming between a macro input and the gate that drives it
set hold_total 0
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]} [$inst getName]]} {
    incr hold_total
  }
}
set report [open $build_dir/9_final.hold.rpt w]
puts $report [format "%-18s %7s %13s" group inputs hold_buffers]
dict for {role names} [find_macro_roles $macro_roles] {
  set inputs 0
  set buffers {}
  foreach name $names {
    foreach iterm [[$block findInst $name] getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
        continue
      }
      incr inputs
      set net [$iterm getNet]
      for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach pin [$net getITerms] {
          if {[$pin isOutputSignal]} {
            set driver [$pin getInst]
          }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
          break
        }
        if {[regexp {^hold[0-9]} [$driver getName]]} {
          lappend buffers [$driver getName]
        }
        set net [[$driver findITerm A] getNet]
      }
    }
  }
  puts $report [format "%-18s %7d %13d" $role $inputs [llength [lsort -unique $buffers]]]
}
puts $report [format "%-18s %7s %13d" all "" $hold_total]
close $report
puts [exec cat $build_dir/9_final.hold.rpt]
