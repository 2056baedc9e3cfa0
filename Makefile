DESIGN ?= design.json
FLOW ?= build/flow
export FLOW_BUILD = $(FLOW)
OPENROAD := openroad -no_init -exit

design_value = $(shell python3 -c 'import json; value = json.load(open("$(DESIGN)")).get("$(1)") or []; print(" ".join(value if isinstance(value, list) else [value]))')
export RTL_TOP = $(call design_value,top)
export RTL_FILES = $(call design_value,files)
export RTL_INCLUDES = $(call design_value,inc)

FLOW_SCRIPTS := flow/settings.tcl flow/lib.tcl

# a stage runs again only when the content of one of its inputs changes
stamp = @mkdir -p $(FLOW)/stamps $(FLOW)/logs; md5sum $(1) > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: synth floorplan pdn place reports check-floorplan check-floorplan-final checks clean-flow scan cts route-plan route eco final gds final-reports loop-slack skew-table hold-share scan-sim reset-sim all-flow views signoff FORCE
.DELETE_ON_ERROR:
.SECONDARY: $(FLOW)/stamps/report_func.md5 $(FLOW)/stamps/report_shift.md5

synth: $(FLOW)/1_synth.v
floorplan: $(FLOW)/2_floorplan.odb
pdn: $(FLOW)/3_pdn.odb
place: $(FLOW)/4_place.odb reports
reports: $(FLOW)/reports/4_place_func.txt $(FLOW)/reports/4_place_shift.txt

# the flow's stages; a run that only checks a finished database (FLOW_STAGES=no) leaves them out
ifneq ($(FLOW_STAGES),no)
$(FLOW)/stamps/synth.md5: FORCE
	$(call stamp,$(DESIGN) $(RTL_FILES) flow/synth.tcl flow/settings.tcl)
$(FLOW)/1_synth.v: $(FLOW)/stamps/synth.md5
	TMPDIR=/tmp yosys -c flow/synth.tcl > $(FLOW)/logs/1_synth.log 2>&1

$(FLOW)/stamps/floorplan.md5: $(FLOW)/1_synth.v FORCE
	$(call stamp,$< flow/floorplan.tcl flow/spares.tcl flow/pins.tcl constraints/func.sdc $(FLOW_SCRIPTS))
$(FLOW)/2_floorplan.odb: $(FLOW)/stamps/floorplan.md5
	$(OPENROAD) flow/floorplan.tcl > $(FLOW)/logs/2_floorplan.log 2>&1

$(FLOW)/stamps/pdn.md5: $(FLOW)/2_floorplan.odb FORCE
	$(call stamp,$< flow/pdn.tcl $(FLOW_SCRIPTS))
$(FLOW)/3_pdn.odb: $(FLOW)/stamps/pdn.md5
	$(OPENROAD) flow/pdn.tcl > $(FLOW)/logs/3_pdn.log 2>&1

$(FLOW)/stamps/place.md5: $(FLOW)/3_pdn.odb FORCE
	$(call stamp,$< flow/place.tcl constraints/func.sdc $(FLOW_SCRIPTS))
$(FLOW)/4_place.odb: $(FLOW)/stamps/place.md5
	$(OPENROAD) flow/place.tcl > $(FLOW)/logs/4_place.log 2>&1

$(FLOW)/stamps/report_%.md5: $(FLOW)/4_place.odb FORCE
	$(call stamp,$< flow/report_timing.tcl constraints/$*.sdc $(FLOW_SCRIPTS))
$(FLOW)/reports/4_place_%.txt: $(FLOW)/stamps/report_%.md5
	STAGE=4_place MODE=$* $(OPENROAD) flow/report_timing.tcl > $(FLOW)/logs/report_$*.log 2>&1

scan: $(FLOW)/5_scan.odb
cts: $(FLOW)/6_shift.odb
route: $(FLOW)/7_route.odb
eco: $(FLOW)/8_eco.odb
final: $(FLOW)/final.odb
gds: $(FLOW)/final.gds

$(FLOW)/stamps/scan.md5: $(FLOW)/4_place.odb FORCE
	$(call stamp,$< flow/scan.tcl constraints/func.sdc $(FLOW_SCRIPTS))
$(FLOW)/5_scan.odb: $(FLOW)/stamps/scan.md5
	$(OPENROAD) flow/scan.tcl > $(FLOW)/logs/5_scan.log 2>&1

$(FLOW)/stamps/cts.md5: $(FLOW)/5_scan.odb FORCE
	$(call stamp,$< flow/cts.tcl constraints/func.sdc $(FLOW_SCRIPTS))
$(FLOW)/6_cts.odb: $(FLOW)/stamps/cts.md5
	$(OPENROAD) flow/cts.tcl > $(FLOW)/logs/6_cts.log 2>&1

$(FLOW)/stamps/shift.md5: $(FLOW)/6_cts.odb FORCE
	$(call stamp,$< flow/shift_hold.tcl constraints/shift.sdc $(FLOW_SCRIPTS))
$(FLOW)/6_shift.odb: $(FLOW)/stamps/shift.md5
	$(OPENROAD) flow/shift_hold.tcl > $(FLOW)/logs/6_shift.log 2>&1

$(FLOW)/stamps/route.md5: $(FLOW)/6_shift.odb FORCE
	$(call stamp,$< flow/route.tcl constraints/func.sdc $(FLOW_SCRIPTS))
$(FLOW)/7_route.odb: $(FLOW)/stamps/route.md5
	$(OPENROAD) flow/route.tcl > $(FLOW)/logs/7_route.log 2>&1

# the last violations are repaired on the routed database, on parasitics extracted in a session of their own
$(FLOW)/stamps/eco.md5: $(FLOW)/7_route.odb FORCE
	$(call stamp,$< flow/extract.tcl flow/eco.tcl constraints/func.sdc constraints/shift.sdc $(FLOW_SCRIPTS))
$(FLOW)/8_eco.odb: $(FLOW)/stamps/eco.md5
	STAGE=7_route $(OPENROAD) flow/extract.tcl > $(FLOW)/logs/7_route_extract.log 2>&1
	ECO_FROM=7_route ECO_TO=8_eco $(OPENROAD) flow/eco.tcl > $(FLOW)/logs/8_eco.log 2>&1

$(FLOW)/stamps/final.md5: $(FLOW)/8_eco.odb FORCE
	$(call stamp,$< flow/final.tcl $(FLOW_SCRIPTS))
$(FLOW)/final.odb: $(FLOW)/stamps/final.md5
	$(OPENROAD) flow/final.tcl > $(FLOW)/logs/final.log 2>&1

$(FLOW)/final.gds: $(FLOW)/final.odb flow/gds.sh
	flow/gds.sh > $(FLOW)/logs/gds.log 2>&1

endif

# speed grades by sign-off name: the layout is implemented to rics_133 (clk_core 7.5 ns) and judged at both
GRADES := rics rics_133
CORNERS := slow_1p08V_125C fast_1p32V_m40C
MODES := func shift

# timing of the routed block at each grade, in each mode at each corner, on extracted parasitics
FINAL_REPORTS := $(foreach grade,$(GRADES),$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(FLOW)/reports/$(grade)/final_$(mode)_$(corner).txt)))
final-reports: $(FINAL_REPORTS)

# worst slack into, out of and inside each clk_core loop, per grade and corner
LOOP_SLACK := $(foreach grade,$(GRADES),$(foreach corner,$(CORNERS),$(FLOW)/reports/$(grade)/loop_slack_$(corner).tsv))
loop-slack: $(LOOP_SLACK)

define grade_rules
$(FLOW)/reports/$(1)/final_%.txt: $(FLOW)/final.odb flow/report_timing.tcl constraints/func.sdc constraints/shift.sdc
	GRADE=$(1) STAGE=final MODE=$$(firstword $$(subst _, ,$$*)) CORNER=$$(patsubst $$(firstword $$(subst _, ,$$*))_%,%,$$*) \
	  $(OPENROAD) flow/report_timing.tcl > $(FLOW)/logs/report_final_$(1)_$$*.log 2>&1
$(FLOW)/reports/$(1)/loop_slack_%.tsv: $(FLOW)/final.odb flow/loop_slack.tcl constraints/func.sdc
	GRADE=$(1) STAGE=final MODE=func CORNER=$$* $(OPENROAD) flow/loop_slack.tcl > $(FLOW)/logs/loop_slack_$(1)_$$*.log 2>&1
endef
$(foreach grade,$(GRADES),$(eval $(call grade_rules,$(grade))))

# global route of the clocked placement, to judge a change before detailed routing
route-plan: $(FLOW)/6_shift.odb flow/route_plan.tcl
	$(OPENROAD) flow/route_plan.tcl > $(FLOW)/logs/route_plan.log 2>&1
	cat $(FLOW)/reports/6_shift_route_plan.txt

# checks on the routed block: the skew table of each grade, the hold-buffer share and the simulations of the layout
skew-table: $(FLOW)/final.odb $(LOOP_SLACK)
	status=0; \
	for grade in $(GRADES); do \
	  python3 tests/skew_table.py --build $(FLOW) --grade $$grade --loop-slack --rst doc/skew_table_$${grade}$(DOC_SUFFIX).rst || status=1; \
	done; \
	exit $$status
hold-share: $(FLOW)/final.odb
	DATABASE=$(FLOW)/final.odb $(OPENROAD) tests/hold_share.tcl
scan-sim: $(FLOW)/final.odb
	python3 tests/scan_shift.py --build $(FLOW)
reset-sim: $(FLOW)/final.odb
	python3 tests/reset_sim.py --build $(FLOW)

# every result from the committed files
all-flow: $(FLOW)/final.gds reports final-reports

# the own checks of the routed block, the pool's floorplan check on the placed and on the final database and seen to
# fail on faulty copies, the mask bench on the synthesized and the routed netlist, and the photon and handshake
# benches on the routed netlist
checks: all-flow
	$(MAKE) -k skew-table hold-share scan-sim reset-sim check-floorplan check-floorplan-final spare-faults mask-bench-synth mask-bench-netlist \
	  photons-bench-netlist handshake-bench-netlist

# hand-off views: abstract, netlist and GDS, then parasitics and the timing model of each grade one corner a session,
# then the constraints of each grade, mode and corner with every mean-arrival reference resolved
.PHONY: check-views pin-order
views: $(FLOW)/final.gds
	$(OPENROAD) flow/abstract.tcl > $(FLOW)/logs/abstract.log 2>&1
	for grade in $(GRADES); do for corner in $(CORNERS); do \
	  GRADE=$$grade CORNER=$$corner $(OPENROAD) flow/views.tcl > $(FLOW)/logs/views_$${grade}_$$corner.log 2>&1 || exit 1; \
	done; done
	for grade in $(GRADES); do for mode in $(MODES); do for corner in $(CORNERS); do \
	  GRADE=$$grade MODE=$$mode CORNER=$$corner $(OPENROAD) flow/handoff_sdc.tcl > $(FLOW)/logs/handoff_sdc_$${grade}_$${mode}_$$corner.log 2>&1 || exit 1; \
	done; done; done

# the views alone in a plain timer against the flow's reports on the same database, and the abstract against the floorplan
check-views:
	status=0; \
	for grade in $(GRADES); do for mode in $(MODES); do for corner in $(CORNERS); do \
	  GRADE=$$grade VIEWS=$(FLOW)/views REPORTS=$(FLOW)/reports/$$grade MODE=$$mode CORNER=$$corner sta -no_init -exit tests/check_views.tcl || status=1; \
	done; done; done; \
	LEF=$(FLOW)/views/rics.lef $(OPENROAD) tests/check_abstract.tcl || status=1; \
	exit $$status

# pin tables for the owners of the neighbouring blocks, from the final database and checked against the abstract
pin-order:
	$(OPENROAD) tests/pin_order.tcl

# the pin orders of release 1.1, which later layouts keep
PIN_RELEASE = f928e85
.PHONY: freeze-pins
freeze-pins:
	git show $(PIN_RELEASE):doc/pins.rst | tclsh flow/freeze_pins.tcl > flow/pins.tcl.new
	mv flow/pins.tcl.new flow/pins.tcl

# the whole sign-off: the layout from synthesis to GDS, its own checks and views, then the sign-off run of each grade
# side by side, each in its own folder; each run records its own rows in runs/signoff.csv, and the time of each part
# goes to build/signoff/times.txt
SIGNOFF_JOBS ?= 6
# the command runs even when an own check failed, and make then fails after it
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv
signoff:
	status=0; \
	mkdir -p build/signoff; \
	times=build/signoff/times.txt; \
	: > $$times; \
	part() { echo "$$1: $$(( ($$(date +%s) - $$2 + 30) / 60 )) min" >> $$times; }; \
	start=$$(date +%s); \
	$(MAKE) all-flow || status=1; \
	part "flow from synthesis to GDS" $$start; \
	start=$$(date +%s); \
	$(MAKE) -k checks views picture > build/signoff/checks.log 2>&1 || status=1; \
	$(MAKE) -k check-views pin-order >> build/signoff/checks.log 2>&1 || status=1; \
	tail -n 30 build/signoff/checks.log; \
	part "own checks and views" $$start; \
	start=$$(date +%s); \
	pids=""; \
	for name in $(GRADES); do \
	  signoff run signoff/$$name.toml -D flow=$(FLOW) -j $(SIGNOFF_JOBS) --out build/signoff/$$name $(SIGNOFF_FLAGS) \
	    > build/signoff/$$name.log 2>&1 & pids="$$pids $$!"; \
	  sleep 60; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	part "sign-off of both grades, side by side" $$start; \
	for name in $(GRADES); do tail -n 3 build/signoff/$$name.log; done; \
	case "$(SIGNOFF_FLAGS)" in *--record*) for name in $(GRADES); do \
	  grep -q "^$$name,period_ns," runs/signoff.csv || { echo "runs/signoff.csv has no rows of $$name"; status=1; }; \
	done;; esac; \
	cat $$times; \
	if [ $$status -ne 0 ]; then echo "make signoff: an own check or a sign-off run failed"; fi; \
	exit $$status

check-floorplan: $(FLOW)/4_place.odb
	$(OPENROAD) flow/check_floorplan.tcl
check-floorplan-final: $(FLOW)/final.odb
	DATABASE=$(FLOW)/final.odb $(OPENROAD) flow/check_floorplan.tcl

# the pool's check seen to fail: one database with a spare moved by two sites, one with a tie net of 8 loads
.PHONY: spare-faults
spare-faults: $(FLOW)/4_place.odb
	$(OPENROAD) tests/spare_faults.tcl > $(FLOW)/logs/spare_faults.log 2>&1
	status=0; \
	for fault in "spare_moved:every spare cell at its planned place" "spare_tie8:every spare tie net"; do \
	  name=$${fault%%:*}; \
	  DATABASE=$(FLOW)/$$name.odb $(OPENROAD) flow/check_floorplan.tcl > $(FLOW)/logs/check_$$name.log 2>&1 && status=1; \
	  grep "^FAIL" $(FLOW)/logs/check_$$name.log; \
	  grep -q "^FAIL  $${fault#*:}" $(FLOW)/logs/check_$$name.log || { echo "$$name: no failure of $${fault#*:}"; status=1; }; \
	done; \
	exit $$status

clean-flow:
	rm -rf $(FLOW)/stamps $(FLOW)/logs $(FLOW)/reports $(FLOW)/*.odb $(FLOW)/*.v $(FLOW)/*.txt $(FLOW)/abc.constr \
	  $(FLOW)/*.def $(FLOW)/*.gds $(FLOW)/*.spef $(FLOW)/klayout.lyt

# tests
.PHONY: ci test-model test-units check-table-pins picture-place picture

ci:
	bash tests/ci.sh

test-model: bench-copy
	python3 -m pytest -q tests

# The release bench is tb/ as release 2.0 was signed off with it, plus the expectations of release 2.1, applied to
# a copy whose mask vectors the copied bench reads.
BENCH := build/bench
.PHONY: bench-copy
$(BENCH)/stamps/copy.md5: FORCE
	@mkdir -p $(@D)
	@find tb -type f | sort | xargs md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(BENCH)/tb/rics_tb.sv: $(BENCH)/stamps/copy.md5
	rm -rf $(BENCH)/tb
	mkdir -p $(BENCH)/tb
	cp -r tb/rics_tb.sv tb/vectors tb/mask_vectors $(BENCH)/tb/
	patch --no-backup-if-mismatch -s -p1 -d $(BENCH) < tb/rics_tb_2.1.patch
bench-copy: $(BENCH)/tb/rics_tb.sv

test-units:
	bash tests/unit/run.sh

check-table-pins: $(FLOW)/4_place.odb
	DATABASE=$< $(OPENROAD) tests/check_table_pins.tcl

# layout picture of the placed design
SRAM_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
PICTURE_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(SRAM_LEF)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(SRAM_LEF)/RM_IHPSG13_1P_512x32_c2_bm_bist.lef $(SRAM_LEF)/RM_IHPSG13_1P_512x16_c2_bm_bist.lef

picture-place: $(FLOW)/4_place.odb
	echo 'source flow/settings.tcl; source flow/lib.tcl; read_views; read_db $<; write_def $(FLOW)/4_place.def' > $(FLOW)/write_def.tcl
	$(OPENROAD) $(FLOW)/write_def.tcl > $(FLOW)/logs/write_def.log 2>&1
	$(PYTHON_EXE) flow/picture.py $(FLOW)/4_place.def $(FLOW)/4_place.png $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp $(PICTURE_LEFS)

# layout pictures of the routed block, full, full with the spare clusters framed in red, and small with them
picture: $(FLOW)/final.odb
	$(PYTHON_EXE) flow/picture.py $(FLOW)/final.def $(FLOW)/final.png $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp $(PICTURE_LEFS)
	SPARE_PLAN=$(FLOW)/reports/2_floorplan_spares.txt $(PYTHON_EXE) flow/picture.py $(FLOW)/final.def $(FLOW)/final-spares.png $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp $(PICTURE_LEFS)
	SPARE_PLAN=$(FLOW)/reports/2_floorplan_spares.txt PICTURE_WIDTH=900 $(PYTHON_EXE) flow/picture.py $(FLOW)/final.def $(FLOW)/final-small.png $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp $(PICTURE_LEFS)

# the benches outside sign-off's bench and gate-level runs
include tests/benches.mk
include tests/mask_bench.mk
include tests/photons_bench.mk
include tests/handshake_bench.mk
