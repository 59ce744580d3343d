set start_db [expr {[info exists ::env(START)] ? $::env(START) : "build/flow/14_leakage.odb"}]
set result_db [expr {[info exists ::env(RESULT)] ? $::env(RESULT) : "build/eco/final/amu.odb"}]
set lists [expr {[info exists ::env(LISTS)] ? $::env(LISTS) : "build/eco"}]
foreach file [list $start_db $result_db] {
  if {![file exists $file]} {
    puts "FAIL: $file does not exist"
    exit 1
  }
}
source eco/guard.tcl
read_db $result_db
if {[catch {guard_patch $start_db [ord::get_db_block] $lists} message]} {
  puts "FAIL: $message"
  exit 1
}
puts "PASS: $result_db keeps every start cell and wire outside the patch of $start_db"
