#------------------------------------------------------------------------------
# tools.mk : tool commands and the rules that run them
#------------------------------------------------------------------------------
SYNTH_TOOL := gatesyn
PNR_TOOL   := laypnr
SIM_TOOL   := poppy
EQ_TOOL    := eqcheck

#------------------------------------------------------------------------------
# Synthesis
#------------------------------------------------------------------------------
SYNTH_INPUTS := tools/synth.tcl

SYNTH_RUN = DESIGN=$(DESIGN) SYNTH_DIR=$(SYNTH_DIR) THREADS=$(THREADS) \
            RTL_FILES='$(RTL_FILES)' SYNTH_SDC=$(FUNC_SDC) SIGNOFF_DIR=$(SIGNOFF_DIR) \
            CELL_LIB=$(CELL_LIB) SRAM_LIBS='$(SRAM_LIBS)' \
            TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
            $(SYNTH_TOOL) tools/synth.tcl

$(SYNTH_NETLIST) $(SYNTH_UNITS) &: $(SYNTH_DIR)/inputs.sha
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_NETLIST) $(SYNTH_UNITS)
	$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log || true

#------------------------------------------------------------------------------
# Layout
#------------------------------------------------------------------------------
# The flow's scripts take their paths from the environment.
layout_run = RESULTS_DIR=$(abspath $(LAYOUT_DIR)) \
             SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) \
             SDC_FILE=$(abspath $(FUNC_SDC)) NUM_CORES=$(THREADS) \
             $(PNR_TOOL) -exit -no_init -no_splash -threads $(THREADS) \
             -log $(LAYOUT_DIR)/$(1).log $(call stage_script,$(1))

define layout_rule
$(LAYOUT_DIR)/$(1).odb: $(LAYOUT_DIR)/$(1).sha
	$$(call layout_run,$(1)) > /dev/null || { tail -n 20 $(LAYOUT_DIR)/$(1).log; exit 1; }
endef
$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_rule,$(stage))))

# Failing setup endpoints of a stage by unit and class, with the flow's
# settings and estimated parasitics
RECORD_STAGE ?= $(PLACE_STAGE)
RECORD_DIR   ?= $(BUILD)/record

path-record: $(LAYOUT_DIR)/$(RECORD_STAGE).odb
	mkdir -p $(RECORD_DIR)
	RESULTS_DIR=$(abspath $(LAYOUT_DIR)) SDC_FILE=$(abspath $(FUNC_SDC)) NUM_CORES=$(THREADS) \
	    RECORD_STAGE=$(RECORD_STAGE) RECORD_OUT=$(abspath $(RECORD_DIR))/$(RECORD_STAGE).tsv \
	    $(PNR_TOOL) -exit -no_init -no_splash -threads $(THREADS) scripts/path_record.tcl \
	    > $(RECORD_DIR)/$(RECORD_STAGE).log 2>&1 || { tail -n 20 $(RECORD_DIR)/$(RECORD_STAGE).log; exit 1; }
	@grep -h '^PATH RECORD' $(RECORD_DIR)/$(RECORD_STAGE).log

# netlist of any stage, for the equivalence check
$(LAYOUT_DIR)/%.v: $(LAYOUT_DIR)/%.odb
	STAGE_DB=$< STAGE_NETLIST=$@ $(PNR_TOOL) -exit -no_init -no_splash tools/write_netlist.tcl \
	    > $(LAYOUT_DIR)/$*.netlist.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/$*.netlist.log; exit 1; }

#------------------------------------------------------------------------------
# Hand-off views
#------------------------------------------------------------------------------
# Each view session opens the final database. The timing models read the
# SPEF views, one corner per session. The Makefile writes the constraint
# views with OpenROAD.
view_run = RESULTS_DIR=$(abspath $(LAYOUT_DIR)) VIEWS_DIR=$(abspath $(VIEWS_DIR)) \
           VIEW_STAGE=$(FINISH_STAGE) NUM_CORES=$(THREADS) $(2) \
           $(PNR_TOOL) -exit -no_init -no_splash -threads $(THREADS) flow/$(1).tcl

$(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN)_pg.v $(VIEWS_DIR)/$(DESIGN).lef &: $(VIEWS_DIR)/inputs.sha
	$(call view_run,handoff) > $(VIEWS_DIR)/handoff.log 2>&1 \
	    || { tail -n 20 $(VIEWS_DIR)/handoff.log; exit 1; }

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_DIR)/$(DESIGN)_%.spef
	$(call view_run,handoff_lib,VIEW_CORNER=$*) > $(VIEWS_DIR)/lib_$*.log 2>&1 \
	    || { tail -n 20 $(VIEWS_DIR)/lib_$*.log; exit 1; }

#------------------------------------------------------------------------------
# Equivalence
#------------------------------------------------------------------------------
# The reference is the RTL without the scan outputs, and the netlist copy
# loses them too: scan is stitched in layout and held off by scan_en = 0.
# eqcheck refuses paths through a link and inputs in its own folder, so it
# runs in the real folder with its inputs one level below.
EQ_INPUTS := tools/eqcheck.yaml tools/drop_outputs.py
EQ_WORK   := $(EQ_DIR)/work

EQ_RUN = $(EQ_TOOL) --config job.yaml

$(EQ_DIR)/pass: $(EQ_DIR)/inputs.sha
	rm -rf $@ $(EQ_WORK)
	mkdir -p $(EQ_WORK)/in
	$(SYNTH_TOOL) ref --top $(DESIGN) --remove-port scan_out --threads $(THREADS) \
	    --findings $(EQ_WORK)/in/ref.findings --lib "$(CELL_LIB) $(SRAM_LIBS)" \
	    -o $(EQ_WORK)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 \
	    || { tail -n 20 $(EQ_DIR)/ref.log; exit 1; }
	python3 tools/drop_outputs.py $(EQ_NETLIST) $(EQ_WORK)/in/net.v --top $(DESIGN) --output scan_out
	cp -r $(SYNTH_DIR)/stages $(EQ_WORK)/in/stages
	golden_x=free; \
	grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQ_WORK)/in/ref.findings && golden_x=dont_care; \
	sed -e 's|@DESIGN@|$(DESIGN)|' -e 's|@THREADS@|$(THREADS)|' -e "s|@GOLDEN_X@|$$golden_x|" \
	    -e "s|@LIBERTY@|$(foreach lib,$(CELL_LIB) $(SRAM_LIBS),'$(lib)',)|" -e 's|,\]|]|' \
	    tools/eqcheck.yaml > $(EQ_WORK)/job.yaml
	cd $$(realpath $(EQ_WORK)) && $(EQ_RUN) > run.log 2>&1 || { tail -n 20 run.log; exit 1; }
	@grep -h 'Verdict' $(EQ_WORK)/run.log | tee $@

# The final netlist against the synthesized netlist, register by register.
# The clock tree copies clock gates, which a job against the RTL with free
# registers finds no partner for, so the synthesized netlist is proved
# against the RTL first. A copy of the final netlist drops the spares, which
# drive nothing. Only the synthesized netlist is free of scan.
EQ_FIX_INPUTS := tools/eqcheck_fix.yaml tools/drop_outputs.py scripts/pair_fix_netlist.py
EQ_FIX_WORK   := $(EQ_FIX_DIR)/work

$(EQ_FIX_DIR)/pass: $(EQ_FIX_DIR)/inputs.sha
	rm -rf $@ $(EQ_FIX_WORK)
	mkdir -p $(EQ_FIX_WORK)/in
	python3 scripts/pair_fix_netlist.py --netlist $(FINAL_NETLIST) --synthesis $(SYNTH_NETLIST) \
	    --output $(EQ_FIX_DIR)/paired.v
	python3 tools/drop_outputs.py $(SYNTH_NETLIST) $(EQ_FIX_WORK)/in/synth.v --top $(DESIGN) --output scan_out
	python3 tools/drop_outputs.py $(EQ_FIX_DIR)/paired.v $(EQ_FIX_WORK)/in/final.v --top $(DESIGN) --output scan_out
	sed -e 's|@DESIGN@|$(DESIGN)|' -e 's|@THREADS@|$(THREADS)|' \
	    -e "s|@LIBERTY@|$(foreach lib,$(CELL_LIB) $(SRAM_LIBS),'$(lib)',)|" -e 's|,\]|]|' \
	    tools/eqcheck_fix.yaml > $(EQ_FIX_WORK)/job.yaml
	cd $$(realpath $(EQ_FIX_WORK)) && $(EQ_RUN) > run.log 2>&1 || { tail -n 20 run.log; exit 1; }
	@grep -h 'Verdict' $(EQ_FIX_WORK)/run.log | tee $@

#------------------------------------------------------------------------------
# Simulation
#------------------------------------------------------------------------------
TEST      ?= workload
SIM_CELLS := -v $(KIT)/sky130_fd_sc_hd/verilog/primitives.v \
             -v $(KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v -DFUNCTIONAL -DUNIT_DELAY=

sim:
	$(SIM_TOOL) sim --threads $(THREADS) --top $(BENCH_TOP) --timescale 1ns/1ps $(SIM_CELLS) \
	    $(wildcard tb/models/*.v) $(RTL_FILES) $(BENCH_FILES) +test=$(TEST) +period_ns=$(CORE_PERIOD_NS)

# Map writes cut off by a reset. MAP_CUT_RTL runs the bench on another copy
# of rtl/, and MAP_CUT_NETLIST on a gate-level netlist in place of the RTL.
# The simulator may exit 0 on a failing bench, so the log decides. Every
# bench below takes the core_clk period of design.json as CORE_PERIOD_NS.
MAP_CUT_RTL     ?= .
MAP_CUT_NETLIST ?=
MAP_CUT_DIR     := $(BUILD)/map_cut
MAP_CUT_DESIGN   = $(if $(MAP_CUT_NETLIST),$(MAP_CUT_NETLIST),$(addprefix $(MAP_CUT_RTL)/,$(RTL_FILES)))

.PHONY: map-cut

map-cut:
	mkdir -p $(MAP_CUT_DIR)
	$(SIM_TOOL) sim --threads 4 --top map_cut_tb --timescale 1ns/1ps -GCORE_PERIOD_NS=$(CORE_PERIOD_NS) $(SIM_CELLS) \
	    $(if $(MAP_CUT_NETLIST),-nospecify) $(wildcard tb/models/*.v) $(MAP_CUT_DESIGN) tb/map_cut_tb.sv \
	    > $(MAP_CUT_DIR)/map_cut.log 2>&1 || { tail -n 20 $(MAP_CUT_DIR)/map_cut.log; exit 1; }
	@grep -h '^MAP CUT' $(MAP_CUT_DIR)/map_cut.log || true
	@grep -q '^TEST PASS' $(MAP_CUT_DIR)/map_cut.log && ! grep -q 'TEST FAIL' $(MAP_CUT_DIR)/map_cut.log \
	    || { tail -n 20 $(MAP_CUT_DIR)/map_cut.log; exit 1; }

# The extra testbench of the top, one run for each entry of EXTRA_TESTS,
# each judged by its log in build/extra
EXTRA_TOP   := kariba_dlr_extra_tb
EXTRA_FILES := model/kdl_model_pkg.sv tb/kariba_dlr_extra_tb.sv
EXTRA_TESTS ?= rescue lag,lag=0 lag,lag=4 lag,lag=6 lag,lag=8 lag,lag=10,rate lag,lag=14,rate \
               lag,lag=20,counted,resolved=227 lag,lag=20,counted,resolved=226,seed=2 \
               lag,lag=30,counted,resolved=152 lag,lag=30,counted,resolved=153,seed=2 \
               layercopy wrap silent silent,late silent,late,seed=2 silent,late,seed=3 silent,held=300 lag,lag=8,swap resetcut \
               gap gap,seed=2 gap,seed=3 gap,seed=4 wrapgap lowrate lowrate,seed=2 lowrate,seed=3 lowrate,seed=4
EXTRA_DIR   := $(BUILD)/extra

.PHONY: extra

extra:
	@mkdir -p $(EXTRA_DIR)
	@failed=""; for test in $(EXTRA_TESTS); do \
	    $(SIM_TOOL) sim --threads 4 --top $(EXTRA_TOP) --timescale 1ns/1ps $(SIM_CELLS) \
	        $(wildcard tb/models/*.v) $(RTL_FILES) $(EXTRA_FILES) +test=$$test +period_ns=$(CORE_PERIOD_NS) \
	        > $(EXTRA_DIR)/$$test.log 2>&1; \
	    grep -hE '^(lag |silent:|resetcut:|gap:|wrapgap:|lowrate:)' $(EXTRA_DIR)/$$test.log; \
	    if grep -q '^BENCH PASS' $(EXTRA_DIR)/$$test.log && ! grep -q 'BENCH FAIL' $(EXTRA_DIR)/$$test.log; \
	    then echo "PASS  $$test"; \
	    else echo "FAIL  $$test (see $(EXTRA_DIR)/$$test.log)"; failed="$$failed $$test"; fi; \
	done; test -z "$$failed"

#------------------------------------------------------------------------------
# Unit testbenches
#------------------------------------------------------------------------------
# UNIT names a bench in tests/unit/. The gather and layer benches have the
# top module tb. UNIT_RTL runs the bench against another copy of rtl/, such
# as one with a planted fault, and UNIT_SRC takes the benches from another
# copy too.
UNIT     ?= comb_tb
UNIT_TOP ?= $(if $(filter gather_tb layer_tb,$(UNIT)),tb,$(UNIT))
UNIT_RTL ?= .
UNIT_SRC ?= .

.PHONY: unit

unit:
	$(SIM_TOOL) sim --threads $(THREADS) --top $(UNIT_TOP) --timescale 1ns/1ps -GCORE_PERIOD_NS=$(CORE_PERIOD_NS) \
	    $(UNIT_SRC)/model/kdl_model_pkg.sv $(UNIT_SRC)/tests/unit/layer_gate_cell.v \
	    $(UNIT_SRC)/tests/unit/lane_driver.sv $(wildcard tb/models/*.v) \
	    $(addprefix $(UNIT_RTL)/,$(RTL_FILES)) $(UNIT_SRC)/tests/unit/$(UNIT).sv $(UNIT_ARGS)

#------------------------------------------------------------------------------
# Scan shift and four-state checks
#------------------------------------------------------------------------------
# The chain trace writes the lengths that the shift bench includes; the
# simulator looks in the working folder before +incdir, so the copy lives
# only under build/scan_sim.
SCAN_NETLIST ?= $(LAYOUT_DIR)/$(PLACE_STAGE).v

scan-sim: $(SCAN_NETLIST)
	mkdir -p $(BUILD)/scan_sim
	python3 scripts/scan_shift.py $(SCAN_NETLIST) $(BUILD)/scan_sim/chains.svh
	$(SIM_TOOL) sim --threads 4 --top scan_shift_tb --timescale 1ns/1ps -nospecify $(SIM_CELLS) \
	    +incdir+$(BUILD)/scan_sim $(wildcard tb/models/*.v) $(SCAN_NETLIST) tb/scan_shift_tb.sv

xcheck:
	$(SIM_TOOL) sim --threads 4 --top xcheck_tb --timescale 1ns/1ps -GCORE_PERIOD_NS=$(CORE_PERIOD_NS) $(SIM_CELLS) \
	    $(wildcard tb/models/*.v) $(RTL_FILES) tb/xcheck_tb.sv

#------------------------------------------------------------------------------
# Lane-to-ring latency
#------------------------------------------------------------------------------
# The sustained-load runs of the top-level bench, with the ring write probe
# bound in. Every run keeps its log, and the report judges each run's
# verdict. The logs depend on design.json, which holds the period.
LATENCY_PROBE := tb/ring_latency_probe.sv

$(LATENCY_DIR)/%.log: $(RTL_FILES) $(BENCH_FILES) $(LATENCY_PROBE) design.json
	mkdir -p $(LATENCY_DIR)
	$(SIM_TOOL) sim --threads 2 --top $(BENCH_TOP) --timescale 1ns/1ps $(SIM_CELLS) \
	    $(wildcard tb/models/*.v) $(RTL_FILES) $(BENCH_FILES) $(LATENCY_PROBE) +test=$* +period_ns=$(CORE_PERIOD_NS) \
	    > $@.new 2>&1 || tail -n 5 $@.new
	mv $@.new $@

# The receiver and merger alone at 16 phases per lane
LATENCY_SWEEP_FILES := rtl/kdl_sync.v rtl/kdl_clock_gate.v tests/unit/layer_gate_cell.v rtl/kdl_lane_fifo.v rtl/kdl_lane_rx.v rtl/kdl_mcp_queue.v \
                       rtl/kdl_merger.v tb/latency_tb.sv

$(LATENCY_DIR)/sweep.log: $(LATENCY_SWEEP_FILES) design.json
	mkdir -p $(LATENCY_DIR)
	$(SIM_TOOL) sim --threads 2 --timescale 1ns/1fs --top latency_tb -GCORE_PERIOD_NS=$(CORE_PERIOD_NS) \
	    $(LATENCY_SWEEP_FILES) \
	    > $@.new 2>&1 || { tail -n 20 $@.new; exit 1; }
	mv $@.new $@
