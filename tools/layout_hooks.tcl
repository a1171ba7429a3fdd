# Layout steps in the layout tool's own commands and options. flow/setup.tcl sources this file
# when LAYOUT_HOOKS names it (tools.mk) and otherwise keeps to OpenROAD's forms of the same steps.

# Delay cells are marked for hold repair alone, so that no other repair or sizing takes them
# (left free, they were taken as port buffers and by setup repair's sizing).
proc hold_only_cells {cells} {
    set_hold_only $cells
}

# Hold repair pads only the ends that miss the margin. Without -hold_missed_only the layout
# tool also pads ends that already meet it: on global routes it put 899 buffers on 115 missed
# ends, and in the ECO 387 on one end (run r2 of the flow record for release 1.3).
proc repair_hold_timing {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}
