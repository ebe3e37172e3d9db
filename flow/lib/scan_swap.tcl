# Scan flop swap

# Replace every plain flop by its scan twin and tie its scan enable to the port.
# OpenROAD's scan_replace crashes on this platform, so the flops are replaced in odb.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable == "NULL" } {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Synchronizer flops stay out of the chains
set exclude [expr { [info exists ::env(HRB_SCAN_EXCLUDE)] ? $::env(HRB_SCAN_EXCLUDE) : {} }]

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { ![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(\w+)$} $name -> edge drive vt] } {
    continue
  }
  set skip 0
  foreach pattern $exclude {
    if { [string match $pattern [$inst getName]] } {
      set skip 1
    }
  }
  if { $skip } {
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if { $twin == "NULL" } {
    utl::error FLW 920 "No scan twin for $name."
  }

  # The twin has more pins, so odb cannot swap the master in place
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block $twin "${name}_scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [lsearch {POWER GROUND} [$iterm getSigType]] < 0 } {
      [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "Swapped $swapped flops for scan flops"

# Give the clock gates that synthesis added the scan enable on their test input
set moved 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set test [$inst findITerm SE]
  set net [$test getNet]
  set tied 0
  if { $net == "NULL" } {
    set tied 1
  } else {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]] } {
        set tied 1
      }
    }
  }
  if { $tied } {
    $test disconnect
    $test connect $scan_enable
    incr moved
  }
}
puts "Moved $moved clock gate test enables to scan_en"
