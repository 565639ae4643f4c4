# SCAN ENABLE
# The port buffer of scan_en drives about 7,450 scan flops at the top, and the resizer inside
# timing-driven global placement stopped on it (RSZ-2008, wire step options empty). The net is
# held untouched through global placement, where this script runs first, and released right after
# it, where it runs again, so that the scan stitch can join it and the resize stage buffers it.
set scan_enable [[ord::get_db_block] findNet scan_en]
if {[$scan_enable isDoNotTouch]} {
  unset_dont_touch [get_nets scan_en]
  unset_case_analysis [get_ports scan_en]
  puts "Scan enable: released for buffering"
} else {
  set_dont_touch [get_nets scan_en]
  # Unbuffered, the net misses the functional period by far, and timing-driven placement would
  # weight it above every real path. Held at 0 as in function, until the release below.
  set_case_analysis 0 [get_ports scan_en]
  puts "Scan enable: held through global placement"
}
