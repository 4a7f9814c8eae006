SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQCHECK := eqcheck

PNR_HOOKS := tools/pnr_hooks.tcl

SYNTH_THREADS := 4
SIM_THREADS := 2
EQCHECK_THREADS := 4

TOOL_VERSIONS := $(shell $(SYNTH) --version; $(PNR) -version; $(SIM) --version; $(EQCHECK) --version)

KIT_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIB := $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# synthesis: $(1) top, $(2) output folder, $(3) SDC, $(4) options of tools/synth.tcl, $(5) sources
# inferred clock gates open for shift through their test enable, which the run leaves tied low.
synthesize = mkdir -p $(2) && $(SYNTH) tools/synth.tcl $(1) $(2) $(3) -threads $(SYNTH_THREADS) $(4) $(5) 2>&1 | tee $(2)/synth.log && \
	python3 tools/tie_gate_test.py $(2)/$(1).mapped.v $(2)/$(1).v scan_en | tee -a $(2)/synth.log

# the synthesis estimate of the layout, as the run printed it
synthesis_result = grep -h 'FLOW-040\|FLOW-042' $(1)/synth.log

# lint of the sources: $(1) top, $(2) sources
# the kit's cell models hold primitives that lint cannot build, so the cells of the wrappers are declared by their ports alone.
LINT_MODELS := $(wildcard tools/lint/*.v) \
	$(KIT_LIB)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v $(KIT_LIB)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT_LIB)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(KIT_LIB)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
lint_rtl = $(SYNTH) lint --top $(1) --rules chip $(addprefix --ours ,$(LINT_MODELS)) --empty-blackboxes $(2)

# one bench run in four states: $(1) bench top, $(2) sources, $(3) plusargs, $(4) log
simulate = status=0; $(SIM) sim --threads $(SIM_THREADS) --top $(1) $(2) $(3) > $(4) 2>&1 || status=$$?; tail -n 1 $(4); test $$status -eq 0 && tail -n 1 $(4) | grep -qx 'BENCH PASS'

# the files of the equivalence job, which its stamp reads
EQUIV_FILES := tools/eqcheck.yaml.in tools/drop_output.py

# equivalence of a netlist with the RTL: $(1) top, $(2) netlist, $(3) work folder, $(4) sources, $(5) synthesis stages
# the checker refuses a path through a link and inputs in its working folder, so it runs in the real folder with inputs below.
# Scan outputs are compared in no mode here: they leave both designs, and scan_en is held at 0.
prove_equal = rm -rf $(3) && mkdir -p $(3)/in && \
	$(SYNTH) ref --top $(1) --remove-port scan_out -o $(3)/in/ref.v --findings $(3)/in/ref.findings $(4) && \
	python3 tools/drop_output.py $(2) $(1) scan_out > $(3)/in/netlist.v && cp -r $(5) $(3)/in/stages && \
	sed -e 's|@TOP@|$(1)|g' -e 's|@LIB@|$(SLOW_LIB)|g' -e 's|@THREADS@|$(EQCHECK_THREADS)|g' tools/eqcheck.yaml.in > $(3)/job.yaml && \
	status=0; (cd $$(readlink -f $(3)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1) || status=$$?; tail -n 3 $(3)/eqcheck.log; exit $$status
