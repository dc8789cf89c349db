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

# ASSERTION FAILURES IN A SIMULATION LOG
# An assertion that fails prints an error line and then a line with its scope, and the run goes on and exits with 1.
# sim_failed_assertions LOG: the hierarchical name of each failure, one a line
# sim_error_lines LOG: the number of error lines of every kind, assertion failures included
sim_failed_assertions = sed -n '/^ERROR: .*\[ProcAssertFail\]/{n;s/.*Scope: //p}' $(1)
sim_error_lines = grep -c '^ERROR:' $(1)

# SCAN SHIFT SIMULATION
# The netlist starts from a state drawn from the seed and runs in two states, while the bench stays in four.
# Two-state is a trial mode in this release, so after a version change the same seeds are run again without the
# --two-state options and the PASS lines compared.
SCAN_SIM_THREADS = 4

# scan_sim_run FILE LIST, SEED
scan_sim_run = $(SIM) sim -f $(1) --top scan_tb --timescale 1ns/1ps --seed $(2) --threads $(SCAN_SIM_THREADS) \
    --build-threads $(SCAN_SIM_THREADS) --two-state=random:$(2) --two-state-module $(TOP)

# EQUIVALENCE WITH THE PREVIOUS RELEASE
# The netlist against release 2.0 (commit 5516dc1). Release 2.1 changes the line_timeout rule and the ID value,
# release 3.1 the APB bridge and the labeler's emitter and label table, and the present labeler its merges: a union
# table and a translation bank replace the gap pass, loser totals move in an entry update that issues one update per
# cycle, reading on port B and writing on port A, and the emitter holds its record in flops. Two results must hold.
# The proof against release 2.0's RTL ends NOT-EQUIVALENT with a trace, not undecided. A sweep with every register
# paired by name between release 2.0's netlist and this one must leave no compare point open, and every point that
# it finds different, and every register without partner, must match an entry of PREVIOUS_POINTS. An entry is a
# cell's exact name, which must differ or lack a partner, or a scope ending in * (u_apb.held_*, u_labeler.g_union*),
# under which at least one cell must differ or lack a partner. The labeler is listed register by register and its
# entry banks pin by pin, so its pipeline data, run accumulation, port B read registers and the banks' other pins
# are still held to release 2.0. The inbox is listed as a whole, since the gap pass no longer stops its take.
# The sweep refuses a register without partner that something reads, so cut_registers.py first removes every such
# register from both netlists and drives its nets from an input of its own. A point that reads one differs whether
# or not the designs agree there (the sizer's registers that take the record's area and sums), and logic that feeds
# only such registers is compared nowhere. The open points are the verdict's "N are not decided", and never the
# report's diagnosis.undecided, which counts what the diagnosis did not get to. Release 2.0's netlist is its RTL
# through this synthesis script and constraints, which that commit shares, built in a folder of its own. The proof
# reads each library clock gate as the enable of the flops behind it (clock_gates: as_enables), while the sweep pairs
# gates as cells. The RTL comes from the repository's history, so the checkout needs that commit.
PREVIOUS_RELEASE = 5516dc1
PREVIOUS_DIR ?= $(BUILD)/eqcheck_previous
PREVIOUS_NETLIST ?= $(SYNTH_NETLIST)
PREVIOUS_POINTS ?= tests/cases/equiv_previous_points/expected.txt
PREVIOUS_PASS = $(PREVIOUS_DIR)/pass
PREVIOUS_RELEASE_DIR = $(BUILD)/release_$(PREVIOUS_RELEASE)
PREVIOUS_BASE = $(PREVIOUS_RELEASE_DIR)/synth/$(TOP).v
PREVIOUS_RTL = python3 -c 'import json, sys; root = sys.argv[1]; \
    print(" ".join(root + "/" + name for name in json.load(open(root + "/design.json"))["files"]))' \
    $(PREVIOUS_RELEASE_DIR)/source

# Release 2.0's sources and netlist
define previous_release_netlist
	rm -rf $(PREVIOUS_RELEASE_DIR)/source && mkdir -p $(PREVIOUS_RELEASE_DIR)/source
	git archive $(PREVIOUS_RELEASE) rtl design.json | tar -x -C $(PREVIOUS_RELEASE_DIR)/source
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(PREVIOUS_RELEASE_DIR)/synth RTL="$$($(PREVIOUS_RTL))" \
	    > $(PREVIOUS_RELEASE_DIR)/synth.out 2>&1 || { tail -20 $(PREVIOUS_RELEASE_DIR)/synth.out; exit 1; }
endef

# previous_sweep FOLDER, RELEASE 2.0 NETLIST, NETLIST, optional extra job line
define previous_sweep
	@rm -rf $(1) && mkdir -p $(1)/in $(1)/whole
	@python3 tools/strip_ports.py --top $(TOP) --port scan_out $(2) $(1)/whole/previous.v
	@python3 tools/strip_ports.py --top $(TOP) --port scan_out $(3) $(1)/whole/net.v
	@python3 tools/cut_registers.py --top $(TOP) $(addprefix --liberty ,$(SLOW_LIBS)) --list $(1)/cut.txt \
	    $(1)/whole/previous.v $(1)/whole/net.v $(1)/in/previous.v $(1)/in/net.v
	@sed -e 's|@TOP@|$(TOP)|g' -e 's|@LIBERTY@|$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS)))|' \
	    -e 's|@CLOCKS@|$(EQCHECK_CLOCKS)|' -e 's|@THREADS@|$(EQCHECK_THREADS)|' -e 's|@WALL@|$(EQCHECK_WALL_S)|' \
	    tools/eqcheck_pairs.job > $(1)/job.yaml
	$(if $(4),@echo '$(strip $(4))' >> $(1)/job.yaml)
	@cd "$$(realpath $(1))" && $(EQCHECK) --config job.yaml > run.log 2>&1; grep -h "Verdict" run.log | tail -1
endef

$(PREVIOUS_DIR)/inputs.sha: $(PREVIOUS_NETLIST) $(PREVIOUS_POINTS) tools/synth.tcl $(SYNTH_SDC) tools/eqcheck_previous.job \
    tools/eqcheck_pairs.job tools/eqcheck_points.py tools/strip_ports.py tools/cut_registers.py FORCE
	@mkdir -p $(PREVIOUS_DIR)
	@tools/stamp.sh $@ "$$($(SYNTH) --version) $$($(EQCHECK) --version) $(PREVIOUS_RELEASE) $(PREVIOUS_NETLIST)" \
	    $(filter-out FORCE,$^)

$(PREVIOUS_PASS): $(PREVIOUS_DIR)/inputs.sha
	rm -rf $(PREVIOUS_DIR)/run $(PREVIOUS_DIR)/sweep $@ && mkdir -p $(PREVIOUS_DIR)/run/in
	$(previous_release_netlist)
	$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out --threads $(EQCHECK_THREADS) \
	    -o $(PREVIOUS_DIR)/run/in/ref.v --findings $(PREVIOUS_DIR)/run/in/ref.findings $$($(PREVIOUS_RTL)) \
	    > $(PREVIOUS_DIR)/run/ref.log 2>&1 || { tail -20 $(PREVIOUS_DIR)/run/ref.log; exit 1; }
	python3 tools/strip_ports.py --top $(TOP) --port scan_out $(PREVIOUS_NETLIST) $(PREVIOUS_DIR)/run/in/net.v
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@LIBERTY@|$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS)))|' \
	    -e 's|@CLOCKS@|$(EQCHECK_CLOCKS)|' -e 's|@THREADS@|$(EQCHECK_THREADS)|' -e 's|@WALL@|$(EQCHECK_WALL_S)|' \
	    tools/eqcheck_previous.job > $(PREVIOUS_DIR)/run/job.yaml
	@cd "$$(realpath $(PREVIOUS_DIR)/run)" && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	    grep -h "Verdict" run.log eqcheck.log | tail -1; \
	    test $$status -eq 1 && grep -q "Verdict: NOT-EQUIVALENT (exit 1)" run.log \
	    || { echo "equivalence-previous: the proof against $(PREVIOUS_RELEASE) ended with exit $$status, not with a difference"; exit 1; }
	@python3 -c 'import json, sys; print("against $(PREVIOUS_RELEASE):", json.load(open(sys.argv[1]))["why"])' \
	    $(PREVIOUS_DIR)/run/report.json
	$(call previous_sweep,$(PREVIOUS_DIR)/sweep,$(PREVIOUS_BASE),$(PREVIOUS_NETLIST))
	python3 tools/eqcheck_points.py $(PREVIOUS_DIR)/sweep/report.json $(PREVIOUS_POINTS) --cut $(PREVIOUS_DIR)/sweep/cut.txt
	touch $@

# Each wrong case must be refused for its own reason. Release 2.0's own netlist ends its proof without a difference
# and finds none in its sweep against itself. The sweep above is held to the list without read_data[1], to the list
# without the labeler's entries and to the list with a scope of channel 0's normalizer, where nothing differs. The same
# sweep with a step budget leaves points open while every differing point matches. The netlist of the RTL with the
# push term removed from the deskew entry gates' enable, a change that no release makes, ends its proof with a
# difference as it must, and its sweep finds the deskew gate inputs besides.
PREVIOUS_BAD = tests/cases/equiv_previous_bad
PREVIOUS_BAD_DIR = $(BUILD)/eqcheck_previous_bad

# With eqcheck 0.14.0 on 8 threads, 20,000,000 steps leave 122 points of the final netlist open, those of delay
# line 0's FIFO. 30,000,000 decide every point, and 15,000,000 leave more open than the report lists. An entry
# whose cells are all open is not held to differ.
PREVIOUS_OPEN_STEPS = 20000000

# previous_refused REPORT, LIST, LINE THAT THE REFUSAL PRINTS, CASE
previous_refused = python3 tools/eqcheck_points.py $(1) $(2) --cut $(dir $(1))cut.txt > $(PREVIOUS_BAD_DIR)/points.out; status=$$?; \
    test $$status -eq 1 && grep -h "$(3)" $(PREVIOUS_BAD_DIR)/points.out \
    || { cat $(PREVIOUS_BAD_DIR)/points.out; echo "$(4) was accepted or refused for another reason"; exit 1; }

equivalence-previous-bad: $(PREVIOUS_PASS)
	@rm -rf $(PREVIOUS_BAD_DIR) && mkdir -p $(PREVIOUS_BAD_DIR)/rtl && cp $(RTL) $(PREVIOUS_BAD_DIR)/rtl

	@$(MAKE) --no-print-directory equivalence-previous PREVIOUS_DIR=$(PREVIOUS_BAD_DIR)/itself \
	    PREVIOUS_NETLIST=$(PREVIOUS_BASE) > $(PREVIOUS_BAD_DIR)/itself.out 2>&1; status=$$?; \
	    test $$status -ne 0 && grep -q "^equivalence-previous: the proof .* not with a difference" $(PREVIOUS_BAD_DIR)/itself.out \
	    || { cat $(PREVIOUS_BAD_DIR)/itself.out; echo "the proof of release $(PREVIOUS_RELEASE)'s own netlist was accepted"; exit 1; }
	@grep -h "Verdict" $(PREVIOUS_BAD_DIR)/itself/run/run.log | tail -1
	$(call previous_sweep,$(PREVIOUS_BAD_DIR)/itself/sweep,$(PREVIOUS_BASE),$(PREVIOUS_BASE))
	@$(call previous_refused,$(PREVIOUS_BAD_DIR)/itself/sweep/report.json,$(PREVIOUS_POINTS),^points: FAIL the sweep ended with EQUIVALENT,the sweep of release $(PREVIOUS_RELEASE)'s netlist against itself)

	@grep -v -x -F 'u_regs.read_data[1]$$_DFF_PP0_' $(PREVIOUS_POINTS) > $(PREVIOUS_BAD_DIR)/points_short.txt
	@grep -v '^u_labeler\.' $(PREVIOUS_POINTS) > $(PREVIOUS_BAD_DIR)/points_no_labeler.txt
	@{ cat $(PREVIOUS_POINTS); echo 'u_normalizer0.*'; } > $(PREVIOUS_BAD_DIR)/points_normalizer.txt
	@$(call previous_refused,$(PREVIOUS_DIR)/sweep/report.json,$(PREVIOUS_BAD_DIR)/points_short.txt,^points: FAIL differing cells in u_regs that match no entry (1): u_regs.read_data\[1\],a list without read_data[1])
	@$(call previous_refused,$(PREVIOUS_DIR)/sweep/report.json,$(PREVIOUS_BAD_DIR)/points_no_labeler.txt,^points: FAIL differing cells in u_labeler that match no entry,a list without the labeler's entries)
	@$(call previous_refused,$(PREVIOUS_DIR)/sweep/report.json,$(PREVIOUS_BAD_DIR)/points_normalizer.txt,^points: FAIL no cell under u_normalizer0.\* differs,a list with a scope of a normalizer)

	$(call previous_sweep,$(PREVIOUS_BAD_DIR)/open,$(PREVIOUS_BASE),$(PREVIOUS_NETLIST),budget_steps: $(PREVIOUS_OPEN_STEPS))
	@$(call previous_refused,$(PREVIOUS_BAD_DIR)/open/report.json,$(PREVIOUS_POINTS),^points: FAIL compare points not decided ([1-9][0-9]*),a sweep with open points)
	@test $$(grep -c "^points: FAIL" $(PREVIOUS_BAD_DIR)/points.out) -eq 1 \
	    || { echo "the sweep with open points was refused for more than them"; exit 1; }

	@patch -s -p1 -d $(PREVIOUS_BAD_DIR) < $(PREVIOUS_BAD)/deskew_push.patch
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(PREVIOUS_BAD_DIR)/synth \
	    RTL="$(addprefix $(PREVIOUS_BAD_DIR)/rtl/,$(notdir $(RTL)))" > $(PREVIOUS_BAD_DIR)/synth.out 2>&1 \
	    || { tail -20 $(PREVIOUS_BAD_DIR)/synth.out; exit 1; }
	@$(MAKE) --no-print-directory equivalence-previous PREVIOUS_DIR=$(PREVIOUS_BAD_DIR)/deskew \
	    PREVIOUS_NETLIST=$(PREVIOUS_BAD_DIR)/synth/$(TOP).v > $(PREVIOUS_BAD_DIR)/deskew.out 2>&1; status=$$?; \
	    test $$status -ne 0 && grep -q "Verdict: NOT-EQUIVALENT (exit 1)" $(PREVIOUS_BAD_DIR)/deskew/run/run.log \
	    && grep -q "^points: FAIL differing cells in u_deskew that match no entry ([0-9]*): u_deskew\..*u_gate" $(PREVIOUS_BAD_DIR)/deskew.out \
	    || { cat $(PREVIOUS_BAD_DIR)/deskew.out; echo "the sweep passed or missed the deskew gates on $(PREVIOUS_BAD)"; exit 1; }
	@grep -h "Verdict" $(PREVIOUS_BAD_DIR)/deskew/sweep/run.log | tail -1
	@grep -h "^points: FAIL" $(PREVIOUS_BAD_DIR)/deskew.out | head -3
	@echo "equivalence with $(PREVIOUS_RELEASE) fails on every wrong case as it must"
