# RELEASE 1.2: FUNCTIONAL ECO ON RELEASE 1.1'S ROUTED DATABASE
# Release 1.1's sources and layout scripts stay as they are, so that the layout above rebuilds its routed
# database. The changed sources are a copy under build/eco/src, patched by eco/rtl.patch and eco/tests.patch.
ECO_DIR = $(BUILD)/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = eco/rtl.patch eco/tests.patch
ECO_SOURCES = rtl constraints tb design.json

# SOURCES
# design.json names files from the project's root, so the copy's entries are moved under build/eco/src. The
# bench's cases stay where they are: the patch changes no case.
$(ECO_SRC)/inputs.sha: $(ECO_PATCHES) $(shell find $(ECO_SOURCES) -type f) FORCE
	@mkdir -p $(ECO_SRC)
	@tools/stamp.sh $@ "$(ECO_SOURCES)" $(filter-out FORCE,$^)

$(ECO_SRC)/design.json: $(ECO_SRC)/inputs.sha
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/constraints $(ECO_SRC)/tb $(ECO_SRC)/design.json
	cp -r $(ECO_SOURCES) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	python3 -c 'import json, sys; \
	    path = sys.argv[1]; root = sys.argv[2]; design = json.load(open(path)); \
	    design["files"] = [root + "/" + name for name in design["files"]]; \
	    design["bench"]["files"] = [root + "/" + name for name in design["bench"]["files"]]; \
	    design["flow"]["sdc"] = [root + "/" + name for name in design["flow"]["sdc"]]; \
	    json.dump(design, open(path, "w"), indent=2)' $@ $(ECO_SRC)

ECO_RTL = $(addprefix $(ECO_SRC)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN) 2>/dev/null))
ECO_SDC = $(ECO_SRC)/constraints/func.sdc

.PHONY: eco-source

eco-source: $(ECO_SRC)/design.json

# SYNTHESIS OF THE PATCHED COPY
# The project's synthesis script and settings, on the copy's sources and constraints.
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_NETLIST = $(ECO_SYNTH_DIR)/$(TOP).v

# Inside that call the synthesis rule of tools/ makes the same netlist, so this one stands aside.
ifneq ($(abspath $(SYNTH_DIR)),$(abspath $(ECO_SYNTH_DIR)))
$(ECO_NETLIST): $(ECO_SRC)/design.json FORCE
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_SDC=$(ECO_SDC) RTL="$(ECO_RTL)"
endif

# PATCH
# The resynthesized netlist against the netlist of release 1.1's routed database.
ECO_PNR = $(ECO_DIR)/pnr
ECO_BASE = $(BUILD)/pnr
ECO_PATCH = $(ECO_PNR)/patch_data.tcl
ECO_LIBERTY = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

$(ECO_PNR)/patch.sha: eco/netlist_diff.py $(ECO_NETLIST) $(ECO_BASE)/final.v FORCE
	@tools/stamp.sh $@ "$(ECO_LIBERTY)" $(filter-out FORCE,$^)

$(ECO_PATCH): $(ECO_PNR)/patch.sha
	@mkdir -p $(ECO_PNR)/reports
	python3 eco/netlist_diff.py --liberty $(ECO_LIBERTY) --database $(ECO_BASE)/final.v --new $(ECO_NETLIST) \
	    --tcl $@.tmp --report $(ECO_PNR)/reports/eco_diff.txt > $(ECO_PNR)/eco_diff.log 2>&1 \
	    || { tail -5 $(ECO_PNR)/eco_diff.log; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@
	@grep "^[a-z]" $(ECO_PNR)/reports/eco_diff.txt

# STEPS
# Each step reads the database of the one before and saves its own, and reruns only when the hash of its script,
# its inputs and its command changes.
ECO_ENV = FLOW_THREADS=$(PNR_THREADS) FLOW_SDC=$(ECO_SDC) FLOW_REPORTS=$(ECO_PNR)/reports ECO_PATCH=$(ECO_PATCH) \
    ECO_CHAINS=$(ECO_BASE)/reports/scan_chains.txt \
    ECO_TOUCHED="$(ECO_PNR)/reports/eco_touched_nets.txt $(ECO_PNR)/reports/eco_scan_nets.txt" \
    FLOW_RC_SLOW=$(RC_FACTOR_slow) FLOW_RC_FAST=$(RC_FACTOR_fast)

# eco_step NAME, SCRIPT, INPUT DATABASE, OTHER INPUTS
define eco_step
$(ECO_PNR)/$(1).sha: flow/setup.tcl $(2) $(3) $(4) FORCE
	@tools/stamp.sh $$@ "$$$$($(PNR) -version) $(PNR_THREADS)" $$(filter-out FORCE,$$^)

$(ECO_PNR)/$(1).odb: $(ECO_PNR)/$(1).sha
	@mkdir -p $(ECO_PNR)/logs $(ECO_PNR)/reports
	@echo "eco: $(1)"
	@$(ECO_ENV) FLOW_INPUT=$(3) FLOW_OUTPUT=$$@ /usr/bin/time -f '$(1) %e s %M KB' -o $(ECO_PNR)/logs/$(1).time \
	    $(PNR) -exit -no_splash -threads $(PNR_THREADS) $(2) > $(ECO_PNR)/logs/$(1).log 2>&1 \
	    || { tail -20 $(ECO_PNR)/logs/$(1).log; rm -f $$@; exit 1; }
	@cat $(ECO_PNR)/logs/$(1).time
endef

# A call of the layout's targets on the ECO's folder (ECO_MAKE below) leaves the steps out, because there the
# layout's own final stage names the same database.
ifneq ($(abspath $(PNR_DIR)),$(abspath $(ECO_PNR)))
$(eval $(call eco_step,eco_patch,eco/patch.tcl,$(ECO_BASE)/final.odb,$(ECO_PATCH) $(ECO_SDC)))
$(eval $(call eco_step,eco_place,eco/place.tcl,$(ECO_PNR)/eco_patch.odb,$(ECO_PATCH)))
$(eval $(call eco_step,eco_scan,eco/scan.tcl,$(ECO_PNR)/eco_place.odb,$(ECO_PATCH) $(ECO_BASE)/reports/scan_chains.txt))
$(eval $(call eco_step,eco_route,eco/route.tcl,$(ECO_PNR)/eco_scan.odb,$(ECO_SDC) flow/corners.tcl))
$(eval $(call eco_step,final,flow/final.tcl,$(ECO_PNR)/eco_route.odb,$(ECO_SDC) flow/corners.tcl flow/extracted.tcl scripts/scale_spef.py))
endif

# VIEWS AND CHECKS
# The layout's own targets, pointed at the ECO's database. Its final stage is made above, so make takes it as
# it is (-o) and never starts release 1.1's flow in the ECO's folder.
ECO_MAKE = $(MAKE) --no-print-directory PNR_DIR=$(ECO_PNR) PNR_SDC=$(ECO_SDC) PNR_NETLIST=$(ECO_NETLIST) \
    HANDOFF_DIR=$(ECO_DIR)/handoff -o $(ECO_PNR)/final.odb
ECO_PICTURE = doc/figures/eco_cells.png

.PHONY: eco eco-synth eco-layout eco-gds eco-handoff eco-check-clocks eco-check-gray eco-check-handoff \
        eco-scan-sim eco-xcheck eco-picture

eco-synth: $(ECO_NETLIST)

eco-layout: $(ECO_PNR)/final.odb
	@cat $(ECO_PNR)/reports/route_summary.json

eco-gds: eco-layout
	@$(ECO_MAKE) gds

eco-handoff: eco-gds
	@$(ECO_MAKE) handoff

eco: eco-handoff eco-picture

eco-check-clocks: eco-layout
	@$(ECO_MAKE) check-clocks

eco-check-gray: eco-layout
	@$(ECO_MAKE) check-gray

eco-check-handoff: eco-handoff
	@$(ECO_MAKE) check-handoff

eco-scan-sim: eco-layout
	@$(ECO_MAKE) scan-sim SCAN_DIR=$(ECO_DIR)/scan_sim_routed SCAN_NETLIST=$(ECO_PNR)/final.v \
	    SCAN_CHAINS=$(ECO_PNR)/reports/scan_chains.txt

eco-xcheck: eco-synth
	@$(MAKE) --no-print-directory xcheck XCHECK_DIR=$(ECO_DIR)/xcheck XCHECK_RTL="$(ECO_RTL)" \
	    XCHECK_NETLIST=$(ECO_NETLIST)

# The routed ECO with the patch's cells highlighted, from the names that the patch lists.
eco-picture: $(ECO_PICTURE)

$(ECO_PICTURE): $(ECO_PNR)/final.odb eco/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(ECO_PNR)/final.def FLOW_PICTURE=$(abspath $@) ECO_PATCH=$(ECO_PATCH) \
	    $(OPENROAD) -exit -no_splash -threads 4 eco/picture.tcl > $(ECO_PNR)/logs/picture.log 2>&1 \
	    || { tail -20 $(ECO_PNR)/logs/picture.log; exit 1; }
	@test -s $@

# TIMING OF THE CROSSING ON SIGN-OFF'S PARASITICS
# Before: release 1.1's routed database with the parasitics of its own sign-off run. After: the ECO's database with
# those of the ECO's sign-off run. Each report gives the worst slack of every scene and the worst paths through
# the slip crossing of each lane.
ECO_SPEF_BEFORE = $(BUILD)/signoff/$(TOP).make/parasitics
ECO_SPEF_AFTER = $(BUILD)/signoff/$(TOP)_eco.make/parasitics

.PHONY: eco-timing-before eco-timing-after

eco-timing-before:
	@mkdir -p $(ECO_PNR)/reports $(ECO_PNR)/logs
	FLOW_THREADS=$(PNR_THREADS) FLOW_INPUT=$(ECO_BASE)/final.odb FLOW_SDC=$(PNR_SDC) FLOW_REPORTS=$(ECO_PNR)/reports \
	    ECO_SPEF_DIR=$(ECO_SPEF_BEFORE) ECO_TIMING=$(ECO_PNR)/reports/eco_timing_before.txt \
	    $(PNR) -exit -no_splash -threads $(PNR_THREADS) eco/timing.tcl > $(ECO_PNR)/logs/eco_timing_before.log 2>&1 \
	    || { tail -20 $(ECO_PNR)/logs/eco_timing_before.log; exit 1; }
	@head -4 $(ECO_PNR)/reports/eco_timing_before.txt

eco-timing-after: eco-layout
	FLOW_THREADS=$(PNR_THREADS) FLOW_INPUT=$(ECO_PNR)/final.odb FLOW_SDC=$(ECO_SDC) FLOW_REPORTS=$(ECO_PNR)/reports \
	    ECO_SPEF_DIR=$(ECO_SPEF_AFTER) ECO_TIMING=$(ECO_PNR)/reports/eco_timing_after.txt \
	    $(PNR) -exit -no_splash -threads $(PNR_THREADS) eco/timing.tcl > $(ECO_PNR)/logs/eco_timing_after.log 2>&1 \
	    || { tail -20 $(ECO_PNR)/logs/eco_timing_after.log; exit 1; }
	@head -4 $(ECO_PNR)/reports/eco_timing_after.txt

# BENCHES OF THE CROSSING
# The unit bench of the slip crossing and the bench's lane_errors run, which holds clk_core and runs it at a third
# of the lane clocks. Each must pass on the patched copy and fail on release 1.1's RTL, whose toggle misses
# losses whenever clk_core is slower than the lane.
ECO_UNIT_FILES = rtl/lane_receiver.sv rtl/sync_bus.sv rtl/reset_sync.sv
ECO_UNIT_BENCH = $(ECO_SRC)/tb/slip_crossing_tb.sv
ECO_CASE = +test=lane_errors +case=skew_ppm +seed=8 +period_ns=8.51
ECO_RUNS = $(ECO_DIR)/runs

# eco_sim NAME, FILES, TOP, PLUSARGS
define eco_sim
	@mkdir -p $(ECO_RUNS)
	@printf '%s\n' $(2) > $(ECO_RUNS)/$(1).f
	@$(SIM) sim -f $(ECO_RUNS)/$(1).f --top $(3) --timescale 1ns/1ps --seed 1 $(4) > $(ECO_RUNS)/$(1).log 2>&1; \
	    echo $$? > $(ECO_RUNS)/$(1).status
endef

.PHONY: eco-unit eco-unit-previous eco-case eco-case-previous

eco-unit: eco-source
	$(call eco_sim,unit,$(addprefix $(ECO_SRC)/,$(ECO_UNIT_FILES)) $(ECO_UNIT_BENCH),slip_crossing_tb,)
	@grep -h "^BENCH\|^slip:" $(ECO_RUNS)/unit.log | tail -12
	@test "$$(cat $(ECO_RUNS)/unit.status)" = 0 && test "$$(tail -1 $(ECO_RUNS)/unit.log)" = "BENCH PASS" \
	    || { echo "eco-unit: the crossing's bench failed on the patched RTL"; exit 1; }

eco-unit-previous: eco-source
	$(call eco_sim,unit_previous,$(ECO_UNIT_FILES) $(ECO_UNIT_BENCH),slip_crossing_tb,)
	@grep -h "^BENCH FAIL" $(ECO_RUNS)/unit_previous.log | head -8
	@grep -q "^BENCH FAIL" $(ECO_RUNS)/unit_previous.log && ! grep -q "^BENCH PASS" $(ECO_RUNS)/unit_previous.log \
	    || { echo "eco-unit-previous: the crossing's bench did not fail on release 1.1's RTL"; exit 1; }
	@echo "the crossing's bench fails on release 1.1's RTL as it must"

eco-case: eco-source
	$(call eco_sim,case,$(XCHECK_MODELS) $(ECO_RTL) $(ECO_SRC)/tb/pteropod_tb.sv,pteropod_tb,$(ECO_CASE))
	@grep -h "^BENCH SLIP\|^BENCH PASS\|^BENCH FAIL" $(ECO_RUNS)/case.log | head -12
	@test "$$(tail -1 $(ECO_RUNS)/case.log)" = "BENCH PASS" \
	    || { echo "eco-case: the lane_errors run failed on the patched RTL"; exit 1; }

eco-case-previous: eco-source
	$(call eco_sim,case_previous,$(XCHECK_MODELS) $(RTL) $(ECO_SRC)/tb/pteropod_tb.sv,pteropod_tb,$(ECO_CASE))
	@grep -h "^BENCH SLIP\|ERROR .* after\|^BENCH FAIL" $(ECO_RUNS)/case_previous.log | head -12
	@grep -q "^BENCH FAIL" $(ECO_RUNS)/case_previous.log && ! grep -q "^BENCH PASS" $(ECO_RUNS)/case_previous.log \
	    || { echo "eco-case-previous: the lane_errors run did not fail on release 1.1's RTL"; exit 1; }
	@echo "the lane_errors run fails on release 1.1's RTL as it must"
