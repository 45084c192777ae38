# fillet-BCC build: model, bench, flow, sign-off and hand-off views
SHELL := /bin/bash
PYTHON ?= python3
CONFIG := signoff/fillet_bcc.toml

.PHONY: all tables vectors model bench ci early signoff clean

all: signoff

tables:
	$(PYTHON) model/gen_tables.py rtl/bcc_tables_pkg.sv

vectors:
	$(PYTHON) model/gen_vectors.py

model:
	$(PYTHON) model/schedule.py
	$(PYTHON) model/check_error.py

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

include flow/flow.mk

PLACED_ODB := build/flow/results/asap7/fillet_bcc/base/3_place.odb

early: place
	signoff run $(CONFIG) --early $(PLACED_ODB) --out build/signoff/early

# The flow ends at placement for now, so every layout, timing and deck check
# of the whole run reports the missing routed database (signoff/pending).
signoff: place
	signoff run $(CONFIG) --out build/signoff/fillet_bcc

ci:
	bash .ci/run

clean:
	rm -rf build/*
