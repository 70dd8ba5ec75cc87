# Revision A1: CTRL bit 1 (sched_hold) made from the base's spare cells, in metal only

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/checks.tcl
set_thread_count $thread_count
source $::env(FLOW_DIR)/corners.tcl
set a1_dir $::env(A1_BUILD)
file mkdir $a1_dir
read_db $build_dir/9_final.odb
set block [ord::get_db_block]

proc count_violations {drc_report} {
  set violations 0
  set report [open $drc_report]
  foreach line [split [read $report] \n] {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $report
  return $violations
}

# The start of the frozen check, and the base's placement to compare with
write_def $a1_dir/start.def
set base_place {}
foreach inst [$block getInsts] {
  dict set base_place [$inst getName] [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(FLOW_DIR)/parasitics.tcl
use_extraction_rules $platform_dir/rcx_patterns.rules
set drc_report $a1_dir/start.drc.rpt
drt::check_drc -output_file $drc_report
set start_violations [count_violations $drc_report]

# Netlist queries
# Nets and cells are found from the registers, which keep their RTL names,
# and from what the logic between them computes. A net's function is taken
# as a truth table over a few variable nets, through the Liberty functions.
set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [regexp {^([^$]+)\$} [string map {\\ {}} [$inst getName]] -> rtl_name]} {
    dict lappend registers $rtl_name $inst
  }
}
proc register {name} {
  set found [expr {[dict exists $::registers $name] ? [dict get $::registers $name] : {}}]
  if {[llength $found] != 1} {
    error "register $name: [llength $found] instances in the base"
  }
  return [lindex $found 0]
}
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "instance $name is not in the base"
  }
  return $inst
}
proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is open"
  }
  return $net
}
proc driver {net} {
  set outputs [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }]
  if {[llength $outputs] != 1} {
    return ""
  }
  return [lindex $outputs 0]
}
proc is_logic {inst} {
  expr {![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]}
}
set cell_functions {}
proc cell_function {master pin} {
  global cell_functions
  if {![dict exists $cell_functions $master/$pin]} {
    set port [lindex [get_lib_pins -quiet */$master/$pin] 0]
    dict set cell_functions $master/$pin [expr {$port eq "" ? "" : [$port function]}]
  }
  return [dict get $cell_functions $master/$pin]
}

# Truth tables of n variables are integers of 2^n bits, variable k being 1
# in the bits whose index has bit k set. They are compared as numbers only,
# since a string comparison converts one to decimal, which takes minutes.
proc set_variables {nets} {
  global table table_mask variable_names outside
  set size [expr {1 << [llength $nets]}]
  set table_mask [expr {(1 << $size) - 1}]
  set table {}
  set outside {}
  set variable_names {}
  set index 0
  foreach net $nets {
    set width [expr {1 << $index}]
    set column [expr {((1 << $width) - 1) << $width}]
    for {set length [expr {2 * $width}]} {$length < $size} {incr length $length} {
      set column [expr {$column | ($column << $length)}]
    }
    dict set table [$net getName] $column
    lappend variable_names [$net getName]
    incr index
  }
}
proc net_table {net} {
  global table table_mask outside
  set name [$net getName]
  if {[dict exists $table $name]} {
    return [dict get $table $name]
  }
  if {[dict exists $outside $name]} {
    error "net $name depends on more than the variables"
  }
  dict set outside $name 1
  set output [driver $net]
  if {$output eq "" || ![is_logic [$output getInst]]} {
    error "net $name depends on more than the variables"
  }
  set inst [$output getInst]
  set function [cell_function [[$inst getMaster] getName] [[$output getMTerm] getName]]
  if {$function in {0 1}} {
    set value [expr {$function ? $table_mask : 0}]
  } else {
    set inputs {}
    foreach pin [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z_0-9]*} $function]] {
      dict set inputs $pin [net_table [pin_net $inst $pin]]
    }
    set value [expr [regsub -all {[A-Za-z_][A-Za-z_0-9]*} [string map {! ~ * & + |} $function] {[dict get $inputs &]}]]
    set value [expr {$value & $table_mask}]
  }
  dict unset outside $name
  dict set table $name $value
  return $value
}
proc has_table {net} {
  expr {![catch {net_table $net}]}
}

# Nets of the logic cone ahead of a net, up to registers and variables
proc fanin_nets {net} {
  set seen [dict create [$net getName] $net]
  set queue [list $net]
  while {$queue ne ""} {
    set queue [lassign $queue net]
    set output [driver $net]
    if {$output eq "" || ![is_logic [$output getInst]] || [$net getName] in $::variable_names} {
      continue
    }
    foreach iterm [[$output getInst] getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL" && ![dict exists $seen [$input getName]]} {
        dict set seen [$input getName] $input
        lappend queue $input
      }
    }
  }
  return [dict values $seen]
}

# Nets that repeat a net through buffers and inverters, each with its parity
proc repeated_nets {net} {
  set found [list [list $net 0]]
  for {set index 0} {$index < [llength $found]} {incr index} {
    lassign [lindex $found $index] net parity
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_logic $inst]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        set function [cell_function [[$inst getMaster] getName] [[$output getMTerm] getName]]
        if {$function eq $pin} {
          lappend found [list [$output getNet] $parity]
        } elseif {$function eq "!$pin"} {
          lappend found [list [$output getNet] [expr {1 - $parity}]]
        }
      }
    }
  }
  return $found
}

# Distance from a cell to the nearest cell on a net, in database units
proc distance {inst net} {
  set box [$inst getBBox]
  set x [expr {[$box xMin] + [$box xMax]}]
  set y [expr {[$box yMin] + [$box yMax]}]
  set nearest ""
  foreach iterm [$net getITerms] {
    set other [[$iterm getInst] getBBox]
    set span [expr {(abs([$other xMin] + [$other xMax] - $x) + abs([$other yMin] + [$other yMax] - $y)) / 2}]
    if {$nearest eq "" || $span < $nearest} {
      set nearest $span
    }
  }
  return $nearest
}
proc nearest {inst nets what} {
  if {$nets eq ""} {
    error "no net in the base carries $what"
  }
  set best [lindex $nets 0]
  foreach net $nets {
    if {[distance $inst $net] < [distance $inst $best]} {
      set best $net
    }
  }
  return $best
}

# Two nets of a cone whose AND (or with complement, NOR) is the target.
# Buffered copies give equal pairs, and the one nearest the spare is taken.
proc pair_for {nets target complement spare what} {
  global table_mask
  set fits {}
  foreach net $nets {
    if {![has_table $net]} {
      continue
    }
    set value [expr {$complement ? ~[net_table $net] & $table_mask : [net_table $net]}]
    if {($value & $target) == $target} {
      lappend fits [list $net $value]
    }
  }
  set best {}
  foreach first $fits {
    foreach second $fits {
      lassign $first net1 value1
      lassign $second net2 value2
      if {[$net1 getName] >= [$net2 getName] || ($value1 & $value2) != $target} {
        continue
      }
      set cost [expr {[distance $spare $net1] + [distance $spare $net2]}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $net1 $net2]
      }
    }
  }
  if {$best eq ""} {
    error "no two nets in the base give $what"
  }
  return [lrange $best 1 2]
}

# Spare group 17, beside the register bank: the flop, its next state and the
# read-back decode. The OR into the read data comes from group 9, beside that
# register, which keeps the register's own path short.
set hold_flop [find_inst spare_17_sdfhx1_1]
set write_nand [find_inst spare_17_nand2xp5_1]
set write_inverter [find_inst spare_17_invx1_1]
set next_mux [find_inst spare_17_oai22xp5_1]
set next_reset [find_inst spare_17_oa21x2_1]
set read_nor [find_inst spare_17_nor2xp33_1]
set read_buffer [find_inst spare_17_bufx2_1]
set hold_inverter [find_inst spare_17_invx1_2]
set read_or [find_inst spare_09_ao21x1_1]

# CTRL.enable as the base has it, D = reset_n & (write ? w_data[0] : enable),
# where a CTRL write is aw_addr[7:2] == 1 with w_strb[0] and reset_n leaves
# the register reset's bypass gate. The other variables are flops' QN.
set enable_flop [register u_regbank.cfg_enable]
set reset_root [pin_net [find_inst u_reg_reset.u_logic_bypass] Y]
set write_variables [lmap bit {2 3 4 5 6 7} { pin_net [register u_regbank.aw_addr\[$bit\]] QN }]
lappend write_variables [pin_net [register u_regbank.w_strb\[0\]] QN] [pin_net [register u_regbank.w_data\[0\]] QN] \
  [pin_net $enable_flop QN] $reset_root
set_variables $write_variables
lassign [lmap net $write_variables { net_table $net }] a2_n a3_n a4_n a5_n a6_n a7_n strobe0_n data0_n enable_n reset_n
set ctrl_write [expr {~$a2_n & $a3_n & $a4_n & $a5_n & $a6_n & $a7_n & ~$strobe0_n & $table_mask}]
set enable_next [expr {$reset_n & (($ctrl_write & ~$data0_n) | (~$ctrl_write & ~$enable_n)) & $table_mask}]
if {[net_table [pin_net $enable_flop D]] != $enable_next} {
  error "CTRL.enable's next state is not a CTRL write of w_data\[0\] under the register reset"
}
set write_pair [pair_for [fanin_nets [pin_net $enable_flop D]] $ctrl_write 0 $write_nand "a CTRL write"]
set data1_n [nearest $next_mux [lmap item [repeated_nets [pin_net [register u_regbank.w_data\[1\]] QN]] {
  if {[lindex $item 1]} continue; lindex $item 0 }] "w_data\[1\] inverted"]
set reset_net [nearest $next_reset [lmap item [repeated_nets $reset_root] {
  if {[lindex $item 1]} continue; lindex $item 0 }] "the register reset"]

# Nearest leaf of the configuration clock
set gate_clock [pin_net [find_inst u_regbank.u_cfg_gate.u_icg] GCLK]
set leaves {}
foreach item [repeated_nets $gate_clock] {
  lassign $item net parity
  foreach iterm [$net getITerms] {
    if {!$parity && [[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]} {
      lappend leaves $net
      break
    }
  }
}
if {[pin_net $enable_flop CLK] ni $leaves} {
  error "CTRL.enable is not on a leaf of the configuration clock"
}
set clock_leaf [nearest $hold_flop $leaves "the configuration clock"]

# Scan neighbour on the same leaf
set neighbour ""
foreach iterm [$clock_leaf getITerms] {
  set inst [$iterm getInst]
  if {[[$iterm getMTerm] getName] ne "CLK" || [$inst findITerm SI] eq "NULL" || [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set span [expr {abs([$box xMin] - [[$hold_flop getBBox] xMin]) + abs([$box yMin] - [[$hold_flop getBBox] yMin])}]
  if {$neighbour eq "" || $span < [lindex $neighbour 0]} {
    set neighbour [list $span $inst]
  }
}
if {$neighbour eq ""} {
  error "the leaf [$clock_leaf getName] has no scan flop"
}
set neighbour [lindex $neighbour 1]
set scan_enable_net [pin_net $neighbour SE]
if {$scan_enable_net ni [lmap item [repeated_nets [[$block findBTerm scan_en] getNet]] {
  if {[lindex $item 1]} continue; lindex $item 0 }]} {
  error "[$neighbour getName]/SE is not on scan_en"
}

# Read of CTRL: do_read at address 0x0004, from the handshake flops as the
# RTL forms do_write and do_read
set rdata_flop [register u_regbank.s_axi_rdata\[1\]]
set read_variables [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} { pin_net [register u_regbank.ar_addr\[$bit\]] QN }]
foreach name {waiting_q arready_q rvalid_q awready_q wready_q bvalid_q} {
  lappend read_variables [pin_net [register u_regbank.$name] QN]
}
set_variables $read_variables
set tables [lmap net $read_variables { net_table $net }]
lassign [lrange $tables 16 end] waiting_n arready_n rvalid_n awready_n wready_n bvalid_n
set do_write [expr {$awready_n & $wready_n & $bvalid_n & $waiting_n}]
set ctrl_read [expr {$arready_n & $rvalid_n & $waiting_n & ~$do_write & $table_mask}]
foreach address_n [lrange $tables 0 15] bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
  set ctrl_read [expr {$ctrl_read & ($bit == 2 ? ~$address_n : $address_n) & $table_mask}]
}
set read_pair [pair_for [fanin_nets [pin_net $rdata_flop D]] $ctrl_read 1 $read_nor "a read of CTRL"]
set rdata_next [pin_net $rdata_flop D]

# Spare group 18, beside the beam scheduler: the strobe's clear of the valid
# flags, gated by sched_hold. The cells to gate are those whose output
# reaches only valid flags' D and that take the strobe, inverted or ANDed
# with an address bit, from logic that reaches more (the memory's address
# and enable keep the ungated strobe).
set clear_nand [find_inst spare_18_nand2xp5_1]
set clear_inverter [find_inst spare_18_invx1_1]
set clear_nors [list [find_inst spare_18_nor2xp33_1] [find_inst spare_18_nor2xp33_2]]
set strobe_flop [register u_beam_sched.strobe]
set flags {}
for {set entry 0} {$entry < 64} {incr entry} {
  dict set flags [[register u_beam_sched.valid\[$entry\]] getName] $entry
}
set strobe_variables [list [pin_net $strobe_flop QN]]
for {set bit 0} {$bit < 6} {incr bit} {
  lappend strobe_variables [pin_net [register u_beam_sched.strobe_addr\[$bit\]] QN]
}
set_variables $strobe_variables
set strobe_n [net_table [lindex $strobe_variables 0]]
set strobe [expr {~$strobe_n & $table_mask}]

# Nets that are functions of the strobe and its address alone
set strobe_nets [dict create]
foreach net $strobe_variables {
  dict set strobe_nets [$net getName] $net
}
set queue $strobe_variables
while {$queue ne ""} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![is_logic [$iterm getInst]]} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      set next [$output getNet]
      if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $strobe_nets [$next getName]] && [has_table $next]} {
        dict set strobe_nets [$next getName] $next
        lappend queue $next
      }
    }
  }
}

# Valid flags that a net reaches, or -1 where it reaches anything else
set flag_reach {}
proc reached_flags {net} {
  global flag_reach flags
  set name [$net getName]
  if {[dict exists $flag_reach $name]} {
    return [dict get $flag_reach $name]
  }
  set reached {}
  if {[llength [$net getBTerms]]} {
    set reached -1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || $reached eq "-1"} {
      continue
    }
    if {[is_logic $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set more [reached_flags [$output getNet]]
          set reached [expr {$more eq "-1" ? -1 : [lsort -unique -integer [concat $reached $more]]}]
        }
      }
    } elseif {[dict exists $flags [$inst getName]] && [[$iterm getMTerm] getName] eq "D"} {
      set reached [lsort -unique -integer [concat $reached [dict get $flags [$inst getName]]]]
    } else {
      set reached -1
    }
  }
  dict set flag_reach $name $reached
  return $reached
}

# Cells to gate, each pin with the form of the strobe it takes
set strobe_and {}
for {set bit 0} {$bit < 6} {incr bit} {
  set address_n [net_table [lindex $strobe_variables [expr {$bit + 1}]]]
  dict set strobe_and "strobe_addr\[$bit\]" [list [expr {$strobe & ~$address_n & $table_mask}] $address_n]
  dict set strobe_and "!strobe_addr\[$bit\]" [list [expr {$strobe & $address_n}] [expr {~$address_n & $table_mask}]]
}
set gated_pins {}
set covered {}
dict for {name net} $strobe_nets {
  set reached [reached_flags $net]
  if {$reached eq "-1" || $reached eq ""} {
    continue
  }
  set inst [[driver $net] getInst]
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {![$iterm isInputSignal] || $input eq "NULL" || ![dict exists $strobe_nets [$input getName]] ||
        [reached_flags $input] ne "-1"} {
      continue
    }
    set value [net_table $input]
    if {($value & ~$strobe_n) == (($value & $strobe_n) >> 1)} {
      continue
    }
    if {$value == $strobe} {
      set form strobe
    } elseif {$value == $strobe_n} {
      set form !strobe
    } else {
      set form ""
      dict for {literal item} $strobe_and {
        if {$value == [lindex $item 0]} {
          set form $literal
        }
      }
      if {$form eq ""} {
        error "[$inst getName]/[[$iterm getMTerm] getName] takes the strobe in a form that is not gated here"
      }
    }
    lappend gated_pins [list [lindex $reached 0] $inst [[$iterm getMTerm] getName] $form [net_table $net] $net]
    set covered [concat $covered $reached]
  }
}
set gated_pins [lsort -integer -index 0 $gated_pins]
if {[lsort -integer $covered] ne [lsort -integer [dict values $flags]]} {
  error "the strobe's gated clears reach [llength $covered] valid flags, not each of 64 once"
}
set strobe_net [nearest $clear_nand [lmap net [dict values $strobe_nets] {
  if {[net_table $net] != $strobe} continue; set net }] "the strobe"]
set address_nets {}
foreach pin $gated_pins {
  set form [lindex $pin 3]
  if {[dict exists $strobe_and $form] && ![dict exists $address_nets $form]} {
    set complement [lindex [dict get $strobe_and $form] 1]
    dict set address_nets $form [nearest [lindex $clear_nors 0] [lmap net [dict values $strobe_nets] {
      if {[net_table $net] != $complement} continue; set net }] "the complement of $form"]
  }
}
if {[dict size $address_nets] > [llength $clear_nors]} {
  error "the gated clears need [dict size $address_nets] address terms, more than the group's NOR gates"
}

# Slack of the paths that the change lengthens, as the base has them
read_routed_parasitics $a1_dir/start.def $a1_dir/start.spef
set strobe_clock [$strobe_flop getName]/CLK
set compared {}
foreach pin $gated_pins {
  lassign $pin first inst
  set reached [reached_flags [lindex $pin 5]]
  lappend compared "strobe's clear of flags $first to [lindex $reached end]" \
    [list -from $strobe_clock -through [$inst getName]/[[[driver [lindex $pin 5]] getMTerm] getName]]
}
lappend compared "read data bit 1" [list -to [$rdata_flop getName]/D]
proc path_slacks {paths} {
  set slacks {}
  foreach {label options} $paths {
    foreach {corner kind} {slow max fast min} {
      set found [find_timing_paths {*}$options -path_delay $kind -corner $corner -group_path_count 1]
      if {$found eq ""} {
        error "no timed path for $label at $corner"
      }
      dict set slacks $label $corner [get_property [lindex $found 0] slack]
    }
  }
  return $slacks
}
set base_slacks [path_slacks $compared]
set base_limits [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

# Edits: each spare input taken off its group's tie, each pin moved to its
# new net, and the nets that the change makes
set touched_nets {}
set edits [open $a1_dir/a1_edits.txt w]
proc new_net {name} {
  global touched_nets edits
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    error "net $name is already in the base"
  }
  set net [odb::dbNet_create [ord::get_db_block] $name]
  dict set touched_nets $name $net
  puts $edits "net made    $name"
  return $net
}
proc rewire {inst pin net} {
  global touched_nets edits
  set inst_name [string map {\\ {}} [$inst getName]]
  # A spare is kept out of every repair until it is taken into use here
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    puts $edits "spare used  $inst_name ([[$inst getMaster] getName])"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old eq "NULL"} {
    set old_name "(open)"
  } else {
    set old_name [$old getName]
    dict set touched_nets $old_name $old
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
  dict set touched_nets [$net getName] $net
  puts $edits [format "pin cut     %-40s from %-36s to %s" $inst_name/$pin $old_name [$net getName]]
}

# Spare group 17: the flop and its next state
# M = ctrl_write ? w_data[1] : sched_hold, cleared by the register reset.
# The flop's QN is sched_hold inverted, as every register of the base holds.
set hold_n [new_net a1_sched_hold_n]
set write_n [new_net a1_ctrl_write_n]
set write [new_net a1_ctrl_write]
set hold_mux [new_net a1_sched_hold_mux]
set hold_next [new_net a1_sched_hold_next]
rewire $hold_flop QN $hold_n
rewire $hold_flop CLK $clock_leaf
rewire $hold_flop D $hold_next
rewire $write_nand A [lindex $write_pair 0]
rewire $write_nand B [lindex $write_pair 1]
rewire $write_nand Y $write_n
rewire $write_inverter A $write_n
rewire $write_inverter Y $write
rewire $next_mux A1 $write_n
rewire $next_mux A2 $data1_n
rewire $next_mux B1 $write
rewire $next_mux B2 $hold_n
rewire $next_mux Y $hold_mux
rewire $next_reset A1 $hold_mux
rewire $next_reset B $reset_net
rewire $next_reset Y $hold_next

# Scan, ahead of the neighbour
rewire $hold_flop SI [pin_net $neighbour SI]
rewire $hold_flop SE $scan_enable_net
rewire $neighbour SI $hold_n

# Read-back: bit 1 of the read data takes sched_hold on a read of CTRL.
# A read is never answered by the core in the cycle it is taken, and bit 1
# of a CTRL read was 0, so an OR at the register's input is exact. The
# NOR gate's output is buffered for the 60 um to group 9, whose slew at SS
# it missed by 21 ps unbuffered.
set ctrl_read_net [new_net a1_ctrl_read]
set ctrl_read_buffered [new_net a1_ctrl_read_buffered]
set hold [new_net a1_sched_hold]
set read_next [new_net a1_rdata1_next]
rewire $read_nor A [lindex $read_pair 0]
rewire $read_nor B [lindex $read_pair 1]
rewire $read_nor Y $ctrl_read_net
rewire $read_buffer A $ctrl_read_net
rewire $read_buffer Y $ctrl_read_buffered
rewire $hold_inverter A $hold_n
rewire $hold_inverter Y $hold
rewire $read_or A1 $ctrl_read_buffered
rewire $read_or A2 $hold
rewire $read_or B $rdata_next
rewire $read_or Y $read_next
rewire $rdata_flop D $read_next

# Spare group 18: the gated clear, strobe & !sched_hold, inverted and ANDed
# with each address bit that the gated cells take with the strobe
set clear_n [new_net a1_clear_n]
rewire $clear_nand A $strobe_net
rewire $clear_nand B $hold_n
rewire $clear_nand Y $clear_n
set gated_nets [dict create !strobe $clear_n]
if {"strobe" in [lmap pin $gated_pins { lindex $pin 3 }]} {
  set clear [new_net a1_clear]
  rewire $clear_inverter A $clear_n
  rewire $clear_inverter Y $clear
  dict set gated_nets strobe $clear
}
foreach {form address_net} $address_nets nor [lrange $clear_nors 0 [expr {[dict size $address_nets] - 1}]] {
  set gated [new_net a1_clear_[string map {! not_ strobe_addr addr [ {} ] {}} $form]]
  rewire $nor A $clear_n
  rewire $nor B $address_net
  rewire $nor Y $gated
  dict set gated_nets $form $gated
}
foreach pin $gated_pins {
  lassign $pin first inst name form
  rewire $inst $name [dict get $gated_nets $form]
}
close $edits

# New logic as wired
# With sched_hold as the eighth variable, a gated cell must see no strobe in
# the lower half of its table (QN at 0) and be as before in the upper half.
set next_variables [lreplace $write_variables 7 8 [pin_net [register u_regbank.w_data\[1\]] QN] $hold_n]
set_variables $next_variables
lassign [lmap net $next_variables { net_table $net }] a2_n a3_n a4_n a5_n a6_n a7_n strobe0_n data1_table hold_table reset_n
set ctrl_write [expr {~$a2_n & $a3_n & $a4_n & $a5_n & $a6_n & $a7_n & ~$strobe0_n & $table_mask}]
set hold_next_table [expr {$reset_n & (($ctrl_write & ~$data1_table) | (~$ctrl_write & ~$hold_table)) & $table_mask}]
if {[net_table $hold_next] != $hold_next_table} {
  error "sched_hold's next state is not a CTRL write of w_data\[1\] under the register reset"
}
set half [expr {1 << [llength $strobe_variables]}]
set_variables [concat $strobe_variables [list $hold_n]]
foreach pin $gated_pins {
  lassign $pin first inst name form before net
  set no_strobe [expr {$before & $strobe_n}]
  set no_strobe [expr {$no_strobe | ($no_strobe >> 1)}]
  if {[net_table $net] != (($before << $half) | $no_strobe)} {
    error "[$inst getName] is not gated by sched_hold as intended"
  }
}
puts "queries and edits checked: [llength $gated_pins] gated clear cells, [dict size $touched_nets] nets touched"

# Nothing placed may change
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_place $name]} {
    error "$name was added"
  }
  if {[list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]] ne [dict get $base_place $name]} {
    error "$name was changed or moved"
  }
}
if {[llength [$block getInsts]] != [dict size $base_place]} {
  error "cells were removed"
}

# New routes for every net that gained or lost a pin
set base_length {}
dict for {name net} $touched_nets {
  set wire [$net getWire]
  dict set base_length $name [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
}
global_route -start_incremental
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "nets routed again: [dict size $touched_nets]"

# Macro pin columns and the notch's edges are kept clear while routing, as
# in the base's detailed routing.
set m5 [[ord::get_db_tech] findLayer M5]
set dbu [$block getDbUnitsPerMicron]
set clearance [expr {round(0.02 * $dbu)}]
set pin_keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set columns {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach shape [$iterm getGeometries] {
      lassign $shape layer box
      if {[$layer getName] ne "M4"} {
        continue
      }
      set key [$box xMin],[$box xMax]
      if {![dict exists $columns $key]} {
        dict set columns $key [list [$box yMin] [$box yMax]]
      }
      lassign [dict get $columns $key] low high
      dict set columns $key [list [expr {min($low, [$box yMin])}] [expr {max($high, [$box yMax])}]]
    }
  }
  dict for {key span} $columns {
    lassign [split $key ,] x1 x2
    lassign $span y1 y2
    lappend pin_keepouts [odb::dbObstruction_create $block $m5 [expr {$x1 - $clearance}] \
      [expr {$y1 - $clearance}] [expr {$x2 + $clearance}] [expr {$y2 + $clearance}]]
  }
}
set die [$block getDieArea]
set arm_x [expr {[$die xMax] / 2}]
set arm_y [expr {[$die yMax] / 2}]
set strip [expr {round(0.15 * $dbu)}]
set pin_gap [expr {round(0.036 * $dbu)}]
set west_pins {}
set south_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer eq $pin_layer_horizontal && [$box xMax] == $arm_x && [$box yMin] >= $arm_y} {
        lappend west_pins [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      if {$layer eq $pin_layer_vertical && [$box yMax] == $arm_y && [$box xMin] >= $arm_x} {
        lappend south_pins [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
}
set tech [ord::get_db_tech]
set start $arm_y
foreach centre [lsort -integer $west_pins] {
  lappend pin_keepouts [odb::dbObstruction_create $block [$tech findLayer $pin_layer_horizontal] \
    [expr {$arm_x - $strip}] $start $arm_x [expr {$centre - $pin_gap}]]
  set start [expr {$centre + $pin_gap}]
}
lappend pin_keepouts [odb::dbObstruction_create $block [$tech findLayer $pin_layer_horizontal] \
  [expr {$arm_x - $strip}] $start $arm_x [$die yMax]]
set start $arm_x
foreach centre [lsort -integer $south_pins] {
  lappend pin_keepouts [odb::dbObstruction_create $block [$tech findLayer $pin_layer_vertical] \
    $start [expr {$arm_y - $strip}] [expr {$centre - $pin_gap}] $arm_y]
  set start [expr {$centre + $pin_gap}]
}
lappend pin_keepouts [odb::dbObstruction_create $block [$tech findLayer $pin_layer_vertical] \
  $start [expr {$arm_y - $strip}] [$die xMax] $arm_y]
lappend pin_keepouts [odb::dbObstruction_create $block [$tech findLayer M2] \
  [expr {$arm_x - round(0.05 * $dbu)}] $arm_y [expr {$arm_x + round(0.04 * $dbu)}] [$die yMax]]

set drc_report $a1_dir/9_a1.drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
foreach keepout $pin_keepouts {
  odb::dbObstruction_destroy $keepout
}

# Placement and fill as the base left them
foreach inst [$block getInsts] {
  if {[list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]] ne [dict get $base_place [$inst getName]]} {
    error "[$inst getName] was moved by routing"
  }
}
global_connect
check_placement -verbose
check_supplies

drt::check_drc -output_file $drc_report
set violations [count_violations $drc_report]
puts "router violations: $violations, $start_violations in the base"
if {$violations > $start_violations} {
  error "the change leaves more router violations than the base, see $drc_report"
}

write_def $a1_dir/9_a1.def
write_verilog $a1_dir/9_a1.v
write_verilog -remove_cells {TAPCELL_* FILLER* DECAP*} $a1_dir/$design_top.a1.v

# Extracted timing of the new paths and of each corner
read_routed_parasitics $a1_dir/9_a1.def $a1_dir/9_a1.spef
set report [open $a1_dir/9_a1.timing.rpt w]
report_corner_slack $report a1
close $report
puts [exec cat $a1_dir/9_a1.timing.rpt]
report_check_types -max_slew -max_capacitance -violators
set limits [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
puts "slew and capacitance violations: [join $limits ", "], [join $base_limits ", "] in the base"
if {[lindex $limits 0] > [lindex $base_limits 0] || [lindex $limits 1] > [lindex $base_limits 1]} {
  error "the change breaks a slew or capacitance limit"
}

set report [open $a1_dir/a1_wire.rpt w]
set total_before 0
set total_after 0
puts $report [format "%-36s %10s %10s" net "base um" "A1 um"]
foreach name [lsort [dict keys $touched_nets]] {
  set wire [[dict get $touched_nets $name] getWire]
  if {$wire eq "NULL"} {
    close $report
    error "net $name has no wire after routing"
  }
  set before [expr {[dict get $base_length $name] / double($dbu)}]
  set after [expr {[$wire getLength] / double($dbu)}]
  set total_before [expr {$total_before + $before}]
  set total_after [expr {$total_after + $after}]
  puts $report [format "%-36s %10.1f %10.1f" $name $before $after]
}
puts $report [format "%-36s %10.1f %10.1f" "all [dict size $touched_nets] nets" $total_before $total_after]
close $report
puts [exec cat $a1_dir/a1_wire.rpt]

set hold_clock [$hold_flop getName]/CLK
set paths [list \
  "write data to sched_hold"            [list -to [$hold_flop getName]/D] \
  "sched_hold to the read data"         [list -from $hold_clock -through [$read_or getName]/Y] \
  "sched_hold to the valid flags"       [list -from $hold_clock -through [$clear_nand getName]/Y] \
  "strobe's clear through the new gate" [list -from $strobe_clock -through [$clear_nand getName]/Y]]
set report [open $a1_dir/a1_paths.rpt w]
foreach {label options} $paths {
  foreach {corner kind} {slow max fast min slow min} {
    set found [find_timing_paths {*}$options -path_delay $kind -corner $corner -group_path_count 1]
    if {$found eq ""} {
      close $report
      error "no timed path for $label at $corner"
    }
    puts $report [format "%-38s %-5s %-4s %8.1f ps" $label $corner $kind [get_property [lindex $found 0] slack]]
  }
}
puts $report ""
puts $report [format "%-38s %-5s %10s %10s" "path the change lengthens" corner "base ps" "A1 ps"]
set a1_slacks [path_slacks $compared]
foreach {label options} $compared {
  foreach corner {slow fast} {
    puts $report [format "%-38s %-5s %10.1f %10.1f" $label $corner \
      [dict get $base_slacks $label $corner] [dict get $a1_slacks $label $corner]]
  }
}
close $report
puts [exec cat $a1_dir/a1_paths.rpt]

# The database, make's target, is written last, so that a failed check
# leaves none behind
write_db $a1_dir/9_a1.odb
