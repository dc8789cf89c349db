# TOOLS
SYNTH = gatesyn
EQCHECK = eqcheck
PNR = laypnr
SIM = poppy

SYNTH_THREADS = 8
EQCHECK_THREADS = 8
EQCHECK_WALL_S = 1800

# KIT VIEWS
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACROS = RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
SLOW_LIBS = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
            $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# SYNTHESIS
SYNTH_DIR = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC = constraints/func.sdc

$(SYNTH_DIR)/inputs.sha: $(RTL) tools/synth.tcl $(SYNTH_SDC) FORCE
	@tools/stamp.sh $@ "$$($(SYNTH) --version) $(SYNTH_THREADS) $(TOP) $(LAYOUT_PERIOD)" $(filter-out FORCE,$^)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	@test -n "$(RTL)" || { echo "no RTL files in $(DESIGN)"; exit 1; }
	rm -rf $(SYNTH_DIR)/stages
	printf '%s\n' $(RTL) > $(SYNTH_DIR)/files.f
	CORE_PERIOD=$(LAYOUT_PERIOD) $(SYNTH) tools/synth.tcl top=$(TOP) files=$(SYNTH_DIR)/files.f sdc=$(SYNTH_SDC) \
	    out=$(SYNTH_DIR) threads=$(SYNTH_THREADS) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/units.tsv

# EQUIVALENCE
# The checker refuses paths through symbolic links and inputs in its own folder, so it runs in the real folder
# with its inputs one level below.
EQCHECK_DIR = $(BUILD)/eqcheck
EQCHECK_RUN = $(EQCHECK_DIR)/run
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQCHECK_NETLIST = $(EQUIV_NETLIST)
EQUIV_PASS = $(EQCHECK_DIR)/pass
EQCHECK_CLOCKS = clk_core, clk_lane0, clk_lane1, clk_lane2, clk_apb

$(EQCHECK_DIR)/inputs.sha: $(RTL) $(SYNTH_NETLIST) $(EQCHECK_NETLIST) tools/eqcheck.job tools/strip_ports.py FORCE
	@tools/stamp.sh $@ "$$($(SYNTH) --version) $$($(EQCHECK) --version) $(EQCHECK_NETLIST)" $(filter-out FORCE,$^)

$(EQCHECK_DIR)/pass: $(EQCHECK_DIR)/inputs.sha
	rm -rf $(EQCHECK_RUN) $@ && mkdir -p $(EQCHECK_RUN)/in
	$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out --threads $(EQCHECK_THREADS) \
	    -o $(EQCHECK_RUN)/in/ref.v --findings $(EQCHECK_RUN)/in/ref.findings $(RTL) > $(EQCHECK_RUN)/ref.log 2>&1 \
	    || { tail -20 $(EQCHECK_RUN)/ref.log; exit 1; }
	python3 tools/strip_ports.py --top $(TOP) --port scan_out $(EQCHECK_NETLIST) $(EQCHECK_RUN)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_RUN)/in/stages
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@LIBERTY@|$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS)))|' \
	    -e 's|@CLOCKS@|$(EQCHECK_CLOCKS)|' -e 's|@THREADS@|$(EQCHECK_THREADS)|' -e 's|@WALL@|$(EQCHECK_WALL_S)|' \
	    tools/eqcheck.job > $(EQCHECK_RUN)/job.yaml
	cd "$$(realpath $(EQCHECK_RUN))" && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	    grep -h "Verdict" run.log eqcheck.log | tail -1; exit $$status
	touch $@

# equivalence_in FOLDER, RTL, SYNTHESIS FOLDER, NETLIST: the same proof of another netlist and RTL in its own folder
equivalence_in = $(MAKE) --no-print-directory equivalence EQCHECK_DIR=$(1) RTL="$(2)" SYNTH_DIR=$(3) EQUIV_NETLIST=$(4)

# LINT
# The linters read port-only copies of the kit cells and macros that the RTL places.
LINT_DIR = $(BUILD)/lint
LINT_MODELS = --model $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v sg13g2_slgcp_1 \
              $(foreach macro,$(MACROS),--model $(KIT)/sg13g2_sram/verilog/$(macro).v $(macro))

$(LINT_DIR)/inputs.sha: $(RTL) tools/cell_stubs.py FORCE
	@tools/stamp.sh $@ "$$($(SYNTH) --version) $$(verilator --version)" $(filter-out FORCE,$^)

$(LINT_DIR)/pass: $(LINT_DIR)/inputs.sha
	@test -n "$(RTL)" || { echo "no RTL files in $(DESIGN)"; exit 1; }
	rm -f $@
	python3 tools/cell_stubs.py $(LINT_MODELS) $(LINT_DIR)/cells.v
	$(SYNTH) lint --top $(TOP) --rules chip --portable --empty-blackboxes --ours $(LINT_DIR)/cells.v $(RTL)
	verilator --lint-only --top-module $(TOP) $(LINT_DIR)/cells.v $(RTL)
	touch $@

# FOUR-STATE RESET CHECK
# The simulator runs tb/xcheck_tb.sv in four states on the RTL and on the synthesized netlist, with the kit's
# cell and SRAM models and without timing checks. Only exit code 0 with the testbench's closing line passes.
XCHECK_DIR ?= $(BUILD)/xcheck
XCHECK_RTL ?= $(RTL)
XCHECK_NETLIST ?= $(SYNTH_NETLIST)
XCHECK_CASE = tests/cases/reset_restart
XCHECK_SEED = 1
XCHECK_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/verilog/$(macro).v) \
                $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
XCHECK_BENCH ?= tb/xcheck_tb.sv
XCHECK_INPUTS = $(XCHECK_BENCH) $(wildcard $(XCHECK_CASE)/*.hex)

# xcheck_run NAME, DESIGN FILES
define xcheck_run
$(XCHECK_DIR)/$(1).sha: $(2) $(XCHECK_INPUTS) FORCE
	@tools/stamp.sh $$@ "$$$$($(SIM) --version 2>&1 | head -1) $(XCHECK_MODELS) $(XCHECK_SEED) $(2)" $$(filter-out FORCE,$$^)

$(XCHECK_DIR)/$(1).pass: $(XCHECK_DIR)/$(1).sha
	@rm -f $$@
	@printf '%s\n' $(XCHECK_MODELS) $(2) $(XCHECK_BENCH) > $(XCHECK_DIR)/$(1).f
	@echo "xcheck: $(1)"
	@$(SIM) sim -f $(XCHECK_DIR)/$(1).f --top xcheck_tb --timescale 1ns/1ps -nospecify --seed $(XCHECK_SEED) \
	    +case=$(XCHECK_CASE) > $(XCHECK_DIR)/$(1).log 2>&1; status=$$$$?; \
	    grep -h -m 12 "^FAIL\|^ERROR\|^xcheck:" $(XCHECK_DIR)/$(1).log; \
	    test $$$$status -eq 0 && grep -q "^xcheck: no control output was unknown" $(XCHECK_DIR)/$(1).log \
	    || { echo "xcheck: $(1) failed with exit code $$$$status, see $(XCHECK_DIR)/$(1).log"; exit 1; }
	@touch $$@
endef

$(eval $(call xcheck_run,rtl,$(XCHECK_RTL)))
$(eval $(call xcheck_run,netlist,$(XCHECK_NETLIST)))

# UNIT BENCHES
# unit_sim_run FILE LIST, TOP
unit_sim_run = $(SIM) sim -f $(1) --top $(2) --timescale 1ns/1ps --seed 1

# SCAN SHIFT SIMULATION
# The netlist starts from a state drawn from the seed and runs in two states, while the bench stays in four.
# Two-state is a trial mode in this release, so after a version change the same seeds are run again without the
# --two-state options and the PASS lines compared.
SCAN_SIM_THREADS = 4

# scan_sim_run FILE LIST, SEED
scan_sim_run = $(SIM) sim -f $(1) --top scan_tb --timescale 1ns/1ps --seed $(2) --threads $(SCAN_SIM_THREADS) \
    --build-threads $(SCAN_SIM_THREADS) --two-state=random:$(2) --two-state-module $(TOP)

# EQUIVALENCE WITH THE PREVIOUS RELEASE
# The netlist against the RTL of release 1.3 (commit a08fdb2). Release 2.0 changes no RTL, so the proof must pass
# with no point changed. The checker reads each library clock gate as the enable of the flops behind it
# (clock_gates: as_enables), as it did against release 1.0's enables. The reference comes from the repository's
# history, so the checkout needs that commit.
PREVIOUS_RELEASE = a08fdb2
PREVIOUS_DIR ?= $(BUILD)/eqcheck_previous
PREVIOUS_NETLIST ?= $(SYNTH_NETLIST)
PREVIOUS_PASS = $(PREVIOUS_DIR)/pass

$(PREVIOUS_DIR)/inputs.sha: $(PREVIOUS_NETLIST) tools/eqcheck_previous.job tools/strip_ports.py FORCE
	@mkdir -p $(PREVIOUS_DIR)
	@tools/stamp.sh $@ "$$($(SYNTH) --version) $$($(EQCHECK) --version) $(PREVIOUS_RELEASE) $(PREVIOUS_NETLIST)" \
	    $(filter-out FORCE,$^)

$(PREVIOUS_PASS): $(PREVIOUS_DIR)/inputs.sha
	rm -rf $(PREVIOUS_DIR)/source $(PREVIOUS_DIR)/run $@ && mkdir -p $(PREVIOUS_DIR)/source $(PREVIOUS_DIR)/run/in
	git archive $(PREVIOUS_RELEASE) rtl design.json | tar -x -C $(PREVIOUS_DIR)/source
	cd $(PREVIOUS_DIR)/source && $(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	    --threads $(EQCHECK_THREADS) -o $(abspath $(PREVIOUS_DIR))/run/in/ref.v \
	    --findings $(abspath $(PREVIOUS_DIR))/run/in/ref.findings \
	    $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	    > $(abspath $(PREVIOUS_DIR))/run/ref.log 2>&1 || { tail -20 $(PREVIOUS_DIR)/run/ref.log; exit 1; }
	python3 tools/strip_ports.py --top $(TOP) --port scan_out $(PREVIOUS_NETLIST) $(PREVIOUS_DIR)/run/in/net.v
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@LIBERTY@|$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS)))|' \
	    -e 's|@CLOCKS@|$(EQCHECK_CLOCKS)|' -e 's|@THREADS@|$(EQCHECK_THREADS)|' -e 's|@WALL@|$(EQCHECK_WALL_S)|' \
	    tools/eqcheck_previous.job > $(PREVIOUS_DIR)/run/job.yaml
	cd "$$(realpath $(PREVIOUS_DIR)/run)" && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	    grep -h "Verdict" run.log eqcheck.log | tail -1; exit $$status
	touch $@

# The wrong case is the RTL with the take term removed from the inbox gates' enable. The proof must not pass:
# the checker either shows a difference (exit 1, printed NOT-EQUIVALENT, as against release 1.2) or pairs none of
# the inbox registers and ends without a proof (exit 2, as against release 1.0).
PREVIOUS_BAD = tests/cases/equiv_previous_bad
PREVIOUS_BAD_DIR = $(BUILD)/eqcheck_previous_bad

equivalence-previous-bad:
	@rm -rf $(PREVIOUS_BAD_DIR) && mkdir -p $(PREVIOUS_BAD_DIR)/rtl && cp $(RTL) $(PREVIOUS_BAD_DIR)/rtl
	@patch -s -p1 -d $(PREVIOUS_BAD_DIR) < $(PREVIOUS_BAD)/inbox_take.patch
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(PREVIOUS_BAD_DIR)/synth \
	    RTL="$(addprefix $(PREVIOUS_BAD_DIR)/rtl/,$(notdir $(RTL)))" > $(PREVIOUS_BAD_DIR)/synth.out 2>&1 \
	    || { tail -20 $(PREVIOUS_BAD_DIR)/synth.out; exit 1; }
	@$(MAKE) --no-print-directory equivalence-previous PREVIOUS_DIR=$(PREVIOUS_BAD_DIR)/run \
	    PREVIOUS_NETLIST=$(PREVIOUS_BAD_DIR)/synth/$(TOP).v > $(PREVIOUS_BAD_DIR)/out 2>&1; status=$$?; \
	    test $$status -ne 0 || { cat $(PREVIOUS_BAD_DIR)/out; echo "equivalence passed on $(PREVIOUS_BAD)"; exit 1; }
	@grep -q "Verdict: \(NOT[ -]EQUIVALENT (exit 1)\|INCONCLUSIVE (exit 2)\)" $(PREVIOUS_BAD_DIR)/run/run/run.log \
	    || { cat $(PREVIOUS_BAD_DIR)/out; echo "equivalence ended without a verdict on $(PREVIOUS_BAD)"; exit 1; }
	@grep -h "Verdict" $(PREVIOUS_BAD_DIR)/run/run/run.log
	@echo "equivalence with $(PREVIOUS_RELEASE) fails on $(PREVIOUS_BAD) as it must"
