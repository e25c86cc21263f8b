# Montauban-KPS build: bench, synthesis, layout and sign-off of kps_lane and kps_top

SHELL := /bin/bash
.DEFAULT_GOAL := help

help:
	@echo "targets: bench bench-lanes cases synth place signoff handoff ci"

include $(wildcard mk/*.mk)

.PHONY: help
