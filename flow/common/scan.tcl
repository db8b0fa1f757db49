# Each DFFHQN becomes the SDFH of the same drive and flavour, under the same name, with SE on scan_en.
# SI stays open until the chains are stitched by location after global placement.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} continue
  set scan_master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} { incr plain }
}
puts "SCAN swapped $swapped flops, $plain plain flops left"
if {$plain > 0} {
  error "$plain flops have no scan version"
}
