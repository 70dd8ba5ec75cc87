# Outline: the bounding box of the L, 1.6 times as wide as tall, on a 4.32 um step
# in height so that rows, M4 tracks and the notch's edges line up
set box_height 168.48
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

# Die and rows: the north-east quarter is the notch that holds the beam
# controller. The polygon die blocks every layer in the notch by itself.
set arm_x [expr {$box_width / 2}]
set arm_y [expr {$box_height / 2}]
set outline [list 0 0 $box_width 0 $box_width $arm_y $arm_x $arm_y $arm_x $box_height 0 $box_height]

# The rows stop one row short of the notch's south edge, since the rail on that
# edge would lie half in the notch's blockage and stay unconnected.
set row_h 0.27
set core_outline [list 0 0 $box_width 0 $box_width [expr {$arm_y - $row_h}] $arm_x [expr {$arm_y - $row_h}] \
  $arm_x $box_height 0 $box_height]
initialize_floorplan -die_area $outline -core_area $core_outline -site $site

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

proc place_at {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

# Slot buffers: two facing pairs flush with the north edge, one pair a slot
set slot_y [on_m4_grid [expr {$box_height - $slot_h}]]
lassign [dict get $roles slot_buffer] slot0 slot1 slot2 slot3
place_at $slot0 0 $slot_y MY
place_at $slot1 [expr {$slot_w + $slot_channel}] $slot_y R0
place_at $slot2 [expr {2 * $slot_w + $slot_channel}] $slot_y MY
place_at $slot3 [expr {3 * $slot_w + 2 * $slot_channel}] $slot_y R0

# Frozen-mask memory and candidate queue: a band above the register bank's strip
set queue_y [on_m4_grid $regbank_strip]
set mask_x 0
set queue0_x [expr {$mask_x + $queue_w + $mask_channel}]
set queue1_x [expr {$queue0_x + $queue_w + $queue_channel}]
place_at [dict get $roles frozen_mask] $mask_x $queue_y MY
lassign [dict get $roles candidate_queue] queue0 queue1
place_at $queue0 $queue0_x $queue_y MY
place_at $queue1 $queue1_x $queue_y R0

# Path memories: two groups of four, one macro high and side by side rather
# than stacked, so that a north-south cut through the south arm meets one
# memory at most and keeps about 50 um open on M2 to M4. The first group hangs
# from the notch's south edge as back-to-back pairs around one channel, the
# second stands in the south-east corner as two facing pairs.
set upper_x [expr {$queue1_x + $queue_w + $min_macro_gap}]
set upper_y [expr {floor(($arm_y - $path_h) / 0.048 + 1e-6) * 0.048}]
set upper_w [expr {4 * $path_w + $upper_path_channel}]
set lower_w [expr {4 * $path_w + 2 * $lower_path_channel}]
set lower_x [expr {$box_width - $lower_w}]
if {$upper_x + $upper_w > $lower_x} {
  error "path memory groups overlap by [format %.2f [expr {$upper_x + $upper_w - $lower_x}]] um east to west"
}
lassign [dict get $roles path_memory] path0 path1 path2 path3 path4 path5 path6 path7
place_at $path0 $upper_x $upper_y R0
place_at $path1 [expr {$upper_x + $path_w}] $upper_y MY
place_at $path2 [expr {$upper_x + 2 * $path_w + $upper_path_channel}] $upper_y R0
place_at $path3 [expr {$upper_x + 3 * $path_w + $upper_path_channel}] $upper_y MY
place_at $path4 $lower_x 0 MY
place_at $path5 [expr {$lower_x + $path_w + $lower_path_channel}] 0 R0
place_at $path6 [expr {$lower_x + 2 * $path_w + $lower_path_channel}] 0 MY
place_at $path7 [expr {$lower_x + 3 * $path_w + 2 * $lower_path_channel}] 0 R0

# Traceback pair: one column backed onto the last slot buffer, pins east into
# the channel along the notch's west edge, next to extraction at the inner corner
set traceback_x [expr {3 * $slot_w + 2 * $slot_channel}]
set traceback_x [expr {$traceback_x + $slot_w}]
lassign [dict get $roles traceback] traceback0 traceback1
set traceback0_y [expr {floor(($box_height - 2 * $traceback_h - $traceback_gap) / 0.048 + 1e-6) * 0.048}]
place_at $traceback0 $traceback_x $traceback0_y MY
place_at $traceback1 $traceback_x [on_m4_grid [expr {$box_height - $traceback_h}]] MY
set traceback_channel_w [expr {$arm_x - $traceback_x - $traceback_w}]
if {$traceback_channel_w < $min_macro_gap + 2 * $macro_halo} {
  error "traceback channel along the notch is only [format %.2f $traceback_channel_w] um"
}

# Schedule memory: flush with the east edge under the notch, pins west into
# the open area above the second path group
set schedule_x [expr {$box_width - $schedule_w}]
set schedule_y [expr {$arm_y - $schedule_h}]
place_at [dict get $roles schedule] $schedule_x $schedule_y R0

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
# An edge is named by the way it faces, so the notch's west edge faces east.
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
      west   { place_pin -pin_name $name -layer $layer -location [list [expr {$edge_at + $depth / 2}] $track] -pin_size [list $depth $width] }
      east   { place_pin -pin_name $name -layer $layer -location [list [expr {$edge_at - $depth / 2}] $track] -pin_size [list $depth $width] }
      south  { place_pin -pin_name $name -layer $layer -location [list $track [expr {$edge_at + $depth / 2}]] -pin_size [list $width $depth] }
      north  { place_pin -pin_name $name -layer $layer -location [list $track [expr {$edge_at - $depth / 2}]] -pin_size [list $width $depth] }
    }
    set along [expr {$along + $pitch}]
  }
}

# LLR input: west edge, between the mask memory and the slot buffers, centred
# in the free band
set names [port_names [dict get $pin_groups west]]
set band_low [expr {$queue_y + $queue_h + $macro_halo}]
set band_high [expr {$slot_y - $macro_halo}]
set start [expr {($band_low + $band_high - ([llength $names] - 1) * $pin_pitch) / 2}]
if {$start < $band_low} {
  error "LLR pins do not fit on the west edge below the slot buffers"
}
place_pin_row $names west 0 $start $pin_pitch $pin_layer_horizontal

# Symbol timing: the south end of the notch's west edge, from the inner corner up
set names [port_names [dict get $pin_groups notch_west]]
place_pin_row $names east $arm_x [expr {$arm_y + 1.0}] $pin_pitch $pin_layer_horizontal

# Beam command: the west end of the notch's south edge, from the inner corner east
set names [port_names [dict get $pin_groups notch_south]]
place_pin_row $names north $arm_y [expr {$arm_x + 1.0}] $pin_pitch $pin_layer_vertical

# Clocks, resets, test and AXI4-Lite: the south edge below the register bank
set names [port_names [dict get $pin_groups south]]
place_pin_row $names south 0 4.0 $pin_pitch $pin_layer_vertical

# Pin order, for the beam controller's side of the notch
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

# The notch's blockage on the pin layers is cut back 0.1 um at each pin on
# its edges. Where it touches a pin, the router's checker reads the pin as a
# short and an end-of-line fault, and a blockage stepped back along the whole
# edge lets other wires come closer to the notch than its outline allows.
set inset [expr {round(0.1 * $units)}]
set cut_half [expr {round(0.1 * $units)}]
set notch_pins [dict create]
foreach {group layer} [list notch_west $pin_layer_horizontal notch_south $pin_layer_vertical] {
  foreach name [port_names [dict get $pin_groups $group]] {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    if {$layer eq $pin_layer_horizontal} {
      dict lappend notch_pins $layer [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      dict lappend notch_pins $layer [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}

proc block_notch {layer x1 y1 x2 y2} {
  if {$x2 > $x1 && $y2 > $y1} {
    odb::dbObstruction_create [ord::get_db_block] $layer $x1 $y1 $x2 $y2
  }
}

# On M2 it steps back 0.04 um from the west edge, because the rails that end
# at the notch's corners break their end-of-line keep-out against it.
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  set name [$layer getName]
  if {[$obstruction getInstance] ne "NULL" || ($name ne "M2" && ![dict exists $notch_pins $name])} {
    continue
  }
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
  odb::dbObstruction_destroy $obstruction
  if {$name eq "M2"} {
    block_notch $layer [expr {$x1 + round(0.04 * $units)}] $y1 $x2 $y2
    continue
  }
  set start [expr {$name eq $pin_layer_horizontal ? $y1 : $x1}]
  foreach centre [lsort -integer [dict get $notch_pins $name]] {
    set low [expr {$centre - $cut_half}]
    set high [expr {$centre + $cut_half}]
    if {$name eq $pin_layer_horizontal} {
      block_notch $layer $x1 $start $x2 $low
      block_notch $layer [expr {$x1 + $inset}] $low $x2 $high
    } else {
      block_notch $layer $start $y1 $low $y2
      block_notch $layer $low [expr {$y1 + $inset}] $high $y2
    }
    set start $high
  }
  if {$name eq $pin_layer_horizontal} {
    block_notch $layer $x1 $start $x2 $y2
  } else {
    block_notch $layer $start $y1 $x2 $y2
  }
}

# Rows around macros and taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
