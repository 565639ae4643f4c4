# After the resize stage of the top: rows that run through a macro are cut, and scan_en gets a tree
# built by location, and the pin edge strips are cut back clear of the rows' end caps.
source [file join [file dirname [info script]] row_repair.tcl]
source [file join [file dirname [info script]] scan_enable_tree.tcl]
source [file join [file dirname [info script]] strip_trim.tcl]
