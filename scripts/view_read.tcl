# ----------------------------------------------------------------------------
# view_read.tcl   read back one abstract and timing view
# ----------------------------------------------------------------------------

# OpenSTA has no LEF reader, so the abstract is read only in OpenROAD

set failures {}
set report {}

proc fail {key text} {
  lappend ::failures $key
  lappend ::report "FAIL $key $text"
  puts "FAIL $key $text"
}

proc finish {} {
  set verdict [expr {[llength $::failures] ? "FAIL" : "PASS"}]
  lappend ::report "verdict $verdict [join $::failures { }]"
  set stream [open $::env(VIEW_REPORT) w]
  puts $stream [join $::report "\n"]
  close $stream
  puts "verdict $verdict"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail read "$name is not set"
    finish
  }
  return $::env($name)
}

proc need_file {name} {
  set file [need $name]
  if {![file readable $file]} {
    fail read "$name names $file, which cannot be read"
    finish
  }
  return $file
}

# Runs a command and fails the check on an error or an error message
proc guarded {key script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    fail $key $message
    finish
  }
  if {[regexp -line {^\[ERROR.*$|^Error.*$} $text line]} {
    fail $key $line
    finish
  }
  return $text
}

proc note {key args} {
  lappend ::report [format "%-16s %s" $key [join $args " "]]
}

if {![info exists ::env(VIEW_REPORT)] || $::env(VIEW_REPORT) eq ""} {
  puts "FAIL read VIEW_REPORT is not set"
  exit 1
}
set cell   [need VIEW_CELL]
set lib    [need_file VIEW_LIB]
set clock  [need VIEW_CLOCK]
set output [need VIEW_OUTPUT]
set input  [need VIEW_INPUT]
set layout_tool [expr {[info commands read_lef] ne ""}]
note tool [expr {$layout_tool ? "openroad" : "sta"}]
note liberty $lib

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
if {$layout_tool && [info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
  set lef [need_file VIEW_LEF]
  guarded lef {
    read_lef [need_file VIEW_TECH_LEF]
    read_lef $lef
  }
  note lef $lef
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    fail lef "no macro $cell in $lef"
    finish
  }
  note lef_size [format "%.3f %.3f" [ord::dbu_to_microns [$master getWidth]] \
                   [ord::dbu_to_microns [$master getHeight]]]

  foreach mterm [$master getMTerms] {
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] ni $layers} {
          lappend layers [$layer getName]
        }
      }
    }
    if {![llength $layers]} {
      fail lef "pin [$mterm getName] has no shapes"
    }
    set kind [expr {[$mterm getSigType] in {POWER GROUND} ? "lef_supply" : "lef_pin"}]
    note $kind [$mterm getName] [$mterm getIoType] [$mterm getSigType] [join [lsort $layers] ,]
  }

  set obstructions {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getName] ni $obstructions} {
      lappend obstructions [$layer getName]
    }
  }
  note lef_obstruction [join [lsort $obstructions] ,]
}

# ----------------------------------------------------------------------------
# Timing view in a wrapper
# ----------------------------------------------------------------------------
guarded liberty {
  read_liberty $lib
}
set lib_cell [get_lib_cells -quiet */$cell]
if {![llength $lib_cell]} {
  fail liberty "no cell $cell in $lib"
  finish
}
set lib_pins [get_lib_pins -quiet */$cell/*]
note lib_cell $cell [llength $lib_pins] pins
foreach pin $lib_pins {
  note lib_pin [get_name $pin] [get_property $pin direction]
}

# The level above sees the view as one instance
set wrapper [file rootname $::env(VIEW_REPORT)]_wrapper.v
set stream [open $wrapper w]
puts $stream "module view_wrapper (input $clock, input $input, output $output);"
puts $stream "  $cell u_view (.${clock}(${clock}), .${input}(${input}), .${output}(${output}));"
puts $stream "endmodule"
close $stream

guarded link {
  read_verilog $wrapper
  link_design view_wrapper
}

# The clock is propagated, as in the level above, so that the view's
# clock tree path stays in its arcs. With an ideal clock the timer takes it
# out again. Ports are at zero delay, slew and load, which leaves the arcs
# at their first table entry.
set period 1000.0
set scale [expr {[sta::unit_scale time] / 1e-12}]
guarded constraints {
  create_clock -name $clock -period [expr {$period / $scale}] [get_ports $clock]
  set_propagated_clock [all_clocks]
  set_input_delay 0 -clock $clock [get_ports $input]
  set_output_delay 0 -clock $clock [get_ports $output]
  set_input_transition 0 [get_ports [list $clock $input]]
  set_load 0 [get_ports $output]
}

# Slack of the worst path of one side to a pin or port, in ps
proc slack_ps {side target} {
  set paths [find_timing_paths -to $target -path_delay $side -group_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  return [expr {[get_property [lindex $paths 0] slack] * $::scale}]
}

# With zero external delays, the late arrival at the output is the period
# less the setup slack and the early one the hold slack. At the input the
# setup time is the period less the slack and the hold time the negated
# slack.
foreach {side label target} [list max clock_to_output_late [get_ports $output] \
                                  min clock_to_output_early [get_ports $output] \
                                  max setup_time [get_pins u_view/$input] \
                                  min hold_time [get_pins u_view/$input]] {
  set slack [slack_ps $side $target]
  if {$slack eq ""} {
    fail arc "no $side path to [get_full_name $target]"
    continue
  }
  set value [expr {$side eq "max" ? $period - $slack : ($label eq "hold_time" ? -$slack : $slack)}]
  note arc $label [get_full_name $target] [format %.1f $value]
}

# ----------------------------------------------------------------------------
# Clock insertion from the view
# ----------------------------------------------------------------------------
# The same reading as the top's tree balance
if {[info exists ::env(FLOW_DIR)]} {
  proc flow_error {message} {
    fail latency $message
    finish
  }
  source $::env(FLOW_DIR)/common/tree.tcl
  set tables [read_tree_latency $lib $clock]
  foreach slew {0 47.5} {
    lassign [block_latency $tables $slew] low high middle
    note clock_tree slew_$slew [format "%.1f %.1f %.1f" $low $high $middle]
  }
}

finish
