# Dupnitsa-SSU build and checks
SHELL := /bin/bash
CORES ?= 8
SIGNOFF_CONFIG := signoff/ssu.toml

.PHONY: all bench check-function flow-ci early check-floorplan ci signoff clean

all: flow-ci

# Testbench, design rules and mutants on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(CORES) --only lock,design,bench --out build/signoff/bench

check-function:
	signoff run $(SIGNOFF_CONFIG) -j $(CORES) --only lock,design,bench,mutants --out build/signoff/function

include flow/flow.mk

ci: check-function flow-ci early check-floorplan

clean:
	rm -rf build/*
