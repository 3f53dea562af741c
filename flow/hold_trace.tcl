# Trace of the hold buffers that the routed ECO stage adds
# HOLD_TRACE_STEP selects the step, HOLD_TRACE_DIR the folder of its files:
#   before   on 13_detail_route: the names of the hold buffers already there (before_buffers.txt), the
#            ECO's repair target (target.txt) and the endpoints below it on the extracted wires
#            (before_endpoints.txt)
#   after    on 14_eco: every hold buffer that before_buffers.txt does not name, its cell and the pins that
#            it drives (eco_buffers.tsv), and the end pins that are no such buffer (end_pins.txt)
#   slack    on 13_detail_route: the hold slack of each end pin before the ECO (end_pin_slack.tsv)
# scripts/hold_trace.py reads the files and writes the summary.
source [file dirname [info script]]/load.tcl
set ::clock_tree_built 1
set step $::env(HOLD_TRACE_STEP)
set dir $::env(HOLD_TRACE_DIR)
file mkdir $dir
set rules $platform/rcx_patterns.rules
# The ECO repairs hold up to its margin plus 0.02 ns, as flow/eco.tcl sets it
set target [expr {[grade_setting eco hold_margin] + 0.02}]

proc hold_buffers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc read_lines {path} {
  set channel [open $path]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  return $lines
}

switch $step {
  before {
    read_stage 13_detail_route
    extract_parasitics -for_timing -ext_model_file $rules
    set out [open $dir/before_buffers.txt w]
    foreach inst [hold_buffers] {
      puts $out [$inst getName]
    }
    close $out
    set out [open $dir/before_endpoints.txt w]
    set count 0
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                    -slack_max $target] {
      set pin [get_property $path endpoint]
      puts $out [format "%s\t%.4f" [get_full_name $pin] [get_property $path slack]]
      incr count
    }
    close $out
    set out [open $dir/target.txt w]
    puts $out $target
    close $out
    puts "hold_trace: target $target ns, $count endpoints below it before the ECO"
  }
  after {
    read_stage 14_eco
    set before {}
    foreach name [read_lines $dir/before_buffers.txt] {
      dict set before $name 1
    }
    set added {}
    foreach inst [hold_buffers] {
      if {![dict exists $before [$inst getName]]} {
        dict set added [$inst getName] $inst
      }
    }
    set out [open $dir/eco_buffers.tsv w]
    set ends {}
    dict for {name inst} $added {
      set input_net ""
      set loads {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[$iterm isInputSignal]} {
          set input_net [$net getName]
        }
        if {[$iterm isOutputSignal]} {
          foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set load_name "[[$load getInst] getName]/[[$load getMTerm] getName]"
            lappend loads $load_name
            if {![dict exists $added [[$load getInst] getName]]} {
              dict set ends $load_name 1
            }
          }
          foreach port [$net getBTerms] {
            lappend loads "port:[$port getName]"
            dict set ends "port:[$port getName]" 1
          }
        }
      }
      puts $out [join [list $name [[$inst getMaster] getName] $input_net [join $loads " "]] "\t"]
    }
    close $out
    set out [open $dir/end_pins.txt w]
    foreach pin [dict keys $ends] {
      puts $out $pin
    }
    close $out
    puts "hold_trace: [dict size $added] hold buffers added by the ECO, [dict size $ends] end pins"
  }
  slack {
    read_stage 13_detail_route
    extract_parasitics -for_timing -ext_model_file $rules
    set out [open $dir/end_pin_slack.tsv w]
    set count 0
    foreach name [read_lines $dir/end_pins.txt] {
      if {[string match port:* $name]} {
        set object [get_ports [string range $name 5 end]]
      } else {
        set object [get_pins $name]
      }
      if {[llength $object] != 1} {
        error "hold_trace: no single object for '$name'"
      }
      puts $out [format "%s\t%.4f" $name [get_property $object slack_min]]
      incr count
    }
    close $out
    puts "hold_trace: hold slack of $count end pins before the ECO"
  }
  default {
    error "hold_trace: unknown step '$step'"
  }
}
