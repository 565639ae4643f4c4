source [file join [file dirname [info script]] row_repair.tcl]
source [file join [file dirname [info script]] scan_enable_tree.tcl]
source [file join [file dirname [info script]] strip_trim.tcl]
