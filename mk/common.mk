# Shared settings

SHELL := /bin/bash
BUILD ?= build
PYTHON ?= python3
export PYTHONPATH := $(CURDIR)/model
export TMPDIR ?= /tmp

RTL_FILES = $(shell scripts/rtl_files.sh)
SIM_MODELS = $(sort $(wildcard tb/sim/*.sv))

DEVICE_FLAGS = --85k --package CABGA554 --speed 8
LPF = constraints/gmd_top.lpf

.PHONY: ci test lint unit pytest sessions synth pack pincheck mutants pnr release

# Run everything CI runs
ci: lint pincheck unit pytest sessions host pack mutants
	@echo "ci: all stages passed"

test: ci
