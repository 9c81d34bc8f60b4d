# ============================================================================
# pdn.tcl
# Power grid: M1/M2 rails, M8/M9 straps, SRAM joins
# ============================================================================

source flow/settings.tcl

load_stage floorplan

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# The rails reach the M9 straps through stacked vias, kept two cuts wide so
# that they take few M3 to M7 tracks. Cuts stand 0.114 um apart on every via
# layer, because pdngen's own pitch breaks the V6 and V8 spacing rules. M8 straps run over the SRAMs only,
# because an M8 strap over the rows would cut the stacks of the other net.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -pitch $m9_strap_pitch -offset $m9_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns $stack_columns -cut_pitch $stack_cut_pitch

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# M8 straps over each macro meet its M4 supply pins, which run the same way.
# Each join runs along the macro's width, because the thin M4 pins cannot
# carry the macro's current sideways to one short stack. The cuts are split
# into single vias on M7, whose width rule allows no landing wider than
# 0.64 um across the layer's direction.
define_pdn_grid -name sram -macro -cells $sram_master -halo [list $sram_halo $sram_halo] -voltage_domains CORE
add_pdn_stripe -grid sram -layer M8 -width $m8_strap_width -pitch $m8_strap_pitch -offset $m8_strap_offset
set sram_split {}
foreach layer $sram_split_layers {
  lappend sram_split $layer $sram_split_pitch
}
add_pdn_connect -grid sram -layers {M4 M8} -cut_pitch $stack_cut_pitch \
  -split_cuts $sram_split
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch $stack_cut_pitch

pdngen

# ----------------------------------------------------------------------------
# More V5 cuts on the SRAM joins
# ----------------------------------------------------------------------------
# pdngen gives each join one V5 cut, at its middle, so the macro's current
# runs along the thin M5 and M6 of the join to reach it. With
# sram_v5_step > 0, each join gets further V5 cuts every sram_v5_step um,
# each one under a V6 cut of the join, where M5 and M6 both run. Their
# landings keep to the widths of the join's M5 (54 nm) and M6 (32 nm), with
# the via rule's 11 nm enclosure along each wire only.
if {$sram_v5_step > 0} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set dbu   [$block getDefUnits]
  set join_via [odb::dbVia_create $block via5_6_sram_join]
  odb::dbBox_create $join_via [$tech findLayer M5] -12 -27 12 27
  odb::dbBox_create $join_via [$tech findLayer V5] -12 -16 12 16
  odb::dbBox_create $join_via [$tech findLayer M6] -23 -16 23 16
  set sram_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
      lappend sram_boxes [$inst getBBox]
    }
  }
  set added 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
      set v5_joins {}
      set m5_runs {}
      set v6_sites {}
      foreach sbox [$swire getWires] {
        set inside 0
        foreach box $sram_boxes {
          if {[$sbox xMin] >= [$box xMin] && [$sbox xMax] <= [$box xMax] &&
              [$sbox yMin] >= [$box yMin] && [$sbox yMax] <= [$box yMax]} {
            set inside 1
            break
          }
        }
        if {!$inside} {
          continue
        }
        if {[$sbox isVia]} {
          set via_name [expr {[$sbox getBlockVia] ne "NULL" ? [[$sbox getBlockVia] getName] : ""}]
          lassign [$sbox getViaXY] x y
          if {[string match via5_6_* $via_name]} {
            lappend v5_joins [list $x $y [$sbox getBlockVia]]
          } elseif {[string match via6_7_* $via_name]} {
            dict set v6_sites $y $x 1
          }
        } elseif {[[$sbox getTechLayer] getName] eq "M5"} {
          lappend m5_runs [list [$sbox xMin] [$sbox xMax] [$sbox yMin] [$sbox yMax]]
        }
      }
      foreach join $v5_joins {
        lassign $join x y via
        set run {}
        foreach candidate $m5_runs {
          lassign $candidate x0 x1 y0 y1
          if {$x0 <= $x && $x <= $x1 && $y0 <= $y && $y <= $y1} {
            set run $candidate
          }
        }
        if {$run eq "" || ![dict exists $v6_sites $y]} {
          error "pdn: no M5 run or V6 cuts at the SRAM join ($x, $y) of $net_name"
        }
        lassign $run x0 x1
        set step [expr {round($sram_v5_step * $dbu)}]
        set edge [expr {round(0.2 * $dbu)}]
        foreach site [lsort -integer [dict keys [dict get $v6_sites $y]]] {
          if {$site == $x || $site < $x0 + $edge || $site > $x1 - $edge} {
            continue
          }
          if {abs($site - $x) % $step != 0} {
            continue
          }
          odb::dbSBox_create $swire $join_via $site $y STRIPE
          incr added
        }
      }
    }
  }
  puts "pdn: $added V5 cuts added on the SRAM joins"
}

save_stage pdn
