# ============================================================================
# path_classes.tcl
# Worst setup slack of each core_clk path class at SS
# ============================================================================

proc fail {message} {
  puts "path_classes: FAIL $message"
  exit 1
}

set started [clock milliseconds]

# Inputs
foreach name {CLASS_LAYOUT CLASS_SPEF CLASS_SDC CLASS_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set layout_file $::env(CLASS_LAYOUT)
set spef_file   $::env(CLASS_SPEF)
set sdc_file    $::env(CLASS_SDC)
set out_dir     [file normalize $::env(CLASS_DIR)]
set table_file  $out_dir/classes_SS.txt
file delete -force $table_file
foreach path [list $layout_file $spef_file $sdc_file flow/settings.tcl] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}
file mkdir $out_dir

# The layout settings read these from the environment.
set ::env(RESULTS_DIR)    $out_dir
set ::env(SDC_FILE)       $sdc_file
set ::env(SHIFT_SDC_FILE) constraints/shift.sdc
source flow/settings.tcl

# ----------------------------------------------------------------------------
# Libraries, layout, parasitics and constraints
# ----------------------------------------------------------------------------
define_corners slow
foreach lib [dict get $corner_libs slow] {
  read_liberty -corner slow $lib
}

# The sign-off's final.odb is written in a schema that the router cannot
# read, so its DEF is given instead.
if {[file extension $layout_file] eq ".odb"} {
  read_db $layout_file
} else {
  load_lefs
  read_def $layout_file
}

# The SDC takes the port delays from the mean clock arrival as it is read,
# so the parasitics come first. They are read again after it, because a load
# that the SDC sets reaches the net models only then.
read_spef -corner slow $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef -corner slow $spef_file

if {[llength [get_clocks -quiet core_clk]] != 1} {
  fail "$sdc_file defines no core_clk"
}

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

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
# A path takes the first class whose pattern matches its startpoint (start),
# its endpoint (end) or either (any). Names are the timer's, pins included.
# A class marked optional may stay empty; any other must take an endpoint.
# Stall and broadcast use the source registers of risk_paths.tcl.
set stall_sources {^u_stall_(in|col|mem|row|out)\.stall_reg\$}
set broadcast_sources [join {
  {^u_col_eng\.a_x_q\[}
  {^u_col_eng\.(a_mag_q|p_sign_q)\[}
  {^u_col_eng\.(iss_first_q|iss_lh_q\[|iss_kv_q\[)}
  {^u_tbuf\.rd_word\[}
  {^u_row_eng\.(dl_sample_q\[[45]\]|dl_p0_q\[(2[6-9]|3[0-8])\])}
  {^u_row_eng\.(l_mag_q|p_sign_q)\[}
  {^u_row_eng\.(dl_first_q\[2\]|dl_kh_q\[[45]\]|dl_lw_q\[[678]\])}
} |]
set sram_cells {^u_tbuf\.g_sram\[[0-9]+\]\.u_sram\.u_mem$}

set classes [list \
  res_ready    start {^res_ready$}                                                 required \
  input_port   start {^[^/]+$}                                                     required \
  output_port  end   {^[^/]+$}                                                     required \
  row_kernel   end   {^u_row_eng\.l_mag_q\[}                                       required \
  row_product  end   {^u_row_eng\.p_prod_q\[}                                      required \
  row_other    end   {^u_row_eng\.}                                                required \
  col_kernel   end   {^u_col_eng\.a_mag_q\[}                                       required \
  col_product  end   {^u_col_eng\.p_prod_q\[}                                      required \
  col_other    end   {^u_col_eng\.}                                                required \
  sec_sum      end   {^u_sec\.[a-z_]*sum_q\[}                                      required \
  sram_input   end   {^u_tbuf\.g_sram\[[0-9]+\]\.u_sram\.u_mem/(ce_in|we_in|addr_in|wd_in)} required \
  sram_read    start {^u_tbuf\.g_sram\[[0-9]+\]\.u_sram\.u_mem/rd_out}             required \
  stall        start $stall_sources                                                required \
  broadcast    start $broadcast_sources                                            required \
  core_other   any   {}                                                            required \
]

# Paths outside core_clk are listed below the classes: register port and
# cfg_clk, the crossings both ways, scan shift on core_clk (SI pins and scan
# ports) and the reset ports' paths to the synchronizer bypass, which no
# clock captures.
set outside_classes {cfg_clk cfg_to_core core_to_cfg scan_shift unclocked}

proc class_of {start end launch capture} {
  global classes
  if {$launch eq "cfg_clk" && $capture eq "cfg_clk"} {
    return cfg_clk
  }
  if {$launch eq "cfg_clk"} {
    return cfg_to_core
  }
  if {$capture eq "cfg_clk"} {
    return core_to_cfg
  }
  if {$launch eq "" && $capture eq ""} {
    return unclocked
  }
  if {[string match scan_* $start] || [string match scan_* $end] || [string match */SI $end]} {
    return scan_shift
  }
  foreach {name side pattern optional} $classes {
    switch $side {
      start { set found [regexp $pattern $start] }
      end   { set found [regexp $pattern $end] }
      any   { set found 1 }
    }
    if {$found} {
      return $name
    }
  }
}

# Cells after the launching pin. The count of report_worst_paths is kept for
# register starts, whose first point is the Q pin, and a port start counts
# its first cell too.
proc path_depth {path_end} {
  set depth 0
  foreach point [lrange [get_property $path_end points] 1 end] {
    if {[get_property [get_property $point pin] direction] eq "output"} {
      incr depth
    }
  }
  return $depth
}

proc clock_of {path_end property} {
  set clock [get_property $path_end $property]
  expr {$clock eq "" ? "" : [get_full_name $clock]}
}

# ----------------------------------------------------------------------------
# Path search
# ----------------------------------------------------------------------------
# Each search gives the worst path to every endpoint from one group of
# startpoints. The groups split the startpoints so that every path of a
# group at one endpoint falls in one class: each input port on its own, the
# SRAMs, the stall and broadcast sources, the other core_clk registers and
# the cfg_clk registers. A worse path of another class then cannot hide a
# path at a shared endpoint.
set path_count 200000
array set worst {}
array set slack_at {}
array set reach {}
set searches 0

proc gather {label from} {
  global path_count worst slack_at reach searches
  set ends [find_timing_paths -from $from -path_delay max \
    -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
  incr searches
  if {[llength $ends] >= $path_count} {
    fail "$label: $path_count paths or more, raise the path count"
  }
  foreach path_end $ends {
    set slack [get_property $path_end slack]
    set start [get_full_name [get_property $path_end startpoint]]
    set end   [get_full_name [get_property $path_end endpoint]]
    set class [class_of $start $end [clock_of $path_end startpoint_clock] [clock_of $path_end endpoint_clock]]
    set key "$class $end"
    if {![info exists slack_at($key)] || $slack < $slack_at($key)} {
      set slack_at($key) $slack
    }
    if {![info exists reach($end)] || $slack < $reach($end)} {
      set reach($end) $slack
    }
    # Path objects last only until the next search, so the depth is taken now.
    if {![info exists worst($class)] || $slack < [lindex $worst($class) 0]} {
      set worst($class) [list $slack [path_depth $path_end] $start $end]
    }
  }
}

# Startpoint groups
set sram {}
set stall {}
set broadcast {}
set register {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {[regexp $sram_cells $name]} {
    lappend sram $cell
  } elseif {[regexp $stall_sources $name]} {
    lappend stall $cell
  } elseif {[regexp $broadcast_sources $name]} {
    lappend broadcast $cell
  } else {
    lappend register $cell
  }
}
set cfg_registers [all_registers -cells -clock cfg_clk]
set cfg_names [lmap cell $cfg_registers {get_full_name $cell}]
set core_registers [lmap cell $register {
  expr {[get_full_name $cell] in $cfg_names ? [continue] : $cell}
}]
foreach {label group} [list SRAMs $sram "stall sources" $stall "broadcast sources" $broadcast] {
  if {[llength $group] == 0} {
    fail "no $label among the registers"
  }
}

foreach port [all_inputs -no_clocks] {
  gather "port [get_full_name $port]" $port
}
gather SRAMs $sram
gather "stall sources" $stall
gather "broadcast sources" $broadcast
gather "core_clk registers" $core_registers
gather "cfg_clk registers" $cfg_registers

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------
# The groups must give every endpoint the worst path that an unfiltered
# search gives it, and so reach the design's worst setup slack.
set design_worst [worst_slack -max]
set gathered_worst [tcl::mathfunc::min {*}[lmap {end slack} [array get reach] {set slack}]]
if {abs($gathered_worst - $design_worst) > 0.01} {
  fail [format "worst gathered slack %.2f ps, design %.2f ps" $gathered_worst $design_worst]
}
# An endpoint timed in two path groups appears once for each.
array set missed {}
foreach path_end [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1] {
  set end [get_full_name [get_property $path_end endpoint]]
  if {![info exists reach($end)] || $reach($end) > [get_property $path_end slack] + 0.01} {
    if {[array size missed] < 5 && ![info exists missed($end)]} {
      puts "path_classes: missed [get_full_name [get_property $path_end startpoint]] -> $end"
    }
    set missed($end) 1
  }
}
if {[array size missed] > 0} {
  fail "the startpoint groups miss the worst path of [array size missed] endpoints"
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
set period [get_property [get_clocks core_clk] period]
set margin [expr {0.03 * $period}]

array set endpoints {}
array set below {}
foreach {key slack} [array get slack_at] {
  set class [lindex $key 0]
  incr endpoints($class)
  if {$slack < $margin} {
    incr below($class)
  }
}

set empty {}
foreach {name side pattern optional} $classes {
  if {$optional ne "optional" && ![info exists endpoints($name)]} {
    lappend empty $name
  }
}
if {[llength $empty] > 0} {
  fail "no endpoint in the classes [join $empty {, }]"
}

set table [open $table_file w]

proc put {line} {
  global table
  puts "path_classes: $line"
  puts $table $line
}

proc row {name} {
  global worst endpoints below
  if {![info exists worst($name)]} {
    put [format "%-12s %9d %9s %5s %8s  %s" $name 0 -- -- -- --]
    return
  }
  lassign $worst($name) slack depth start end
  set count [expr {[info exists below($name)] ? $below($name) : 0}]
  put [format "%-12s %9d %9.1f %5d %8d  %s -> %s" $name $endpoints($name) $slack $depth $count $start $end]
}

put [format "corner SS, setup, core_clk %.1f ps from %s, 3%% of the period %.1f ps" $period $sdc_file $margin]
put [format "layout %s, parasitics %s" $layout_file $spef_file]
put [format "worst setup slack of the design %.1f ps, %d endpoints in %d searches" \
  $design_worst [array size reach] $searches]
put ""
put "core_clk classes in matching order. An endpoint counts in every class with a path to it."
put [format "%-12s %9s %9s %5s %8s  %s" class endpoints slack_ps depth below_3% "startpoint -> endpoint"]
foreach {name side pattern optional} $classes {
  row $name
}
put ""
put "outside the core_clk classes"
foreach name $outside_classes {
  row $name
}
close $table

puts [format "path_classes: table in %s, %.1f s" $table_file [expr {([clock milliseconds] - $started) / 1000.0}]]
