export RXB_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM = asap7
export DESIGN_NAME = rxb_part
export DESIGN_NICKNAME = rxb_part

# sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(sort $(wildcard $(RXB_ROOT)/rtl/*.sv))
export SDC_FILE = $(RXB_ROOT)/constraints/rxb_part.func.sdc

# SRAMs are black boxes from their LEF and Liberty
export SRAM_MASTERS = fakeram_256x128 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(FLOW_HOME)/platforms/asap7/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MASTERS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(m).lib)

# synthesis at the slow corner, LVT first so that flops and clock buffers are LVT
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1000

# The stock adder map (FAx1, HAxp5) gives slow carry chains at 1 GHz on this
# kit, so ABC maps adders with the rest of the logic, by its speed script alone.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# cells keep their module names, which the timing reports use
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
