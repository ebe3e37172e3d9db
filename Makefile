# Ortalis-HRB

SHELL := /bin/bash
.DEFAULT_GOAL := help

help:
	@echo "targets: bench model ci synth-bank place-bank synth-top place-top signoff views"

# each area keeps its targets in a fragment of its own
include $(sort $(wildcard mk/*.mk))
