# Top-level synthesis
export PLATFORM    = asap7
export DESIGN_NAME = ula_top

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export VERILOG_FILES ?= $(PROJECT_ROOT)/rtl/ula_pkg.sv \
                        $(sort $(wildcard $(PROJECT_ROOT)/rtl/lib/*.sv)) \
                        $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export SDC_FILE    = $(PROJECT_ROOT)/constraints/ula_top.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1111

include $(PROJECT_ROOT)/flow/common/synth.mk

# Partitions as black boxes
# The slices and the encapsulator enter by the abstract and the slow-corner
# Liberty of their placed layout. Synthesis reads the Liberty cells as black
# boxes, so the partitions' RTL stays out of this netlist.
SLICE_VIEWS ?= $(PROJECT_ROOT)/build/ula_slice/views
ENCAP_VIEWS ?= $(PROJECT_ROOT)/build/ula_encap/views
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/ula_slice.lef \
                         $(ENCAP_VIEWS)/ula_encap.lef
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/ula_slice_slow.lib \
                         $(ENCAP_VIEWS)/ula_encap_slow.lib
