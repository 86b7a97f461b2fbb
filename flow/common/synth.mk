# Synthesis settings shared by the partitions

export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0

# Slow corner for mapping
export CORNER = WC

# LVT gives the flops and the logic. RVT is loaded for the clock-gate wrapper
# (ICGx1_ASAP7_75t_R) and the port driver. SLVT is barred in synthesis on the
# command line and left to timing repair after placement, which keeps its share
# well under the specification's 25% of cells.
export ASAP7_USE_VT = LVT RVT SLVT

# Mapping for 900 MHz at SS. The stock adder map (FAx1, HAxp5) gives slow
# carry chains at this size, so adders are left to ABC with the Kogge-Stone map,
# and the generic synth pass runs without its own ABC round.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# SRAM macros as black boxes
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ABC_CLOCK_PERIOD_IN_PS = 1111
