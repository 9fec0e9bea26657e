# Layout picture from a DEF
source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(LAYOUT_PICTURE_DEF)

# Without a window every layer is drawn, so the supply wires are dropped
# from this session to show the cells under them.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}

save_image -resolution 0.1 $::env(LAYOUT_PICTURE)
