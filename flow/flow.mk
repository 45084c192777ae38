PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

DESIGN_JSON ?= $(PROJECT_DIR)/design.json
FLOW_BUILD ?= $(PROJECT_DIR)/build/flow
export FLOW_BUILD
NUM_CORES ?= 8
CPU_SET ?= 0-7

RESULTS := $(FLOW_BUILD)/results/asap7/fillet_bcc/base
LOGS := $(FLOW_BUILD)/logs/asap7/fillet_bcc/base
REPORTS := $(FLOW_BUILD)/reports/asap7/fillet_bcc/base

# the platform overwrites DONT_USE_CELLS, so the scan-less DFFHQx4 is barred here, and SLVT until
# the tree (flow/slvt.tcl frees it for the repairs from then on)
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL

DESIGN_FILES = $(if $(wildcard $(DESIGN_JSON)),$(shell $(PYTHON) -c 'import json, os, sys; \
  print(" ".join(os.path.join(sys.argv[2], f) for f in json.load(open(sys.argv[1]))["files"]))' \
  $(DESIGN_JSON) $(PROJECT_DIR)))
export DESIGN_FILES

ORFS = cd $(PROJECT_DIR) && taskset -c $(CPU_SET) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(FLOW_BUILD) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(DONT_USE)' $(ORFS_ARGS)

OPENROAD = cd $(PROJECT_DIR) && taskset -c $(CPU_SET) openroad -no_init -no_splash -threads $(NUM_CORES) -exit

.PHONY: design-files synth floorplan place cts route finish ci-place ci-check check-floorplan check-floorplan-bad clean-flow

design-files:
	@test -f $(DESIGN_JSON) || { echo "flow: $(DESIGN_JSON) is missing; the design's file list is read from its key \"files\"" >&2; exit 1; }
	@test -n "$(strip $(DESIGN_FILES))" || { echo "flow: $(DESIGN_JSON) lists no files" >&2; exit 1; }
	@for f in $(DESIGN_FILES); do test -f $$f || { echo "flow: $$f from $(DESIGN_JSON) is missing" >&2; exit 1; }; done

# Synthesis runs with the LVT and RVT libraries only, so that neither its netlist nor the database
# that it ends with holds SLVT, which only the tree and the repairs from the tree on use; the tree
# stage reads the SLVT LEF into the database (cts_pre.tcl). With the SLVT libraries loaded, Yosys
# numbered some nets differently, and with the SLVT LEF in the database through placement two scan
# inputs came out unconstrained (runs R10 and R12); why was not found. Every later stage runs after
# synthesis and finds its results up to date.
synth: design-files
	$(ORFS) synth ASAP7_USE_VT='LVT RVT'

floorplan: synth
	$(ORFS) floorplan

place: synth
	$(ORFS) place

cts: synth
	$(ORFS) cts

route: synth
	$(ORFS) route

# fill, final report and GDS
finish: synth
	$(ORFS) finish

# the flow through global placement, held to its constraints and floorplan
ci-place: place
	$(MAKE) -f $(PROJECT_DIR)/flow/flow.mk ci-check

# the same checks on the database already placed
ci-check:
	$(OPENROAD) $(PROJECT_DIR)/flow/ci_place.tcl -metrics $(REPORTS)/ci_place.json \
	  2>&1 | tee $(LOGS)/ci_place.log
	@grep -q '^ci_place: pass' $(LOGS)/ci_place.log
	$(MAKE) -f $(PROJECT_DIR)/flow/flow.mk check-floorplan

CHECK_ODB ?= $(RESULTS)/3_place.odb
export CHECK_ODB
check-floorplan:
	$(OPENROAD) $(PROJECT_DIR)/scripts/check_floorplan.tcl \
	  2>&1 | tee $(LOGS)/check_floorplan.log
	@grep -q '^check_floorplan: pass' $(LOGS)/check_floorplan.log

# Each case in tests/cases/floorplan spoils one property of the placed database, named by the first
# word of its file name, and the check must fail on that property.
check-floorplan-bad:
	@for case in $(PROJECT_DIR)/tests/cases/floorplan/*.tcl; do \
	  name=$$(basename $$case .tcl); item=$${name%%_*}; log=$(LOGS)/check_floorplan_$$name.log; \
	  ( export CHECK_SPOIL=$$case; $(OPENROAD) $(PROJECT_DIR)/scripts/check_floorplan.tcl ) > $$log 2>&1 \
	    && { echo "check_floorplan passed on $$name"; exit 1; }; \
	  grep -q "^check_floorplan: fail $$item:" $$log || { echo "check_floorplan did not fail $$item on $$name"; exit 1; }; \
	  echo "check_floorplan fails $$item on $$name"; \
	done

clean-flow:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects

# any target of the flow's own Makefile, e.g. orfs-do-cts to run a stage without its dependencies
orfs-%: design-files
	$(ORFS) $*
