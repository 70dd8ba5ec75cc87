# Wire estimates and routing layers

source $platform_dir/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the drop analysis.
foreach {layer resistance} $upper_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}

set_routing_layers -signal $signal_layers -clock $clock_layers

# Commands and options of the place-and-route tool's own come from the hooks
# that PNR_HOOKS names. These defaults run in plain OpenROAD.
set global_route_setup_options {}
set hold_missed_options {}
proc use_extraction_rules {rules} {}
proc trial_begin {} {
  error "a trial needs the place-and-route tool's hooks (PNR_HOOKS)"
}
proc trial_undo {} {
  error "a trial needs the place-and-route tool's hooks (PNR_HOOKS)"
}
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}

# The router's own extraction reads about 9% more wire capacitance than the
# sign-off's extractor on the same rules file, which costs some 18 ps of setup
# on the worst path at SS. Routed timing therefore reads a SPEF from
# OpenROAD's extractor. It can't open this database, so it gets a DEF, which
# must be written after the last change to the layout.
proc read_routed_parasitics {def spef} {
  set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
  exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef \
    $openroad -no_splash -threads $::thread_count -exit $::env(FLOW_DIR)/extract.tcl \
    > [file rootname $spef].extract.log 2>@1
  read_spef $spef
}
