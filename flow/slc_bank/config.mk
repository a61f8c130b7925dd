# Bank synthesis settings

# Design
export DESIGN_NAME = slc_bank
export PLATFORM = asap7
SLC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
PARTITION_RTL_FILES ?= $(SLC_ROOT)/rtl/slc_pkg.sv $(sort $(wildcard $(SLC_ROOT)/rtl/slc_bank*.sv $(SLC_ROOT)/rtl/slc_sram_*.sv)) \
  $(SLC_ROOT)/rtl/slc_clock_gate.sv $(SLC_ROOT)/rtl/slc_sync.sv $(SLC_ROOT)/rtl/slc_reset_sync.sv
PARTITION_SDC ?= $(SLC_ROOT)/constraints/slc_bank.sdc
export VERILOG_FILES = $(PARTITION_RTL_FILES)
export SDC_FILE = $(PARTITION_SDC)

# SRAMs
BANK_MACROS = fakeram_256x128 fakeram7_64x256 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach macro,$(BANK_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(BANK_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Synthesis at the slow corner, RVT first and LVT for speed. SLVT is left to timing repair.
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = RVT LVT
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_HIERARCHICAL = 0
export SYNTH_MEMORY_MAX_BITS = 8192
# Keep read ports of small register arrays asynchronous. Merged into a synchronous read
# port, the fill buffer's issue pointer came back from memory mapping as an unnamed copy
# of itself, and with a scan link through that copy the sign-off comparison with the RTL
# failed on the final netlist.
export SYNTH_ARGS = -nordff

# The kit's full and half adders are slower than ABC's own gates at this period
export ADDER_MAP_FILE =
