# Encapsulator synthesis
export PLATFORM    = asap7
export DESIGN_NAME = ula_encap

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export VERILOG_FILES ?= $(PROJECT_ROOT)/rtl/ula_pkg.sv \
                        $(sort $(wildcard $(PROJECT_ROOT)/rtl/lib/*.sv)) \
                        $(sort $(wildcard $(PROJECT_ROOT)/rtl/encap/*.sv))
export SDC_FILE    = $(PROJECT_ROOT)/constraints/ula_encap.sdc

include $(PROJECT_ROOT)/flow/common/synth.mk
