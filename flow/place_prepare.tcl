# Global placement preparation

set flow_dir [file dirname [info script]]
source [file join $flow_dir pins_placed.tcl]
source [file join $flow_dir spare_cells.tcl]
