# Draws of the sign-off DRC stopped once their windows are cut, about three minutes each, and a
# pick of seeds by the windows they add and the places they must hold (PROBE_PLACES, x,y in um,
# and the wires of the nets listed in PROBE_NETS)

DRC_PROBE := $(LEVEL_BUILD)/drc-probe
PROBE_SEEDS ?= default 1 2 3 4
PROBE_JOBS ?= 4
PROBE_PICK ?= 0
PROBE_PLACES ?=
# A DEF and a listing of nets, one a line, whose wires' windows the picked draws must hold too
PROBE_DEF ?=
PROBE_NETS ?=
PROBE_OPTIONS = --pick $(PROBE_PICK) $(addprefix --place ,$(PROBE_PLACES)) $(DRC_WINDOWS_OPTIONS) \
	$(if $(PROBE_NETS),--def $(PROBE_DEF) --nets $(PROBE_NETS))

.PHONY: drc-probe drc-probe-pick drc-probe-bad

drc-probe:
	@mkdir -p $(DRC_PROBE)
	@printf '%s\n' $(PROBE_SEEDS) | xargs -P $(PROBE_JOBS) -I {} sh scripts/drc_probe.sh $(DRC_CONFIG) {} $(DRC_PROBE)
	@$(MAKE) --no-print-directory drc-probe-pick

# The first seed listed is always picked, since the release run draws it
drc-probe-pick:
	@$(KLAYOUT_PYTHON) scripts/drc_windows.py --cut-only $(foreach seed,$(PROBE_SEEDS),$(DRC_PROBE)/seed$(seed)/drc) \
		$(PROBE_OPTIONS) | tee $(DRC_PROBE)/pick.txt

# A draw with its last window files taken away must be refused
drc-probe-bad:
	@test -d $(DRC_PROBE)/seed$(firstword $(PROBE_SEEDS))/drc || { echo "drc-probe-bad: run make drc-probe first"; exit 1; }
	@rm -rf $(SCRIPTS_BAD)/drc-probe && mkdir -p $(SCRIPTS_BAD)/drc-probe
	@cp $(DRC_PROBE)/seed$(firstword $(PROBE_SEEDS))/drc/window*.gds $(SCRIPTS_BAD)/drc-probe/
	@ls $(SCRIPTS_BAD)/drc-probe/window*.gds | tail -n 3 | xargs rm -f
	$(call expect_script_failure,drc-probe,$(KLAYOUT_PYTHON) scripts/drc_windows.py --cut-only $(SCRIPTS_BAD)/drc-probe,\
		under the)
