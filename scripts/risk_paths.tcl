# ============================================================================
# risk_paths.tcl
# Stall, broadcast and SRAM read paths at one corner
# ============================================================================

proc fail {message} {
  puts "risk_paths: FAIL $message"
  exit 1
}

# Inputs
foreach name {RISK_LAYOUT RISK_SPEF RISK_CORNER RISK_SDC RISK_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set layout_file $::env(RISK_LAYOUT)
set spef_file   $::env(RISK_SPEF)
set corner_name $::env(RISK_CORNER)
set sdc_file    $::env(RISK_SDC)
set out_dir     [file normalize $::env(RISK_DIR)]
foreach path [list $layout_file $spef_file $sdc_file flow/settings.tcl] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}
file mkdir $out_dir

# Setup at SS, hold at FF
set corner_checks {SS {slow max setup} FF {fast min hold}}
if {![dict exists $corner_checks $corner_name]} {
  fail "corner $corner_name is neither SS nor FF"
}
lassign [dict get $corner_checks $corner_name] lib_corner check check_name

# The layout settings read these from the environment.
set ::env(RESULTS_DIR)    $out_dir
set ::env(SDC_FILE)       $sdc_file
set ::env(SHIFT_SDC_FILE) constraints/shift.sdc
source flow/settings.tcl

# ----------------------------------------------------------------------------
# Libraries, layout, parasitics and constraints
# ----------------------------------------------------------------------------
define_corners $lib_corner
foreach lib [dict get $corner_libs $lib_corner] {
  read_liberty -corner $lib_corner $lib
}

# The sign-off's final.odb is written by OpenROAD in a schema that the
# router cannot read, so its DEF is given instead.
if {[file extension $layout_file] eq ".odb"} {
  read_db $layout_file
} else {
  load_lefs
  read_def $layout_file
}

# The SDC takes the port delays from the mean clock arrival as it is read,
# so the parasitics come first. They are read again after it, because a load
# that the SDC sets reaches the net models only then.
read_spef -corner $lib_corner $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef -corner $lib_corner $spef_file

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------
# Only drivers without loads (unread ports and full-adder outputs) may lack
# parasitics.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set term [expr {[string match */* $name] ? [get_pins $name] : [get_ports $name]}]
  set net [get_nets -quiet -of_objects $term]
  if {$net ni {"" NULL} && [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    incr unannotated
  }
}
if {$unannotated > 0} {
  fail "$unannotated loaded nets have no parasitics in $spef_file"
}

# Report files
set period [get_property [get_clocks core_clk] period]
set margin [expr {0.03 * $period}]
set report_file $out_dir/paths_$corner_name.rpt
set table_file  $out_dir/risk_$corner_name.txt
file delete -force $report_file
set table [open $table_file w]

proc put {line} {
  global table
  puts "risk_paths: $line"
  puts $table $line
}

put [format "corner %s, %s, core_clk %.1f ps, 3%% of the period %.1f ps" $corner_name $check_name $period $margin]
put [format "layout %s, parasitics %s" $layout_file $spef_file]
put [format "worst %s slack of the corner %.1f ps" $check_name [worst_slack -$check]]

# ----------------------------------------------------------------------------
# Cones and buffer trees
# ----------------------------------------------------------------------------
# A cone runs from a group's registers through combinational cells to the
# next register, clock gate, SRAM or port. The buffer tree of a net is what
# its driver reaches through buffers and inverters alone, and a tree of 16
# loads or more counts as a broadcast. Scan inputs and outputs are left out,
# with the hold buffers that lead only to them.
set wide_loads 16

proc is_sequential {inst} {
  regexp {^(DFF|SDF|ICG|fakeram)} [[$inst getMaster] getName]
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# The database escapes brackets in names, and the timer does not.
proc plain {name} {
  string map {\\ {}} $name
}

proc is_output_port {port} {
  expr {[$port getIoType] eq "OUTPUT" && ![string match scan_* [$port getName]]}
}

proc output_nets {inst} {
  set nets {}
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      lappend nets [$term getNet]
    }
  }
  return $nets
}

# Loads, levels, buffers, fanout, cells
proc tree_of {net} {
  set loads [llength [lmap port [$net getBTerms] {
    expr {[is_output_port $port] ? $port : [continue]}
  }]]
  set levels 0
  set buffers 0
  set fanout 0
  set masters {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal] || [[$term getMTerm] getName] eq "SI"} {
      continue
    }
    set inst [$term getInst]
    if {![is_repeater $inst]} {
      incr loads
      continue
    }
    foreach branch [output_nets $inst] {
      lassign [tree_of $branch] sub_loads sub_levels sub_buffers sub_fanout sub_masters
      if {$sub_loads == 0} {
        continue
      }
      set sinks [expr {[llength [$branch getITerms]] - 1 + [llength [$branch getBTerms]]}]
      incr loads $sub_loads
      incr buffers [expr {$sub_buffers + 1}]
      set levels [expr {max($levels, $sub_levels + 1)}]
      set fanout [expr {max($fanout, $sub_fanout, $sinks)}]
      dict incr masters [regsub {_ASAP7_75t_.*} [[$inst getMaster] getName] {}]
      dict for {master count} $sub_masters {
        dict incr masters $master $count
      }
    }
  }
  return [list $loads $levels $buffers $fanout $masters]
}

proc add_tree {net driver} {
  global cone wide_loads
  lassign [tree_of $net] loads levels buffers fanout masters
  if {$loads < $wide_loads} {
    return
  }
  incr cone(wide)
  incr cone(wide_buffers) $buffers
  dict for {master count} $masters {
    dict incr cone(masters) $master $count
  }
  if {$loads > [lindex $cone(widest) 0]} {
    set cell [regsub {_ASAP7_75t_.*} [[$driver getMaster] getName] {}]
    set cone(widest) [list $loads $levels $buffers $fanout "[plain [$driver getName]] ($cell)"]
  }
}

# Most cells in series to an end
proc walk_net {net} {
  global cone
  set depth {}
  foreach port [$net getBTerms] {
    if {[is_output_port $port]} {
      dict set cone(ends) [$port getName] port
      set depth 0
    }
  }
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set pin_name [[$term getMTerm] getName]
    if {![is_sequential $inst]} {
      set found [walk_inst $inst]
    } elseif {$pin_name ne "SI"} {
      dict set cone(ends) "[plain [$inst getName]]/$pin_name" $inst
      set found 0
    } else {
      continue
    }
    if {$found ne "" && ($depth eq "" || $found > $depth)} {
      set depth $found
    }
  }
  return $depth
}

proc walk_inst {inst} {
  global cone
  if {[dict exists $cone(seen) $inst]} {
    return [dict get $cone(seen) $inst]
  }
  dict set cone(seen) $inst {}
  set depth {}
  foreach net [output_nets $inst] {
    set found [walk_net $net]
    if {$found ne "" && ($depth eq "" || $found > $depth)} {
      set depth $found
    }
    if {$found ne "" && ![is_repeater $inst]} {
      add_tree $net $inst
    }
  }
  if {$depth ne ""} {
    incr depth
  }
  dict set cone(seen) $inst $depth
  return $depth
}

# Cone figures of a register group
proc cone_of {sources} {
  global cone block dbu
  array unset cone
  set cone(seen) {}
  set cone(ends) {}
  set cone(masters) {}
  set cone(wide) 0
  set cone(wide_buffers) 0
  set cone(widest) {0 0 0 0 --}
  set depth {}
  foreach inst $sources {
    foreach net [output_nets $inst] {
      set found [walk_net $net]
      if {$found ne ""} {
        set depth [expr {$depth eq "" ? $found : max($depth, $found)}]
        add_tree $net $inst
      }
    }
  }
  if {$depth eq ""} {
    fail "no endpoint is reached from [plain [[lindex $sources 0] getName]]"
  }
  set reach 0.0
  lassign [[lindex $sources 0] getLocation] x0 y0
  dict for {end owner} $cone(ends) {
    if {$owner eq "port"} {
      set box [[$block findBTerm $end] getBBox]
      set x [$box xMin]
      set y [$box yMin]
    } else {
      lassign [$owner getLocation] x y
    }
    set reach [expr {max($reach, (abs($x - $x0) + abs($y - $y0)) / double($dbu))}]
  }
  return [list [dict size $cone(ends)] $depth $cone(wide) $cone(wide_buffers) $cone(widest) $reach]
}

# Ends of the last cone by kind
proc end_kinds {} {
  global cone
  set kinds {}
  dict for {end owner} $cone(ends) {
    if {$owner eq "port"} {
      dict incr kinds port
    } elseif {[regexp {/(ce_in|we_in|addr_in|wd_in)} $end -> pin]} {
      dict incr kinds $pin
    } else {
      dict incr kinds [lindex [split $end /] end]
    }
  }
  return [join [lmap {kind count} $kinds {expr {"$count $kind"}}] ", "]
}

# Buffer cells, most used first
proc buffer_mix {} {
  global cone
  set pairs [lsort -integer -decreasing -index 1 [lmap {master count} $cone(masters) {list $master $count}]]
  if {[llength $pairs] == 0} {
    return none
  }
  return [join [lmap pair [lrange $pairs 0 3] {join $pair " "}] ", "]
}

# ----------------------------------------------------------------------------
# Worst path from a group
# ----------------------------------------------------------------------------
# Every source register can feed one scan input, which is left out, so one
# more path is searched for each.
proc worst_path {label from to} {
  global check report_file
  set through {}
  if {$from ne ""} {
    lappend through -from $from
  }
  if {$to ne ""} {
    lappend through -to $to
  }
  set count [expr {[llength $from] + 20}]
  set ends [find_timing_paths {*}$through -path_delay $check \
    -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  foreach end $ends {
    set pin [get_property $end endpoint]
    if {[get_property $pin lib_pin_name] eq "SI" || [string match scan_* [get_full_name $pin]]} {
      continue
    }
    set slack [get_property $end slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      break
    }
    set file [open $report_file a]
    puts $file "# $label"
    close $file
    set start [expr {$from eq "" ? {} : [list -from $from]}]
    report_checks {*}$start -to $pin -path_delay $check \
      -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $report_file
    return [list $slack [get_full_name $pin] $end]
  }
  fail "$label: no timed path"
}

# Class against 3% of the period
proc verdict {label slack} {
  global margin check_name corner_name
  set word [expr {$slack < $margin ? "below" : "above"}]
  put [format "%s %s: worst %s slack %.1f ps, %s 3%% of the period" $corner_name $label $check_name $slack $word]
}

# Registers, clock gates and SRAMs by name
set sequential {}
foreach inst [$block getInsts] {
  if {[is_sequential $inst]} {
    lappend sequential [plain [$inst getName]] $inst
  }
}

proc registers_named {pattern} {
  global sequential
  set found {}
  foreach {name inst} $sequential {
    if {[regexp $pattern $name]} {
      lappend found $inst
    }
  }
  return $found
}

proc sta_cells {insts} {
  get_cells [lmap inst $insts {plain [$inst getName]}]
}

# ----------------------------------------------------------------------------
# Stall copies
# ----------------------------------------------------------------------------
put ""
put "stall copies: structure"
put [format "%-12s %7s %7s %5s %5s %8s %5s %7s   %6s %6s %7s %6s" \
  copy x_um y_um ends depth reach_um trees buffers loads levels buffers fanout]
set stall_worst 1e9
set stall_notes {}
set stall_paths {}
foreach copy {in col mem row out} {
  set sources [registers_named "^u_stall_$copy\\.stall_reg\\$"]
  if {[llength $sources] != 1} {
    fail "[llength $sources] registers for the stall copy u_stall_$copy"
  }
  lassign [[lindex $sources 0] getLocation] x y
  lassign [cone_of $sources] ends depth trees tree_buffers widest reach
  lassign $widest loads levels buffers fanout driver
  put [format "%-12s %7.2f %7.2f %5d %5d %8.1f %5d %7d   %6d %6d %7d %6d" \
    u_stall_$copy [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    $ends $depth $reach $trees $tree_buffers $loads $levels $buffers $fanout]
  lappend stall_notes [format "  u_stall_%-4s ends %s; widest tree at %s; buffers %s" \
    $copy [end_kinds] $driver [buffer_mix]]
  lassign [worst_path "stall u_stall_$copy" [sta_cells $sources] {}] slack endpoint
  set stall_worst [expr {min($stall_worst, $slack)}]
  lappend stall_paths [format "%-12s %9.1f  %s" u_stall_$copy $slack $endpoint]
}
foreach line $stall_notes {
  put $line
}
put ""
put "stall copies: worst $check_name path"
put [format "%-12s %9s  %s" copy slack_ps endpoint]
foreach line $stall_paths {
  put $line
}
verdict stall $stall_worst

# ----------------------------------------------------------------------------
# Broadcasts to the lanes
# ----------------------------------------------------------------------------
# Source registers of each broadcast. The delay line of the row engine keeps
# stage 3 in its top bits: dl_first_q[2], dl_sample_q and dl_kh_q [5:4],
# dl_lw_q [8:6] and dl_p0_q [38:26], of which synthesis kept [33:26].
set broadcasts {
  column coefficients  {^u_col_eng\.a_x_q\[}
  column entries       {^u_col_eng\.(a_mag_q|p_sign_q)\[}
  column entry_control {^u_col_eng\.(iss_first_q|iss_lh_q\[|iss_kv_q\[)}
  row    coefficients  {^u_tbuf\.rd_word\[}
  row    lane_select   {^u_row_eng\.(dl_sample_q\[[45]\]|dl_p0_q\[(2[6-9]|3[0-8])\])}
  row    entries       {^u_row_eng\.(l_mag_q|p_sign_q)\[}
  row    entry_control {^u_row_eng\.(dl_first_q\[2\]|dl_kh_q\[[45]\]|dl_lw_q\[[678]\])}
}

put ""
put "broadcasts: structure"
put [format "%-7s %-14s %7s %5s %5s %5s %7s   %6s %6s %7s %6s" \
  engine group sources ends depth trees buffers loads levels buffers fanout]
set broadcast_worst 1e9
set broadcast_notes {}
set broadcast_paths {}
foreach {engine group pattern} $broadcasts {
  set sources [registers_named $pattern]
  if {[llength $sources] == 0} {
    fail "no registers match $pattern"
  }
  lassign [cone_of $sources] ends depth trees tree_buffers widest
  lassign $widest loads levels buffers fanout driver
  put [format "%-7s %-14s %7d %5d %5d %5d %7d   %6d %6d %7d %6d" \
    $engine $group [llength $sources] $ends $depth $trees $tree_buffers $loads $levels $buffers $fanout]
  lappend broadcast_notes [format "  %-21s widest tree at %s; buffers %s" \
    $engine/$group $driver [buffer_mix]]
  lassign [worst_path "broadcast $engine $group" [sta_cells $sources] {}] slack endpoint
  set broadcast_worst [expr {min($broadcast_worst, $slack)}]
  lappend broadcast_paths [format "%-7s %-14s %9.1f  %s" $engine $group $slack $endpoint]
}
foreach line $broadcast_notes {
  put $line
}
put ""
put "broadcasts: worst $check_name path"
put [format "%-7s %-14s %9s  %s" engine group slack_ps endpoint]
foreach line $broadcast_paths {
  put $line
}
verdict broadcast $broadcast_worst

# ----------------------------------------------------------------------------
# SRAM read and inputs
# ----------------------------------------------------------------------------
# The clock-to-output is the launch at rd_out less the clock's arrival at
# the macro, both as derated on the path.
put ""
put "SRAM read and inputs"
put [format "%-4s %9s %9s %-31s %9s %-31s %9s %9s %9s %9s" \
  sram clk_to_out hold_reg endpoint bank_mux endpoint addr_in wd_in enables gate_en]
set read_worst 1e9
set hold_registers [registers_named {^u_tbuf\.hold_q\[}]
set word_registers [registers_named {^u_tbuf\.rd_word\[}]
set input_worst {address {1e9} data {1e9} enables {1e9}}
set gate_worst {}
# Each transpose SRAM is one macro, or two depth banks each behind a gate of
# its own, whose enable is checked at the gate's clock pin. Without the
# read-data hold registers the SRAM's read runs to the bank multiplexer only.
for {set s 0} {$s < 4} {incr s} {
  set macros {}
  if {[dict exists $sequential "u_tbuf.g_sram\[$s\].u_sram.u_mem"]} {
    lappend macros $s "u_tbuf.g_sram\[$s\].u_sram.u_mem" {}
  } else {
    for {set b 0} {$b < 2} {incr b} {
      set name "u_tbuf.g_sram\[$s\].u_sram.g_bank\[$b\].u_mem"
      set gates [registers_named "^u_tbuf\\.g_sram\\\[$s\\\]\\.u_sram\\.g_bank\\\[$b\\\]\\.u_cg\\."]
      if {[llength $gates] != 1} {
        fail "SRAM $s bank $b has [llength $gates] gates"
      }
      lappend macros "$s.$b" $name [lindex $gates 0]
    }
  }
  foreach {label name gate} $macros {
    if {![dict exists $sequential $name]} {
      fail "no SRAM $name"
    }
    set sram [get_cells [list $name]]
    if {[llength $hold_registers] > 0} {
      lassign [worst_path "sram $label read to the hold register" $sram [sta_cells $hold_registers]] \
        hold_slack hold_end
    } else {
      set hold_slack NaN
      set hold_end -
    }
    lassign [worst_path "sram $label read to the bank multiplexer" $sram [sta_cells $word_registers]] \
      mux_slack mux_end mux_path
    set launch [get_property [lindex [get_property $mux_path points] 0] arrival]
    set clock_arrival [get_property [get_pins [list $name/clk]] arrival_${check}_rise]
    set clock_to_output [expr {$launch - $clock_arrival}]
    set read_worst [expr {min($read_worst, $mux_slack)}]
    if {$hold_slack ne "NaN"} {
      set read_worst [expr {min($read_worst, $hold_slack)}]
    }
    set inputs {}
    foreach {group pins} {address addr_in* data wd_in* enables {ce_in we_in}} {
      set targets [get_pins [lmap pin $pins {expr {"$name/$pin"}}]]
      lassign [worst_path "sram $label $group" {} $targets] slack endpoint path
      if {$slack < [lindex [dict get $input_worst $group] 0]} {
        dict set input_worst $group [list $slack $endpoint [get_full_name [get_property $path startpoint]]]
      }
      lappend inputs $slack
    }
    set gate_slack NaN
    if {$gate ne ""} {
      set gate_name [plain [$gate getName]]
      lassign [worst_path "sram $label gate enable" {} [get_pins [list $gate_name/ENA]]] gate_slack gate_end gate_path
      if {$gate_worst eq "" || $gate_slack < [lindex $gate_worst 0]} {
        set gate_worst [list $gate_slack $gate_end [get_full_name [get_property $gate_path startpoint]]]
      }
    }
    put [format "%-4s %9.1f %9s %-31s %9.1f %-31s %9.1f %9.1f %9.1f %9s" \
      $label $clock_to_output [expr {$hold_slack eq "NaN" ? "-" : [format %.1f $hold_slack]}] $hold_end \
      $mux_slack $mux_end {*}$inputs [expr {$gate_slack eq "NaN" ? "-" : [format %.1f $gate_slack]}]]
  }
}
dict for {group worst} $input_worst {
  lassign $worst slack endpoint start
  put [format "  %-8s %7.1f ps at %s from %s" $group $slack $endpoint $start]
}
if {$gate_worst ne ""} {
  lassign $gate_worst slack endpoint start
  put [format "  %-8s %7.1f ps at %s from %s" gates $slack $endpoint $start]
}
verdict "SRAM read" $read_worst
verdict "SRAM inputs" [tcl::mathfunc::min {*}[lmap {group worst} $input_worst {lindex $worst 0}]]
if {$gate_worst ne ""} {
  verdict "SRAM bank gate enables" [lindex $gate_worst 0]
}

# ----------------------------------------------------------------------------
# Column engine gates
# ----------------------------------------------------------------------------
# The clock gating check at each gate of the column engine, the stall-held
# one and those cascaded below it.
put ""
put "column engine gates: worst $check_name path to the enable"
put [format "%-28s %9s  %s" gate slack_ps startpoint]
set gate_cells [lsort [lmap cell [get_cells -hierarchical -quiet {u_col_eng.u_cg*.u_icg}] {get_full_name $cell}]]
if {[llength $gate_cells] == 0} {
  fail "no clock gate of the column engine"
}
foreach gate $gate_cells {
  lassign [worst_path "gate $gate" {} [get_pins [list $gate/ENA]]] slack endpoint path
  put [format "%-28s %9.1f  %s" [string map {.u_icg {}} $gate] $slack \
    [get_full_name [get_property $path startpoint]]]
}

close $table
puts "risk_paths: tables in $table_file, paths in $report_file"
