set root $::env(ROOT)
set block $::env(BLOCK)
set sdc $::env(SDC)
set label "sdc [file tail $sdc]"

proc fail {message} {
    global label
    puts "FAIL $label: $message"
    exit 1
}

# a standalone file names no other file and no folder of this machine
set file [open $sdc]
set text [read $file]
close $file
set number 0
foreach line [split $text \n] {
    incr number
    if {[regexp {^\s*source\s} $line]} { fail "line $number sources another file" }
    if {[regexp {(^|[\s\{\"\[])/[A-Za-z_]} $line]} { fail "line $number holds an absolute path" }
}

# the routed netlist at the slow corner, from a folder that holds nothing of the project
source $root/flow/lib/platform.tcl
source $root/flow/ncg/handoff_endpoints.tcl
read_gated_timing SS $::env(MACROS)
foreach {name folder} [expr {[info exists ::env(BLOCKS)] ? $::env(BLOCKS) : {}}] {
    read_liberty $folder/${name}_SS.lib
}
read_verilog $::env(NETLIST)
link_design $block
read_spef $::env(SPEF)

# A line that the timer can't read, or reads with a warning, fails the file.
sta::redirect_string_begin
set stopped [catch { read_sdc $sdc } error]
set messages [sta::redirect_string_end]
if {$stopped} { fail "read_sdc stopped: $error" }
foreach message [split $messages \n] {
    if {[regexp {^(Warning|Error)} $message]} { fail "read_sdc: $message" }
}

# every endpoint that sign-off's run of the mode times at the slow corner
if {[catch { signoff_endpoints $::env(SIGNOFF_FACTS) } expected]} { fail $expected }
set counts [constrained_endpoints]
if {$counts ne $expected} { fail "constrained endpoints $counts, sign-off's run of the mode times $expected" }
sta::redirect_string_begin
set stopped [catch { report_checks -path_delay min_max -format end -group_path_count 5 } error]
set report [sta::redirect_string_end]
if {$stopped} { fail "report_checks stopped: $error" }
if {![regexp -nocase {slack} $report]} { fail "report_checks found no path" }
puts "PASS $label: read alone, constrained endpoints $counts as in sign-off's run of the mode"
