# ============================================================================
# floorplan.tcl
# Die, keep-out, SRAM cluster, pins and taps
# ============================================================================

source flow/settings.tcl

load_lefs
load_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design $design
read_sdc $sdc_file

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set tech  [[ord::get_db] getTech]
set lib   [lindex [[ord::get_db] getLibs] 0]

proc um {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

# ----------------------------------------------------------------------------
# Area of the scan-inserted netlist
# ----------------------------------------------------------------------------
# Each DFFHQN is counted as the SDFH that replaces it after the floorplan.
set cell_area 0.0
set sram_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    lappend srams $inst
    continue
  }
  if {[regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> drive suffix]} {
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_$suffix]
    set area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}
set placed_area [expr {$cell_area + $sram_area}]
if {[llength $srams] != 4 * $sram_banks} {
  error "expected [expr {4 * $sram_banks}] SRAM macros, found [llength $srams]"
}

# ----------------------------------------------------------------------------
# Die size
# ----------------------------------------------------------------------------
# Core area less the keep-out, (W-2m)(W/r-2m) - (W/5-m)^2, grows with W, so
# the width is found by bisection and then rounded to whole sites and rows.
proc usable_area {width} {
  global core_margin aspect_ratio keepout_fraction
  set height [expr {$width / $aspect_ratio}]
  set core [expr {($width - 2 * $core_margin) * ($height - 2 * $core_margin)}]
  set keepout [expr {pow($keepout_fraction * $width - $core_margin, 2)}]
  return [expr {$core - $keepout}]
}

set needed_area [expr {$placed_area / $target_utilization}]
set low 10.0
set high 2000.0
while {$high - $low > 0.001} {
  set mid [expr {($low + $high) / 2.0}]
  if {[usable_area $mid] < $needed_area} {
    set low $mid
  } else {
    set high $mid
  }
}
set core_sites [expr {round(($high - 2 * $core_margin) / $site_width)}]
set die_width  [expr {$core_sites * $site_width + 2 * $core_margin}]
set core_rows  [expr {round(($die_width / $aspect_ratio - 2 * $core_margin) / $row_height)}]
if {[info exists frozen_core_sites]} {
  puts [format "floorplan: sized for 54%%       %d sites x %d rows, frozen %d x %d" \
    $core_sites $core_rows $frozen_core_sites $frozen_core_rows]
  set core_sites $frozen_core_sites
  set die_width  [expr {$core_sites * $site_width + 2 * $core_margin}]
  set core_rows  $frozen_core_rows
}
set die_height [expr {$core_rows * $row_height + 2 * $core_margin}]

# Keep-out edges are rounded outwards onto the site and row grid. A slot
# with a keep-out of given size (keepout_size) takes it as it stands.
set keepout_side [expr {$keepout_fraction * $die_width}]
set keepout_x [expr {$core_margin + floor(($die_width - $keepout_side - $core_margin) / $site_width) * $site_width}]
set keepout_y [expr {$core_margin + floor(($die_height - $keepout_side - $core_margin) / $row_height) * $row_height}]
if {[info exists keepout_size]} {
  set keepout_x [expr {$die_width - [lindex $keepout_size 0]}]
  set keepout_y [expr {$die_height - [lindex $keepout_size 1]}]
  set site_offset [expr {($keepout_x - $core_margin) / $site_width}]
  set row_offset  [expr {($keepout_y - $core_margin) / $row_height}]
  if {abs($site_offset - round($site_offset)) > 1e-6 || abs($row_offset - round($row_offset)) > 1e-6} {
    error "keep-out corner ($keepout_x, $keepout_y) is off the site and row grid"
  }
  if {$keepout_side > [lindex $keepout_size 0] || $keepout_side > [lindex $keepout_size 1]} {
    error "keep-out $keepout_size is smaller than one fifth of the die width"
  }
}

set core_width  [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set keepout_core [expr {($die_width - $core_margin - $keepout_x) * ($die_height - $core_margin - $keepout_y)}]
set usable [expr {$core_width * $core_height - $keepout_core}]

puts [format "floorplan: cell area         %10.1f um2 (scan flops counted)" $cell_area]
puts [format "floorplan: SRAM area         %10.1f um2" $sram_area]
puts [format "floorplan: die               %10.3f x %.3f um, aspect %.4f" $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "floorplan: core              %10.3f x %.3f um, %d rows of %d sites" $core_width $core_height $core_rows $core_sites]
puts [format "floorplan: keep-out          %10.3f x %.3f um at (%.3f, %.3f)" [expr {$die_width - $keepout_x}] [expr {$die_height - $keepout_y}] $keepout_x $keepout_y]
puts [format "floorplan: core less keep-out %9.1f um2" $usable]
puts [format "floorplan: utilization       %10.2f %%" [expr {100.0 * $placed_area / $usable}]]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------
set keepout_box [list $keepout_x $keepout_y $die_width $die_height]
create_blockage -region $keepout_box

foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer [um $keepout_x] [um $keepout_y] [um $die_width] [um $die_height]
  }
}

# Rows that reach into the keep-out, or whose rail runs along its edge, end at
# its west edge, so that no rail, tap or filler is drawn inside it.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < [um $keepout_y] || [$box xMax] <= [um $keepout_x]} {
    continue
  }
  set site    [$row getSite]
  set origin  [$row getOrigin]
  set name    [$row getName]
  set orient  [$row getOrient]
  set spacing [$row getSpacing]
  set sites   [expr {([um $keepout_x] - [lindex $origin 0]) / $spacing}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites $spacing
}

# ----------------------------------------------------------------------------
# SRAM cluster
# ----------------------------------------------------------------------------
# Two banks of two stacked macros face each other across the channel. The
# pins sit on the macro's west edge in R0, so the west bank is mirrored.
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
set sram_width  [expr {[[[lindex $srams 0] getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[[lindex $srams 0] getMaster] getHeight] / double($dbu)}]

set cluster_center [expr {([lindex $sram_window_x 0] + [lindex $sram_window_x 1]) / 2.0 * $die_width}]
set west_x [expr {floor(($cluster_center - $sram_channel / 2.0 - $sram_width) / $site_width) * $site_width}]

# With sram_west_share set, the cluster stands where the free area west of
# its halo takes that share of the free area west and east of it, the
# keep-out left out, so that both sides end at the same density.
if {[info exists sram_west_share]} {
  set cluster_width [expr {2 * $sram_width + $sram_channel + 2 * $sram_halo}]
  set side_area [expr {($core_width - $cluster_width) * $core_height - $keepout_core}]
  set west_edge [expr {$core_margin + $sram_west_share * $side_area / $core_height}]
  set west_x [expr {round(($west_edge + $sram_halo) / $site_width) * $site_width}]
  puts [format "floorplan: SRAM cluster west edge at %.3f um for a west share of %.3f" $west_x $sram_west_share]
}
set east_x [expr {$west_x + $sram_width + $sram_channel}]
set lower_y [expr {round($sram_bottom_y * $die_height / $sram_track_step) * $sram_track_step}]
set upper_y [expr {$lower_y + $sram_height + $sram_stack_gap}]

set sram_places [list \
  [list $west_x $lower_y MY] [list $west_x $upper_y MY] \
  [list $east_x $lower_y R0] [list $east_x $upper_y R0]]

# With two depth banks to an SRAM, each column holds the four banks of its
# two SRAMs, stacked. The read data pins lie at the low end of the pin edge
# in R0, so the lower bank of each pair is mirrored about the pair's common
# edge and the two banks' read pins meet there. Instances sort as SRAM 0 to
# 3, bank 0 before bank 1; SRAMs 0 and 1 are transpose bank 0, west.
if {$sram_banks == 2} {
  set sram_places {}
  foreach column [list [list $west_x R180 MY] [list $east_x MX R0]] {
    lassign $column x lower_orient upper_orient
    for {set level 0} {$level < 4} {incr level} {
      set y [expr {$lower_y + $level * ($sram_height + $sram_stack_gap)}]
      lappend sram_places [list $x $y [expr {$level % 2 == 0 ? $lower_orient : $upper_orient}]]
    }
  }
}
foreach inst $srams place $sram_places {
  lassign $place x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %-40s %s at (%.3f, %.3f)" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

set cluster_x0 [expr {$west_x - $sram_halo}]
set cluster_x1 [expr {$east_x + $sram_width + $sram_halo}]
puts [format "floorplan: SRAM cluster %.3f to %.3f of the width" \
  [expr {$cluster_x0 / $die_width}] [expr {$cluster_x1 / $die_width}]]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

proc edge_span {fractions} {
  global die_width
  return [format "%.3f-%.3f" [expr {[lindex $fractions 0] * $die_width}] [expr {[lindex $fractions 1] * $die_width}]]
}

set west_pins     [port_names {coef_*}]
set east_pins     [port_names {res_*}]
set register_pins [port_names {reg_*}]
set clock_pins    [port_names {core_clk core_rst_n cfg_clk cfg_rst_n}]
set test_pins     [port_names {scan_*}]
set east_top      [expr {$keepout_y - $core_margin}]

# A layout for the same slot as an earlier one (PIN_SOURCE_DEF, a speed
# grade) takes every signal pin's layer and shape from that layout's DEF.
# Otherwise the pins are placed by edge.
proc copy_pins_from_def {def_file} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set handle [open $def_file r]
  set text [read $handle]
  close $handle
  if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> def_units] || $def_units != [$block getDefUnits]} {
    error "copy_pins_from_def: $def_file is not in the block's units"
  }
  if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
    error "copy_pins_from_def: no PINS section in $def_file"
  }
  set copied 0
  foreach entry [lrange [split $section ";"] 0 end-1] {
    if {[string match "*+ SPECIAL*" $entry]} {
      continue
    }
    if {![regexp {^\s*-\s+(\S+)} $entry -> name]} {
      continue
    }
    set name [string map {"\\" ""} $name]
    if {![regexp {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x1 y1 x2 y2]} {
      error "copy_pins_from_def: pin $name has no shape in $def_file"
    }
    if {![regexp {(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\s*$} $entry -> px py]} {
      error "copy_pins_from_def: pin $name is not placed in orientation N in $def_file"
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "copy_pins_from_def: $def_file has pin $name, which the netlist lacks"
    }
    foreach old [$bterm getBPins] {
      odb::dbBPin_destroy $old
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] \
      [expr {$px + $x1}] [expr {$py + $y1}] [expr {$px + $x2}] [expr {$py + $y2}]
    $bpin setPlacementStatus PLACED
    incr copied
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
      error "copy_pins_from_def: pin [$bterm getName] has no place in $def_file"
    }
  }
  puts "floorplan: $copied pins copied from $def_file"
}

# A layout of a slot already handed off (PIN_COPY_LEF, that slot's abstract)
# takes every signal pin's layer and shape from the abstract, so that the
# SoC's top fits every later build of it.
proc copy_pins_from_lef {lef_file} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set dbu   [$block getDefUnits]
  set handle [open $lef_file r]
  set text [read $handle]
  close $handle
  if {![regexp {\n\s*SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> width height]} {
    error "copy_pins_from_lef: no SIZE in $lef_file"
  }
  set die [$block getDieArea]
  if {round($width * $dbu) != [$die dx] || round($height * $dbu) != [$die dy]} {
    error "copy_pins_from_lef: $lef_file is $width x $height um, not the die"
  }
  set copied 0
  foreach {whole name body} [regexp -all -inline {\n  PIN (\S+)\n(.*?)\n  END \1} $text] {
    if {[regexp {USE (POWER|GROUND) ;} $body]} {
      continue
    }
    if {![regexp {LAYER (\S+) ;\s*RECT\s+([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ;} $body -> layer x1 y1 x2 y2]} {
      error "copy_pins_from_lef: pin $name has no shape in $lef_file"
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "copy_pins_from_lef: $lef_file has pin $name, which the netlist lacks"
    }
    foreach old [$bterm getBPins] {
      odb::dbBPin_destroy $old
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    $bpin setPlacementStatus PLACED
    incr copied
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
      error "copy_pins_from_lef: pin [$bterm getName] has no place in $lef_file"
    }
  }
  puts "floorplan: $copied pins copied from $lef_file"
}

# A layout for another slot (PIN_SOURCE_LEF, the abstract of an earlier
# release) keeps that release's ports, edges and order along each edge.
# West and south positions scale with the die; east positions map the
# source's edge below its keep-out onto this one's. Each pin then takes the
# next free track at least the source's closest spacing from its neighbour.
proc scale_pins_from_lef {lef_file} {
  global core_margin keepout_size die_width die_height
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set dbu   [$block getDefUnits]
  set handle [open $lef_file r]
  set text [read $handle]
  close $handle
  if {![regexp {\n\s*SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> source_width source_height]} {
    error "scale_pins_from_lef: no SIZE in $lef_file"
  }
  set source_width  [expr {round($source_width * $dbu)}]
  set source_height [expr {round($source_height * $dbu)}]
  set width  [expr {round($die_width * $dbu)}]
  set height [expr {round($die_height * $dbu)}]
  set margin [expr {round($core_margin * $dbu)}]
  set keepout_height [expr {round([lindex $keepout_size 1] * $dbu)}]
  set spans [dict create \
    west  [list 0 $source_height 0 $height] \
    south [list 0 $source_width 0 $width] \
    east  [list $margin [expr {$source_height - $keepout_height - $margin}] $margin [expr {$height - $keepout_height - $margin}]]]

  # Pins of the source by edge
  set edges [dict create west {} east {} south {}]
  set bodies [dict create]
  set name ""
  foreach line [split $text "\n"] {
    if {[regexp {^  PIN (\S+)$} $line -> name]} {
      dict set bodies $name ""
    } elseif {[regexp {^  END } $line]} {
      set name ""
    } elseif {$name ne ""} {
      dict append bodies $name "$line\n"
    }
  }
  dict for {name body} $bodies {
    if {[regexp {USE (POWER|GROUND)} $body]} {
      continue
    }
    if {[regexp -all {\mRECT\M} $body] != 1 || ![regexp {LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $body -> layer x0 y0 x1 y1]} {
      error "scale_pins_from_lef: pin $name in $lef_file has not exactly one shape"
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "scale_pins_from_lef: $lef_file has pin $name, which the netlist lacks"
    }
    set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
    lassign $box x0 y0 x1 y1
    if {$x0 <= 0} {
      dict lappend edges west [list [expr {($y0 + $y1) / 2}] $bterm $layer $box]
    } elseif {$x1 >= $source_width} {
      dict lappend edges east [list [expr {($y0 + $y1) / 2}] $bterm $layer $box]
    } elseif {$y0 <= 0} {
      dict lappend edges south [list [expr {($x0 + $x1) / 2}] $bterm $layer $box]
    } else {
      error "scale_pins_from_lef: pin $name is on no west, east or south edge of $lef_file"
    }
  }

  # Positions along each edge, in the source's order
  set placed 0
  dict for {edge pins} $edges {
    lassign [dict get $spans $edge] source_low source_high target_low target_high
    set pins [lsort -integer -index 0 $pins]
    set step 0
    for {set i 1} {$i < [llength $pins]} {incr i} {
      set gap [expr {[lindex $pins $i 0] - [lindex $pins [expr {$i - 1}] 0]}]
      if {$step == 0 || $gap < $step} {
        set step $gap
      }
    }
    set previous ""
    set first ""
    foreach item $pins {
      lassign $item source bterm layer_name box
      lassign $box x0 y0 x1 y1
      set layer  [$tech findLayer $layer_name]
      set grid   [$block findTrackGrid $layer]
      set tracks [expr {$edge eq "south" ? [$grid getGridX] : [$grid getGridY]}]
      set wanted [expr {$target_low + double($source - $source_low) * ($target_high - $target_low) / ($source_high - $source_low)}]
      if {$previous ne "" && $wanted < $previous + $step} {
        set wanted [expr {$previous + $step}]
      }
      set track ""
      foreach candidate $tracks {
        if {$candidate >= $wanted - 0.5 * $step && ($previous eq "" || $candidate >= $previous + $step)} {
          set track $candidate
          break
        }
      }
      if {$track eq "" || $track > $target_high} {
        error "scale_pins_from_lef: no track for pin [$bterm getName] on the $edge edge"
      }
      set half_x [expr {($x1 - $x0) / 2}]
      set half_y [expr {($y1 - $y0) / 2}]
      switch $edge {
        west  { set shape [list $x0 [expr {$track - $half_y}] $x1 [expr {$track + $half_y}]] }
        east  { set shape [list [expr {$width - ($source_width - $x0)}] [expr {$track - $half_y}] \
                                [expr {$width - ($source_width - $x1)}] [expr {$track + $half_y}]] }
        south { set shape [list [expr {$track - $half_x}] $y0 [expr {$track + $half_x}] $y1] }
      }
      foreach old [$bterm getBPins] {
        odb::dbBPin_destroy $old
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $layer {*}$shape
      $bpin setPlacementStatus PLACED
      if {$first eq ""} {
        set first $track
      }
      set previous $track
      incr placed
    }
    puts [format "floorplan: %-5s %3d pins from %.3f to %.3f um, %.3f um apart at least" \
      $edge [llength $pins] [expr {$first / double($dbu)}] [expr {$previous / double($dbu)}] [expr {$step / double($dbu)}]]
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
      error "scale_pins_from_lef: pin [$bterm getName] has no place in $lef_file"
    }
  }
  puts "floorplan: $placed pins placed from $lef_file"
}

if {[info exists ::env(PIN_COPY_LEF)] && $::env(PIN_COPY_LEF) ne ""} {
  copy_pins_from_lef $::env(PIN_COPY_LEF)
} elseif {[info exists ::env(PIN_SOURCE_LEF)] && $::env(PIN_SOURCE_LEF) ne ""} {
  scale_pins_from_lef $::env(PIN_SOURCE_LEF)
} elseif {[info exists ::env(PIN_SOURCE_DEF)] && $::env(PIN_SOURCE_DEF) ne ""} {
  copy_pins_from_def $::env(PIN_SOURCE_DEF)
} else {
  set_io_pin_constraint -pin_names $west_pins     -region left:*
  set_io_pin_constraint -pin_names $east_pins     -region right:[format "%.3f-%.3f" $core_margin $east_top]
  set_io_pin_constraint -pin_names $register_pins -region bottom:[edge_span $south_register]
  set_io_pin_constraint -pin_names $clock_pins    -region bottom:[edge_span $south_clock]
  set_io_pin_constraint -pin_names $test_pins     -region bottom:[edge_span $south_test]
  place_pins \
    -hor_layers $pin_layer_hor \
    -ver_layers $pin_layer_ver \
    -corner_avoidance 2.0 \
    -exclude top:* \
    -exclude right:[format "%.3f-%.3f" $east_top $die_height]
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $sram_halo \
  -halo_width_y $sram_halo

# Rows in the SRAM channel are shorter than the tap step allows for. Each
# short row that the tap step left without a tap gets one in its middle.
set tap [[ord::get_db] findMaster $tap_master]
set tap_spans [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap} {
    set box [$inst getBBox]
    dict lappend tap_spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set channel_taps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] >= [um $channel_row_limit]} {
    continue
  }
  set has_tap 0
  if {[dict exists $tap_spans [$box yMin]]} {
    foreach span [dict get $tap_spans [$box yMin]] {
      if {[lindex $span 0] >= [$box xMin] && [lindex $span 1] <= [$box xMax]} {
        set has_tap 1
      }
    }
  }
  if {$has_tap} {
    continue
  }
  set spacing [$row getSpacing]
  set x [expr {[$box xMin] + ([$box dx] / 2 / $spacing) * $spacing}]
  set inst [odb::dbInst_create $block $tap channel_tap_$channel_taps]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus FIXED
  incr channel_taps
}
puts "floorplan: $channel_taps taps placed in short rows"

# The M9 straps east of the keep-out's west edge stop 1 um short of it, so
# the top rails of the last rows below it reach no strap there and carry
# their cells' current sideways to the next full strap. With
# keepout_rail_block set to {X Y}, those rows take no cells from X east and
# Y up: each gap between their taps gets a placement blockage.
if {[llength $keepout_rail_block] == 2} {
  lassign $keepout_rail_block block_x block_y
  set blockages 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < [um $block_y] || [$box yMax] > [um $keepout_y] || [$box xMax] <= [um $block_x]} {
      continue
    }
    set fixed {}
    foreach inst [$block getInsts] {
      set ibox [$inst getBBox]
      if {[$inst isFixed] && [$ibox yMin] == [$box yMin] && [$ibox xMax] > [um $block_x]} {
        lappend fixed [list [$ibox xMin] [$ibox xMax]]
      }
    }
    set from [um $block_x]
    foreach span [lsort -integer -index 0 $fixed] {
      lassign $span x0 x1
      if {$x0 > $from} {
        odb::dbBlockage_create $block $from [$box yMin] $x0 [$box yMax]
        incr blockages
      }
      set from [expr {max($from, $x1)}]
    }
    if {$from < [$box xMax]} {
      odb::dbBlockage_create $block $from [$box yMin] [$box xMax] [$box yMax]
      incr blockages
    }
  }
  puts [format "floorplan: no cells from x %.3f and y %.3f to the keep-out, %d blockages" $block_x $block_y $blockages]
}

save_stage floorplan
