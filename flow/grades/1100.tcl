# Settings of the 1.1 GHz grade (release 1.3), clk at 0.909 ns in func.
set grade_suffix _1100

# The slice's outline is release 1.1's, 75.60 x 151.20 um: 560 rows of 0.27 um and 1,400 sites of 0.054 um. It is
# fixed, so that a larger netlist changes the utilization and not the die, the top's floorplan or its grid.
set slice_outline {560 1400}

# The value banks' clock buffers stand 6 um in from the banks' clock pins, toward the middle. At the pins they
# land in the top row beside the banks' halos, 6 to 8 um from the nearest strap stack, and the slice's static
# drop on VSS read 0.818% there on the first clean build, against 0.8%.
set memory_clock_insets {value_bank* 6.0}

# Setup and hold margins of each repair step, in ps.
# On the 0.909 ns trials the top's hold passes took no setup from the worst end of any class but the request
# inputs, so the top's steps repair setup to 30 ps, the +10 ps target with room for the routes and sign-off's
# extraction. The slice keeps its 1.0 GHz margins, which it meets at 0.909 ns.
set slice_margins {
    cts   {setup 100 hold 10}
    route {setup 90 hold 10}
    eco   {setup 90 hold 10}
}
set top_margins {
    cts   {setup 10}
    route {setup 30 hold 5}
    eco   {setup 30 hold 10}
    eco2  {setup 20 hold 10}
}

# The request inputs share their port nets between the dispatcher's entry registers whose setup is tight and
# those whose hold is, so a hold cell there delays both: the second round's hold pass took 30.3 ps of their setup
# on the trial. Their capture registers are repaired with 50 ps more setup uncertainty than the constraints'
# 30 ps, which aims them at 80 ps.
set top_class_margins {
    request_inputs {clock_pins {dispatcher.g_entry*/CLK} setup_uncertainty 80}
}

# A second ECO round times the first round's result on a fresh extraction, since the first round's hold cells
# and their wires are not extracted in its own session.
set eco_rounds 2

# the top's own placed cells, spare cells included, planned by class from the first 0.909 ns trial
set top_planned_cells 27000
