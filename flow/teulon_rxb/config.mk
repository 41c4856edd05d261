export RXB_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM = asap7
export DESIGN_NAME = teulon_rxb
export DESIGN_NICKNAME = teulon_rxb

# sources: the top's units only
export SYNTH_HDL_FRONTEND = slang
export TOP_UNITS = teulon_rxb rxb_alloc rxb_egress_credit rxb_spine rxb_regport \
	rxb_clock_ctrl rxb_clock_gate rxb_clock_mux rxb_sync rxb_reset_sync
export VERILOG_FILES = $(RXB_ROOT)/rtl/rxb_pkg.sv $(foreach unit,$(TOP_UNITS),$(RXB_ROOT)/rtl/$(unit).sv)
export SDC_FILE = $(RXB_ROOT)/constraints/teulon_rxb.func.sdc

# The partition is a black box from its abstract and its slow view. Its RTL
# is left out, since slang would elaborate the units below it. The SRAMs lie
# inside the partition only.
export RXB_PART_VIEWS ?= $(RXB_ROOT)/build/rxb_part/views_placed
export ADDITIONAL_LEFS = $(RXB_PART_VIEWS)/rxb_part.lef
export ADDITIONAL_LIBS = $(RXB_PART_VIEWS)/rxb_part_slow.lib

# synthesis at the slow corner, LVT first so that flops and clock buffers are LVT
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1000

# as in the partition: adders are mapped with the rest of the logic
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
