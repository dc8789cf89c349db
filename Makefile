TOP = pteropod
BUILD = build
PDK_ROOT ?= /opt/pdk

# Sources as design.json lists them.
DESIGN = design.json
RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN) 2>/dev/null)

# SPEED GRADES
# One layout serves both grades of clk_core (constraints/func.sdc, which reads the period from CORE_PERIOD):
# synthesis and the layout are closed at the 133 MHz grade's 7.5 ns (LAYOUT_PERIOD, part of every stage's hash),
# and sign-off judges the same database at 8.51 ns (signoff/pteropod_compact.toml) and at 7.5 ns
# (signoff/pteropod_compact_133.toml). The project's own checks that read the constraints run at GRADE, 7.5 or
# 8.51, each in a folder of its own, and never rebuild the layout for it.
LAYOUT_PERIOD = 7.5
GRADE ?= 7.5
CHECK_THREADS = 4

# Layout results that CI checks; the flow include may set them.
PNR_DIR ?= $(BUILD)/pnr
PLACED_DEF ?= $(PNR_DIR)/placed.def
PLACED_NETLIST ?= $(PNR_DIR)/placed.v

comma := ,
space := $(subst ,, )

.PHONY: all synth equivalence equivalence-previous equivalence-previous-routed equivalence-previous-bad lint ci signoff \
        slip-unit flag-unit flag-unit-previous bench-previous bench-asserts bench-asserts-previous core-stop-sweep \
        core-stop-sweep-bad scan-sim scan-sim-routed scan-sim-bad xcheck xcheck-bad mtbf mtbf-bad presetn-slow-core \
        presetn-slow-core-previous bridge-unit bridge-unit-previous gap-merge gap-merge-previous mutant-cases mutant-cases-bad short-line-stall delay-keep delay-keep-previous line-ends line-ends-previous scan-end \
        scan-end-previous FORCE
.DELETE_ON_ERROR:

all: synth

include tools/tools.mk
-include tools/gate_cover.mk
-include flow/flow.mk

synth: $(SYNTH_NETLIST)

equivalence: $(EQUIV_PASS)

# The netlist against release 2.0 must differ where releases 2.1 and 3.1 and the labeler's merge redesign change it
# and nowhere else. The proof against release 2.0's RTL must end with a difference. A sweep with registers paired by
# name must leave no compare point open, and every point it finds different, and every register that only one of the
# netlists holds, must match tests/cases/equiv_previous_points/expected.txt. Its entries are exact cell names, each
# of which must differ or lack a partner, or scopes ending in * such as u_apb.held_* or u_labeler.g_union*, each
# holding at least one such cell. The labeler is listed register by register, its entry banks pin by pin and its
# inbox as a whole.
equivalence-previous: $(PREVIOUS_PASS)

# The routed netlist pairs with release 2.0's by register name, and its spare flops stay without a partner and
# carry no port. It is taken as it stands and never remade here.
equivalence-previous-routed:
	@test -s $(PNR_DIR)/final.v || { echo "equivalence-previous-routed: no $(PNR_DIR)/final.v"; exit 1; }
	@$(MAKE) --no-print-directory -o $(PNR_DIR)/final.v equivalence-previous PREVIOUS_DIR=$(BUILD)/equivalence_previous_routed \
	    PREVIOUS_NETLIST=$(PNR_DIR)/final.v

lint: $(LINT_DIR)/pass

# CI
# Checks that need no layout come first, then placement and the checks on the placed design.
ci:
	python3 -m unittest
	signoff run signoff/$(TOP)_compact.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/$(TOP)_compact.ci
	signoff run signoff/$(TOP)_compact_133.toml --only lock,design,bench --out $(BUILD)/signoff/$(TOP)_compact_133.ci
	$(MAKE) slip-unit
	$(MAKE) core-stop-sweep
	$(MAKE) core-stop-sweep-bad
	$(MAKE) flag-unit
	$(MAKE) flag-unit-previous
	$(MAKE) bench-previous
	$(MAKE) bench-asserts
	$(MAKE) bench-asserts-previous
	$(MAKE) presetn-slow-core
	$(MAKE) presetn-slow-core-previous
	$(MAKE) bridge-unit
	$(MAKE) bridge-unit-previous
	$(MAKE) scan-end
	$(MAKE) scan-end-previous
	$(MAKE) gap-merge
	$(MAKE) gap-merge-previous
	$(MAKE) mutant-cases
	$(MAKE) mutant-cases-bad
	$(MAKE) line-ends
	$(MAKE) line-ends-previous
	$(MAKE) short-line-stall
	$(MAKE) delay-keep
	$(MAKE) delay-keep-previous
	$(MAKE) spare-pairs-bad
	$(MAKE) place
	$(MAKE) equivalence EQUIV_NETLIST=$(PLACED_NETLIST)
	signoff run signoff/$(TOP)_compact.toml --early $(PLACED_DEF) --out $(BUILD)/signoff/$(TOP)_compact.early
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-bad

# SIGN-OFF
# From a clean checkout: synthesis, the layout to GDS and the hand-off views, then the whole sign-off of each speed
# grade, one after the other, and the project's own checks on that database at each grade where they read the
# constraints. One line per step goes to build/make_signoff/summary.txt. RELEASE=1 runs each sign-off with the
# release bars.
RELEASE ?= 0

signoff:
	@MAKE="$(MAKE)" SIGNOFF_RELEASE=$(RELEASE) scripts/signoff_all.sh $(BUILD)/make_signoff $(BUILD)/signoff/$(TOP)_compact.make \
	    $(BUILD)/signoff/$(TOP)_compact_133.make

# UNIT BENCH OF THE SLIP CROSSING
# The request and acknowledge crossing of one lane, with clk_core at several ratios to the lane clock.
SLIP_UNIT_DIR = $(BUILD)/slip_unit
SLIP_UNIT_FILES = rtl/lane_receiver.sv rtl/sync_bus.sv rtl/reset_sync.sv tb/slip_crossing_tb.sv

slip-unit:
	@mkdir -p $(SLIP_UNIT_DIR)
	@printf '%s\n' $(SLIP_UNIT_FILES) > $(SLIP_UNIT_DIR)/files.f
	@$(call unit_sim_run,$(SLIP_UNIT_DIR)/files.f,slip_crossing_tb) > $(SLIP_UNIT_DIR)/run.log 2>&1; \
	    echo $$? > $(SLIP_UNIT_DIR)/status
	@grep -h "^BENCH\|^slip:" $(SLIP_UNIT_DIR)/run.log | tail -12
	@test "$$(cat $(SLIP_UNIT_DIR)/status)" = 0 && test "$$(tail -1 $(SLIP_UNIT_DIR)/run.log)" = "BENCH PASS" \
	    || { echo "slip-unit: the crossing's bench failed"; exit 1; }

# UNIT BENCH OF THE TIMEOUT FLAG
# tb/timeout_flag_tb.sv drives the register file's timeout input and channel enables to the cycle and reads ERROR
# after each step. It must pass on rtl/ and fail on release 2.0's register file (commit 5516dc1), which set
# line_timeout at every timeout. That file comes from the repository's history, so the checkout needs the commit.
FLAG_UNIT_DIR = $(BUILD)/flag_unit
FLAG_UNIT_RTL = rtl/clock_gate.sv rtl/register_file.sv
FLAG_UNIT_BENCH = tb/timeout_flag_tb.sv
FLAG_PREVIOUS_RELEASE = 5516dc1

flag-unit:
	@mkdir -p $(FLAG_UNIT_DIR)
	@printf '%s\n' $(XCHECK_MODELS) $(FLAG_UNIT_RTL) $(FLAG_UNIT_BENCH) > $(FLAG_UNIT_DIR)/files.f
	@$(call unit_sim_run,$(FLAG_UNIT_DIR)/files.f,timeout_flag_tb) > $(FLAG_UNIT_DIR)/run.log 2>&1; \
	    echo $$? > $(FLAG_UNIT_DIR)/status
	@grep -h "^BENCH" $(FLAG_UNIT_DIR)/run.log | tail -6
	@test "$$(cat $(FLAG_UNIT_DIR)/status)" = 0 && test "$$(tail -1 $(FLAG_UNIT_DIR)/run.log)" = "BENCH PASS" \
	    || { echo "flag-unit: the timeout flag's bench failed"; exit 1; }

flag-unit-previous:
	@rm -rf $(FLAG_UNIT_DIR)/previous && mkdir -p $(FLAG_UNIT_DIR)/previous
	@git archive $(FLAG_PREVIOUS_RELEASE) $(FLAG_UNIT_RTL) | tar -x -C $(FLAG_UNIT_DIR)/previous
	@printf '%s\n' $(XCHECK_MODELS) $(addprefix $(FLAG_UNIT_DIR)/previous/,$(FLAG_UNIT_RTL)) $(FLAG_UNIT_BENCH) \
	    > $(FLAG_UNIT_DIR)/previous.f
	@$(call unit_sim_run,$(FLAG_UNIT_DIR)/previous.f,timeout_flag_tb) > $(FLAG_UNIT_DIR)/previous.log 2>&1; \
	    echo $$? > $(FLAG_UNIT_DIR)/previous.status
	@grep -h "^BENCH" $(FLAG_UNIT_DIR)/previous.log | head -8
	@grep -q "^BENCH FAIL" $(FLAG_UNIT_DIR)/previous.log && ! grep -q "^BENCH PASS" $(FLAG_UNIT_DIR)/previous.log \
	    || { echo "flag-unit-previous: the timeout flag's bench did not fail on release $(FLAG_PREVIOUS_RELEASE)'s RTL"; exit 1; }
	@! grep "^BENCH ERROR" $(FLAG_UNIT_DIR)/previous.log | grep -v "expected line_timeout 0$$" \
	    || { echo "flag-unit-previous: release $(FLAG_PREVIOUS_RELEASE)'s RTL failed a check other than the flag's rule"; exit 1; }
	@echo "the timeout flag's bench fails on release $(FLAG_PREVIOUS_RELEASE)'s RTL as it must"

# BENCH ON RELEASE 2.0
# The bench's line_timeout test on release 2.0's RTL must fail on exactly the seven checks that release 2.1 changed,
# and on no other. Each entry of BENCH_PREVIOUS_MISSES is part of one BENCH ERROR line.
BENCH_PREVIOUS_DIR = $(BUILD)/bench_previous
BENCH_PREVIOUS_RUN = +test=line_timeout +seed=14 +period_ns=8.51
BENCH_PREVIOUS_MISSES = "ID reads 50504301" "ID in the first access after rst_n alone" \
    "ID in the first access after presetn alone" "ID in the first access after rst_n and presetn" \
    "line_timeout set with every channel stopped" "line_timeout set by a 16-cycle timeout" \
    "line_timeout set by the timeout after the scan stopped"

bench-previous:
	@rm -rf $(BENCH_PREVIOUS_DIR) && mkdir -p $(BENCH_PREVIOUS_DIR)/source
	@git archive $(FLAG_PREVIOUS_RELEASE) $(RTL) | tar -x -C $(BENCH_PREVIOUS_DIR)/source
	@printf '%s\n' $(XCHECK_MODELS) $(addprefix $(BENCH_PREVIOUS_DIR)/source/,$(RTL)) tb/pteropod_tb.sv \
	    > $(BENCH_PREVIOUS_DIR)/files.f
	@$(call unit_sim_run,$(BENCH_PREVIOUS_DIR)/files.f,pteropod_tb) $(BENCH_PREVIOUS_RUN) \
	    > $(BENCH_PREVIOUS_DIR)/run.log 2>&1; echo $$? > $(BENCH_PREVIOUS_DIR)/status
	@grep -h "^BENCH ERROR\|^BENCH FAIL" $(BENCH_PREVIOUS_DIR)/run.log | head -16
	@grep -q "^BENCH FAIL" $(BENCH_PREVIOUS_DIR)/run.log && ! grep -q "^BENCH PASS" $(BENCH_PREVIOUS_DIR)/run.log \
	    || { echo "bench-previous: the line_timeout test did not fail on release $(FLAG_PREVIOUS_RELEASE)'s RTL"; exit 1; }
	@printf '%s\n' $(BENCH_PREVIOUS_MISSES) > $(BENCH_PREVIOUS_DIR)/misses.txt
	@grep "^BENCH ERROR" $(BENCH_PREVIOUS_DIR)/run.log > $(BENCH_PREVIOUS_DIR)/errors.txt || true
	@while read -r miss; do grep -q -F "$$miss" $(BENCH_PREVIOUS_DIR)/errors.txt \
	    || { echo "bench-previous: no miss '$$miss' on release $(FLAG_PREVIOUS_RELEASE)'s RTL"; exit 1; }; \
	    done < $(BENCH_PREVIOUS_DIR)/misses.txt
	@! grep -v -F -f $(BENCH_PREVIOUS_DIR)/misses.txt $(BENCH_PREVIOUS_DIR)/errors.txt \
	    || { echo "bench-previous: release $(FLAG_PREVIOUS_RELEASE)'s RTL failed a check that release 2.1 does not change"; exit 1; }
	@echo "the line_timeout test fails on release $(FLAG_PREVIOUS_RELEASE)'s RTL on release 2.1's checks alone"

# MERGE PASS AGAINST THE DELAY LINES
# Cases with many merge pairs on a line and little blanking, each run at both grades, with latency checked on rtl/.
# gap_merge_511 and gap_merge_100 log 30 pairs every third line with two samples of blanking, at delay 511 and 100.
# gap_merge_463 logs the same pairs at delay 463 with 1 to 4 words of blanking after each line, and merge_every_line
# logs 32 pairs, the merge log's size, on 16 lines in a row with one sample of blanking at delay 511. Two more cases run
# at delay 511 with one sample of blanking. merge_dense_0875 logs 32 pairs on 59 lines in a row at pitch 0.875, among
# 222 one-pixel runs a line, and merge_short_after follows each line of 32 pairs with an empty line of 20 to 22 samples
# that the next line's sync ends. Without the pairs, lines of that length keep up at both grades. Every run must pass
# on rtl/. On release 3.1's RTL (commit d8e6f21), where the labeler holds the lockstep during the gap pass, every run
# with latency unchecked must fail, and its first error must be a wrong pixel or an ERROR read with a delay_overrun
# bit set. That RTL comes
# from the repository's history, so the checkout needs the commit. gap_merge_100 at 7.5 ns is left out there, because
# at that grade release 3.1's gap passes keep up with the 100-sample room and the run passes.
GAP_MERGE_DIR = $(BUILD)/gap_merge
GAP_MERGE_RELEASE = d8e6f21
GAP_MERGE_CASES = gap_merge_511 gap_merge_100 gap_merge_463 merge_every_line merge_dense_0875 merge_short_after
GAP_MERGE_RUNS = $(foreach name,$(GAP_MERGE_CASES),8.51:$(name) 7.5:$(name))
GAP_MERGE_PREVIOUS_RUNS = $(filter-out 7.5:gap_merge_100,$(GAP_MERGE_RUNS))
GAP_MERGE_MISS = ^BENCH ERROR [0-9.]* ns \[[a-z_0-9]*\] (pixel [0-9]* \(line [0-9]*( column [0-9]*)?\): (score|column)|ERROR reads [0-9a-f]{5}[1-79a-f])

# gap_merge_runs FOLDER, RTL FILES, RUNS, PLUSARGS: one log a run, named after the case and the period
define gap_merge_runs
	@printf '%s\n' $(XCHECK_MODELS) $(2) tb/pteropod_tb.sv > $(1)/files.f
	@for run in $(3); do \
	    period=$${run%%:*}; name=$${run#*:}; \
	    $(call unit_sim_run,$(1)/files.f,pteropod_tb) +test=cases +case=$$name $(4) +period_ns=$$period \
	        > $(1)/$${name}_$$period.log 2>&1; \
	    done
endef

# gap_merge_passed FOLDER, RUNS, TARGET: a line a run, and a failure unless every run passed
define gap_merge_passed
	@failed=0; for run in $(2); do \
	    period=$${run%%:*}; name=$${run#*:}; log=$(1)/$${name}_$$period.log; \
	    if test "$$(tail -1 $$log)" = "BENCH PASS"; then echo "$$name at $$period ns: PASS"; \
	    else echo "$$name at $$period ns: FAIL, $$(grep -c '^BENCH ERROR' $$log) errors, first:"; \
	        grep -m1 '^BENCH ERROR' $$log; failed=1; fi; \
	    done; test $$failed = 0 || { echo "$(3): a run failed on rtl/"; exit 1; }
	@echo "$(3): every run passes on rtl/"
endef

gap-merge:
	@rm -rf $(GAP_MERGE_DIR)/rtl && mkdir -p $(GAP_MERGE_DIR)/rtl
	$(call gap_merge_runs,$(GAP_MERGE_DIR)/rtl,$(RTL),$(GAP_MERGE_RUNS))
	$(call gap_merge_passed,$(GAP_MERGE_DIR)/rtl,$(GAP_MERGE_RUNS),gap-merge)

gap-merge-previous:
	@rm -rf $(GAP_MERGE_DIR)/previous && mkdir -p $(GAP_MERGE_DIR)/previous/source
	@git archive $(GAP_MERGE_RELEASE) $(RTL) | tar -x -C $(GAP_MERGE_DIR)/previous/source
	$(call gap_merge_runs,$(GAP_MERGE_DIR)/previous,$(addprefix $(GAP_MERGE_DIR)/previous/source/,$(RTL)),$(GAP_MERGE_PREVIOUS_RUNS),+tight)
	@failed=0; for run in $(GAP_MERGE_PREVIOUS_RUNS); do \
	    period=$${run%%:*}; name=$${run#*:}; log=$(GAP_MERGE_DIR)/previous/$${name}_$$period.log; \
	    echo "$$name at $$period ns: $$(grep -h '^BENCH PASS\|^BENCH FAIL' $$log | tail -1)," \
	        "$$(grep -c '^BENCH ERROR' $$log) errors, first: $$(grep -m1 '^BENCH ERROR' $$log)"; \
	    grep -q "^BENCH FAIL" $$log && ! grep -q "^BENCH PASS" $$log \
	        && grep -m1 '^BENCH ERROR' $$log | grep -q -E '$(GAP_MERGE_MISS)' \
	        || { echo "gap-merge-previous: $$name at $$period ns did not fail on a wrong pixel or a delay overrun"; failed=1; }; \
	    done; test $$failed = 0 || exit 1
	@echo "gap-merge-previous: every run fails on release $(GAP_MERGE_RELEASE)'s RTL on wrong pixels or a delay overrun"

# SURVIVING MUTANTS
# Cases for mutants that the sign-off's mutant check left alive. Each case's folder holds one patch named after the
# RTL file that it changes (labeler.patch changes rtl/labeler.sv), and the patch must apply to rtl/ and change that
# file alone. Every run must pass on rtl/, and every run on the patched RTL must end in BENCH FAIL with an error of
# that case.
# - bank_late_read is for bank entry 4 of the labeler loading when it should hold. It logs five joins in a line
#   before it reads the columns that hold the loser of the previous line's fifth join, and it also runs in the
#   sign-off bench.
# - delay_in_line is for the delay line's read_on without its pending terms. Channel 2's DELAY is written during a
#   line of 4 samples whose end the next line waits for as pending, so that line must be fetched from its own start.
#   It also runs in the sign-off bench, as the last case of the eleventh run.
# Three mutants have no case. The flush step's idle term of the emitter cannot matter, because while the emitter
# holds a label the label table still finds it at emit_code. pending_held of the delay line without its reset cannot
# matter either, because pending_next is reset and is set only together with pending_held. The delay line's
# pending_next without its !line_done term needs a third line to start in the cycle in which the current line ends,
# after a middle line that had all its samples taken, with a DELAY write landing between the middle and third line
# starts. In every run we tried, lines overlapped that way only after a middle line of 1 sample, which the
# resampler never takes.
MUTANT_DIR = $(BUILD)/mutant_cases
MUTANT_CASES = bank_late_read delay_in_line
MUTANT_PERIODS = 8.51 7.5

# mutant_runs FILE LIST, CASE, FOLDER: one log and one exit status per period, named after the case and the period
define mutant_runs
	for period in $(MUTANT_PERIODS); do \
	    $(call unit_sim_run,$(1),pteropod_tb) +test=cases +case=$(2) +period_ns=$$period \
	        > $(3)/$(2)_$$period.log 2>&1; \
	    echo $$? > $(3)/$(2)_$$period.status; \
	done
endef

mutant-cases:
	@rm -rf $(MUTANT_DIR)/rtl && mkdir -p $(MUTANT_DIR)/rtl
	@printf '%s\n' $(XCHECK_MODELS) $(RTL) tb/pteropod_tb.sv > $(MUTANT_DIR)/rtl/files.f
	@$(foreach name,$(MUTANT_CASES),$(call mutant_runs,$(MUTANT_DIR)/rtl/files.f,$(name),$(MUTANT_DIR)/rtl);)
	@failed=0; for name in $(MUTANT_CASES); do for period in $(MUTANT_PERIODS); do \
	    log=$(MUTANT_DIR)/rtl/$${name}_$$period.log; \
	    if test "$$(cat $(MUTANT_DIR)/rtl/$${name}_$$period.status)" = 0 && grep -q "^BENCH PASS" $$log \
	        && ! grep -q "^BENCH FAIL\|^BENCH ERROR" $$log; then \
	        echo "$$name at $$period ns: PASS"; \
	    else echo "$$name at $$period ns: FAIL, exit status $$(cat $(MUTANT_DIR)/rtl/$${name}_$$period.status)," \
	        "$$(grep -c '^BENCH ERROR' $$log) errors, first:"; \
	        grep -m1 '^BENCH ERROR' $$log; failed=1; fi; \
	    done; done; test $$failed = 0 || { echo "mutant-cases: a run failed on rtl/"; exit 1; }
	@echo "mutant-cases: every run passes on rtl/"

mutant-cases-bad:
	@rm -rf $(MUTANT_DIR)/bad && mkdir -p $(MUTANT_DIR)/bad
	@for name in $(MUTANT_CASES); do \
	    patches=$$(ls tests/cases/$$name/*.patch 2>/dev/null); \
	    test $$(echo $$patches | wc -w) = 1 \
	        || { echo "mutant-cases-bad: tests/cases/$$name holds $$(echo $$patches | wc -w) patches, not one"; exit 1; }; \
	    target=rtl/$$(basename $$patches .patch).sv; \
	    echo " $(RTL) " | grep -q " $$target " \
	        || { echo "mutant-cases-bad: $$patches names $$target, which is not an RTL file"; exit 1; }; \
	    mkdir -p $(MUTANT_DIR)/bad/$$name/source && tar -c $(RTL) | tar -x -C $(MUTANT_DIR)/bad/$$name/source \
	    && patch -s -p1 -d $(MUTANT_DIR)/bad/$$name/source < $$patches \
	    && test "$$(for file in $(RTL); do cmp -s $$file $(MUTANT_DIR)/bad/$$name/source/$$file || echo $$file; done)" \
	        = $$target \
	    || { echo "mutant-cases-bad: $$patches does not apply to rtl/ or does not change $$target alone"; exit 1; }; \
	    printf '%s\n' $(XCHECK_MODELS) $(addprefix $(MUTANT_DIR)/bad/$$name/source/,$(RTL)) tb/pteropod_tb.sv \
	        > $(MUTANT_DIR)/bad/$$name/files.f; \
	    done
	@$(foreach name,$(MUTANT_CASES),$(call mutant_runs,$(MUTANT_DIR)/bad/$(name)/files.f,$(name),$(MUTANT_DIR)/bad/$(name));)
	@failed=0; for name in $(MUTANT_CASES); do for period in $(MUTANT_PERIODS); do \
	    log=$(MUTANT_DIR)/bad/$$name/$${name}_$$period.log; \
	    echo "$$name mutant at $$period ns: $$(grep -h '^BENCH PASS\|^BENCH FAIL' $$log | tail -1)," \
	        "$$(grep -c '^BENCH ERROR' $$log) errors, first: $$(grep -m1 '^BENCH ERROR' $$log)"; \
	    grep -q "^BENCH FAIL" $$log && ! grep -q "^BENCH PASS" $$log && grep -q "^BENCH ERROR .*\[$$name\]" $$log \
	        || { echo "mutant-cases-bad: $$name at $$period ns did not fail on its mutant"; failed=1; }; \
	    done; done; test $$failed = 0 || exit 1
	@echo "mutant-cases-bad: every case fails on its mutant"

# SHORT LINE AFTER A FULL LINE
# short_after_full follows full lines, with one sample of blanking, by lines of 1 to 3 samples at delay 511, with 32
# logged pairs on the line before each short line, and its runs at both grades must pass on rtl/ with latency checked.
SHORT_LINE_DIR = $(BUILD)/short_line_stall
SHORT_LINE_RUNS = 8.51:short_after_full 7.5:short_after_full

short-line-stall:
	@rm -rf $(SHORT_LINE_DIR) && mkdir -p $(SHORT_LINE_DIR)
	$(call gap_merge_runs,$(SHORT_LINE_DIR),$(RTL),$(SHORT_LINE_RUNS))
	$(call gap_merge_passed,$(SHORT_LINE_DIR),$(SHORT_LINE_RUNS),short-line-stall)

# DELAY WRITTEN BESIDE A PENDING LINE
# delay_keep_early writes channel 2's DELAY 6 cycles after the first of two lines of 4 samples reaches the lane pins,
# between lines of 256 samples, so the new DELAY holds from the second line of 4, whose start it moves away from the
# end of the first. delay_in_line writes it 4 cycles after the second line's sync and is the last case of the
# sign-off bench's eleventh run (seed 11), here at 8.51 ns, where the first pixel after each of its blocks must still
# meet its bound. A run is a period, a seed and the cases that run one after the other, and it passes only with exit
# status 0 (no assertion failed) and BENCH PASS. On the RTL of commit 88ba6f3, whose delay line started such a
# pending line a cycle late and with a stale read index, every run must fail: delay_keep_early on a_keep_in_reach
# and the eleventh run on a late pixel.
DELAY_KEEP_DIR = $(BUILD)/delay_keep
DELAY_KEEP_RELEASE = 88ba6f3
DELAY_KEEP_FIRST = coef_access,reset_restart,merge_repeat,short_rows_400,joins_after_joins,joins_after_joins_100
DELAY_KEEP_THEN = timeout_moves_432,line_rule_edge_0,line_rule_0875,bank_late_read,short_joins_after,delay_in_line
DELAY_KEEP_RUNS = 8.51:1:delay_keep_early 7.5:1:delay_keep_early 8.51:11:$(DELAY_KEEP_FIRST),$(DELAY_KEEP_THEN)
DELAY_KEEP_PREVIOUS_MISS = ^BENCH ERROR [0-9.]* ns \[delay_in_line\] pixel [0-9]* \(line [0-9]* column [0-9]*\) left at

# delay_keep_runs FOLDER, RTL FILES: one log a run, named after its last case and the period, and its exit status
define delay_keep_runs
	@printf '%s\n' $(XCHECK_MODELS) $(2) tb/pteropod_tb.sv > $(1)/files.f
	@for run in $(DELAY_KEEP_RUNS); do \
	    period=$${run%%:*}; rest=$${run#*:}; seed=$${rest%%:*}; cases=$${rest#*:}; name=$${cases##*,}; \
	    log=$(1)/$${name}_$$period.log; \
	    $(call unit_sim_run,$(1)/files.f,pteropod_tb) +test=cases +case=$$cases +seed=$$seed \
	        +period_ns=$$period > $$log 2>&1; echo $$? > $$log.status; \
	    done
endef

delay-keep:
	@rm -rf $(DELAY_KEEP_DIR)/rtl && mkdir -p $(DELAY_KEEP_DIR)/rtl
	$(call delay_keep_runs,$(DELAY_KEEP_DIR)/rtl,$(RTL))
	@failed=0; for run in $(DELAY_KEEP_RUNS); do \
	    period=$${run%%:*}; rest=$${run#*:}; seed=$${rest%%:*}; cases=$${rest#*:}; name=$${cases##*,}; \
	    log=$(DELAY_KEEP_DIR)/rtl/$${name}_$$period.log; \
	    if test "$$(cat $$log.status)" = 0 && test "$$(tail -1 $$log)" = "BENCH PASS"; then \
	        echo "$$name at $$period ns, seed $$seed: PASS"; \
	    else echo "$$name at $$period ns, seed $$seed: FAIL, exit $$(cat $$log.status)," \
	        "$$(grep -c '^BENCH ERROR' $$log) errors, $$($(call sim_failed_assertions,$$log) | wc -l) assertion failures"; \
	        grep -m1 '^BENCH ERROR' $$log; failed=1; fi; \
	    done; test $$failed = 0 || { echo "delay-keep: a run failed on rtl/"; exit 1; }
	@echo "delay-keep: every run passes on rtl/"

delay-keep-previous:
	@rm -rf $(DELAY_KEEP_DIR)/previous && mkdir -p $(DELAY_KEEP_DIR)/previous/source
	@git archive $(DELAY_KEEP_RELEASE) $(RTL) | tar -x -C $(DELAY_KEEP_DIR)/previous/source
	$(call delay_keep_runs,$(DELAY_KEEP_DIR)/previous,$(addprefix $(DELAY_KEEP_DIR)/previous/source/,$(RTL)))
	@failed=0; for run in $(DELAY_KEEP_RUNS); do \
	    period=$${run%%:*}; rest=$${run#*:}; cases=$${rest#*:}; name=$${cases##*,}; \
	    log=$(DELAY_KEEP_DIR)/previous/$${name}_$$period.log; \
	    asserts=$$($(call sim_failed_assertions,$$log) | sort | uniq -c | tr -s ' \n' ' '); \
	    echo "$$name at $$period ns: exit $$(cat $$log.status), $$(tail -1 $$log), assertions:$$asserts" \
	        "first error: $$(grep -m1 '^BENCH ERROR' $$log)"; \
	    case $$name in \
	    delay_keep_early) $(call sim_failed_assertions,$$log) | grep -q 'a_keep_in_reach$$' ;; \
	    *) grep -m1 '^BENCH ERROR' $$log | grep -q -E '$(DELAY_KEEP_PREVIOUS_MISS)' ;; \
	    esac || { echo "delay-keep-previous: $$name at $$period ns did not fail as expected"; failed=1; }; \
	    done; test $$failed = 0 || exit 1
	@echo "delay-keep-previous: every run fails on commit $(DELAY_KEEP_RELEASE)'s RTL"

# LINE ENDS CLOSE TOGETHER
# Each case runs at its grade with the pixel and record latency checked. short_lengths follows full lines by short
# lines of 2 to 24 samples and short_rows by rows of one to three lines of 1 to 8 samples, both at delay 511, and
# short_rows_400 is short_rows at delay 400. The joins_after_joins cases log 7 or 3 pairs on the line after one with
# 32 pairs, at LINE_LENGTH 93, 100 and 81. The timeout_moves cases let the line timeout expire 37 or 38 cycles after a
# line with 32 pairs and start the next line 4 to 29 samples later, at delay 511 and 432, with LINE_TIMEOUT set per
# grade (_133 at 7.5 ns). The timeout_cut_line cases let it expire 2 or 3 cycles after the last sample of a line that
# has not yet reached the labeler and start the next line 2 or 3 cycles later, at delay 511 and 5, so that a first
# pixel taken before the timeout's line steps would join particles across the timeout. line_rule_edge runs rows of
# three lines of 1 to 24 samples between longer lines at the shortest average line period that the interface allows,
# at delay 511 and (_0) at delay 0, and line_rule_0875 lines of 128 samples, the shortest allowed at pitch 0.875.
# Every run must pass on rtl/. On release 3.2's RTL (commit c791414) every run must fail, and its first error must be
# a wrong pixel, an ERROR read with a delay_overrun bit, a late pixel or a late record. Left out there are the
# timeout_cut_line cases, which release 3.2 passes because it held every line's pixels until the timeout had
# stepped, and line_rule_0875 at 7.5 ns, which release 3.2 keeps up with.
LINE_ENDS_DIR = $(BUILD)/line_ends
LINE_ENDS_RELEASE = c791414
LINE_ENDS_RUNS = 8.51:short_lengths 7.5:short_lengths 8.51:short_rows 7.5:short_rows 8.51:short_rows_400 \
                 7.5:short_rows_400 8.51:joins_after_joins 8.51:joins_after_joins_100 8.51:joins_after_joins_81 \
                 7.5:joins_after_joins_81 8.51:timeout_moves 7.5:timeout_moves_133 8.51:timeout_moves_432 \
                 7.5:timeout_moves_432_133 8.51:line_rule_edge 7.5:line_rule_edge 8.51:line_rule_edge_0 \
                 7.5:line_rule_edge_0 8.51:line_rule_0875 7.5:line_rule_0875 8.51:timeout_cut_line \
                 7.5:timeout_cut_line_133 8.51:timeout_cut_line_5 7.5:timeout_cut_line_5_133
LINE_ENDS_PREVIOUS_RUNS = $(filter-out 7.5:line_rule_0875 %:timeout_cut_line %:timeout_cut_line_133 \
                          %:timeout_cut_line_5 %:timeout_cut_line_5_133,$(LINE_ENDS_RUNS))
LINE_ENDS_MISS = ^BENCH ERROR [0-9.]* ns \[[a-z_0-9]*\] (pixel [0-9]* \(line [0-9]*( column [0-9]*)?\)(: (score|column)| left at| missing at its deadline)|record [0-9]* \([0-9a-f]*\) (left at|missing at its deadline)|ERROR reads [0-9a-f]{5}[1-79a-f])

# line_ends_runs FOLDER, RTL FILES, RUNS: one log a run, named after the case and the period
define line_ends_runs
	@printf '%s\n' $(XCHECK_MODELS) $(2) tb/pteropod_tb.sv > $(1)/files.f
	@for run in $(3); do \
	    period=$${run%%:*}; name=$${run#*:}; \
	    $(call unit_sim_run,$(1)/files.f,pteropod_tb) +test=cases +case=$$name +period_ns=$$period \
	        > $(1)/$${name}_$$period.log 2>&1; \
	    done
endef

line-ends:
	@rm -rf $(LINE_ENDS_DIR)/rtl && mkdir -p $(LINE_ENDS_DIR)/rtl
	$(call line_ends_runs,$(LINE_ENDS_DIR)/rtl,$(RTL),$(LINE_ENDS_RUNS))
	$(call gap_merge_passed,$(LINE_ENDS_DIR)/rtl,$(LINE_ENDS_RUNS),line-ends)

line-ends-previous:
	@rm -rf $(LINE_ENDS_DIR)/previous && mkdir -p $(LINE_ENDS_DIR)/previous/source
	@git archive $(LINE_ENDS_RELEASE) $(RTL) | tar -x -C $(LINE_ENDS_DIR)/previous/source
	$(call line_ends_runs,$(LINE_ENDS_DIR)/previous,$(addprefix $(LINE_ENDS_DIR)/previous/source/,$(RTL)),$(LINE_ENDS_PREVIOUS_RUNS))
	@failed=0; for run in $(LINE_ENDS_PREVIOUS_RUNS); do \
	    period=$${run%%:*}; name=$${run#*:}; log=$(LINE_ENDS_DIR)/previous/$${name}_$$period.log; \
	    echo "$$name at $$period ns: $$(grep -h '^BENCH PASS\|^BENCH FAIL' $$log | tail -1)," \
	        "$$(grep -c '^BENCH ERROR' $$log) errors, first: $$(grep -m1 '^BENCH ERROR' $$log)"; \
	    grep -q "^BENCH FAIL" $$log && ! grep -q "^BENCH PASS" $$log \
	        && grep -m1 '^BENCH ERROR' $$log | grep -q -E '$(LINE_ENDS_MISS)' \
	        || { echo "line-ends-previous: $$name at $$period ns did not fail on a wrong pixel, an overrun or a late output"; failed=1; }; \
	    done; test $$failed = 0 || exit 1
	@echo "line-ends-previous: every run fails on release $(LINE_ENDS_RELEASE)'s RTL on a wrong pixel, an overrun or a late output"

# PRESETN WITH A SLOW CLK_CORE
# The bench's presetn_slow_core test lets presetn withdraw reads and writes early in the access, at the run's period
# and with clk_core at 20.3 to 39.1 ns, and checks the four accesses that follow back to back from the first cycle
# after the release. It must pass on rtl/. On release 3.0's RTL (commit 35ff1d8), whose bridge dropped its request
# at presetn, it must fail on wrong reads alone, and each entry of PRESETN_MISSES is part of one BENCH ERROR line.
PRESETN_DIR = $(BUILD)/presetn_slow_core
PRESETN_RUN = +test=presetn_slow_core +seed=15 +period_ns=8.51
PRESETN_PREVIOUS_RELEASE = 35ff1d8
PRESETN_MISSES = "after presetn: read of" "after presetn: read after its acknowledged write of"

presetn-slow-core:
	@mkdir -p $(PRESETN_DIR)
	@printf '%s\n' $(XCHECK_MODELS) $(RTL) tb/pteropod_tb.sv > $(PRESETN_DIR)/files.f
	@$(call unit_sim_run,$(PRESETN_DIR)/files.f,pteropod_tb) $(PRESETN_RUN) > $(PRESETN_DIR)/run.log 2>&1; \
	    echo $$? > $(PRESETN_DIR)/status
	@grep -h "^BENCH" $(PRESETN_DIR)/run.log | tail -12
	@test "$$(cat $(PRESETN_DIR)/status)" = 0 && test "$$(tail -1 $(PRESETN_DIR)/run.log)" = "BENCH PASS" \
	    || { echo "presetn-slow-core: the presetn_slow_core test failed"; exit 1; }

presetn-slow-core-previous:
	@rm -rf $(PRESETN_DIR)/previous && mkdir -p $(PRESETN_DIR)/previous/source
	@git archive $(PRESETN_PREVIOUS_RELEASE) $(RTL) | tar -x -C $(PRESETN_DIR)/previous/source
	@printf '%s\n' $(XCHECK_MODELS) $(addprefix $(PRESETN_DIR)/previous/source/,$(RTL)) tb/pteropod_tb.sv \
	    > $(PRESETN_DIR)/previous/files.f
	@$(call unit_sim_run,$(PRESETN_DIR)/previous/files.f,pteropod_tb) $(PRESETN_RUN) \
	    > $(PRESETN_DIR)/previous/run.log 2>&1; echo $$? > $(PRESETN_DIR)/previous/status
	@grep -h "^BENCH PRESETN\|^BENCH ERROR\|^BENCH FAIL" $(PRESETN_DIR)/previous/run.log | head -16
	@grep -q "^BENCH FAIL" $(PRESETN_DIR)/previous/run.log && ! grep -q "^BENCH PASS" $(PRESETN_DIR)/previous/run.log \
	    || { echo "presetn-slow-core-previous: the test did not fail on release $(PRESETN_PREVIOUS_RELEASE)'s RTL"; exit 1; }
	@printf '%s\n' $(PRESETN_MISSES) > $(PRESETN_DIR)/previous/misses.txt
	@grep "^BENCH ERROR" $(PRESETN_DIR)/previous/run.log > $(PRESETN_DIR)/previous/errors.txt || true
	@while read -r miss; do grep -q -F "$$miss" $(PRESETN_DIR)/previous/errors.txt \
	    || { echo "presetn-slow-core-previous: no miss '$$miss' on release $(PRESETN_PREVIOUS_RELEASE)'s RTL"; exit 1; }; \
	    done < $(PRESETN_DIR)/previous/misses.txt
	@! grep -v -F -f $(PRESETN_DIR)/previous/misses.txt $(PRESETN_DIR)/previous/errors.txt \
	    || { echo "presetn-slow-core-previous: release $(PRESETN_PREVIOUS_RELEASE)'s RTL failed a check other than the new ones"; exit 1; }
	@echo "the presetn_slow_core test fails on release $(PRESETN_PREVIOUS_RELEASE)'s RTL on its wrong reads alone"

# UNIT BENCH OF THE APB BRIDGE
# tb/apb_bridge_tb.sv runs the bridge alone with a stand-in for the register file's access sequence. Presetn withdraws
# a read or a write in 100 cases at each of nine clk_core periods from 8.51 to 40 ns, and the core reset falls as
# the core answers a withdrawn read. It must pass on rtl/, and on release 3.0's bridge it must fail on wrong reads and
# moved held words alone (BRIDGE_MISSES).
BRIDGE_UNIT_DIR = $(BUILD)/bridge_unit
BRIDGE_UNIT_RTL = rtl/apb_bridge.sv rtl/sync_bus.sv rtl/reset_sync.sv
BRIDGE_UNIT_BENCH = tb/apb_bridge_tb.sv
BRIDGE_MISSES = "wrong read:" "held words moved"

bridge-unit:
	@mkdir -p $(BRIDGE_UNIT_DIR)
	@printf '%s\n' $(BRIDGE_UNIT_RTL) $(BRIDGE_UNIT_BENCH) > $(BRIDGE_UNIT_DIR)/files.f
	@$(call unit_sim_run,$(BRIDGE_UNIT_DIR)/files.f,apb_bridge_tb) > $(BRIDGE_UNIT_DIR)/run.log 2>&1; \
	    echo $$? > $(BRIDGE_UNIT_DIR)/status
	@grep -h "^BENCH BRIDGE\|^BENCH ERROR\|^BENCH PASS\|^BENCH FAIL" $(BRIDGE_UNIT_DIR)/run.log | head -16
	@test "$$(cat $(BRIDGE_UNIT_DIR)/status)" = 0 && test "$$(tail -1 $(BRIDGE_UNIT_DIR)/run.log)" = "BENCH PASS" \
	    || { echo "bridge-unit: the bridge's bench failed"; exit 1; }

bridge-unit-previous:
	@rm -rf $(BRIDGE_UNIT_DIR)/previous && mkdir -p $(BRIDGE_UNIT_DIR)/previous
	@git archive $(PRESETN_PREVIOUS_RELEASE) $(BRIDGE_UNIT_RTL) | tar -x -C $(BRIDGE_UNIT_DIR)/previous
	@printf '%s\n' $(addprefix $(BRIDGE_UNIT_DIR)/previous/,$(BRIDGE_UNIT_RTL)) $(BRIDGE_UNIT_BENCH) \
	    > $(BRIDGE_UNIT_DIR)/previous.f
	@$(call unit_sim_run,$(BRIDGE_UNIT_DIR)/previous.f,apb_bridge_tb) > $(BRIDGE_UNIT_DIR)/previous.log 2>&1; \
	    echo $$? > $(BRIDGE_UNIT_DIR)/previous.status
	@grep -h "^BENCH BRIDGE\|^BENCH FAIL" $(BRIDGE_UNIT_DIR)/previous.log
	@grep -q "^BENCH FAIL" $(BRIDGE_UNIT_DIR)/previous.log && ! grep -q "^BENCH PASS" $(BRIDGE_UNIT_DIR)/previous.log \
	    || { echo "bridge-unit-previous: the bridge's bench did not fail on release $(PRESETN_PREVIOUS_RELEASE)'s RTL"; exit 1; }
	@printf '%s\n' $(BRIDGE_MISSES) > $(BRIDGE_UNIT_DIR)/misses.txt
	@grep "^BENCH ERROR" $(BRIDGE_UNIT_DIR)/previous.log > $(BRIDGE_UNIT_DIR)/previous_errors.txt || true
	@while read -r miss; do grep -q -F "$$miss" $(BRIDGE_UNIT_DIR)/previous_errors.txt \
	    || { echo "bridge-unit-previous: no miss '$$miss' on release $(PRESETN_PREVIOUS_RELEASE)'s RTL"; exit 1; }; \
	    done < $(BRIDGE_UNIT_DIR)/misses.txt
	@! grep -v -F -f $(BRIDGE_UNIT_DIR)/misses.txt $(BRIDGE_UNIT_DIR)/previous_errors.txt \
	    || { echo "bridge-unit-previous: release $(PRESETN_PREVIOUS_RELEASE)'s RTL failed a check other than the new ones"; exit 1; }
	@echo "the bridge's bench fails on release $(PRESETN_PREVIOUS_RELEASE)'s RTL on wrong reads and moved held words alone"

# RECORDS AT THE END OF A SCAN
# The bench's scan_end test ends each case with LINE_TIMEOUT at 0 and no further line. scan_end_stall runs at
# 8.51 ns with rec_ready low until its last line has ended, and sizer_backlog at 9.99 ns with rec_ready high, where
# the sizer alone falls five line ends behind. Both must pass on rtl/. On release 3.0's RTL (commit 35ff1d8) both
# must fail, on exactly the checks of SCAN_END_MISSES and on no other. Each entry is part of one BENCH ERROR line.
# That RTL comes from the repository's history, so the checkout needs the commit.
SCAN_END_DIR = $(BUILD)/scan_end
SCAN_END_RELEASE = 35ff1d8
SCAN_END_STALL_RUN = +test=scan_end +case=scan_end_stall +seed=15 +period_ns=8.51
SCAN_END_BACKLOG_RUN = +test=scan_end +case=sizer_backlog +seed=16 +period_ns=9.99
SCAN_END_MISSES = "only 45 of 54 records arrived" "pairs of records out of line-end order, first record 9 (line end 7)" \
    "STATUS 00000007 with 45 of 54 records out after the scan" "only 679 of 714 records arrived" \
    "STATUS 00000007 with 679 of 714 records out after the scan"

# scan_end_runs FOLDER, RTL FILES
define scan_end_runs
	@printf '%s\n' $(XCHECK_MODELS) $(2) tb/pteropod_tb.sv > $(1)/files.f
	@$(call unit_sim_run,$(1)/files.f,pteropod_tb) $(SCAN_END_STALL_RUN) > $(1)/stall.log 2>&1; echo $$? > $(1)/stall.status
	@$(call unit_sim_run,$(1)/files.f,pteropod_tb) $(SCAN_END_BACKLOG_RUN) > $(1)/backlog.log 2>&1; \
	    echo $$? > $(1)/backlog.status
endef

scan-end:
	@rm -rf $(SCAN_END_DIR)/rtl && mkdir -p $(SCAN_END_DIR)/rtl
	$(call scan_end_runs,$(SCAN_END_DIR)/rtl,$(RTL))
	@grep -h "^BENCH SCAN END\|^BENCH ERROR" $(SCAN_END_DIR)/rtl/stall.log $(SCAN_END_DIR)/rtl/backlog.log | head -12
	@for run in stall backlog; do test "$$(cat $(SCAN_END_DIR)/rtl/$$run.status)" = 0 \
	    && test "$$(tail -1 $(SCAN_END_DIR)/rtl/$$run.log)" = "BENCH PASS" \
	    || { echo "scan-end: the $$run run failed"; exit 1; }; done
	@echo "scan-end: every record leaves after the scan on rtl/"

scan-end-previous:
	@rm -rf $(SCAN_END_DIR)/previous && mkdir -p $(SCAN_END_DIR)/previous/source
	@git archive $(SCAN_END_RELEASE) $(RTL) | tar -x -C $(SCAN_END_DIR)/previous/source
	$(call scan_end_runs,$(SCAN_END_DIR)/previous,$(addprefix $(SCAN_END_DIR)/previous/source/,$(RTL)))
	@grep -h "^BENCH ERROR\|^BENCH FAIL" $(SCAN_END_DIR)/previous/stall.log $(SCAN_END_DIR)/previous/backlog.log || true
	@for run in stall backlog; do grep -q "^BENCH FAIL" $(SCAN_END_DIR)/previous/$$run.log \
	    && ! grep -q "^BENCH PASS" $(SCAN_END_DIR)/previous/$$run.log \
	    || { echo "scan-end-previous: the $$run run did not fail on release $(SCAN_END_RELEASE)'s RTL"; exit 1; }; done
	@printf '%s\n' $(SCAN_END_MISSES) > $(SCAN_END_DIR)/previous/misses.txt
	@grep -h "^BENCH ERROR" $(SCAN_END_DIR)/previous/stall.log $(SCAN_END_DIR)/previous/backlog.log \
	    > $(SCAN_END_DIR)/previous/errors.txt || true
	@while read -r miss; do grep -q -F "$$miss" $(SCAN_END_DIR)/previous/errors.txt \
	    || { echo "scan-end-previous: no miss '$$miss' on release $(SCAN_END_RELEASE)'s RTL"; exit 1; }; \
	    done < $(SCAN_END_DIR)/previous/misses.txt
	@! grep -v -F -f $(SCAN_END_DIR)/previous/misses.txt $(SCAN_END_DIR)/previous/errors.txt \
	    || { echo "scan-end-previous: release $(SCAN_END_RELEASE)'s RTL failed a check that the repair does not change"; exit 1; }
	@echo "the scan_end test fails on release $(SCAN_END_RELEASE)'s RTL on the emitter's checks alone"

# ASSERTIONS ON LEGAL INPUT
# Two bench runs in which release 3.0 (commit 35ff1d8) stops a legal case with an assertion. The first writes
# LINE_LENGTH 1 and then 0 between lines whose sources hold 1 to 8 samples, with 100 samples of blanking. The second
# writes and reads back the 128 coefficient words of a stopped channel while five lines play on the other two. On
# rtl/ each run must pass with no assertion failing. On release 3.0's RTL each must fail on its entry of ASSERT_MISS
# and on no other assertion or check, with every simulator error an assertion failure. That RTL comes from the
# repository's history, so the checkout needs the commit.
ASSERT_DIR = $(BUILD)/bench_asserts
ASSERT_RELEASE = 35ff1d8
ASSERT_RUNS = line_length coef_stopped
ASSERT_ARGS_line_length = +test=cases +case=line_length_one +gap=100 +seed=21
ASSERT_ARGS_coef_stopped = +test=coef_stopped +case=coef_stopped +seed=22
ASSERT_MISS_line_length = deskew_hunt_drained
ASSERT_MISS_coef_stopped = a_no_fix_on_emit

# assert_run FOLDER, RUN: the run's log, exit status and failed assertions (count and name) in FOLDER
define assert_run
	@$(call unit_sim_run,$(1)/files.f,pteropod_tb) $(ASSERT_ARGS_$(2)) > $(1)/$(2).log 2>&1; echo $$? > $(1)/$(2).status
	@$(call sim_failed_assertions,$(1)/$(2).log) | sed 's/.*\.//' | sort | uniq -c > $(1)/$(2).asserts
	@echo "$(2): exit $$(cat $(1)/$(2).status), $$(grep -c '^BENCH ERROR' $(1)/$(2).log) bench errors," \
	    "$$(grep -h '^BENCH PASS\|^BENCH FAIL' $(1)/$(2).log), failed assertions: $$(awk '{ printf "%s x%s ", $$2, $$1 } END { if (NR == 0) printf "none" }' $(1)/$(2).asserts)"

endef

# assert_previous_check RUN
define assert_previous_check
	@grep -q "^BENCH PASS" $(ASSERT_DIR)/previous/$(1).log && ! grep -q "^BENCH ERROR" $(ASSERT_DIR)/previous/$(1).log \
	    || { echo "bench-asserts-previous: $(1) failed a bench check on release $(ASSERT_RELEASE)'s RTL"; exit 1; }
	@test "$$(awk '{ print $$2 }' $(ASSERT_DIR)/previous/$(1).asserts)" = "$(ASSERT_MISS_$(1))" \
	    || { echo "bench-asserts-previous: $(1) did not fail on $(ASSERT_MISS_$(1)) alone on release $(ASSERT_RELEASE)'s RTL"; exit 1; }
	@test "$$(cat $(ASSERT_DIR)/previous/$(1).status)" != 0 \
	    && test "$$($(call sim_error_lines,$(ASSERT_DIR)/previous/$(1).log))" = "$$(awk '{ n += $$1 } END { print n }' $(ASSERT_DIR)/previous/$(1).asserts)" \
	    || { echo "bench-asserts-previous: $(1) ended with errors other than its assertion"; exit 1; }

endef

bench-asserts:
	@rm -rf $(ASSERT_DIR)/rtl && mkdir -p $(ASSERT_DIR)/rtl
	@printf '%s\n' $(XCHECK_MODELS) $(RTL) tb/pteropod_tb.sv > $(ASSERT_DIR)/rtl/files.f
	$(foreach run,$(ASSERT_RUNS),$(call assert_run,$(ASSERT_DIR)/rtl,$(run)))
	@for run in $(ASSERT_RUNS); do \
	    test "$$(cat $(ASSERT_DIR)/rtl/$$run.status)" = 0 && grep -q "^BENCH PASS" $(ASSERT_DIR)/rtl/$$run.log \
	    && ! grep -q "^BENCH ERROR\|^BENCH FAIL" $(ASSERT_DIR)/rtl/$$run.log && ! test -s $(ASSERT_DIR)/rtl/$$run.asserts \
	    || { echo "bench-asserts: $$run failed"; exit 1; }; \
	done
	@echo "bench-asserts: both runs pass on rtl/ with no assertion failing"

bench-asserts-previous:
	@rm -rf $(ASSERT_DIR)/previous && mkdir -p $(ASSERT_DIR)/previous/source
	@git archive $(ASSERT_RELEASE) $(RTL) | tar -x -C $(ASSERT_DIR)/previous/source
	@printf '%s\n' $(XCHECK_MODELS) $(addprefix $(ASSERT_DIR)/previous/source/,$(RTL)) tb/pteropod_tb.sv \
	    > $(ASSERT_DIR)/previous/files.f
	$(foreach run,$(ASSERT_RUNS),$(call assert_run,$(ASSERT_DIR)/previous,$(run)))
	$(foreach run,$(ASSERT_RUNS),$(call assert_previous_check,$(run)))
	@echo "bench-asserts-previous: each run fails on release $(ASSERT_RELEASE)'s RTL on its assertion alone"

# CLK_CORE STOP SWEEP
# One lane receiver at the nominal lane period: the longest loss-free interval between two clk_core edges at 40
# phases of the stop against the lane clock, at 8.51 ns and 7.5 ns. Less an allowance of one period of each clock
# for synchronizers that resolve one edge late, it must reach the interface's two lane periods at every phase.
# The wrong cases claim 50 ns, which no phase reaches, and end the sweep at 40 ns, before any phase loses a
# sample; each must fail with its own message.
STOP_SWEEP_DIR = $(BUILD)/core_stop_sweep
STOP_SWEEP_FILES = rtl/lane_receiver.sv rtl/sync_bus.sv rtl/reset_sync.sv tb/core_stop_sweep_tb.sv

core-stop-sweep:
	@mkdir -p $(STOP_SWEEP_DIR)
	@printf '%s\n' $(STOP_SWEEP_FILES) > $(STOP_SWEEP_DIR)/files.f
	@$(call unit_sim_run,$(STOP_SWEEP_DIR)/files.f,core_stop_sweep_tb) > $(STOP_SWEEP_DIR)/run.log 2>&1; \
	    echo $$? > $(STOP_SWEEP_DIR)/status
	@grep -h "^stop:\|^BENCH" $(STOP_SWEEP_DIR)/run.log
	@test "$$(cat $(STOP_SWEEP_DIR)/status)" = 0 && test "$$(tail -1 $(STOP_SWEEP_DIR)/run.log)" = "BENCH PASS" \
	    || { echo "core-stop-sweep: the sweep failed"; exit 1; }

core-stop-sweep-bad:
	@mkdir -p $(STOP_SWEEP_DIR)
	@printf '%s\n' $(STOP_SWEEP_FILES) > $(STOP_SWEEP_DIR)/files.f
	@$(call unit_sim_run,$(STOP_SWEEP_DIR)/files.f,core_stop_sweep_tb) +claim_ns=50 > $(STOP_SWEEP_DIR)/bad_claim.log 2>&1; \
	    grep -q "is under the claim 50.00 ns" $(STOP_SWEEP_DIR)/bad_claim.log \
	    && test "$$(tail -1 $(STOP_SWEEP_DIR)/bad_claim.log | cut -c1-10)" = "BENCH FAIL" \
	    || { echo "core-stop-sweep-bad: a claim of 50 ns was not refused"; exit 1; }
	@$(call unit_sim_run,$(STOP_SWEEP_DIR)/files.f,core_stop_sweep_tb) +max_ns=40 > $(STOP_SWEEP_DIR)/bad_max.log 2>&1; \
	    grep -q "no sample lost with intervals up to 40.00 ns" $(STOP_SWEEP_DIR)/bad_max.log \
	    && test "$$(tail -1 $(STOP_SWEEP_DIR)/bad_max.log | cut -c1-10)" = "BENCH FAIL" \
	    || { echo "core-stop-sweep-bad: a sweep that found no loss was not refused"; exit 1; }
	@echo "core-stop-sweep-bad: both wrong cases fail"

FORCE:

# SCAN SHIFT SIMULATION
# The stitched netlist shifts random patterns through every chain, with cells read from Liberty. The netlist and
# the chain report are not prerequisites, so that a missing or stale placement stops the check instead of
# starting the layout.
SCAN_DIR ?= $(BUILD)/scan_sim
SCAN_NETLIST ?= $(PLACED_NETLIST)
SCAN_CHAINS ?= $(PNR_DIR)/reports/scan_chains.txt
SCAN_SEEDS = 1 2 3 4
SCAN_LIBERTY = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SCAN_SOURCES = tb/scan/sg13g2_slgcp_1.v tb/scan/scan_tb.sv
SCAN_MODELS = $(foreach macro,$(MACROS),--model $(KIT)/sg13g2_sram/verilog/$(macro).v $(macro))
SCAN_BAD = tests/cases/scan_bad

$(SCAN_DIR)/inputs.sha: $(SCAN_SOURCES) tb/scan/quiet_macros.py FORCE
	@for file in $(SCAN_NETLIST) $(SCAN_CHAINS); do \
	    test -s $$file || { echo "scan: $$file is missing"; exit 1; }; \
	done
	@tools/stamp.sh $@ "$$(yosys -V) $(SCAN_NETLIST)" $(filter-out FORCE,$^) $(SCAN_NETLIST)

$(SCAN_DIR)/files.f: $(SCAN_DIR)/inputs.sha
	yosys -q -p "read_liberty -ignore_miss_func $(SCAN_LIBERTY); write_verilog -noattr $(SCAN_DIR)/cells.v" \
	    > $(SCAN_DIR)/cells.log 2>&1 || { cat $(SCAN_DIR)/cells.log; exit 1; }
	python3 tb/scan/quiet_macros.py $(SCAN_MODELS) $(SCAN_DIR)/macros.v
	printf '%s\n' $(SCAN_DIR)/cells.v $(SCAN_DIR)/macros.v $(SCAN_SOURCES) $(SCAN_NETLIST) > $@

# Flops start from random values, and each seed also draws its own patterns.
scan-sim: $(SCAN_DIR)/files.f
	python3 tb/scan/chain_lengths.py --report $(SCAN_CHAINS) --netlist $(SCAN_NETLIST) $(SCAN_DIR)/lengths.txt
	@status=0; for seed in $(SCAN_SEEDS); do \
	    $(call scan_sim_run,$(SCAN_DIR)/files.f,$$seed) +lengths=$(SCAN_DIR)/lengths.txt +seed=$$seed \
	        > $(SCAN_DIR)/seed$$seed.log 2>&1 || status=1; \
	    grep -q "^scan: all 12 chains shift with seed $$seed" $(SCAN_DIR)/seed$$seed.log || status=1; \
	    grep -h "^FAIL\|^scan:" $(SCAN_DIR)/seed$$seed.log || tail -5 $(SCAN_DIR)/seed$$seed.log; \
	done; exit $$status

# The routed netlist carries the same chains behind the clock trees and repair buffers.
scan-sim-routed:
	@$(MAKE) --no-print-directory scan-sim SCAN_DIR=$(BUILD)/scan_sim_routed SCAN_NETLIST=$(PNR_DIR)/final.v

# The wrong case must fail on exactly the chains that it breaks, with every seed.
scan-sim-bad:
	@$(MAKE) --no-print-directory scan-sim SCAN_DIR=$(BUILD)/scan_sim_bad SCAN_NETLIST=$(SCAN_BAD)/pteropod.v \
	    SCAN_CHAINS=$(SCAN_BAD)/scan_chains.txt > $(BUILD)/scan_sim_bad.out 2>&1; status=$$?; \
	    test $$status -ne 0 || { cat $(BUILD)/scan_sim_bad.out; echo "scan-sim passed on $(SCAN_BAD)"; exit 1; }; \
	    for seed in $(SCAN_SEEDS); do \
	        failed=$$(grep -o "^FAIL chain [0-9]*" $(BUILD)/scan_sim_bad/seed$$seed.log | cut -d' ' -f3 | tr '\n' ' '); \
	        test "$$failed" = "$$(cat $(SCAN_BAD)/expected_faults.txt | tr '\n' ' ')" \
	            || { cat $(BUILD)/scan_sim_bad.out; echo "seed $$seed failed chains '$$failed'"; exit 1; }; \
	    done
	@grep -h "^FAIL" $(BUILD)/scan_sim_bad/seed1.log
	@echo "scan-sim fails on $(SCAN_BAD) as it must"

# FOUR-STATE RESET CHECK
xcheck: $(XCHECK_DIR)/rtl.pass $(XCHECK_DIR)/netlist.pass

# The wrong case is the RTL without the guard against unwritten delay-line words. The RTL run need not see it,
# because an unknown condition in RTL takes the else branch, but the netlist run must show an unknown rec_valid.
XCHECK_BAD = tests/cases/xcheck_bad
XCHECK_BAD_DIR = $(BUILD)/xcheck_bad

xcheck-bad:
	@rm -rf $(XCHECK_BAD_DIR) && mkdir -p $(XCHECK_BAD_DIR)/rtl && cp $(RTL) $(XCHECK_BAD_DIR)/rtl
	@patch -s -p1 -d $(XCHECK_BAD_DIR) < $(XCHECK_BAD)/unwritten_aln.patch
	@$(MAKE) --no-print-directory -k xcheck XCHECK_DIR=$(XCHECK_BAD_DIR)/run SYNTH_DIR=$(XCHECK_BAD_DIR)/synth \
	    RTL="$(addprefix $(XCHECK_BAD_DIR)/rtl/,$(notdir $(RTL)))" > $(XCHECK_BAD_DIR)/out 2>&1; status=$$?; \
	    test $$status -ne 0 || { cat $(XCHECK_BAD_DIR)/out; echo "xcheck passed on $(XCHECK_BAD)"; exit 1; }; \
	    for name in $$(cat $(XCHECK_BAD)/expected_faults.txt); do \
	        grep -q "^FAIL $$name:" $(XCHECK_BAD_DIR)/run/netlist.log \
	        || { cat $(XCHECK_BAD_DIR)/out; echo "xcheck missed an unknown $$name"; exit 1; }; \
	    done
	@grep -h -m 3 "^FAIL" $(XCHECK_BAD_DIR)/run/netlist.log
	@echo "xcheck fails on $(XCHECK_BAD) as it must"

# SYNCHRONIZER MTBF
# ngspice characterizes the first-stage flop of every synchronizer, one simulation at a time: the capture boundary
# by bisection, clock-to-Q at offsets spaced logarithmically on both sides of it, and tau and T_w fitted where the
# curve is log-linear, for rising and falling data and for the release of the reset. The resolution time of each
# synchronizer bit comes from the routed database's clock arrivals at both grades. The check fails if the block's
# MTBF at the slow corner is under 1,000 years at either grade, or if any characterization is refused. The netlist,
# parasitics and clock tables are read and not made, so that a missing layout stops the check. Simulation results
# are kept by the hash of the deck and the kit in MTBF_CACHE.
MTBF_DIR = $(BUILD)/mtbf
MTBF_CACHE = $(MTBF_DIR)/cache
MTBF_SETTINGS = scripts/mtbf_settings.json
MTBF_CROSSINGS = scripts/mtbf_crossings.tsv
MTBF_BAD = tests/cases/mtbf_bad
MTBF_INPUTS = --netlist $(PNR_DIR)/final.v --spef $(PNR_DIR)/final_extracted_slow.spef --sdc constraints/func.sdc \
              $(foreach grade,8.51 7.5,--clock-table $(grade)=$(PNR_DIR)/grade_$(grade)/clock_latency.tsv) \
              --cache $(MTBF_CACHE) --pdk-root $(PDK_ROOT)

mtbf:
	@mkdir -p $(MTBF_DIR)
	@python3 scripts/mtbf.py --settings $(MTBF_SETTINGS) --crossings $(MTBF_CROSSINGS) $(MTBF_INPUTS) \
	    --out $(MTBF_DIR)/run > $(MTBF_DIR)/report.txt 2>&1; status=$$?; cat $(MTBF_DIR)/report.txt; exit $$status

# Each wrong case must be refused with its own message (expected.tsv): a bracket that the data edge never takes
# across the capture boundary, a sweep that stays too far from it to reach metastable points, clk_core at 2 ns,
# and a crossing list that leaves one first stage out.
# mtbf_bad_case NAME, OPTIONS
define mtbf_bad_case
	@python3 scripts/mtbf.py $(2) $(MTBF_INPUTS) --out $(MTBF_DIR)/bad_$(1) > $(MTBF_DIR)/bad_$(1).log 2>&1; \
	    status=$$?; message="$$(awk -F '\t' '$$1 == "$(1)" { print $$2 }' $(MTBF_BAD)/expected.tsv)"; \
	    test $$status -eq 1 && test -n "$$message" && grep -qF "$$message" $(MTBF_DIR)/bad_$(1).log \
	    || { cat $(MTBF_DIR)/bad_$(1).log; echo "mtbf-bad: $(1) was not refused with its message"; exit 1; }; \
	    grep -hF "$$message" $(MTBF_DIR)/bad_$(1).log
endef

mtbf-bad:
	@mkdir -p $(MTBF_DIR)
	$(call mtbf_bad_case,crossings_missing,--settings $(MTBF_SETTINGS) --crossings $(MTBF_BAD)/crossings_missing.tsv)
	$(call mtbf_bad_case,bracket,--settings $(MTBF_SETTINGS) --settings $(MTBF_BAD)/bracket.json --crossings $(MTBF_CROSSINGS))
	$(call mtbf_bad_case,far,--settings $(MTBF_SETTINGS) --settings $(MTBF_BAD)/far.json --crossings $(MTBF_CROSSINGS))
	$(call mtbf_bad_case,short_clock,--settings $(MTBF_SETTINGS) --settings $(MTBF_BAD)/short_clock.json --crossings $(MTBF_CROSSINGS))
	@echo "mtbf-bad: every wrong case is refused with its message"
