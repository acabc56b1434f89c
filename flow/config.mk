export DINT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
DINT_BUILD ?= $(DINT_ROOT)/build/flow
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SC_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_MACROS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

export DESIGN_NAME = dint
export DESIGN_NICKNAME = dint
export PLATFORM = sky130hd

# design inputs
export VERILOG_FILES ?= $(addprefix $(DINT_BUILD)/src/,$(shell sed -n 's|^ *"rtl/\(.*\.sv\)".*|\1|p' $(DINT_ROOT)/design.json))
export SDC_FILE = $(DINT_ROOT)/constraints/dint_flow.sdc
export DINT_SDC = $(SDC_FILE)

# macros: the kit's GDS, a copy of its LEF with antenna gate areas, and a copy of the typical Liberty
# without its 0.04 ns input slew limit
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(DINT_BUILD)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(DINT_BUILD)/lib/$(macro)_TT_1p8V_25C.lib)

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_CLOCK_PERIOD_IN_PS = 13333
# Adders go to the parallel-prefix map, because the kit's full-adder cells chained the address
# generators to 23.4 ns at ss (12.4 ns without them, for 3.5% more cells).
export ADDER_MAP_FILE :=
export SYNTH_CANONICALIZE_TCL = $(DINT_ROOT)/flow/synth_names.tcl

include $(DINT_ROOT)/flow/layout.mk
include $(DINT_ROOT)/flow/place.mk
include $(DINT_ROOT)/flow/route.mk
