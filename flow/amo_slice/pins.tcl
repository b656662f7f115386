# The inner edge (south, y = 0) faces the spine in both rows, because the south
# row is placed mirrored. It takes the request, reply, clock, reset and test
# pins. The bank pins face the die edge (north).

proc port_bits {patterns} {
  set bits {}
  foreach pattern $patterns {
    set found [get_ports $pattern]
    set names [lmap port $found {get_name $port}]
    set indexed [lmap name $names {
      list [expr {[regexp {\[(\d+)\]$} $name -> bit] ? $bit : 0}] $name
    }]
    foreach pair [lsort -integer -index 0 $indexed] {
      lappend bits [lindex $pair 1]
    }
  }
  return $bits
}

# Spread the bits of one interface evenly over a stretch of an edge, in the
# order given, on M5 tracks.
proc spread {bits edge from to} {
  set die [ord::get_die_area]
  set y [expr {$edge eq "south" ? [lindex $die 1] : [lindex $die 3]}]
  set step [expr {($to - $from) / double([llength $bits])}]
  set index 0
  foreach bit $bits {
    place_pin -pin_name $bit -layer M5 -location [list [expr {$from + $step * ($index + 0.5)}] $y] \
      -force_to_die_boundary
    incr index
  }
}

set die [ord::get_die_area]
set width [expr {[lindex $die 2] - [lindex $die 0]}]
set middle [expr {$width / 2}]

# clock at the middle of the spine edge
place_pin -pin_name clk -layer M5 -location [list $middle 0] -force_to_die_boundary

# reply head west of the clock, requests and credit east of it
spread [port_bits {rsp_valid rsp_port* rsp_seq* rsp_pop rsp_status* rsp_tag* rsp_data*}] south 1.5 [expr {$middle - 1}]
spread [port_bits {req_valid req_credit req_port* req_seq* req_opcode* req_byte* req_word* req_tag* req_operand_a* req_operand_b*}] \
  south [expr {$middle + 1}] [expr {$width - 5}]

# reset and test at the east end of the spine edge
spread [port_bits {rst_n scan_en scan_in* scan_out*}] south [expr {$width - 4.5}] [expr {$width - 1.5}]

# bank port on the outer edge
spread [port_bits {bk_rd_en bk_rd_addr* bk_rd_data* bk_wr_en bk_wr_addr* bk_wr_data*}] north 1.5 [expr {$width - 1.5}]
