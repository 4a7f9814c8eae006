# simulator for the scan shift and reset checks, in four states
# the kit's cell models run with their timing blocks off, and the SRAM models in their functional view.
# The check scripts fill in the bench top, a file list of sources and the plusargs.
CHECK_SIMULATE := $(SIM) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -nospecify +define+FUNCTIONAL --top {top} -f {sources} {plusargs}

CHECK_CELLS := $(KIT_LIB)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
CHECK_MODELS := $(KIT_LIB)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT_LIB)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v $(KIT_LIB)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT_LIB)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(KIT_LIB)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
