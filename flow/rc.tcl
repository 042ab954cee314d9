# ==========================================================================
# rc.tcl  Wire RC of each corner, for estimates and extraction
# ==========================================================================

# --------------------------------------------------------------------------
# Kit values
# --------------------------------------------------------------------------

# Returns the estimate values of the platform's RC script as a dict: layers
# (name to resistance and capacitance per micron), vias (name to resistance)
# and wires (signal and clock to resistance and capacitance per micron).
proc platform_rc {file} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set found [dict create layers {} vias {} wires {}]
  foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[catch {llength $line}]} {
      error "rc.tcl: can't read '$line' in $file"
    }
    set options [dict create]
    set kind ""
    for {set index 1} {$index < [llength $line]} {incr index} {
      set word [lindex $line $index]
      switch -- $word {
        -signal - -clock {
          set kind [string range $word 1 end]
        }
        -layer - -via - -resistance - -capacitance {
          dict set options $word [lindex $line [incr index]]
        }
        default {
          error "rc.tcl: can't read '$line' in $file"
        }
      }
    }
    foreach option {-resistance -capacitance} {
      if {[dict exists $options $option] && ![string is double -strict [dict get $options $option]]} {
        error "rc.tcl: $option is no number in '$line' of $file"
      }
    }
    set command [lindex $line 0]
    if {$command eq "set_layer_rc" && [dict exists $options -layer] && [dict exists $options -resistance] && [dict exists $options -capacitance]} {
      dict set found layers [dict get $options -layer] [list [dict get $options -resistance] [dict get $options -capacitance]]
    } elseif {$command eq "set_layer_rc" && [dict exists $options -via] && [dict exists $options -resistance]} {
      dict set found vias [dict get $options -via] [dict get $options -resistance]
    } elseif {$command eq "set_wire_rc" && $kind ne "" && [dict exists $options -resistance] && [dict exists $options -capacitance]} {
      dict set found wires $kind [list [dict get $options -resistance] [dict get $options -capacitance]]
    } else {
      error "rc.tcl: can't read '$line' in $file"
    }
  }
  foreach part {layers vias} {
    if {[dict size [dict get $found $part]] == 0} {
      error "rc.tcl: no $part in $file"
    }
  }
  foreach kind {signal clock} {
    if {![dict exists $found wires $kind]} {
      error "rc.tcl: no $kind wire values in $file"
    }
  }
  return $found
}

# Returns the routing and cut layers of a technology LEF as a dict of name
# to type, resistance (ohms a square or a cut), area capacitance and edge
# capacitance. Layers without a resistance are left out.
proc lef_layers {file} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set found [dict create]
  set layer ""
  foreach line $lines {
    regsub {#.*$} $line {} line
    set line [string trim $line]
    if {$layer eq ""} {
      if {[regexp {^LAYER\s+(\S+)$} $line -> layer]} {
        set values [dict create type "" resistance "" capacitance 0.0 edge 0.0]
      }
      continue
    }
    if {[regexp {^END\s+(\S+)$} $line -> name] && $name eq $layer} {
      if {[dict get $values type] in {ROUTING CUT} && [dict get $values resistance] ne ""} {
        dict set found $layer $values
      }
      set layer ""
    } elseif {[regexp {^TYPE\s+(\S+)\s*;} $line -> type]} {
      dict set values type $type
    } elseif {[regexp {^RESISTANCE\s+(?:RPERSQ\s+)?(\S+)\s*;} $line -> value]} {
      dict set values resistance $value
    } elseif {[regexp {^CAPACITANCE\s+CPERSQDIST\s+(\S+)\s*;} $line -> value]} {
      dict set values capacitance $value
    } elseif {[regexp {^EDGECAPACITANCE\s+(\S+)\s*;} $line -> value]} {
      dict set values edge $value
    }
  }
  if {$layer ne ""} {
    error "rc.tcl: LAYER $layer has no END in $file"
  }
  set types [lsort -unique [lmap {name values} $found {dict get $values type}]]
  if {$types ne {CUT ROUTING}} {
    error "rc.tcl: no routing and cut layers with a resistance in $file"
  }
  return $found
}

# Sets the database's routing and cut layers to the values of the technology
# LEF and returns them. A database written after the platform's RC script
# was sourced holds that script's values instead (Via1 at 2 ohms, the metal
# edge capacitance at 0), and extraction takes the cut resistance from the
# database.
proc restore_layer_rc {} {
  set lef [lef_layers [lindex $::lef_files 0]]
  set tech [ord::get_db_tech]
  dict for {name values} $lef {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "rc.tcl: layer $name of the technology LEF is not in the database"
    }
    $layer setResistance [dict get $values resistance]
    if {[dict get $values type] eq "ROUTING"} {
      $layer setCapacitance [dict get $values capacitance]
      $layer setEdgeCapacitance [dict get $values edge]
    }
  }
  return $lef
}

# --------------------------------------------------------------------------
# Estimates
# --------------------------------------------------------------------------

proc corner_cap_scale {corner} {
  switch -- $corner {
    slow    { return $::slow_cap_scale }
    typ     { return 1.0 }
    fast    { return $::fast_cap_scale }
    default { error "rc.tcl: no capacitance scale for corner '$corner'" }
  }
}

# Sets the estimate values of each corner: the platform's layer and wire
# values with the corner's capacitance scale, and the vias at the kit's
# resistance. Every value is set with -corner, because set_layer_rc without
# it also overwrites the database's layer resistance.
proc corner_rc {corners} {
  set platform [platform_rc $::rc_script]
  set lef [restore_layer_rc]
  foreach corner $corners {
    set scale [corner_cap_scale $corner]
    dict for {layer values} [dict get $platform layers] {
      lassign $values resistance capacitance
      set_layer_rc -corner $corner -layer $layer -resistance $resistance \
        -capacitance [expr {$capacitance * $scale}]
    }
    set via_values {}
    foreach via [dict keys [dict get $platform vias]] {
      if {![dict exists $lef $via] || [dict get $lef $via type] ne "CUT"} {
        error "rc.tcl: via $via of $::rc_script has no resistance in the technology LEF"
      }
      set resistance [sta::resistance_sta_ui [dict get $lef $via resistance]]
      set_layer_rc -corner $corner -via $via -resistance $resistance
      lappend via_values "$via [format %.4g $resistance]"
    }
    foreach kind {signal clock} {
      lassign [dict get $platform wires $kind] resistance capacitance
      if {$kind eq "clock" && [info exists ::clock_wire_rc]} {
        lassign $::clock_wire_rc resistance capacitance
      }
      set_wire_rc -$kind -corner $corner -resistance $resistance \
        -capacitance [expr {$capacitance * $scale}]
    }
    puts "corner rc $corner: capacitance x$scale, vias [join $via_values {, }]"
  }
}

# --------------------------------------------------------------------------
# Extraction
# --------------------------------------------------------------------------

# Copies a nominal SPEF with its C_UNIT scaled for the corner. The rest of
# the file is streamed unchanged, since a full SPEF holds some 200 MB.
proc corner_spef {nominal corner target} {
  set scale [corner_cap_scale $corner]
  set input [open $nominal r]
  set output [open $target.part w]
  fconfigure $input -translation binary
  fconfigure $output -translation binary
  set found 0
  for {set count 0} {$count < 100 && [gets $input line] >= 0} {incr count} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $line -> value unit]} {
      puts $output "*C_UNIT [format %.6g [expr {$value * $scale}]] $unit"
      set found 1
      break
    }
    puts $output $line
  }
  if {!$found} {
    close $input
    close $output
    file delete $target.part
    error "rc.tcl: no *C_UNIT line in the header of $nominal"
  }
  fcopy $input $output
  close $input
  close $output
  file rename -force $target.part $target
}

# Extracts the routed design with the kit's rules and cut resistances,
# writes the nominal SPEF, derives each corner's file of targets (corner to
# file) from it, and reads the files of the timed corners into the timer.
proc extract_corners {nominal targets timed} {
  restore_layer_rc
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $nominal
  dict for {corner file} $targets {
    corner_spef $nominal $corner $file
    puts "corner spef $corner: $file"
  }
  foreach corner $timed {
    read_spef -corner $corner [dict get $targets $corner]
  }
}
