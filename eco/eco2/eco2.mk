# ECO 2, the photon counter under the detector mask, as a metal-only change of the release 2.0 layout: the
# patched copy and its synthesis, the base-layer digest of the rebuilt release, the spare-cell edits, the timing
# of the whole block at both grades, the GDS and its layer comparison, and the release's own checks and views on
# the ECO database
ECO2 := build/eco2
ECO2_FLOW := $(ECO2)/flow
# the release's own targets on the ECO database, with the ECO's stages left out
ECO2_CHECK = $(MAKE) FLOW=$(ECO2_FLOW) FLOW_STAGES=no ECO2_STAGES=no DOC_SUFFIX=_eco2

include eco/eco2/bench.mk
include eco/eco2/layout_checks.mk

.PHONY: eco2-synth eco2 eco2-gds eco2-timing eco2-timing-fault eco2-new-paths eco2-checks eco2-views eco2-picture eco2-ledger eco2-all

ifneq ($(ECO2_STAGES),no)
# synthesis of the patched copy by the release's script
$(ECO2_FLOW)/stamps/synth.md5: $(ECO2)/design.json FORCE
	@mkdir -p $(ECO2_FLOW)/stamps $(ECO2_FLOW)/logs
	@md5sum $(ECO2)/design.json $(eco2_files) flow/synth.tcl flow/settings.tcl > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(ECO2_FLOW)/1_synth.v: $(ECO2_FLOW)/stamps/synth.md5
	FLOW_BUILD=$(ECO2_FLOW) RTL_FILES="$(eco2_files)" TMPDIR=/tmp yosys -c flow/synth.tcl > $(ECO2_FLOW)/logs/1_synth.log 2>&1
eco2-synth: $(ECO2_FLOW)/1_synth.v

# the edits on the release's final database, once its base layers match release 2.0's digest; the script checks
# the edited netlist against the patched synthesis before it routes, and fails on a router, antenna, slew,
# capacitance, fanout or slack violation on an edited net
# the new wires stay below Metal5, so that its mask is kept
ECO2_KEEP_LAYERS := Metal5
$(ECO2_FLOW)/stamps/eco.md5: $(FLOW)/final.odb $(ECO2_FLOW)/1_synth.v FORCE
	@mkdir -p $(ECO2_FLOW)/stamps $(ECO2_FLOW)/logs
	@md5sum $(FLOW)/final.odb $(FLOW)/final.gds $(ECO2_FLOW)/1_synth.v eco/eco2/edits.txt eco/metal_eco.tcl eco/net_function.py $(FLOW_SCRIPTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(ECO2_FLOW)/final.odb: $(ECO2_FLOW)/stamps/eco.md5
	$(MAKE) eco2-digest
	mkdir -p $(ECO2_FLOW)/reports
	cp $(FLOW)/reports/2_floorplan_spares.txt $(FLOW)/reports/2_floorplan_utilization.txt $(FLOW)/reports/5_scan_chains.txt $(ECO2_FLOW)/reports/
	ECO_KEEP_LAYERS=$(ECO2_KEEP_LAYERS) ECO_START=$(FLOW)/final.odb ECO_EDITS=eco/eco2/edits.txt ECO_PATCHED=$(ECO2_FLOW)/1_synth.v FLOW_BUILD=$(ECO2_FLOW) THREADS=4 \
	  $(OPENROAD) eco/metal_eco.tcl > $(ECO2_FLOW)/logs/metal_eco.log 2>&1 || { tail -n 5 $(ECO2_FLOW)/logs/metal_eco.log; exit 1; }
	cat $(ECO2_FLOW)/reports/metal_eco_counts.txt
eco2: $(ECO2_FLOW)/final.odb

# the whole block at both grades, in both modes and at both corners, on parasitics extracted from the ECO's
# routing; the GDS is written only when every slack holds
ECO2_SUMMARIES = $(foreach grade,$(GRADES),$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(ECO2_FLOW)/reports/$(grade)/final_$(mode)_$(corner).txt)))
$(ECO2_FLOW)/stamps/timing.ok: $(ECO2_FLOW)/final.odb eco/timing_gate.py
	rm -f $@
	$(ECO2_CHECK) -j 4 final-reports
	python3 eco/timing_gate.py $(ECO2_SUMMARIES) > $(ECO2_FLOW)/reports/timing_gate.txt; \
	status=$$?; \
	cat $(ECO2_FLOW)/reports/timing_gate.txt; \
	exit $$status
	touch $@
eco2-timing: $(ECO2_FLOW)/stamps/timing.ok

# the gate seen to fail: one summary with a negative setup slack
eco2-timing-fault: $(ECO2_FLOW)/stamps/timing.ok
	mkdir -p $(ECO2)/timing_fault/rics_133
	sed '2s/^\(clk_core *\)[0-9.]*/\1-0.010/' $(ECO2_FLOW)/reports/rics_133/final_func_slow_1p08V_125C.txt > $(ECO2)/timing_fault/rics_133/final_func_slow_1p08V_125C.txt
	cp $(ECO2_FLOW)/reports/rics_133/final_func_slow_1p08V_125C.electrical.rpt $(ECO2)/timing_fault/rics_133/
	if python3 eco/timing_gate.py $(ECO2)/timing_fault/rics_133/final_func_slow_1p08V_125C.txt; then \
	  echo "timing gate passed a negative slack"; exit 1; \
	else \
	  echo "timing gate stops on a negative slack, as required"; \
	fi

$(ECO2_FLOW)/final.gds: $(ECO2_FLOW)/stamps/timing.ok flow/gds.sh
	FLOW_BUILD=$(ECO2_FLOW) flow/gds.sh > $(ECO2_FLOW)/logs/gds.log 2>&1
eco2-gds: $(ECO2_FLOW)/final.gds

endif

# slack through each edited net per grade and corner, in both modes
eco2-new-paths: $(ECO2_FLOW)/final.odb
	for grade in $(GRADES); do for corner in $(CORNERS); do \
	  GRADE=$$grade CORNER=$$corner FLOW_BUILD=$(ECO2_FLOW) $(OPENROAD) eco/new_paths.tcl \
	    > $(ECO2_FLOW)/logs/new_paths_$${grade}_$$corner.log 2>&1 || exit 1; \
	done; done
	cat $(ECO2_FLOW)/reports/rics_133/new_paths_slow_1p08V_125C.txt

# the release's own checks on the ECO database, each grade's skew table in its own document
eco2-checks: $(ECO2_FLOW)/final.gds
	status=0; \
	$(ECO2_CHECK) -k -j 4 skew-table hold-share scan-sim reset-sim || status=1; \
	ECO_EDIT_REPORT=$(ECO2_FLOW)/reports/metal_eco.txt $(ECO2_CHECK) check-floorplan-final || status=1; \
	$(MAKE) -k -j 4 eco2-new-paths eco2-timing-fault eco2-digest-fault eco2-gds-compare eco2-gds-compare-fault eco2-new-tests-netlist || status=1; \
	exit $$status

# hand-off views of the ECO database, their checks, and the pin orders, which must keep the release's table
eco2-views: $(ECO2_FLOW)/final.gds
	status=0; \
	$(ECO2_CHECK) views || status=1; \
	$(ECO2_CHECK) check-views || status=1; \
	cmp $(ECO2_FLOW)/views/rics.lef $(FLOW)/views/rics.lef && echo "LEF of ECO 2 equals the release's" || echo "LEF of ECO 2 differs from the release's"; \
	FLOW_BUILD=$(ECO2_FLOW) PINS_RST=$(ECO2_FLOW)/reports/pins.rst $(OPENROAD) tests/pin_order.tcl || status=1; \
	cmp $(ECO2_FLOW)/reports/pins.rst doc/pins.rst || { echo "pin orders of ECO 2 differ from the release's"; status=1; }; \
	exit $$status

# the routed ECO layout, whole and around the change, with the edited nets and the spare cells that they join
eco2-picture: $(ECO2_FLOW)/final.odb
	$(PYTHON_EXE) eco/picture.py $(ECO2_FLOW)/final.def $(ECO2_FLOW)/reports/metal_eco_wires.txt $(ECO2_FLOW)/eco2.png \
	  $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp $(PICTURE_LEFS)

# the spare cells that ECO 2 used and the pool left, for the next change
eco2-ledger: $(ECO2_FLOW)/final.odb eco/spare_ledger.py
	python3 eco/spare_ledger.py --plan $(ECO2_FLOW)/reports/2_floorplan_spares.txt --edits $(ECO2_FLOW)/reports/metal_eco.txt --list eco/eco2/edits.txt \
	  --title "Spare ledger of release 2.1" --source "ECO 2 ($(ECO2_RUN))" > doc/spare_ledger.rst
ECO2_RUN ?= the working build

# everything of ECO 2 after the release's flow, in the order that each part needs
eco2-all:
	status=0; \
	$(MAKE) eco2-gds || exit 1; \
	$(MAKE) -k eco2-checks eco2-views eco2-picture eco2-ledger || status=1; \
	exit $$status
