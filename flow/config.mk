# Faience-RRO synthesis in OpenROAD-flow-scripts; the project's own stages take over at the floorplan.
# PROJECT_DIR, VIEWS_DIR and RTL_FILES come from the project's Makefile.

export DESIGN_NAME = faience_rro
export PLATFORM = sky130hd

export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang

# SRAM macros from their run-time views
SRAMS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
export ADDITIONAL_LEFS = $(foreach macro,$(SRAMS),$(VIEWS_DIR)/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAMS),$(VIEWS_DIR)/$(macro)_TT_1p8V_25C.lib)

# synthesis
# ABC maps against the core_clk period. Hierarchy is kept so that cells carry their unit's
# name into placement and the region reports.
export ABC_CLOCK_PERIOD_IN_PS = 13333
export SYNTH_HIERARCHICAL = 1

# Constants cross module boundaries only with the hierarchical optimization. Without it a
# register fed by another unit's constant (a reserved bit, agreement bit 5 at 25 agreements)
# stays a flop with its power-up value, which the flattened RTL does not have.
export SYNTH_OPT_HIER = 1

# Yosys's own ABC pass and the full-adder map left ripple chains of fa_1 and 40-level paths in
# the reorder engine; without them, and with the script that maps for delay, the core_clk paths
# of the synthesized netlist went from -2.06 ns to +1.48 ns for 6.6% more area.
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=
export ABC_AREA = 1

# The RTL instantiates its clock gates through clock_gate, so no gate is inferred.
export SYNTH_MEMORY_MAX_BITS = 4096

# A flop with a data enable would become sedfxtp in the scan swap: five inputs, 0.9 ns of setup
# at the slow corner, and 13.8 um wide at drive 2. A mux and a plain flop cost the same area.
export DONT_USE_CELLS += sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1
