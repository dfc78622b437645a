SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build
THREADS ?= 8
PYTHON ?= python3

export BUILD THREADS

# The level flows come first: the other files name their final stages in prerequisites,
# which make expands as it reads them.
include mk/tile.mk mk/top.mk
include $(filter-out mk/tile.mk mk/top.mk,$(sort $(wildcard mk/*.mk)))

.PHONY: help
help:
	@echo "targets: test model bench tile-place top-place signoff views clean"

.PHONY: clean
clean:
	rm -rf $(BUILD)/*
