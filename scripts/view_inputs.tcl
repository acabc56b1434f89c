proc fail {message} {
  puts stderr "$::script_name: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc input_file {path} {
  set path [file normalize $path]
  if {![file isfile $path] || [file size $path] == 0} {
    fail "$path is missing or empty"
  }
  return $path
}

proc cell_libraries {corner} {
  switch -- $corner {
    ss { set cell_library sky130_fd_sc_hd__ss_100C_1v60.lib }
    tt { set cell_library sky130_fd_sc_hd__tt_025C_1v80.lib }
    ff { set cell_library sky130_fd_sc_hd__ff_n40C_1v95.lib }
    default { fail "corner must be ss, tt or ff, not $corner" }
  }
  set libraries [list [input_file [setting PDK_ROOT]/sky130A/libs.ref/sky130_fd_sc_hd/lib/$cell_library]]
  foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    lappend libraries [input_file $::root/build/flow/lib/${macro}_TT_1p8V_25C.lib]
  }
  return $libraries
}

# The sign-off's SPEF separates hierarchy with "|", so the flat names keep their "/". The reader
# takes the divider from the timer, which is set to the file's own while it reads.
proc read_parasitics {spef args} {
  # read_spef takes a node "name:index" as a pin of instance "name" where one exists, so the
  # internal nodes of a net named like an instance are dropped. Such a database is refused.
  set block [ord::get_db_block]
  set clashes [lmap net [$block getNets] {
    if {[$block findInst [$net getName]] eq "NULL"} {
      continue
    }
    $net getName
  }]
  if {[llength $clashes]} {
    error "[llength $clashes] nets are named like an instance ([lindex $clashes 0] and others),\
      so read_spef would drop their internal nodes"
  }
  set channel [open $spef r]
  set divider ""
  while {[gets $channel line] >= 0 && $divider eq ""} {
    regexp {^\*DIVIDER\s+(\S)} $line -> divider
  }
  close $channel
  if {$divider eq ""} {
    error "[file tail $spef] has no *DIVIDER line"
  }

  sta::set_path_divider $divider
  read_spef {*}$args $spef
  sta::set_path_divider /
  return [file tail $spef]
}
