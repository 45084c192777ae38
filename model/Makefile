PYTHON ?= python3

.PHONY: all vectors schedule error

all: vectors schedule error

vectors:
	$(PYTHON) gen_vectors.py

schedule:
	$(PYTHON) schedule.py

error:
	$(PYTHON) check_error.py
