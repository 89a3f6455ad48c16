# The speed grade's settings: GRADE names the file of flow/grades that holds them, 1000 (1.0 GHz) unless set.
# They are the only inputs of the layout scripts that differ between the grades.
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : 1000}]
if {![file exists flow/grades/$grade.tcl]} { error "grade $grade: flow/grades/$grade.tcl is missing" }
source flow/grades/$grade.tcl

# a repair step's margin in ps: level (slice or top), step (cts, route or eco), kind (setup or hold)
proc margin {level step kind} {
    set margins [set ::${level}_margins]
    if {![dict exists $margins $step $kind]} { error "grade $::grade: no $kind margin for the $level's $step step" }
    dict get $margins $step $kind
}
