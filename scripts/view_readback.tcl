# ============================================================================
# view_readback.tcl
# Hand-off views timed as the integration reads them
# ============================================================================

# The timer alone has no thread command, which the settings call.
if {[info commands set_thread_count] eq ""} {
  proc set_thread_count {count} {}
}
source flow/settings.tcl
source scripts/timer_liberty.tcl

set step        $::env(READBACK_STEP)
set corner      $::env(READBACK_CORNER)
set mode        $::env(READBACK_MODE)
set from_dir    $::env(READBACK_FROM)
set work_dir    $::env(READBACK_WORK)
set handoff_sdc $from_dir/${design}_${mode}_$corner.sdc
file mkdir $work_dir

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------
set port_groups {
  stream_in    input  {coef_valid coef_data* coef_last coef_desc* res_ready}
  stream_out   output {coef_ready res_valid res_data* res_last}
  register_in  input  {reg_req reg_we reg_addr* reg_wdata*}
  register_out output {reg_ack reg_rdata*}
  scan_in      input  {scan_in*}
  scan_out     output {scan_out*}
  reset_in     input  {core_rst_n cfg_rst_n}
}

# Worst slack of the paths from or to the group's ports, with the port that
# has it; nothing where no path is timed.
proc worst_port_path {direction patterns side} {
  set ports [get_ports $patterns]
  if {$direction eq "input"} {
    set path_ends [find_timing_paths -from $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  } else {
    set path_ends [find_timing_paths -to $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  }
  set worst {}
  foreach path_end $path_ends {
    set slack [get_property $path_end slack]
    if {$slack eq "" || ![string is double $slack] || abs($slack) > 1e20} {
      continue
    }
    if {$direction eq "input"} {
      set port [get_full_name [get_property $path_end startpoint]]
    } else {
      set port [get_full_name [get_property $path_end endpoint]]
    }
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack $port]
    }
  }
  return $worst
}

proc write_groups {handle} {
  global port_groups
  foreach {group direction patterns} $port_groups {
    foreach side {max min} {
      set worst [worst_port_path $direction $patterns $side]
      if {[llength $worst]} {
        puts $handle [format "group\t%s\t%s\t%.4f\t%s" $group $side {*}$worst]
      } else {
        puts $handle [format "group\t%s\t%s\tnone\t-" $group $side]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Flat: netlist, parasitics and constraints of one mode and corner
# ----------------------------------------------------------------------------
if {$step eq "flat"} {
  foreach lib [timer_liberty [dict get $corner_libs $corner] $work_dir/liberty] {
    read_liberty $lib
  }
  read_verilog $from_dir/$design.v
  link_design $design
  read_spef $from_dir/${design}_$corner.spef
  read_sdc $handoff_sdc

  set handle [open $work_dir/flat_${mode}_$corner.tsv.part w]
  puts $handle [format "worst\tmax\t%.4f" [worst_slack -max]]
  puts $handle [format "worst\tmin\t%.4f" [worst_slack -min]]
  write_groups $handle

  # The clock arrival at each reference register, early and late, which the
  # block's own timing view has no pin for.
  set source [open $handoff_sdc]
  set references {}
  foreach {match clock pin} [regexp -all -inline {\-clock \[get_clocks \{([^\}]+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} [read $source]] {
    dict set references $clock $pin
  }
  close $source
  dict for {clock pin} $references {
    puts $handle [format "reference\t%s\t%s\t%.4f\t%.4f" $clock $pin \
      [get_property [get_pins $pin] arrival_min_rise] [get_property [get_pins $pin] arrival_max_rise]]
  }
  close $handle
  file rename -force $work_dir/flat_${mode}_$corner.tsv.part $work_dir/flat_${mode}_$corner.tsv

# ----------------------------------------------------------------------------
# Model: the timing view in a top netlist, at the same port budgets
# ----------------------------------------------------------------------------
} elseif {$step eq "model"} {
  set arrivals {}
  set flat [open $work_dir/flat_${mode}_$corner.tsv]
  foreach line [split [read $flat] "\n"] {
    lassign [split $line "\t"] kind clock pin early late
    if {$kind eq "reference"} {
      dict set arrivals $pin [dict create min $early max $late]
    }
  }
  close $flat
  if {![dict size $arrivals]} {
    error "view_readback: no reference arrivals in flat_${mode}_$corner.tsv"
  }

  # The port delays count from the reference register's arrival, which the
  # top has no pin for, so it is added to them here.
  set source [open $handoff_sdc]
  set target [open $work_dir/top_${mode}_$corner.sdc w]
  set dropped 0
  foreach line [split [read $source] "\n"] {
    if {[regexp {^(set_input_delay|set_output_delay) (\S+) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line \
           -> command delay options pin ports]} {
      if {![dict exists $arrivals $pin]} {
        error "view_readback: no arrival for reference pin $pin"
      }
      set sides {}
      foreach side {max min} {
        if {[regexp "(^| )-${side}( |\$)" $options]} {
          lappend sides $side
        }
      }
      set rest [string trim [regsub -all {(^| )-(max|min)(?= |$)} $options ""]]
      if {![llength $sides]} {
        set sides {max min}
        if {![regexp {(^| )-add_delay( |$)} $rest]} {
          append rest " -add_delay"
        }
      }
      foreach side $sides {
        set arrival [dict get $arrivals $pin $side]
        if {$command eq "set_input_delay"} {
          set value [expr {$delay + $arrival}]
        } else {
          set value [expr {$delay - $arrival}]
        }
        puts $target [format "%s %.4f %s -%s %s" $command $value $rest $side $ports]
      }
      continue
    }
    if {[regexp {get_pins|get_cells|get_nets|get_lib_cells} $line]} {
      incr dropped
      continue
    }
    puts $target $line
  }
  close $source
  close $target
  puts "view_readback: $dropped lines on block internals left out of the top's constraints"

  foreach lib [timer_liberty [dict get $corner_libs $corner] $work_dir/liberty] {
    read_liberty $lib
  }
  read_liberty $from_dir/${design}_$corner.lib
  read_verilog tests/handoff/avs3_itx_top.v
  link_design avs3_itx_top
  read_sdc $work_dir/top_${mode}_$corner.sdc

  set handle [open $work_dir/model_${mode}_$corner.tsv.part w]
  write_groups $handle
  close $handle
  file rename -force $work_dir/model_${mode}_$corner.tsv.part $work_dir/model_${mode}_$corner.tsv

} else {
  error "view_readback: unknown READBACK_STEP $step"
}
