source $::env(FLOW_DIR)/load.tcl

# scan flop swap
# Each plain flop becomes the scan flop of the same drive and flavour. Until
# the chains are stitched, SI shares the D net, so the swap changes no function
# in either mode and adds no net to the placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavor]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    error "no scan flop for $master_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SI] connect [dict get $nets D]
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops swapped: $swapped"

# flops left plain
set plain 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDFL)} $master_name]} {
    puts "not swapped: [$inst getName] ($master_name)"
    incr plain
  }
}
if {$plain > 0} {
  error "$plain flops have no scan twin"
}
report_design_area

write_db $results/2_scan.odb
write_def $results/2_scan.def
