# speed grade
# SPEED_GRADE selects the clk period and the port budgets that follow it.
# Without it the file gives 1200mhz, the grade that the layouts are built at.
set speed_grade [expr {[info exists ::env(SPEED_GRADE)] ? $::env(SPEED_GRADE) : "1200mhz"}]
switch -- $speed_grade {
  1200mhz {
    set grade_period 833
    array set grade_budget {router 333 load_store 417 bank 293}
  }
  base {
    set grade_period 941
    array set grade_budget {router 376 load_store 470 bank 330}
  }
  default {
    error "SPEED_GRADE is $speed_grade, which is neither 1200mhz nor base"
  }
}

# clocks
# Scan shift runs both clocks at 100 MHz at either grade.
if {$scan_shift} {
  set clk_period 10000
  set rclk_period 10000
} else {
  set clk_period $grade_period
  set rclk_period 5000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name rclk -period $rclk_period [get_ports rclk]
set_clock_uncertainty -setup 28 [get_clocks {clk rclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk rclk}]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The segment-table SRAM has only a typical view, so its own arcs get 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# crossings between clk and rclk
# The register port hands table commands and status snapshots across through
# synchronized requests and acknowledges, with the data held stable meanwhile.
# Each crossing path is bounded to one functional clk period of wire and
# logic, in every mode.
set crossing_bound $grade_period
# clk to rclk: status snapshot, command acknowledge and table read data
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks rclk]
# clk to rclk: the receiving synchronizer takes the place of a hold check
set_false_path -hold -from [get_clocks clk] -to [get_clocks rclk]
# rclk to clk: table command request, index and staged entry
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks rclk] -to [get_clocks clk]
# rclk to clk: the receiving synchronizer takes the place of a hold check
set_false_path -hold -from [get_clocks rclk] -to [get_clocks clk]
