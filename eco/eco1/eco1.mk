# ECO 1, the detector mask, on the routed release database: the patched RTL, model and tests in a copy,
# their synthesis, the scripted change of the layout, and the project's own checks on its database
ECO1 := build/eco1
ECO1_FLOW := $(ECO1)/flow
ECO1_PATCH := eco/eco1/eco1.patch
ECO1_SOURCES := rtl tb model tests
ECO1_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: eco1-copy eco1-synth eco1 eco1-gds eco1-checks eco1-views eco1-test-model eco1-picture eco1-new-paths eco1-mask-bench eco1-count-limit

# the patched copy, made again when the patch or a patched source changes
$(ECO1)/stamps/copy.md5: FORCE
	@mkdir -p $(ECO1)/stamps
	@find $(ECO1_SOURCES) design.json $(ECO1_PATCH) eco/eco1/copy.py -type f ! -name '*.pyc' | sort | xargs md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(ECO1)/design.json: $(ECO1)/stamps/copy.md5
	rm -rf $(addprefix $(ECO1)/,$(ECO1_SOURCES))
	cp -r $(ECO1_SOURCES) $(ECO1)/
	find $(ECO1) -name __pycache__ -prune -exec rm -rf {} +
	patch --no-backup-if-mismatch -s -p1 -d $(ECO1) < $(ECO1_PATCH)
	python3 eco/eco1/copy.py design.json $(ECO1) > $@
eco1-copy: $(ECO1)/design.json

eco1-test-model: $(ECO1)/design.json
	cd $(ECO1) && python3 -m pytest -q -p no:cacheprovider tests

# synthesis of the patched RTL by the release's script
eco1_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO1)/design.json"))["files"]))')
$(ECO1_FLOW)/stamps/synth.md5: $(ECO1)/design.json FORCE
	@mkdir -p $(ECO1_FLOW)/stamps $(ECO1_FLOW)/logs
	@md5sum $(ECO1)/design.json $(eco1_files) flow/synth.tcl flow/settings.tcl > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(ECO1_FLOW)/1_synth.v: $(ECO1_FLOW)/stamps/synth.md5
	FLOW_BUILD=$(ECO1_FLOW) RTL_FILES="$(eco1_files)" TMPDIR=/tmp yosys -c flow/synth.tcl > $(ECO1_FLOW)/logs/1_synth.log 2>&1
eco1-synth: $(ECO1_FLOW)/1_synth.v

# the release database's parasitics in a session of their own, the netlist comparison, and the ECO script
$(ECO1_FLOW)/stamps/eco.md5: $(FLOW)/final.odb $(ECO1_FLOW)/1_synth.v FORCE
	@md5sum $(FLOW)/final.odb $(FLOW)/final.v $(ECO1_FLOW)/1_synth.v eco/eco1/*.py eco/eco1/eco1.tcl flow/extract.tcl $(FLOW_SCRIPTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(ECO1_FLOW)/final.odb: $(ECO1_FLOW)/stamps/eco.md5
	mkdir -p $(ECO1_FLOW)/reports
	cp $(FLOW)/final.odb $(ECO1_FLOW)/0_release.odb
	STAGE=0_release FLOW_BUILD=$(ECO1_FLOW) $(OPENROAD) flow/extract.tcl > $(ECO1_FLOW)/logs/0_release_extract.log 2>&1
	python3 eco/eco1/compare_netlists.py --liberty $(ECO1_LIBERTY) --released $(FLOW)/final.v --patched $(ECO1_FLOW)/1_synth.v \
	  --tcl $(ECO1_FLOW)/changes.tcl --report $(ECO1_FLOW)/reports/eco1_netlists.txt
	ECO_START=$(FLOW)/final.odb FLOW_BUILD=$(ECO1_FLOW) $(OPENROAD) eco/eco1/eco1.tcl > $(ECO1_FLOW)/logs/eco1.log 2>&1
eco1: $(ECO1_FLOW)/final.odb

$(ECO1_FLOW)/final.gds: $(ECO1_FLOW)/final.odb flow/gds.sh
	FLOW_BUILD=$(ECO1_FLOW) flow/gds.sh > $(ECO1_FLOW)/logs/gds.log 2>&1
eco1-gds: $(ECO1_FLOW)/final.gds

# the release's own checks on the ECO database, each grade's skew table in its own document
ECO1_CHECK = $(MAKE) FLOW=$(ECO1_FLOW) FLOW_STAGES=no DOC_SUFFIX=_eco1
eco1-checks: $(ECO1_FLOW)/final.gds
	status=0; \
	$(ECO1_CHECK) -k final-reports skew-table hold-share scan-sim reset-sim || status=1; \
	DATABASE=$(ECO1_FLOW)/final.odb FLOW_BUILD=$(ECO1_FLOW) $(OPENROAD) flow/check_floorplan.tcl || status=1; \
	exit $$status

# hand-off views of the ECO database after its final reports, their checks, and the pin orders, which must keep
# the release's table
eco1-views: $(ECO1_FLOW)/final.gds
	status=0; \
	$(ECO1_CHECK) views picture || status=1; \
	$(ECO1_CHECK) check-views || status=1; \
	cmp $(ECO1_FLOW)/views/rics.lef $(FLOW)/views/rics.lef && echo "LEF of ECO 1 equals the release's" || echo "LEF of ECO 1 differs from the release's"; \
	FLOW_BUILD=$(ECO1_FLOW) PINS_RST=$(ECO1_FLOW)/reports/pins.rst $(OPENROAD) tests/pin_order.tcl || status=1; \
	cmp $(ECO1_FLOW)/reports/pins.rst doc/pins.rst || { echo "pin orders of ECO 1 differ from the release's"; status=1; }; \
	exit $$status

# layout pictures of the ECO database, whole and around the change, with the new cells marked
eco1-picture: $(ECO1_FLOW)/final.odb
	$(PYTHON_EXE) eco/eco1/picture.py $(ECO1_FLOW)/final.def $(ECO1_FLOW)/reports/eco1_cells.txt $(ECO1_FLOW)/eco1.png \
	  $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp $(PICTURE_LEFS)

# the new paths' own slack at each grade and corner, in both modes, on extracted parasitics
eco1-new-paths: $(ECO1_FLOW)/final.odb
	for grade in $(GRADES); do for corner in $(CORNERS); do \
	  GRADE=$$grade CORNER=$$corner FLOW_BUILD=$(ECO1_FLOW) $(OPENROAD) eco/eco1/new_paths.tcl \
	    > $(ECO1_FLOW)/logs/new_paths_$${grade}_$$corner.log 2>&1 || exit 1; \
	done; done

# the mask bench on the patched RTL with the kit's macro and cell models: its ten sign-off runs, and the
# count-limit run (2^20 photons in one pixel), which stays outside the sign-off list for its length
ECO1_LIBRARY := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ECO1_MASK_RUNS := detector0 detector1 both table_enable stopped running reset_tdc reset_core reset_apb registers
$(ECO1)/mask_bench/rics_mask_tb: $(ECO1)/design.json
	mkdir -p $(ECO1)/mask_bench
	verilator --binary --timing --assert -j 4 -CFLAGS -O1 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN +define+FUNCTIONAL \
	  --top-module rics_mask_tb --Mdir $(ECO1)/mask_bench -o rics_mask_tb $(eco1_files) $(ECO1)/tb/rics_mask_tb.sv \
	  -v $(ECO1_LIBRARY)/sg13g2_stdcell/verilog/sg13g2_stdcell.v -v $(ECO1_LIBRARY)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	  $(foreach size,512x64 512x32 512x16,-v $(ECO1_LIBRARY)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(size)_c2_bm_bist.v) \
	  -v $(ECO1_LIBRARY)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v > $(ECO1)/mask_bench/build.log 2>&1
eco1-mask-bench eco1-count-limit: $(ECO1)/mask_bench/rics_mask_tb
	status=0; \
	for run in $(if $(filter eco1-count-limit,$@),count_limit,$(ECO1_MASK_RUNS)); do \
	  $(ECO1)/mask_bench/rics_mask_tb +test=$$run +period_ns=8.333 +verilator+quiet > $(ECO1)/mask_bench/$$run.log 2>&1; \
	  if grep -qx "BENCH PASS" $(ECO1)/mask_bench/$$run.log && ! grep -q "BENCH FAIL\|%Error" $(ECO1)/mask_bench/$$run.log; then \
	    echo "$$run: pass"; \
	  else \
	    echo "$$run: FAIL"; status=1; \
	  fi; \
	done; \
	exit $$status
