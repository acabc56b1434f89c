set root [file normalize [file join [file dirname [info script]] ..]]
set script_name write_views
source [file join $root scripts view_inputs.tcl]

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

# Removes from the edge arcs of a port the delay and transition tables of the output transitions
# that the arc's clock edge does not give. senses maps {port timing_type} to the transitions kept.
proc prune_edge_arcs {path senses} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  set ports [lsort -unique [lmap key [dict keys $senses] {lindex $key 0}]]
  set kept {}
  set dropped {}
  set port ""
  set type ""
  set skip 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set port [expr {$name in $ports ? $name : ""}]
    } elseif {$port ne ""} {
      regexp {^\s*timing_type\s*:\s*(\S+)\s*;} $line -> type
      if {[regexp {^\s*(cell_(rise|fall)|(rise|fall)_transition)\(} $line -> table delay slew]} {
        set key [list $port $type]
        if {[dict exists $senses $key] && "$delay$slew" ni [dict get $senses $key]} {
          set skip 1
          lappend dropped "$port $type $table"
        }
      }
    }
    if {$skip} {
      if {[regexp {^\s*\}\s*$} $line]} {
        set skip 0
      }
      continue
    }
    lappend kept $line
  }
  set channel [open $path w]
  puts -nonewline $channel [join $kept "\n"]
  close $channel
  return $dropped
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
    set spef [input_file [setting DINT_SPEF]]
    set paths [list $views/dint_$corner.lib]
  }
  sdc {
    set mode [setting DINT_MODE]
    if {$mode ni {func shift}} {
      fail "DINT_MODE must be func or shift, not $mode"
    }
    set constraints [input_file $root/constraints/dint_$mode.sdc]
    set spefs [dict create ss [input_file [setting DINT_SPEF_SS]] ff [input_file [setting DINT_SPEF_FF]]]
    set paths [list $views/dint_$mode.sdc]
  }
  lef {
    set paths [list $views/dint.lef]
  }
  verilog {
    set paths [list $views/dint.v $views/dint.pg.v]
  }
  default {
    fail "DINT_VIEW must be liberty, sdc, lef or verilog, not $view"
  }
}

file mkdir $views
foreach path $paths {
  file delete -force $path $path.partial $path.partial.sdc
}
set path [lindex $paths 0]
set partial $path.partial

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
      set forwarded_ports {}
      foreach clock [all_clocks] {
        set outputs [lmap pin [get_property $clock sources] {
          expr {[$pin is_top_level_port] && [get_property $pin direction] eq "output"}
        }]
        if {[get_property $clock is_generated] && [llength $outputs] && 0 ni $outputs} {
          lappend forwarded [get_name $clock]
          lappend forwarded_ports {*}[lmap pin [get_property $clock sources] {get_full_name $pin}]
          delete_generated_clock $clock
        }
      }

      set parasitics [read_parasitics $spef]

      write_timing_model -library_name dint_$corner -cell_name dint $partial

      # On a port that the clock reaches through an inverter, write_timing_model gives each edge arc
      # both output transitions, one of them with a delay that the clock never makes (txclk rising
      # at about the core_clk rising edge). Each edge arc keeps only the transitions that the clock's
      # own arrivals at the port show for that edge.
      sta::find_timing -full_update
      set senses {}
      foreach port $forwarded_ports {
        set vertex [lindex [[sta::get_port_pin [get_ports $port]] vertices] 0]
        foreach transition {rise fall} {
          set paths [$vertex path_iterator $transition max]
          while {[$paths has_next]} {
            set tag [[$paths next] tag]
            if {[regexp {^\S+ \S+ [v^]max (\S+) ([v^]) \(clock prop\)} $tag -> clock edge]} {
              dict lappend senses [list $port [expr {$edge eq "^" ? "rising_edge" : "falling_edge"}]] $transition
            }
          }
          $paths finish
        }
        if {![llength [lsearch -all -index 0 -exact [dict keys $senses] $port]]} {
          error "no clock arrival at the forwarded clock port $port"
        }
      }
      set dropped [prune_edge_arcs $partial $senses]
      set header [join [list \
        "/* $origin, corner $corner ([file tail [lindex $libraries 0]]), parasitics from $parasitics" \
        "   constraints from [file tail $sdc] without its $removed set_driving_cell lines, clocks propagated" \
        "   timing derates of the constraints not applied, write_timing_model sets them aside" \
        "   generated clocks on outputs deleted before the model was written: [expr {[llength $forwarded] ? $forwarded : "none"}]" \
        "   edge arcs of their ports kept for the clock's own transitions only, [llength $dropped] tables removed: [join $dropped {, }]" \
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
      set parasitics [dict values [dict map {corner spef} $spefs {read_parasitics $spef -corner $corner}]]

      # After the tree the constraints refer the port delays to the register nearest the mean
      # clock arrival at both corners, which write_sdc keeps as a reference pin. They source
      # their parts from the repository root.
      set ::clock_tree_built 1
      cd $root
      read_sdc $constraints
      write_sdc -no_timestamp $partial

      # the view must stand alone
      set channel [open $partial r]
      set text [read $channel]
      close $channel
      if {[regexp -line {^\s*(source|read_sdc|include)\s.*$} $text line]} {
        error "[file tail $path] still reads another file: $line"
      }
      set header [join [list \
        "# $origin, constraints/[file tail $constraints] flattened by write_sdc" \
        "# reference pins chosen at ss and ff, parasitics from [join $parasitics { and }]"] "\n"]
      publish $partial $path {^create_clock } $header
    }
    lef {
      read_db $odb
      write_abstract_lef -bloat_occupied_layers $partial

      # supply pins as pins, not only as obstructions
      set channel [open $partial r]
      set text [read $channel]
      close $channel
      foreach use {POWER GROUND} {
        if {![regexp -line "^\\s*USE $use ;" $text]} {
          error "the abstract has no pin of USE $use"
        }
      }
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
      set path [lindex $paths 1]
      set partial $path.partial
      write_verilog -include_pwr_gnd -remove_cells $no_signal $partial
      publish $partial $path {^endmodule} "// $origin, with supply pins, without cells that have no signal pins"
    }
  }
} message]} {
  file delete -force $partial $partial.sdc
  fail $message
}
exit 0
