source [file dirname [info script]]/common.tcl

read_db $build_dir/3_pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]
set flop_master [$db findMaster $flop_cell]
set scan_master [$db findMaster $scan_flop_cell]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net in $level"
}

# swap each plain flop for its scan twin. SDFHx1 has only QN, like DFFHQNx1,
# so D, CLK and QN keep their nets and the chains invert at every stage.
set swapped 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $flop_master} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# clock gates open while shifting
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set enable [$inst findITerm SE]
    $enable disconnect
    $enable connect $scan_enable
    incr gates
  }
}

# tie cells left without loads by the clock gates
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm [expr {[string match TIEHI* [[$inst getMaster] getName]] ? "H" : "L"}]]
  set net [$output getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

global_connect
puts "scan flops $swapped, clock gates on scan_en $gates"
write_db $build_dir/4_scan.odb
