# Settings of the 1.1 GHz grade (release 1.3), clk at 0.909 ns in func.
set grade_suffix _1100

# The slice's outline is release 1.1's, 75.60 x 151.20 um: 560 rows of 0.27 um and 1,400 sites of 0.054 um. It is
# fixed, so that a larger netlist changes the utilization and not the die, the top's floorplan or its grid.
set slice_outline {560 1400}

# Setup and hold margins of each repair step, in ps.
set slice_margins {
    cts   {setup 100 hold 10}
    route {setup 90 hold 10}
    eco   {setup 90 hold 10}
}
set top_margins {
    cts   {setup 10}
    route {setup 80 hold 5}
    eco   {setup 80 hold 10}
}
