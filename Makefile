# fillet-BCC build: model, bench, flow, sign-off and hand-off views
SHELL := /bin/bash
PYTHON ?= python3
CONFIG := signoff/fillet_bcc.toml
SIGNOFF_CORES ?= 8

.PHONY: all tables vectors model bench latency ci early signoff own-checks own-checks-bad layout-checks-bad views picture clean

all: signoff

tables:
	$(PYTHON) model/gen_tables.py rtl/bcc_tables_pkg.sv

vectors:
	$(PYTHON) model/gen_vectors.py

model:
	$(PYTHON) model/schedule.py
	$(PYTHON) model/check_error.py

# reciprocal square root latency, diagonal read to first scaled element, in simulation
latency:
	$(PYTHON) scripts/rsqrt_latency.py --work build/rsqrt_latency

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

include flow/flow.mk

PLACED_ODB := build/flow/results/asap7/fillet_bcc/base/3_place.odb
FINAL := build/flow/results/asap7/fillet_bcc/base
OWN := build/own

early: place
	signoff run $(CONFIG) --early $(PLACED_ODB) --out build/signoff/early

# The whole sign-off: the flow to GDS, the sign-off command and the project's own checks. Every
# part runs even when an earlier one fails, and the target fails if any of them did.
signoff: finish
	@mkdir -p $(OWN)
	@status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --record --out build/signoff/fillet_bcc || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

own-checks:
	@mkdir -p $(OWN)
	@status=0; \
	$(PYTHON) scripts/scan_shift.py $(FINAL)/6_final.v --work $(OWN)/scan_shift > $(OWN)/scan_shift.log 2>&1 || status=1; \
	  grep '^scan_shift:' $(OWN)/scan_shift.log || { echo "scan_shift: fail no result line"; status=1; }; \
	$(PYTHON) scripts/four_state.py --work $(OWN)/four_state > $(OWN)/four_state.log 2>&1 || status=1; \
	  grep '^four_state:' $(OWN)/four_state.log || { echo "four_state: fail no result line"; status=1; }; \
	LAYOUT_ODB=$(FINAL)/6_final.odb LAYOUT_SPEF=$(FINAL)/6_final.spef LAYOUT_OUT=$(OWN)/layout \
	  openroad -no_init -no_splash -threads 1 -exit scripts/layout_checks.tcl > $(OWN)/layout_checks.log 2>&1 || status=1; \
	  grep '^layout_checks:' $(OWN)/layout_checks.log || { echo "layout_checks: fail no result line"; status=1; }; \
	exit $$status

# Each own check must fail on its spoiled inputs in tests/cases. The scan shift cases spoil the
# placed netlist, which is written from the placed database for the purpose.
PLACED_V := build/own/bad/3_place.v
own-checks-bad: $(PLACED_ODB)
	@mkdir -p build/own/bad
	NETLIST_ODB=$(PLACED_ODB) NETLIST_OUT=$(PLACED_V) openroad -no_init -no_splash -exit scripts/write_netlist.tcl > build/own/bad/write_netlist.log 2>&1
	@for case in tests/cases/scan_shift/*.txt; do \
	  name=$$(basename $$case .txt); log=build/own/bad/scan_shift_$$name.log; \
	  $(PYTHON) scripts/scan_shift.py $(PLACED_V) --case $$name --work build/own/bad/scan_shift_$$name > $$log 2>&1 \
	    && { echo "scan_shift passed on $$name"; exit 1; }; \
	  grep -q '^scan_shift: fail' $$log || { echo "scan_shift gave no fail line on $$name"; exit 1; }; \
	  echo "scan_shift fails on $$name"; \
	done
	@for case in tests/cases/four_state/*.txt; do \
	  name=$$(basename $$case .txt); log=build/own/bad/four_state_$$name.log; \
	  $(PYTHON) scripts/four_state.py --case $$name --work build/own/bad/four_state_$$name > $$log 2>&1 \
	    && { echo "four_state passed on $$name"; exit 1; }; \
	  grep -q '^four_state: fail' $$log || { echo "four_state gave no fail line on $$name"; exit 1; }; \
	  echo "four_state fails on $$name"; \
	done

# Each case in tests/cases/layout_checks spoils the final database for one item, named by the
# start of its file name, and the check must fail on that item. About five minutes a case.
LAYOUT_ITEMS := clock_slew core_skew slvt_share clock_trunk_layers routed_utilization clock_wire_by_layer
layout-checks-bad:
	@mkdir -p build/own/bad
	@for case in tests/cases/layout_checks/*.tcl; do \
	  name=$$(basename $$case .tcl); item=""; \
	  for known in $(LAYOUT_ITEMS); do case $$name in "$$known"_*) item=$$known;; esac; done; \
	  test -n "$$item" || { echo "layout_checks case $$name names no item"; exit 1; }; \
	  log=build/own/bad/layout_checks_$$name.log; \
	  CHECK_SPOIL=$$case LAYOUT_ODB=$(FINAL)/6_final.odb LAYOUT_SPEF=$(FINAL)/6_final.spef \
	    LAYOUT_OUT=build/own/bad/layout_checks_$$name \
	    openroad -no_init -no_splash -threads 1 -exit scripts/layout_checks.tcl > $$log 2>&1 \
	    && { echo "layout_checks passed on $$name"; exit 1; }; \
	  grep -q "^layout_checks: fail $$item:" $$log || { echo "layout_checks did not fail $$item on $$name"; exit 1; }; \
	  echo "layout_checks fails $$item on $$name"; \
	done

# hand-off views: one session a corner for the timing models, so that neither corner's
# clock-to-output leaks into the other's view
VIEWS := build/views
views: finish
	$(MAKE) -f flow/flow.mk orfs-do-generate_abstract ORFS_ARGS="CORNERS=slow"
	$(MAKE) -f flow/flow.mk orfs-do-generate_abstract ORFS_ARGS="CORNERS=fast"
	@mkdir -p $(VIEWS)
	cp $(FINAL)/6_final.gds $(VIEWS)/fillet_bcc.gds
	cp $(FINAL)/6_final.v $(VIEWS)/fillet_bcc.v
	cp $(FINAL)/6_final.spef $(VIEWS)/fillet_bcc.spef
	cp $(FINAL)/6_final.sdc $(VIEWS)/fillet_bcc.sdc
	cp $(FINAL)/fillet_bcc.lef $(VIEWS)/fillet_bcc.lef
	cp $(FINAL)/fillet_bcc_slow.lib $(VIEWS)/fillet_bcc_slow.lib
	cp $(FINAL)/fillet_bcc_fast.lib $(VIEWS)/fillet_bcc_fast.lib
	cp flow/longlife.tcl $(VIEWS)/longlife.tcl
	LAYOUT_ODB=$(FINAL)/6_final.odb LAYOUT_SPEF=$(FINAL)/6_final.spef LAYOUT_OUT=$(VIEWS)/layout \
	  openroad -no_init -no_splash -threads 1 -exit scripts/layout_checks.tcl > $(VIEWS)/layout_checks.log 2>&1 || true
	cp $(VIEWS)/layout/clock_wire_by_layer.csv $(VIEWS)/clock_wire_by_layer.csv

# the routed layout picture of the README: the final report's whole-layout image (DRC markers as
# white crosses), reduced with ImageMagick
REPORTS := build/flow/reports/asap7/fillet_bcc/base
picture: $(FINAL)/6_final.odb
	convert $(REPORTS)/final_all.webp.png -resize 800x -colors 48 -strip doc/images/routed.png

ci:
	bash .ci/run

clean:
	rm -rf build/*
