# Simulator command lines

SIM_EXE ?= poppy
SIM_THREADS ?= 2

# Kit models, read where the PDK keeps them
SIM_CELL_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SIM_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_MODELS = -v $(SIM_CELL_DIR)/sg13g2_stdcell.v -v $(SIM_CELL_DIR)/sg13g2_udp.v \
    -v $(SIM_SRAM_DIR)/RM_IHPSG13_2P_512x32_c2_bm_bist.v -v $(SIM_SRAM_DIR)/RM_IHPSG13_2P_512x16_c2_bm_bist.v \
    -v $(SIM_SRAM_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# RTL runs, and netlist runs in four states without the cells' timing
SIM_RTL_RUN = $(SIM_EXE) sim --threads $(SIM_THREADS) -timescale 1ns/1ps +define+FUNCTIONAL $(SIM_MODELS)
SIM_NETLIST_RUN = $(SIM_RTL_RUN) +define+NETLIST -nospecify

# Rule count of the benches that take it, for the RTL and to compare with a netlist's identity register
SIM_RULES = -G RULES=$(RULES)

# Two-state build of a bench, as sign-off's workload runs, for the SRAM access count
SIM_VERILATE = $(SIM_EXE) verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique -j 4 \
    $(SIM_SRAM_DIR)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(SIM_SRAM_DIR)/RM_IHPSG13_2P_512x16_c2_bm_bist.v \
    $(SIM_SRAM_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(SIM_CELL_DIR)/sg13g2_stdcell.v $(SIM_CELL_DIR)/sg13g2_udp.v
SIM_VERILATE_SEED = +verilator+seed+1

# Four-state run of a bench top
# $(1) top module
SIM_BENCH_RUN = $(SIM_RTL_RUN) --top $(1)

# Two-state build of a bench top into a folder, whose program is FOLDER/bench
# $(1) folder, $(2) top module
SIM_BENCH_BUILD = $(SIM_VERILATE) --Mdir $(1) --top-module $(2) -o bench

# Start states of a two-state run, as sign-off's bench runs take them
SIM_START_zeros =
SIM_START_seed1 = +verilator+rand+reset+2 +verilator+seed+1
SIM_START_seed2 = +verilator+rand+reset+2 +verilator+seed+2
SIM_START_seed3 = +verilator+rand+reset+2 +verilator+seed+3
SIM_START_ones = +verilator+rand+reset+1

# Verilator build of a bench top, as sign-off builds its bench runs
# The simulator's own builds evaluate a call's arguments in one order. Verilator, which sign-off runs, may take
# another, so a bench that draws twice in one call configures differently there. $(1) folder, $(2) top module
SIM_VERILATOR = verilator
SIM_VERILATOR_BUILD = $(SIM_VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
    -j $(THREADS) --Mdir $(1) --top-module $(2) -o bench \
    $(SIM_SRAM_DIR)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(SIM_SRAM_DIR)/RM_IHPSG13_2P_512x16_c2_bm_bist.v \
    $(SIM_SRAM_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(SIM_CELL_DIR)/sg13g2_stdcell.v $(SIM_CELL_DIR)/sg13g2_udp.v
SIM_START_verilator = +verilator+seed+1
