export PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)

export DESIGN_NAME = malekula_dce
export PLATFORM = sky130hd

# sources
export VERILOG_FILES ?= $(PROJECT_ROOT)/rtl/dce_pkg.sv \
    $(filter-out %/dce_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang

# macros, from the run-time copies of the kit's views
export MACRO_VIEWS ?= $(PROJECT_ROOT)/build/flow/views
export ADDITIONAL_LEFS = $(MACRO_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
    $(MACRO_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8.lef
export ADDITIONAL_LIBS = $(MACRO_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
    $(MACRO_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

# map at the slow corner, where the block is signed off
override export LIB_FILES = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export ABC_CLOCK_PERIOD_IN_PS = 12121

# synthesis for speed
# Lanes and stages keep their own registers only with the hierarchy kept. The area script maps for delay, and without
# the stock adder map and Yosys's own ABC pass the adders come out as fast trees rather than ripple chains.
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/synth_keep.tcl
