# Constraints of one mode, resolved on a routed database

foreach lib $::env(MODE_LIBS) {
  read_liberty $lib
}
read_db $::env(MODE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(MODE_SPEF)

# Read the level's constraints in the mode, with the port budgets measured on the routed clock tree
set ::SIGNOFF_MODE $::env(MODE_NAME)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

# Write them out with every command in its final form
write_sdc -no_timestamp $::env(MODE_OUT)
puts "Wrote $::env(MODE_OUT)"
