# The layout tool also cures nets that switching neighbours could disturb (inputs of blocks, wires over hardened
# blocks). Sign-off times without crosstalk and no limit asks for those cures, so they stay off.
set_signoff_parts -noise_cures 0

# By default hold repair also pads ends that meet their margin narrowly, which took three times the cells on
# the top's global routes; only the ends that miss the margin get cells.
set ::hold_repair_options {-hold_missed_only}
