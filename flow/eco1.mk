# ECO 1 on the routed release 1.1 database

ECO1 := build/eco1/flow
ECO1_SOURCES := build/eco1/src
ECO1_RTL = $(sort $(wildcard $(ECO1_SOURCES)/rtl/*.sv))

.PHONY: eco1-layout eco1-synth eco1-equivalence

eco1-layout: $(ECO1)/final.gds $(ECO1)/final.spef

# Synthesis of the patched RTL, which sign-off's equivalence check takes as the reference netlist
$(ECO1)/1_synth.v: $(ECO1_SOURCES)/design.json $(SDC_FUNC) tools/synth.tcl flow/config.mk
	@mkdir -p $(ECO1)/logs
	@echo "stage synthesis of ECO 1"
	@TOP=$(DESIGN) SYNTH_OUT=$@ RTL_FILES="$(ECO1_RTL)" $(SYNTH_RUN) > $(ECO1)/logs/1_synth.log 2>&1 \
		|| (tail -30 $(ECO1)/logs/1_synth.log; exit 1)

eco1-synth: $(ECO1)/1_synth.v

# The spare cells rewired and the changed nets routed again
$(ECO1)/final.odb: $(BUILD)/final.odb $(SDC_FUNC) flow/eco1.tcl $(SETUP)
	@mkdir -p $(ECO1)/logs
	@echo "stage eco1"
	@BUILD=$(ECO1) ECO_START=$(BUILD)/final.odb $(LAYOUT_RUN) flow/eco1.tcl > $(ECO1)/logs/eco1.log 2>&1 \
		|| (tail -30 $(ECO1)/logs/eco1.log; exit 1)

$(ECO1)/final.def $(ECO1)/final.v: $(ECO1)/final.odb ;

$(ECO1)/final.spef: $(ECO1)/final.odb $(call STAGE_DEPS,extract)
	@echo "extract eco1"
	@BUILD=$(ECO1) REPORT_STAGE=final $(LAYOUT_RUN) flow/extract.tcl > $(ECO1)/logs/extract_final.log 2>&1 \
		|| (tail -30 $(ECO1)/logs/extract_final.log; exit 1)

$(ECO1)/final.gds: $(ECO1)/final.odb flow/gds.py
	@echo "stream eco1 final.gds"
	@$(STREAM) -r flow/gds.py -rd def_file=$(ECO1)/final.def -rd gds_out=$@ -rd top=$(DESIGN) \
		-rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)" \
		-rd cell_gds="$(CELL_GDS)" > $(ECO1)/logs/gds.log 2>&1 || (tail -30 $(ECO1)/logs/gds.log; exit 1)

# The ECO's netlist against the patched RTL
eco1-equivalence: $(ECO1)/equivalence/pass

$(ECO1)/equivalence/pass: $(ECO1)/final.odb $(ECO1)/1_synth.v $(EQUIVALENCE_SCRIPT)
	@echo "equivalence of ECO 1's netlist with the patched RTL"
	@rm -f $@
	@BUILD=$(ECO1) RTL_FILES="$(ECO1_RTL)" $(EQUIVALENCE_RUN) $(ECO1)/final.v $(ECO1)/equivalence \
		> $(ECO1)/logs/equivalence.log 2>&1 || (tail -30 $(ECO1)/logs/equivalence.log; exit 1)
	@touch $@

# The ECO's netlist against the frozen RTL must differ
.PHONY: eco1-equivalence-bad
eco1-equivalence-bad: $(ECO1)/final.odb $(ECO1)/1_synth.v $(EQUIVALENCE_SCRIPT)
	@echo "equivalence of ECO 1's netlist with the frozen RTL, which must fail"
	@if BUILD=$(ECO1) $(EQUIVALENCE_RUN) $(ECO1)/final.v $(ECO1)/equivalence-bad > $(ECO1)/logs/equivalence_bad.log 2>&1; then \
		tail -5 $(ECO1)/logs/equivalence_bad.log; echo "eco1-equivalence-bad: the frozen RTL passed"; exit 1; \
	fi
	@grep -m1 -i -E 'verdict|not equivalent|difference' $(ECO1)/logs/equivalence_bad.log
	@echo "eco1-equivalence-bad: the ECO's netlist differs from the frozen RTL, as it should"

# Picture of the rerouted nets around the header check, the tie nets left out
.PHONY: eco1-image
eco1-image: doc/eco1_nets.png

$(ECO1)/images/eco1_nets.png: $(ECO1)/final.odb scripts/def_nets.py scripts/eco1_image.tcl flow/eco1.mk
	@mkdir -p $(@D)
	@python3 scripts/def_nets.py --def $(ECO1)/final.def --nets $(ECO1)/reports/eco1_nets.txt \
		--skip 'spare_*_low' --out $(ECO1)/images/eco1_nets.def
	@IMAGE_DEF=$(ECO1)/images/eco1_nets.def IMAGE_AREA="125 40 190 92" IMAGE_WIDTH=1800 \
		IMAGE_NETS=$(@D)/eco1_wires.png IMAGE_CELLS=$(@D)/eco1_cells.png \
		QT_QPA_PLATFORM=offscreen $(VIEWER) scripts/eco1_image.tcl > $(ECO1)/logs/image.log 2>&1 \
		|| (tail -20 $(ECO1)/logs/image.log; exit 1)
	@$(PICTURE) \( $(@D)/eco1_cells.png -background black -flatten -evaluate multiply 0.7 \) \
		\( $(@D)/eco1_wires.png -background black -flatten -morphology Dilate Square:1 \) -compose lighten -composite -strip $@

doc/eco1_nets.png: $(ECO1)/images/eco1_nets.png
	@$(PICTURE) $< -filter box -resize 900x -colors 128 -strip $@
