PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)
MACRO_VIEWS = $(PROJECT_ROOT)/build/macros

export DESIGN_NAME = alnilam_cf
export PLATFORM = sky130hd

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/alnilam_cf.sdc

export ADDITIONAL_LEFS = $(MACRO_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8.lef
export ADDITIONAL_LIBS = $(MACRO_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

# SYNTHESIS
# The RTL is SystemVerilog throughout, so it is read by slang.
export SYNTH_HDL_FRONTEND = slang

# Flat, so that ABC sees across the unit boundaries. Flop names keep their
# module path, which the floorplan reads to find each unit. No register of one
# lane was merged with another lane's, since every lane feeds its own pins.
export SYNTH_HIERARCHICAL = 0

# The area script maps for delay and then buffers and sizes the result.
export ABC_AREA = 1

# The 12.0 ns target in ps for ABC's buffering and sizing, since the SDC sets
# it per mode.
export ABC_CLOCK_PERIOD_IN_PS = 12000

# No full-adder cells, which take about 1.2 ns at ss. Adders are left to the
# Kogge-Stone map and to ABC.
export ADDER_MAP_FILE =

# ABC runs once, after flop mapping, with the script above. Clock gates come
# from the RTL's sdlclkp wrapper, so none are inferred.
export SYNTH_ARGS = -noabc
