# ============================================================================
# cell_models.tcl
# Simulation models of the ASAP7 cells in every Vt
# ============================================================================

# The kit ships RVT models only. Each module is copied under the LVT, RVT and
# SLVT names, and the shared primitives are written once, because every kit
# file repeats them.
proc write_cell_models {path} {
  set kit_dir $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
  set sources [lsort [glob -nocomplain $kit_dir/asap7sc7p5t_*_RVT_TT_*.v]]
  if {[llength $sources] != 5} {
    error "expected five cell model files in $kit_dir, found [llength $sources]"
  }

  set primitives [dict create]
  set modules    {}
  foreach source $sources {
    set handle [open $source r]
    set text [read $handle]
    close $handle
    set block ""
    set kind  ""
    foreach line [split $text \n] {
      if {$kind eq "" && [regexp {^\s*(primitive|module)\s+(\w+)} $line -> kind name]} {
        set block ""
      }
      if {$kind eq ""} {
        continue
      }
      append block $line \n
      if {[regexp {^\s*end(primitive|module)\M} $line]} {
        if {$kind eq "primitive"} {
          dict set primitives $name $block
        } elseif {[string match *_ASAP7_75t_R $name]} {
          lappend modules $block
        }
        set kind ""
      }
    }
  }
  if {[llength $modules] < 190 || [dict size $primitives] == 0} {
    error "cell models in $kit_dir could not be read"
  }

  # Physical cells carry no function.
  set physical {DECAPx1 DECAPx2 DECAPx2b DECAPx4 DECAPx6 DECAPx10 FILLER FILLERxp5 TAPCELL TAPCELL_WITH_FILLER}

  file mkdir [file dirname $path]
  set handle [open $path.tmp w]
  puts $handle "`timescale 1ns/10ps"
  dict for {name block} $primitives {
    puts $handle $block
  }
  foreach vt {L R SL} {
    puts $handle "`celldefine"
    foreach block $modules {
      puts $handle [regsub -all {_ASAP7_75t_R\M} $block "_ASAP7_75t_$vt"]
    }
    foreach cell $physical {
      puts $handle "module ${cell}_ASAP7_75t_$vt;\nendmodule"
    }
    puts $handle "`endcelldefine"
  }
  close $handle
  file rename -force $path.tmp $path
  return [expr {3 * ([llength $modules] + [llength $physical])}]
}
