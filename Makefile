# Catamarca-RAE build and checks
SHELL := /bin/bash
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

BUILD ?= build
THREADS ?= 8
SIGNOFF_CONFIG := signoff/catamarca_rae.toml

-include flow/flow.mk
-include tb/bench.mk
-include tests/unit/unit.mk
-include model/murphi/model.mk
-include scripts/checks.mk

.PHONY: help lint quick early ci ci-signoff

help:
	@echo "make ci          the checks that run on every landing (README)"
	@echo "make bench       testbench runs on the RTL"
	@echo "make unit        unit tests of single modules"
	@echo "make model       Murphi models of the context pipeline and the record framing"
	@echo "make synth | floorplan | place   the flow by stage"
	@echo "make quick       signoff lock, design and bench"
	@echo "make early       signoff --early on the placed database"

# RTL lint
lint:
	mkdir -p $(BUILD)/lint
	verilator --lint-only -Wall -Wno-fatal -Irtl --top-module catamarca_rae rtl/rae_pkg.sv $(filter-out rtl/rae_pkg.sv,$(wildcard rtl/*.sv)) tb/models/*.sv 2>&1 | tee $(BUILD)/lint/lint.log

# Sign-off, specification checks on the sources
quick:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/quick

early: $(PLACED_ODB)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) -j $(THREADS) --out $(BUILD)/signoff/early

# Landing checks: sources, flow through placement, early sign-off, floorplan targets
ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(THREADS) --out $(BUILD)/signoff/ci

ci: ci-signoff place early check-floorplan
