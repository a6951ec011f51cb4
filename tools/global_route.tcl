# Router settings ahead of global routing at the top
# No buffers against switching neighbours, which no limit asks for.
set_signoff_parts -noise_cures 0

# The scan paths from the west edge to the east banks are 330 um long, and
# setup repair may give such late nets wider wires.
set_opt_config -wide_late_nets 3
