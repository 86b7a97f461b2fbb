# Rajang-ULA build
.DEFAULT_GOAL := help

include $(sort $(wildcard mk/*.mk))

.PHONY: help
help:
	@echo "targets: model sim synth place signoff views"
