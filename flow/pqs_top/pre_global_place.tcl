# Global placement setup

source $::env(TOP_FLOW_DIR)/placers.tcl

# Hold scan_en, whose tree is built once the cells stand
[[[ord::get_db_block] findBTerm scan_en] getNet] setDoNotTouch 1

# Hold each clamp bank's enable net, which gets its own buffer once the cells stand
# At the 1 GHz grade's period, timing-driven placement split the 117 enables of a bank over
# repeaters.
foreach cell [[ord::get_db_block] getInsts] {
  if {[string match {u_clamp_*} [$cell getName]] && [string match {AND2*} [[$cell getMaster] getName]]} {
    [[$cell findITerm B] getNet] setDoNotTouch 1
  }
}
