# ============================================================================
# scan_swap.tcl
# Replace plain flops by scan flops of equal drive
# ============================================================================

source flow/settings.tcl

load_stage pdn

set block [ord::get_db_block]
set db    [ord::get_db]

# DFFHQNxN becomes SDFHxN and DFFLQNxN becomes SDFLxN. Both keep D, CLK and
# QN, so the chains invert. Flops with an asynchronous reset or set have no
# scan twin and stay out of the chains, as do the reset synchronizers.
# The kit's scan flops have two more pins, so each flop is rebuilt under its
# own name with its nets and region group.
set swapped  0
set kept     [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {![regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} $name -> edge drive suffix]} {
    if {[$master isSequential] && ![$master isBlock]} {
      dict incr kept $name
    }
    continue
  }
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern [$inst getName]]} {
      set excluded 1
    }
  }
  if {$excluded} {
    dict incr kept "$name (excluded by name)"
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_$suffix]
  if {$scan_master eq "NULL"} {
    error "no scan flop for $name"
  }
  set inst_name [$inst getName]
  set group     [$inst getGroup]
  set nets      [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  incr swapped
}

global_connect

puts "scan_swap: $swapped flops replaced by scan flops"
dict for {name count} $kept {
  puts [format "scan_swap: kept %6d %s" $count $name]
}

save_stage scan_swap
