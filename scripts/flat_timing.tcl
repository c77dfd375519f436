# ----------------------------------------------------------------------------
# flat_timing.tcl   timing across both levels with extracted parasitics
# ----------------------------------------------------------------------------

# The FLAT_ variables that flow.mk sets name the inputs. The report ends on
# PASS only if every step ran and no slack is negative.

set failures {}

proc fail {key text} {
  lappend ::failures $key
  puts "FAIL $key $text"
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail read "$name is not set"
    finish
  }
  return $::env($name)
}

proc need_file {name} {
  set files [need $name]
  foreach file $files {
    if {![file readable $file]} {
      fail read "$name names $file, which cannot be read"
      finish
    }
  }
  return $files
}

proc finish {} {
  set verdict [expr {[llength $::failures] ? "FAIL" : "PASS"}]
  if {[info exists ::report]} {
    lappend ::report "" "verdict $verdict [join $::failures { }]"
    file mkdir [file dirname $::env(FLAT_REPORT)]
    set stream [open $::env(FLAT_REPORT) w]
    puts $stream [join $::report "\n"]
    close $stream
  }
  puts "verdict $verdict"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# Runs a command, and fails the check on any error or on the messages given
proc guarded {key patterns script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    fail $key $message
    finish
  }
  foreach pattern $patterns {
    if {[regexp -line $pattern $text line]} {
      fail $key $line
      finish
    }
  }
  return $text
}

# OpenSTA has neither LEF nor thread settings; OpenROAD needs the LEF to
# link, and the hierarchy kept for read_spef -path
set layout_tool [expr {[info commands read_lef] ne ""}]
if {[info commands set_thread_count] eq ""} {
  proc set_thread_count {count} {}
}
source $::env(FLOW_DIR)/common/kit.tcl

set report [list "Flat timing"]
set corner      [need FLAT_CORNER]
set top         [need FLAT_TOP]
set netlists    [need_file FLAT_NETLISTS]
set block       [need FLAT_BLOCK]
set block_spef  [need_file FLAT_BLOCK_SPEF]
set top_spef    [need_file FLAT_TOP_SPEF]
set sdc         [need_file FLAT_SDC]
need FLAT_REPORT

# ----------------------------------------------------------------------------
# Views and netlists
# ----------------------------------------------------------------------------
guarded read {} {
  if {$::layout_tool} {
    read_kit_lefs
  }
  foreach file [corner_liberty $corner] {
    read_liberty $file
  }
}

# Fill and tap cells have no timing view and stand as black boxes; any
# other cell or module that is missing fails the check
set physical_only {FILLER|TAPCELL|DECAP}
set linked [guarded link {{^\[ERROR}} {
  foreach netlist $netlists {
    read_verilog $netlist
  }
  if {$::layout_tool} {
    link_design -hier $top
  } else {
    link_design $top
  }
}]
foreach line [split $linked "\n"] {
  if {[regexp {not found|black box|no liberty cell|unknown} $line] && ![regexp $physical_only $line]} {
    fail link $line
    finish
  }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Each instance of the block takes the block's own extraction under its
# path. OpenROAD gives each copy of a module a name of its own.
set instances {}
foreach cell [get_cells -quiet *] {
  set reference [get_property $cell ref_name]
  if {$reference eq $block || [string match ${block}_* $reference]} {
    lappend instances $cell
  }
}
if {![llength $instances]} {
  fail read "no instance of $block in $top"
  finish
}
guarded spef {{^\[ERROR} {not found} {[Nn]o such} {has no node}} {
  read_spef $top_spef
  foreach instance $instances {
    read_spef -path [get_full_name $instance] $block_spef
  }
}
lappend report [format "%-28s %s" corner $corner] \
               [format "%-28s %d" block_instances [llength $instances]]

set ::clock_tree_built 1
guarded sdc {{^\[ERROR} {not found} {matches nothing}} {
  read_sdc $sdc
}

set annotation [guarded annotation {} {
  report_parasitic_annotation
}]
if {![regexp {(\d+)[^\n]*unannotated} $annotation -> unannotated]} {
  fail annotation "report_parasitic_annotation gave no count of unannotated drivers"
  finish
}
lappend report [format "%-28s %d" unannotated_drivers $unannotated]

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
foreach {side label} {max setup min hold} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    fail $label "no $label paths were timed"
    continue
  }
  set path [lindex $paths 0]
  set slack [expr {[get_property $path slack] * [sta::unit_scale time] / 1e-12}]
  lappend report [format "%-28s %10.1f   %s to %s" worst_${label}_slack_ps $slack \
                    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  if {$slack < 0} {
    fail ${label}_$corner [format "worst %s slack %.1f ps" $label $slack]
  }
}

# ----------------------------------------------------------------------------
# Slack per bus
# ----------------------------------------------------------------------------
# FLAT_BUSES names a file that sets buses, a list of bus names and groups.
# Each group is a list of option, object kind and patterns for one
# find_timing_paths call, and a bus's slack is the worst over its groups.
if {[info exists ::env(FLAT_BUSES)] && $::env(FLAT_BUSES) ne ""} {
  source [need_file FLAT_BUSES]
  set scale [expr {[sta::unit_scale time] / 1e-12}]
  foreach {bus groups} $buses {
    foreach {side label} {max setup min hold} {
      set worst ""
      foreach group $groups {
        set options {}
        foreach {option kind patterns} $group {
          set objects [get_$kind -quiet $patterns]
          if {![llength $objects]} {
            fail bus "$bus: $kind $patterns match nothing"
            finish
          }
          lappend options $option $objects
        }
        foreach path [find_timing_paths {*}$options -path_delay $side -group_path_count 1 \
                        -endpoint_path_count 1 -sort_by_slack] {
          set slack [expr {[get_property $path slack] * $scale}]
          if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path startpoint]] \
                         [get_full_name [get_property $path endpoint]]]
          }
        }
      }
      if {$worst eq ""} {
        fail bus_${bus}_$label "no $label path through bus $bus was timed"
        continue
      }
      lassign $worst slack from to
      lappend report [format "%-28s %10.1f   %s to %s" bus_${bus}_${label}_ps $slack $from $to]
      if {$slack < 0} {
        fail bus_${bus}_${label}_$corner [format "bus %s worst %s slack %.1f ps" $bus $label $slack]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
# Early and late arrival of the rising edge at each flop's clock pin. The
# SRAMs and register files, which the timer counts as registers too, are
# left out.
if {[info exists ::env(FLAT_ARRIVALS)] && $::env(FLAT_ARRIVALS) ne ""} {
  set clock [need FLAT_CLOCK]
  set scale [expr {[sta::unit_scale time] / 1e-12}]
  set lines {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $::macro_masters} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    lappend lines [format "%s %.3f %.3f" [get_full_name $pin] [expr {$early * $scale}] [expr {$late * $scale}]]
  }
  lappend lines "count [llength $lines]"
  set stream [open $::env(FLAT_ARRIVALS) w]
  puts $stream [join $lines "\n"]
  close $stream
  lappend report [format "%-28s %d" clock_pins_written [expr {[llength $lines] - 1}]]
}

finish
