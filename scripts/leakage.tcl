# Cell leakage of a routed layout at SS and TT, from the flow's power report,
# with the memories left out: their views are typical only and give the same
# leakage at every corner. LEAK_DB and LEAK_SPEF name the layout, LEAK_LABEL
# the line's label.

source $::env(FLOW_DIR)/settings.tcl
set_thread_count $thread_count
set timing_corners {slow typical}
source $::env(FLOW_DIR)/corners.tcl

foreach name {LEAK_DB LEAK_SPEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    error "leakage: $name is not set or names no file"
  }
}
read_db $::env(LEAK_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(FLOW_DIR)/parasitics.tcl
read_spef $::env(LEAK_SPEF)

# design_power gives the total, then the sequential, combinational, clock,
# macro and pad groups, four figures each (internal, switching, leakage,
# total); the total leakage less the macros' is the cells'.
proc cell_leakage {corner} {
  set power [sta::design_power [sta::find_corner $corner]]
  if {[llength $power] < 24} {
    error "leakage: the power report of corner $corner has [llength $power] figures, not 24"
  }
  set cells [expr {1e3 * ([lindex $power 2] - [lindex $power 18])}]
  if {$cells <= 0} {
    error "leakage: cell leakage at corner $corner reads $cells mW"
  }
  return $cells
}

set counts {R 0 L 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $master] && [regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    dict incr counts $flavour
  }
}
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set label [expr {[info exists ::env(LEAK_LABEL)] ? $::env(LEAK_LABEL) : [file rootname [file tail $::env(LEAK_DB)]]}]
puts [format "leakage %s cells SS %.3f mW TT %.4f mW, RVT %.1f %%, LVT %.1f %%, SLVT %.1f %% of %d logic cells" \
  $label [cell_leakage slow] [cell_leakage typical] \
  {*}[lmap flavour {R L SL} {expr {100.0 * [dict get $counts $flavour] / $total}}] $total]
