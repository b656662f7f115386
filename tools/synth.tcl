set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
file mkdir $out

# libraries
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $env(SYNTH_DONT_USE)
set_thread_count $env(SYNTH_THREADS)

# sources
set parameters {}
foreach setting $env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $setting
}
read_rtl -top $top {*}$parameters {*}$env(SYNTH_FILES)

# Registers keep their names, polarity and count, because the sign-off
# comparison with the RTL pairs them by name and the scan swap needs every
# flip-flop of the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

synthesize -stages $out/stages
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/synth.v
