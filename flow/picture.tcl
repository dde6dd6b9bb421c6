# Layout picture for the README and the run records
# Usage: DB=... PNG=... openroad -no_init -exit flow/picture.tcl

read_db $::env(DB)

# The picture is taken without the supply wiring, which would cover the cells
# and macros. Nothing is written back to the database.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}
save_image -resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 2}] -display_option {Misc/Instances/Names false} -display_option {Instances/StdCells/* true} $::env(PNG)
