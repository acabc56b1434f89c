set root [file normalize [file join [file dirname [info script]] ..]]

proc fail {message} {
  puts stderr "write_views: $message"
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

# A view is written under a temporary name and renamed only once it is complete and carries its
# origin line, so that a failed session never leaves a view behind.
proc publish {partial path closing header} {
  set channel [open $partial r]
  set text [read $channel]
  close $channel
  if {![regexp -line $closing $text]} {
    error "[file tail $path] is incomplete, no line matches $closing"
  }
  set channel [open $partial w]
  puts $channel $header
  puts -nonewline $channel $text
  close $channel
  file rename -force $partial $path
  puts "write_views: wrote $path"
}

proc cell_libraries {corner} {
  switch -- $corner {
    ss { set cell_library sky130_fd_sc_hd__ss_100C_1v60.lib }
    tt { set cell_library sky130_fd_sc_hd__tt_025C_1v80.lib }
    ff { set cell_library sky130_fd_sc_hd__ff_n40C_1v95.lib }
    default { fail "DINT_CORNER must be ss, tt or ff, not $corner" }
  }
  set libraries [list [input_file [setting PDK_ROOT]/sky130A/libs.ref/sky130_fd_sc_hd/lib/$cell_library]]
  foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    lappend libraries [input_file $::root/build/flow/lib/${macro}_TT_1p8V_25C.lib]
  }
  return $libraries
}

proc spef_file {} {
  if {[info exists ::env(DINT_SPEF)] && $::env(DINT_SPEF) ne ""} {
    return [input_file $::env(DINT_SPEF)]
  }
  input_file [setting FLOW_HOME]/platforms/sky130hd/setRC.tcl
  return ""
}

proc read_parasitics {spef} {
  if {$spef eq ""} {
    source [setting FLOW_HOME]/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
    return "no SPEF given, parasitics estimated from placement (estimate_parasitics -placement)"
  }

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
  read_spef $spef
  return "parasitics from [file tail $spef]"
}

# inputs
set view [setting DINT_VIEW]
set odb [input_file [setting DINT_ODB]]
set views [file normalize [setting DINT_VIEWS]]
set origin "written by scripts/write_views.tcl from [file tail $odb]"

switch -- $view {
  liberty {
    set corner [setting DINT_CORNER]
    set libraries [cell_libraries $corner]
    set sdc [input_file [setting DINT_SDC]]
    set spef [spef_file]
    set path $views/dint_$corner.lib
  }
  sdc {
    set mode [setting DINT_MODE]
    if {$mode ni {func shift}} {
      fail "DINT_MODE must be func or shift, not $mode"
    }
    set constraints [input_file $root/constraints/dint_$mode.sdc]
    set spef [spef_file]
    set path $views/dint_$mode.sdc
  }
  lef {
    set path $views/dint.lef
  }
  verilog {
    set path $views/dint.v
  }
  default {
    fail "DINT_VIEW must be liberty, sdc, lef or verilog, not $view"
  }
}

file mkdir $views
set partial $path.partial
file delete -force $path $partial $partial.sdc

if {[catch {
  switch -- $view {
    liberty {
      foreach library $libraries {
        read_liberty $library
      }
      read_db $odb

      # write_timing_model adds the driving cell of the clock port to every arc of the model, so the
      # constraints are read from a copy without set_driving_cell. The copy is filtered line by line,
      # which only holds for a flat file as write_sdc gives it.
      set channel [open $sdc r]
      set text [string map [list "\\\n" " "] [read $channel]]
      close $channel
      if {[regexp -line {^\s*source\s} $text]} {
        error "$sdc sources other files, so its driving cells cannot be removed, give a flat SDC"
      }
      set kept {}
      set removed 0
      foreach line [split $text "\n"] {
        if {[regexp {^\s*set_driving_cell\s} $line]} {
          incr removed
        } else {
          lappend kept $line
        }
      }
      set channel [open $partial.sdc w]
      puts $channel [join $kept "\n"]
      close $channel
      read_sdc $partial.sdc
      file delete $partial.sdc
      set_propagated_clock [all_clocks]

      # A clock generated on an output port (txclk) gives that port arcs related to itself, which
      # read_liberty rejects. Such a clock is deleted with the output delays that refer to it, so
      # the port is modelled from its source clock and the other arcs are unchanged.
      set forwarded {}
      foreach clock [all_clocks] {
        set outputs [lmap pin [get_property $clock sources] {
          expr {[$pin is_top_level_port] && [get_property $pin direction] eq "output"}
        }]
        if {[get_property $clock is_generated] && [llength $outputs] && 0 ni $outputs} {
          lappend forwarded [get_name $clock]
          delete_generated_clock $clock
        }
      }

      set parasitics [read_parasitics $spef]

      write_timing_model -library_name dint_$corner -cell_name dint $partial
      set header [join [list \
        "/* $origin, corner $corner ([file tail [lindex $libraries 0]])" \
        "   constraints from [file tail $sdc] without its $removed set_driving_cell lines, clocks propagated" \
        "   timing derates of the constraints not applied, write_timing_model sets them aside" \
        "   generated clocks on outputs deleted before the model was written: [expr {[llength $forwarded] ? $forwarded : "none"}]" \
        "   $parasitics" \
        "   The SRAM macros are timed from their typical Liberty (TT 1.8 V 25 C) at every corner," \
        "   so arcs through them are an estimate at ss and ff. */"] "\n"]
      publish $partial $path {^\}\s*$} $header
    }
    sdc {
      define_corners ss ff
      foreach corner {ss ff} {
        foreach library [cell_libraries $corner] {
          read_liberty -corner $corner $library
        }
      }
      read_db $odb
      set parasitics [read_parasitics $spef]

      # After the tree the constraints refer the port delays to the register nearest the mean
      # clock arrival at both corners, which write_sdc keeps as a reference pin. They source
      # their parts from the repository root.
      set ::clock_tree_built 1
      cd $root
      read_sdc $constraints
      write_sdc -no_timestamp $partial
      set header [join [list \
        "# $origin, constraints/[file tail $constraints] flattened by write_sdc" \
        "# reference pins chosen at ss and ff, $parasitics"] "\n"]
      publish $partial $path {^create_clock } $header
    }
    lef {
      read_db $odb
      write_abstract_lef -bloat_occupied_layers $partial
      publish $partial $path {^END LIBRARY} "# $origin, write_abstract_lef -bloat_occupied_layers"
    }
    verilog {
      read_db $odb

      # Cells without signal pins (taps, fill, decaps) are left out. Antenna diodes stay, so that
      # every instance in the SPEF is found in the netlist.
      set no_signal {}
      foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
          set types [lmap term [$master getMTerms] {$term getSigType}]
          if {[llength [lsearch -all -inline -not -regexp $types {^(POWER|GROUND)$}]] == 0} {
            lappend no_signal [$master getName]
          }
        }
      }
      write_verilog -remove_cells $no_signal $partial
      publish $partial $path {^endmodule} "// $origin, without cells that have no signal pins"
    }
  }
} message]} {
  file delete -force $partial $partial.sdc
  fail $message
}
exit 0
