# picture of a layout from its DEF
# The supply wiring is taken out of this session's copy, so the cells show.
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}
save_image -resolution 0.25 $::env(PICTURE_OUT)
