set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set out $::env(TIMING_OUT)
file mkdir $out

source [file join [file dirname [info script]] load_flat.tcl]

set results [open $out/results.tsv w]
set paths_file [open $out/paths.rpt w]

proc ps {seconds} {
  format %.1f [sta::time_sta_ui $seconds]
}

# worst path of one group, written out in full
proc worst {name side args} {
  global paths_file
  set found [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {![llength $found]} {
    return -
  }
  set path [lindex $found 0]
  puts $paths_file "$name ($side)"
  with_output_to_variable text {
    report_checks -path_delay $side -group_path_count 1 -fields {input_pin fanout} -digits 1 {*}$args
  }
  puts $paths_file $text
  ps [$path slack]
}

# Every group must have paths in the functional mode. The other modes hold
# parts of the design still by case analysis (the slice outputs in slices_off,
# the functional inputs of the scan flip-flops in shift), so a group may be
# empty there.
proc verdict {setup hold} {
  global mode
  foreach slack [list $setup $hold] {
    if {$slack eq "-" ? $mode eq "func" : $slack < 0} {
      return FAIL
    }
  }
  return PASS
}

proc figure {setup hold} {
  if {$setup eq "-" && $hold eq "-"} {
    return "no path in this mode"
  }
  return "setup $setup ps, hold $hold ps"
}

proc record {name args} {
  global results mode corner
  set setup [worst $name max {*}$args]
  set hold [worst $name min {*}$args]
  puts $results [join [list [verdict $setup $hold] "$mode $corner $name" [figure $setup $hold]] \t]
}

proc registers_named {pattern} {
  set names [lsearch -all -inline -regexp [lmap cell [all_registers -cells] {get_full_name $cell}] $pattern]
  if {![llength $names]} {
    error "no register matches $pattern"
  }
  get_cells $names
}

proc slice_pins {direction names} {
  global slices
  set found {}
  foreach slice $slices {
    foreach name $names {
      foreach pin [get_pins -quiet $slice/$name] {
        if {[get_property $pin direction] eq $direction} {
          lappend found $pin
        }
      }
    }
  }
  if {![llength $found]} {
    error "no $direction pin of the slices matches $names"
  }
  return $found
}

# whole design
set setup [format %.1f [worst_slack -max]]
set hold [format %.1f [worst_slack -min]]
set setup_tns [format %.1f [total_negative_slack -max]]
set hold_tns [format %.1f [total_negative_slack -min]]
puts $results [join [list [verdict $setup $hold] "$mode $corner design" \
  "setup $setup ps, hold $hold ps, TNS $setup_tns / $hold_tns ps"] \t]

# slice boundary, both ways
record slice_inputs -through [slice_pins input *]
record slice_outputs -through [slice_pins output *]

# reply merge: the expected-sequence copies beside each slice, the head
# compare and the OR of the delivery pulses close in one cycle
set copies [registers_named {^u_reply_merge[0-7][./]expected}]
record merge_copy_to_copy -from $copies -to $copies
record merge_head_to_copy -through [slice_pins output {rsp_valid rsp_port* rsp_seq*}] -to $copies
record merge_copy_to_pop -from $copies -through [slice_pins input rsp_pop]

# dispatch credits: grant from the credit registers, credit back from the slices
set credits [registers_named {^u_dispatch[./]credit}]
record credit_to_grant -from $credits
record credit_return -through [slice_pins output req_credit] -to $credits

# port budgets
set interfaces {
  router {rtr*}
  load_store {ls_*}
  bank {bk*}
  register {reg_*}
}
foreach {interface pattern} $interfaces {
  set inputs [get_ports $pattern -filter "direction == input"]
  set outputs [get_ports $pattern -filter "direction == output"]
  if {![llength $inputs] || ![llength $outputs]} {
    error "no input or no output port matches $pattern"
  }
  record ${interface}_inputs -from $inputs
  record ${interface}_outputs -to $outputs
}

close $paths_file
close $results
report_parasitic_annotation > $out/annotation.rpt
