# ============================================================================
# netlist.tcl
# Reader of flat gate-level Verilog netlists
# ============================================================================

# Fills the arrays master(INST), pins(INST) as a pin and net list, loads(NET)
# as a list of instance and pin pairs, and assigned(NET) as the nets that an
# assign statement drives from it. Any statement that is not understood is
# an error, so a netlist that changed its form is never half read.
proc read_netlist {path} {
  global master pins loads assigned
  array unset master
  array unset pins
  array unset loads
  array unset assigned

  if {![file readable $path]} {
    error "cannot read netlist $path"
  }
  set handle [open $path r]
  set text [read $handle]
  close $handle

  regsub -all {/\*.*?\*/} $text " " text
  regsub -all -line {//.*$} $text "" text

  set modules 0
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {$statement eq "" || $statement eq "endmodule"} {
      continue
    }
    if {[regexp {^endmodule\s*(.*)$} $statement -> rest]} {
      set statement [string trim $rest]
      if {$statement eq ""} {
        continue
      }
    }
    if {[regexp {^module\s} $statement]} {
      incr modules
      continue
    }
    if {[regexp {^(input|output|inout|wire|supply0|supply1|tri)\M} $statement]} {
      continue
    }
    if {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> target source]} {
      lappend assigned([net_name $source]) [net_name $target]
      continue
    }
    if {![regexp {^([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)$} $statement -> cell inst body]} {
      error "unparsed statement in $path: [string range $statement 0 120]"
    }
    set inst [net_name $inst]
    set master($inst) $cell
    set connections {}
    foreach {- pin net} [regexp -all -inline {\.([A-Za-z_][A-Za-z0-9_]*)\s*\(([^()]*)\)} $body] {
      set net [net_name $net]
      if {$net eq ""} {
        continue
      }
      lappend connections $pin $net
      lappend loads($net) [list $inst $pin]
    }
    set pins($inst) $connections
  }
  if {$modules != 1} {
    error "$path holds $modules modules, expected one flat module"
  }
  return [array size master]
}

# Escaped names lose the backslash and the closing space, so that
# \u_a.b_reg and u_a.b_reg name the same object.
proc net_name {text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\\"} {
    set text [string range $text 1 end]
  }
  return [regsub -all {\s+} $text ""]
}

proc pin_net {inst pin} {
  global pins
  foreach {name net} $pins($inst) {
    if {$name eq $pin} {
      return $net
    }
  }
  return ""
}
