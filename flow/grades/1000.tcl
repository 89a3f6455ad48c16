# Settings of the 1.0 GHz grade (releases 1.0 to 1.2), clk at 1.0 ns in func.
set grade_suffix ""

# The slice's outline follows its synthesized area at the planned utilization.
set slice_outline {}

# each memory's clock buffer stands at the memory's clock pin
set memory_clock_insets {}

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

# one round of ECO repair on the routes
set eco_rounds 1

# the top's own placed cells, spare cells included, as the specification plans them
set top_planned_cells 26000

# no class of path takes a margin of its own
set top_class_margins {}
