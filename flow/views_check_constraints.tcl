# Read back the constraints view of one mode
source flow/views_kit.tcl
set views $::env(VIEWS_DIR)
set mode $::env(VIEW_MODE)
set func_period 8.333
if {[info exists ::env(FUNC_PERIOD)]} {
  set func_period $::env(FUNC_PERIOD)
}
set periods [list func $func_period shift 40.0]
# The functional mode holds scan_en at 0 and the shift mode leaves it free
set scan_enable {func 0 shift {}}
set failures {}

# Record a fault and go on, so that one run lists them all
proc fail {message} {
  lappend ::failures $message
  puts "views_check: FAIL $message"
}

# Read the netlist on the slow cells
read_corner_liberty slow_1p08V_125C slow_1p08V_125C
read_verilog $views/tabby_pwu.v
link_design tabby_pwu

# Read the mode's constraints
set sdc $views/tabby_pwu_$mode.sdc
if {![file exists $sdc]} {
  error "views_check: no constraints view $sdc"
}
read_sdc $sdc
set clocks [all_clocks]
if {[llength $clocks] != 1} {
  fail "$mode constraints give [llength $clocks] clocks"
} else {
  set period [get_property $clocks period]
  puts "views_check: $mode constraints give clock [get_name $clocks] of $period ns"
  if {abs($period - [dict get $periods $mode]) > 0.001} {
    fail "$mode clock period is $period ns, not [dict get $periods $mode]"
  }
}

# Check scan_en's case value
set source [open $sdc]
set text [read $source]
close $source
set values [lsort -unique [lmap {- value} [regexp -all -inline {set_case_analysis (\S+) \[get_ports \{?scan_en\}?\]} $text] {set value}]]
puts "views_check: $mode holds scan_en at '$values'"
if {$values ne [dict get $scan_enable $mode]} {
  fail "$mode holds scan_en at '$values', not [dict get $scan_enable $mode]"
}

# Check that every port has a budget of each kind
foreach kind {input output} {
  set budgeted($kind) {}
  set pattern [format {set_%s_delay \S+ -clock \[get_clocks \{?clk\}?\] (-max|-min) -add_delay \[get_ports \{([^\}]+)\}\]} $kind]
  foreach {- bound port} [regexp -all -inline $pattern $text] {
    lappend budgeted($kind) "$port $bound"
  }
}
set missing {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$name eq "clk"} {
    continue
  }
  foreach bound {-max -min} {
    if {"$name $bound" ni $budgeted($direction)} {
      lappend missing "$name ($direction $bound)"
    }
  }
}
puts "views_check: $mode constraints give [llength $budgeted(input)] input and [llength $budgeted(output)] output budgets, [llength $missing] missing"
if {[llength $missing]} {
  fail "$mode has no budget on [join $missing {, }]"
}

# Verdict
if {[llength $failures]} {
  puts "views_check: FAIL, [llength $failures] faults in the $mode constraints"
  exit 1
}
puts "views_check: PASS $mode constraints"
