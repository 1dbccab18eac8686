# Scan flop swap

# Replace every plain flop by its scan twin of the same drive and threshold, with SE on scan_en.
# SI stays open until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> drive kit]} {
    continue
  }
  set twin [$db findMaster SDFH${drive}_$kit]
  if {$twin eq "NULL"} {
    error "no scan twin for $master_name"
  }

  # Record the connections, then rebuild the instance under its own name
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Keep any flop without a twin from slipping through
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    error "[$inst getName] ([[$inst getMaster] getName]) has no scan twin"
  }
}
puts "Swapped $swapped flops for scan flops"
