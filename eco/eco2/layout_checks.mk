# base layers of the rebuilt release 2.0 against the committed digest, and the GDS of release 2.1 against that of 2.0
FLOW ?= build/flow
OPENROAD ?= openroad -no_init -exit
BASE_DIGEST := eco/eco2/release_2.0.digest
DIGEST_FAULT := $(FLOW)/digest_fault

RELEASE_GDS ?= build/flow/final.gds
ECO_GDS ?= build/eco2/flow/final.gds
GDS_LAYERS_REPORT ?= $(dir $(ECO_GDS))reports/gds_layers.txt
GDS_FAULTS := $(dir $(RELEASE_GDS))gds_faults

.PHONY: eco2-digest eco2-digest-fault eco2-gds-compare eco2-gds-compare-fault

# cell list of the database, then the digest of it and the GDS; a difference in cells or layers stops the ECO
eco2-digest: $(FLOW)/final.odb $(FLOW)/final.gds
	mkdir -p $(FLOW)/reports $(FLOW)/logs
	DATABASE=$(FLOW)/final.odb PLACEMENT=$(FLOW)/reports/base_placement.txt $(OPENROAD) eco/base_digest.tcl \
	  > $(FLOW)/logs/base_digest.log 2>&1
	$(PYTHON_EXE) eco/base_digest.py --placement $(FLOW)/reports/base_placement.txt --gds $(FLOW)/final.gds \
	  --out $(FLOW)/reports/base_digest.txt --check $(BASE_DIGEST)

# the digest check seen to fail on a copy of the release with one binner cell moved by one site in both views
eco2-digest-fault: eco2-digest
	rm -rf $(DIGEST_FAULT)
	mkdir -p $(DIGEST_FAULT)/reports
	DATABASE=$(FLOW)/final.odb MOVE_TO=$(DIGEST_FAULT)/final.odb $(OPENROAD) eco/base_digest.tcl > $(DIGEST_FAULT)/move.log 2>&1
	grep "^moved" $(DIGEST_FAULT)/move.log
	read -r name distance < $(DIGEST_FAULT)/final.odb.moved; \
	$(PYTHON_EXE) eco/gds_layers.py $(FLOW)/final.gds --edit $(DIGEST_FAULT)/final.gds --move-instance "$$name" $$distance
	DATABASE=$(DIGEST_FAULT)/final.odb PLACEMENT=$(DIGEST_FAULT)/reports/base_placement.txt $(OPENROAD) eco/base_digest.tcl \
	  > $(DIGEST_FAULT)/base_digest.log 2>&1
	$(PYTHON_EXE) eco/base_digest.py --placement $(DIGEST_FAULT)/reports/base_placement.txt --gds $(DIGEST_FAULT)/final.gds \
	  --out $(DIGEST_FAULT)/reports/base_digest.txt --check $(BASE_DIGEST) > $(DIGEST_FAULT)/check.log 2>&1; \
	status=$$?; \
	cat $(DIGEST_FAULT)/check.log; \
	if [ $$status -ne 1 ] || ! grep -q "^differs: cells sha256" $(DIGEST_FAULT)/check.log \
	  || ! grep -q "^differs: layer 1/0" $(DIGEST_FAULT)/check.log; then \
	  echo "eco2-digest-fault: the moved cell did not stop the digest check"; exit 1; \
	fi
	@echo "eco2-digest-fault: the digest check stops on the moved cell"

# layers that differ between the release and the ECO GDS, and the masks to order
eco2-gds-compare: $(RELEASE_GDS) $(ECO_GDS)
	$(PYTHON_EXE) eco/gds_layers.py $(RELEASE_GDS) $(ECO_GDS) --report $(GDS_LAYERS_REPORT)

# the comparison passes on one Metal2 wire added to the top cell and fails on one Activ box added or one binner
# cell moved by one site
eco2-gds-compare-fault: $(RELEASE_GDS)
	rm -rf $(GDS_FAULTS)
	mkdir -p $(GDS_FAULTS)
	$(PYTHON_EXE) eco/gds_layers.py $(RELEASE_GDS) --edit $(GDS_FAULTS)/metal2.gds --add-box 10 0 1000000 400000 1200000 400200
	$(PYTHON_EXE) eco/gds_layers.py $(RELEASE_GDS) --edit $(GDS_FAULTS)/activ.gds --add-box 1 0 1000000 400000 1000500 400500
	$(PYTHON_EXE) eco/gds_layers.py $(RELEASE_GDS) --edit $(GDS_FAULTS)/moved.gds --move-instance 'u_binner.*' 480
	status=0; \
	$(PYTHON_EXE) eco/gds_layers.py $(RELEASE_GDS) $(GDS_FAULTS)/metal2.gds --report $(GDS_FAULTS)/metal2.txt \
	  > $(GDS_FAULTS)/metal2.log 2>&1 || status=1; \
	grep -qx "masks to order: Metal2" $(GDS_FAULTS)/metal2.txt || status=1; \
	grep -q "differing 1$$" $(GDS_FAULTS)/metal2.txt || status=1; \
	[ $$status -eq 0 ] || { cat $(GDS_FAULTS)/metal2.log; echo "eco2-gds-compare-fault: one Metal2 wire is not a Metal2-only change"; exit 1; }; \
	for fault in "activ:layers below Metal1 differ: 1/0" "moved:cell placements under the top differ"; do \
	  name=$${fault%%:*}; \
	  $(PYTHON_EXE) eco/gds_layers.py $(RELEASE_GDS) $(GDS_FAULTS)/$$name.gds --report $(GDS_FAULTS)/$$name.txt \
	    > $(GDS_FAULTS)/$$name.log 2>&1; \
	  result=$$?; \
	  grep "^FAIL" $(GDS_FAULTS)/$$name.log; \
	  if [ $$result -ne 1 ] || ! grep -q "^FAIL.*$${fault#*:}" $(GDS_FAULTS)/$$name.txt; then \
	    echo "$$name: no failure of $${fault#*:}"; status=1; \
	  fi; \
	done; \
	exit $$status
