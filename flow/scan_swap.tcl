# scan enable net
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# the select flops of the core clock mux and the core reset synchronizer are
# cleared asynchronously and have no scan twin, so they stay
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match {DFFASRHQN*} $master_name]} {
    incr kept
    continue
  }
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
  if {$twin eq "NULL"} {
    error "no scan twin for $master_name"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops swapped, $kept asynchronously cleared flops kept"
if {$swapped == 0} {
  error "no flop was swapped"
}

# clock structure kept as written
foreach inst [$block getInsts] {
  if {[string match {u_clocks.u_*} [$inst getName]] && [[$inst getMaster] getType] eq "CORE" \
      && ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
