# Settings of the 1.0 GHz grade (releases 1.0 to 1.2), clk at 1.0 ns in func.
set grade_suffix ""

# The slice's outline follows its synthesized area at the planned utilization.
set slice_outline {}

# Setup and hold margins of each repair step, in ps. Setup is repaired with room above the hold margin, so
# that the hold cells that follow find the setup slack that they take.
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
