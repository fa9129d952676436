# Global placement setup

source $::env(TOP_FLOW_DIR)/placers.tcl

# Hold scan_en, whose tree is built once the cells stand
[[[ord::get_db_block] findBTerm scan_en] getNet] setDoNotTouch 1
