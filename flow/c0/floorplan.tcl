# Outline: a rectangle 1.6 times as wide as tall, on a 4.32 um step in height
# so that rows and M4 tracks line up at both edges
set box_height 146.88
set box_width [expr {1.6 * $box_height}]

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/macros.tcl
set_thread_count $thread_count

# Views and netlist
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
source $::env(FLOW_DIR)/libraries.tcl
read_verilog $::env(FLOW_NETLIST)
link_design $design_top

# Die and rows
initialize_floorplan -die_area [list 0 0 $box_width $box_height] -core_area [list 0 0 $box_width $box_height] -site $site

# Routing tracks; M2 has seven tracks in each 0.27 um row
foreach {layer x_offset x_pitch y_offset y_pitch} {
  M1 0.009 0.036 0.009 0.036
  M3 0.009 0.036 0.009 0.036
  M4 0.009 0.036 0.012 0.048
  M5 0.012 0.048 0.012 0.048
  M6 0.012 0.048 0.016 0.064
  M7 0.016 0.064 0.016 0.064
  M8 0.116 0.080 0.116 0.080
  M9 0.116 0.080 0.116 0.080
} {
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
}

# Macro roles
set roles [find_macro_roles $macro_roles]
lassign [macro_size fakeram_256x64] slot_w slot_h
lassign [macro_size fakeram7_64x256] queue_w queue_h
lassign [macro_size fakeregfile_128x64] path_w path_h
lassign [macro_size fakeram7_256x32] traceback_w traceback_h
lassign [macro_size fakeram7_64x28] schedule_w schedule_h

# Macro pins lie on M4 at the west side of an unflipped macro. A macro origin on
# the 48 nm M4 grid puts every pin on a track.
proc on_m4_grid {y} {
  expr {ceil($y / 0.048 - 1e-6) * 0.048}
}

proc below_on_m4_grid {y} {
  expr {floor($y / 0.048 + 1e-6) * 0.048}
}

proc place_at {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

# Slot buffers: two facing pairs flush with the north edge at the west end,
# one pair a slot, next to the LLR pins and rate recovery below them
set slot_y [on_m4_grid [expr {$box_height - $slot_h}]]
lassign [dict get $roles slot_buffer] slot0 slot1 slot2 slot3
place_at $slot0 0 $slot_y MY
place_at $slot1 [expr {$slot_w + $slot_channel}] $slot_y R0
place_at $slot2 [expr {2 * $slot_w + $slot_channel}] $slot_y MY
place_at $slot3 [expr {3 * $slot_w + 2 * $slot_channel}] $slot_y R0
set slot_east [expr {4 * $slot_w + 2 * $slot_channel}]

# Frozen-mask memory and candidate queue: a band above the register bank's
# strip, the queue pair's channel open to rate recovery in the north and the
# decoder in the east
set queue_y [on_m4_grid $regbank_strip]
set mask_x 0
set queue0_x [expr {$mask_x + $queue_w + $mask_channel}]
set queue1_x [expr {$queue0_x + $queue_w + $queue_channel}]
place_at [dict get $roles frozen_mask] $mask_x $queue_y MY
lassign [dict get $roles candidate_queue] queue0 queue1
place_at $queue0 $queue0_x $queue_y MY
place_at $queue1 $queue1_x $queue_y R0
set queue_east [expr {$queue1_x + $queue_w}]

# Traceback pair: a facing pair flush with the north edge, the first backed
# onto the last slot buffer, its channel open south to extraction
lassign [dict get $roles traceback] traceback0 traceback1
set traceback_y [on_m4_grid [expr {$box_height - $traceback_h}]]
set traceback1_x [expr {$slot_east + $traceback_w + $traceback_channel}]
place_at $traceback0 $slot_east $traceback_y MY
place_at $traceback1 $traceback1_x $traceback_y R0
set traceback_east [expr {$traceback1_x + $traceback_w}]

# Path memories: two groups of four at the east end, one flush with the north
# edge and one with the south edge, each two facing pairs around the
# processing elements of its paths. The crossbar and survivor logic fill the
# band between the groups.
set path_group_w [expr {4 * $path_w + 2 * $path_channel}]
set path_x [expr {$box_width - $path_group_w}]
if {$path_x - max($traceback_east, $queue_east) < $min_macro_gap} {
  error "path memories come within [format %.2f [expr {$path_x - max($traceback_east, $queue_east)}]] um of the west macros"
}
lassign [dict get $roles path_memory] path0 path1 path2 path3 path4 path5 path6 path7
set north_y [below_on_m4_grid [expr {$box_height - $path_h}]]
foreach {name column y} [list $path0 0 $north_y $path1 1 $north_y $path2 2 $north_y $path3 3 $north_y \
                           $path4 0 0 $path5 1 0 $path6 2 0 $path7 3 0] {
  set x [expr {$path_x + $column * $path_w + ($column + 1) / 2 * $path_channel}]
  place_at $name $x $y [expr {$column % 2 ? "R0" : "MY"}]
}

# Schedule memory: midway up the east edge, its pins east into a channel
# that holds the applicator and ends at the beam and symbol pins
set schedule_x [expr {$box_width - $schedule_channel - $schedule_w}]
set schedule_y [on_m4_grid [expr {($box_height - $schedule_h) / 2}]]
place_at [dict get $roles schedule] $schedule_x $schedule_y MY

# Halos: no cells within 2 um of a macro
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x1 [expr {max(0.0, double([$box xMin]) / $units - $macro_halo)}]
  set y1 [expr {max(0.0, double([$box yMin]) / $units - $macro_halo)}]
  set x2 [expr {min($box_width, double([$box xMax]) / $units + $macro_halo)}]
  set y2 [expr {min($box_height, double([$box yMax]) / $units + $macro_halo)}]
  create_blockage -region [list $x1 $y1 $x2 $y2]
}

# Pins
# Each pin sits on a track of its layer, inside the die and touching its edge.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set ports [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
    if {$ports eq ""} {
      error "no port matches $pattern"
    }
    lappend names {*}$ports
  }
  return $names
}

# A pin beside a supply strap of its layer breaks the strap's wide-metal and
# end-of-line spacing, so such pins move on to the first track clear of it.
# The straps of a layer alternate between the supplies at half their pitch.
set strap_keepouts {}
foreach {layer width pitch offset} $grid_straps {
  dict set strap_keepouts $layer [list $offset [expr {$pitch / 2}] [expr {$width / 2 + 0.14}]]
}

proc place_pin_row {names edge edge_at start pitch layer} {
  global strap_keepouts
  set depth 0.2
  set width 0.024
  set along $start
  foreach name $names {
    set track [expr {round(($along - 0.012) / 0.048) * 0.048 + 0.012}]
    if {[dict exists $strap_keepouts $layer]} {
      lassign [dict get $strap_keepouts $layer] offset step clearance
      while {abs($track - $offset - round(($track - $offset) / $step) * $step) < $clearance} {
        set track [expr {$track + 0.048}]
      }
    }
    switch $edge {
      west  { place_pin -pin_name $name -layer $layer -location [list [expr {$edge_at + $depth / 2}] $track] -pin_size [list $depth $width] }
      east  { place_pin -pin_name $name -layer $layer -location [list [expr {$edge_at - $depth / 2}] $track] -pin_size [list $depth $width] }
      south { place_pin -pin_name $name -layer $layer -location [list $track [expr {$edge_at + $depth / 2}]] -pin_size [list $width $depth] }
    }
    set along [expr {$along + $pitch}]
  }
}

# LLR input: west edge, centred in the band between the mask memory and the
# slot buffers
set names [port_names [dict get $pin_groups west]]
set band_low [expr {$queue_y + $queue_h + $macro_halo}]
set band_high [expr {$slot_y - $macro_halo}]
set start [expr {($band_low + $band_high - ([llength $names] - 1) * $llr_pin_pitch) / 2}]
if {$start < $band_low} {
  error "LLR pins do not fit on the west edge between the mask memory and the slot buffers"
}
place_pin_row $names west 0 $start $llr_pin_pitch $pin_layer_horizontal

# Beam command and symbol timing: east edge, centred on the schedule memory,
# between the two path memory groups
set names [port_names [dict get $pin_groups east]]
set band_low [expr {$path_h + $macro_halo}]
set band_high [expr {$north_y - $macro_halo}]
set start [expr {$schedule_y + $schedule_h / 2 - ([llength $names] - 1) * $pin_pitch / 2}]
if {$start < $band_low || $start + ([llength $names] - 1) * $pin_pitch > $band_high} {
  error "beam and symbol pins do not fit on the east edge between the path memories"
}
place_pin_row $names east $box_width $start $pin_pitch $pin_layer_horizontal

# Clocks, resets, test and AXI4-Lite: the south edge below the register bank
set names [port_names [dict get $pin_groups south]]
place_pin_row $names south 0 4.0 $pin_pitch $pin_layer_vertical

# Pin order along each edge
set pin_table [open $build_dir/1_floorplan.pins.tsv w]
puts $pin_table "edge\tport\tx_um\ty_um"
foreach {edge patterns} $pin_groups {
  foreach name [port_names $patterns] {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    puts $pin_table [format "%s\t%s\t%.3f\t%.3f" $edge $name \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
  }
}
close $pin_table

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin"
  }
}

# Rows around macros and taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
