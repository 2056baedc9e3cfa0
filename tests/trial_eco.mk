# trial metal-only change on the routed layout: a patched copy of the RTL in build/trial, its synthesis, the
# metal-only ECO script with the trial's edit list on the routed database, its GDS and its sign-off
TRIAL := build/trial
TRIAL_FLOW := $(TRIAL)/flow
TRIAL_CASE := tests/cases/trial_eco
TRIAL_CHECKS := equiv,rtl,frozen,routing,antenna,electrical,structure,placement,macros,grid

.PHONY: trial-copy trial-synth trial-eco trial-gds trial-signoff

# the patched copy of the RTL and its design.json
$(TRIAL)/design.json: design.json $(wildcard rtl/*.sv) $(TRIAL_CASE)/trial.patch
	rm -rf $(TRIAL)/rtl
	mkdir -p $(TRIAL)
	cp -r rtl $(TRIAL)/
	patch --no-backup-if-mismatch -s -p1 -d $(TRIAL) < $(TRIAL_CASE)/trial.patch
	python3 -c 'import json, sys; design = json.load(open("design.json")); design["files"] = ["$(TRIAL)/" + path for path in design["files"]]; json.dump(design, sys.stdout, indent=2)' > $@
trial-copy: $(TRIAL)/design.json

# synthesis of the patched copy by the release's script
trial_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(TRIAL)/design.json"))["files"]))')
$(TRIAL_FLOW)/1_synth.v: $(TRIAL)/design.json flow/synth.tcl flow/settings.tcl
	mkdir -p $(TRIAL_FLOW)/logs
	FLOW_BUILD=$(TRIAL_FLOW) RTL_FILES="$(trial_files)" TMPDIR=/tmp yosys -c flow/synth.tcl > $(TRIAL_FLOW)/logs/1_synth.log 2>&1
trial-synth: $(TRIAL_FLOW)/1_synth.v

# the metal-only ECO on the routed release database, checked against the patched netlist before it routes
TRIAL_PAIRS := spare_w0_flop0=u_registers.scratch$$_DFFE_PN0P_
$(TRIAL_FLOW)/final.odb: $(FLOW)/final.odb $(TRIAL_FLOW)/1_synth.v $(TRIAL_CASE)/edits.txt eco/metal_eco.tcl eco/net_function.py $(FLOW_SCRIPTS)
	mkdir -p $(TRIAL_FLOW)/logs
	ECO_START=$(FLOW)/final.odb ECO_EDITS=$(TRIAL_CASE)/edits.txt ECO_PATCHED=$(TRIAL_FLOW)/1_synth.v ECO_PAIRS='$(TRIAL_PAIRS)' \
	  FLOW_BUILD=$(TRIAL_FLOW) THREADS=4 $(OPENROAD) eco/metal_eco.tcl > $(TRIAL_FLOW)/logs/metal_eco.log 2>&1
trial-eco: $(TRIAL_FLOW)/final.odb

$(TRIAL_FLOW)/final.gds: $(TRIAL_FLOW)/final.odb flow/gds.sh
	FLOW_BUILD=$(TRIAL_FLOW) flow/gds.sh > $(TRIAL_FLOW)/logs/gds.log 2>&1
trial-gds: $(TRIAL_FLOW)/final.gds

trial-signoff: $(TRIAL_FLOW)/final.gds
	signoff run $(TRIAL_CASE)/trial.toml -D flow=$(FLOW) --only $(TRIAL_CHECKS) -j 4 --out $(TRIAL)/signoff
