# Newark-RXFE build and check targets
SHELL := /bin/bash
THREADS ?= 8
SIGNOFF := signoff run signoff/rxfe.toml -j $(THREADS)

.PHONY: help ci vectors model-test bench mutants fourstate early check-floorplan

help:
	@echo "make ci          checks that run on every landing"
	@echo "make vectors     regenerate tb/vectors from the reference model"
	@echo "make bench       signoff lock, design and bench groups"
	@echo "make place       synthesis and the flow through placement"

-include flow/flow.mk

vectors:
	python3 model/make_vectors.py

model-test:
	python3 -m pytest -q model/test_model.py

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) --only mutants --out build/signoff/mutants

fourstate:
	bash scripts/fourstate.sh

ci: model-test bench fourstate
