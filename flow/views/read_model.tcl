# Reads one corner's timing model back into OpenSTA

read_liberty $::env(VIEWS_LIBERTY)
set cell [get_lib_cells */dhp_chip]
if {[llength $cell] != 1} {
  puts "views: $::env(VIEWS_LIBERTY) has no cell dhp_chip"
  exit 1
}
puts "views: [get_full_name $cell] with [llength [get_lib_pins -of_objects $cell]] pins"
