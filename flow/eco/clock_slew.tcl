# The SRAM's clock pin (25 fF) joins the leaf of the nearest ungated register
# after the tree is built, so that leaf's buffer was sized for its registers
# alone. The buffer goes one size up in the tree's own list, where it stands.
set block [ord::get_db_block]
set sink [$block findInst {u_translation.sweep_index[3]$_DFFE_PP_}]
if {$sink eq "NULL"} {
  utl::error FLW 960 "no register u_translation.sweep_index\[3\]"
}
set leaf_net [[$sink findITerm CLK] getNet]
set leaf_buffer ""
foreach iterm [$leaf_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set leaf_buffer [$iterm getInst]
  }
}
if {$leaf_buffer eq "" || [[$leaf_buffer getMaster] getName] ne "BUFx6f_ASAP7_75t_L"} {
  utl::error FLW 961 "[$leaf_net getName] is not driven by a BUFx6f_ASAP7_75t_L leaf buffer"
}
set input_net [[$leaf_buffer findITerm A] getNet]
set old_master [$leaf_buffer getMaster]

# one size up where it stands, in fill only
source [file join [file dirname [info script]] resize.tcl]
eco_resize_in_place $leaf_buffer BUFx8_ASAP7_75t_L
utl::info FLW 964 "[$leaf_buffer getName]: [$old_master getName] -> BUFx8_ASAP7_75t_L,\
  driving [$leaf_net getName] ([expr {[llength [$leaf_net getITerms]] - 1}] clock pins)"

# nets whose pins moved
if {[info exists ::changed_nets]} {
  lappend ::changed_nets $leaf_net $input_net
}
utl::info FLW 967 "to reroute: [$input_net getName] [$leaf_net getName]"
