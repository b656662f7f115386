# The slices and the SRAM are placed before this runs, because the bank pins
# follow the slices' own and the east pins keep clear of the SRAM.

proc port_bits {patterns} {
  set bits {}
  foreach pattern $patterns {
    set indexed {}
    foreach port [get_ports $pattern] {
      set name [get_name $port]
      set bit [expr {[regexp {\[(\d+)\]$} $name -> index] ? $index : 0}]
      lappend indexed [list $bit $name]
    }
    foreach pair [lsort -integer -index 0 $indexed] {
      lappend bits [lindex $pair 1]
    }
  }
  return $bits
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [ord::get_die_area] die_left die_bottom die_right die_top
set spine_bottom $::env(SPINE_BOTTOM)
set spine_top $::env(SPINE_TOP)
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]

# clock and reset at the southwest corner
place_pin -pin_name clk -layer M4 -location [list $die_left 6.0] -force_to_die_boundary
place_pin -pin_name rst_n -layer M4 -location [list $die_left 8.0] -force_to_die_boundary

# router ports, west, centred on the spine
# Pins stand two tracks apart on M4 and on M6, which gives about 18 pins a
# micron, so the band is as tall as the port count needs and no taller.
set router {}
foreach port {0 1 2 3} {
  lappend router [port_bits [list rtr${port}_req_valid rtr${port}_req_ready rtr${port}_req_opcode* \
    rtr${port}_req_offset* rtr${port}_req_tag* rtr${port}_req_operand_a* rtr${port}_req_operand_b* \
    rtr${port}_rsp_valid rtr${port}_rsp_ready rtr${port}_rsp_status* rtr${port}_rsp_tag* rtr${port}_rsp_data*]]
}
lappend router [port_bits {rtr_out_valid rtr_out_ready rtr_out_tile* rtr_out_opcode* rtr_out_tag* \
  rtr_out_addr* rtr_out_operand_a* rtr_out_operand_b*}]
set router_count [llength [concat {*}$router]]
set pins_per_micron [expr {1.0 / (2 * 0.048) + 1.0 / (2 * 0.064)}]
set band [expr {1.1 * $router_count / $pins_per_micron}]
set band_bottom [expr {max(12.0, $spine_middle - $band / 2)}]
set band_top [expr {min($die_top - 12.0, $band_bottom + $band)}]
set_io_pin_constraint -pin_names [concat {*}$router] -region left:$band_bottom-$band_top
foreach group $router {
  set_io_pin_constraint -pin_names $group -group -order
}

# east ports, above and below the SRAM, whose M1 to M4 block the edge
lassign $::env(SRAM_ORIGIN) sram_x sram_y
set sram_master [[ord::get_db] findMaster fakeram_256x128]
set sram_top [expr {$sram_y + double([$sram_master getHeight]) / $dbu}]
set load_store [port_bits {ls_req_valid ls_req_ready ls_req_segment* ls_req_offset* ls_req_opcode* \
  ls_req_tag* ls_req_operand_a* ls_req_operand_b* ls_rsp_valid ls_rsp_ready ls_rsp_tag* ls_rsp_fault*}]
set register [port_bits {rclk rrst_n reg_req reg_ack reg_write reg_addr* reg_wdata* reg_rdata*}]
set control [port_bits {pwr_sleep_req pwr_sleep_ack scan_en test_mode scan_in* scan_out*}]
set_io_pin_constraint -pin_names $load_store -region right:[expr {$sram_top + 1}]-[expr {$die_top - 4}]
set_io_pin_constraint -pin_names $load_store -group -order
set_io_pin_constraint -pin_names [concat $register $control] -region right:4-[expr {$sram_y - 1}]
set_io_pin_constraint -pin_names $register -group -order
set_io_pin_constraint -pin_names $control -group -order

# banks, straight above or below the slice's own bank pins
# Bank k's pins go on the die edge at the x of slice k's matching pins, so each
# wire runs straight through its clamp in the edge strip.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "amo_slice"} continue
  if {![regexp {(\d+)$} [$inst getName] -> bank]} {
    error "pins: slice [$inst getName] has no index"
  }
  set edge [expr {$bank < 4 ? $die_top : $die_bottom}]
  foreach port [get_ports bk${bank}_*] {
    set name [get_name $port]
    set slice_pin [$inst findITerm [string map [list bk${bank}_ bk_] $name]]
    if {$slice_pin eq "NULL"} {
      error "pins: slice [$inst getName] has no pin for $name"
    }
    set box [$slice_pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    place_pin -pin_name $name -layer M5 -location [list $x $edge] -force_to_die_boundary
  }
}

# The placement step places these pins again by wire length, within the same
# regions and groups and on the same layers (IO_PLACER_H and IO_PLACER_V).
place_pins -hor_layers {M4 M6} -ver_layers M5 -min_distance 2 -min_distance_in_tracks
