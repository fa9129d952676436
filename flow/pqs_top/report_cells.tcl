# Cell list of a stage

read_db $::env(TOP_CELLS_DB)

# Write every instance with its master
set count 0
set out [open $::env(TOP_CELLS_OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $out "[$inst getName] [[$inst getMaster] getName]"
  incr count
}
# Close with the count, so that a list cut short is noticed
puts $out "# $count cells"
close $out
puts "Wrote $count cells of $::env(TOP_CELLS_DB) to $::env(TOP_CELLS_OUT)"
