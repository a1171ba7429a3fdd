# Tools of the flow: synthesis, layout, equivalence

SYNTH := gatesyn
LAYOUT := laypnr
EQUIVALENCE := eqcheck

# Synthesis of the flat netlist, or of one kept module per unit for the cell counts
SYNTH_RUN := $(SYNTH) tools/synth.tcl

# Layout stages take OpenROAD's Tcl
LAYOUT_RUN := $(LAYOUT) -exit -no_init -no_splash -threads $(THREADS)

# The layout tool's own commands for steps that OpenROAD's Tcl gives in a plainer form
LAYOUT_HOOKS := tools/layout_hooks.tcl
export LAYOUT_HOOKS

# Equivalence of the placed netlist against the RTL
EQUIVALENCE_SCRIPT := tools/eqcheck.sh
EQUIVALENCE_RUN := $(EQUIVALENCE_SCRIPT)
