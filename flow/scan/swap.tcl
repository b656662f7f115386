# Every DFFHQNx1 to x3 becomes the SDFH of the same drive and threshold, with
# its scan enable on the scan_en port. Scan inputs stay open until the chains
# are stitched after the first placement. Flip-flops with an asynchronous set
# or clear (the reset synchronizers' first two stages) have no scan twin, so
# they stay as they are and out of the chains.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable_port [$block findBTerm scan_en]
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

set swapped 0
set asynchronous 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFFASRHQNx\d_} $name]} {
    incr asynchronous
    continue
  }
  if {[regexp {^(DFF|ASYNC|DHL|DLL)} $name] && ![regexp {^DFFHQNx\d_} $name]} {
    utl::error FLW 902 "[$inst getName] ($name) has no scan twin"
  }
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 901 "no scan twin for [$inst getName]"
  }

  # The masters differ in pin count, so the scan flop replaces the old
  # instance under its name.
  set flop_name [$inst getName]
  set pin_nets {}
  foreach pin {CLK D QN} {
    dict set pin_nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $flop_name]
  dict for {pin net} $pin_nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

utl::info FLW 903 "scan swap: $swapped flip-flops, $asynchronous with asynchronous set or clear left out"
