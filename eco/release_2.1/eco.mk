# FUNCTIONAL ECO ON THE ROUTED DATABASE
# The base's sources and layout scripts stay as they are, so that the layout above rebuilds its routed database.
# A change is a set of patches in eco/ (*.patch), applied to a copy of the sources under build/eco/src, and its
# own sign-off configuration (ECO_CONFIG) with the locked limits, a [frozen] table and the change's targets. While
# eco/ holds no patch, make signoff runs no ECO.
ECO_DIR = $(BUILD)/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_CONFIG = signoff/$(TOP)_eco.toml
ECO_CONFIG_133 = signoff/$(TOP)_eco_133.toml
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

$(ECO_SRC)/design_133.json: $(ECO_SRC)/design.json scripts/grade_design.py
	python3 scripts/grade_design.py $< $@

ECO_RTL = $(addprefix $(ECO_SRC)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN) 2>/dev/null))
ECO_SDC = $(ECO_SRC)/constraints/func.sdc

.PHONY: eco-source

eco-source: $(ECO_SRC)/design.json $(ECO_SRC)/design_133.json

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
# The resynthesized netlist against the netlist of the base's routed database: the changed registers, and for
# each the pin of its cone that spare gates on existing nets can correct.
ECO_PNR = $(ECO_DIR)/pnr
ECO_BASE = $(BUILD)/pnr
ECO_PATCH = $(ECO_PNR)/patch_data.tcl
ECO_LIBERTY = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

$(ECO_PNR)/patch.sha: eco/rectify.py eco/netlist_diff.py $(ECO_NETLIST) $(ECO_BASE)/final.v FORCE
	@tools/stamp.sh $@ "$(ECO_LIBERTY)" $(filter-out FORCE,$^)

$(ECO_PATCH): $(ECO_PNR)/patch.sha
	@mkdir -p $(ECO_PNR)/reports
	python3 eco/rectify.py --liberty $(ECO_LIBERTY) --database $(ECO_BASE)/final.v --new $(ECO_NETLIST) \
	    --tcl $@.tmp --report $(ECO_PNR)/reports/eco_rectify.txt > $(ECO_PNR)/eco_rectify.log 2>&1 \
	    || { tail -5 $(ECO_PNR)/eco_rectify.log; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@
	@cat $(ECO_PNR)/reports/eco_rectify.txt

# STEPS
# Each step reads the database of the one before and saves its own, and reruns only when the hash of its script,
# its inputs and its command changes.
ECO_ENV = CORE_PERIOD=$(LAYOUT_PERIOD) FLOW_THREADS=$(PNR_THREADS) FLOW_SDC=$(ECO_SDC) FLOW_REPORTS=$(ECO_PNR)/reports ECO_PATCH=$(ECO_PATCH) \
    ECO_TOUCHED=$(ECO_PNR)/reports/eco_touched_nets.txt FLOW_RC_SLOW=$(RC_FACTOR_slow) FLOW_RC_FAST=$(RC_FACTOR_fast)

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

# The edited netlist must be equivalent to the patched RTL before any wire is drawn, because the patterns of the
# patch's search can miss a rare difference.
$(ECO_PNR)/eco_spares.equivalent: $(ECO_PNR)/eco_spares.odb
	@$(call equivalence_in,$(ECO_PNR)/equivalence,$(ECO_RTL),$(ECO_SYNTH_DIR),$(ECO_PNR)/eco_spares.v)
	@echo "eco: the edited netlist is equivalent to the patched RTL" > $@

# A call of the layout's targets on the ECO's folder (ECO_MAKE below) leaves the steps out, because there the
# layout's own final stage names the same database.
ifneq ($(abspath $(PNR_DIR)),$(abspath $(ECO_PNR)))
$(eval $(call eco_step,eco_spares,eco/spares.tcl,$(ECO_BASE)/final.odb,$(ECO_PATCH)))
$(eval $(call eco_step,eco_route,eco/route.tcl,$(ECO_PNR)/eco_spares.odb,$(ECO_SDC) flow/corners.tcl $(ECO_PNR)/eco_spares.equivalent))
$(eval $(call eco_step,final,flow/final.tcl,$(ECO_PNR)/eco_route.odb,$(ECO_SDC) flow/corners.tcl flow/extracted.tcl scripts/scale_spef.py))
endif

# VIEWS AND CHECKS
# The layout's own targets, pointed at the ECO's database. Its final stage is made above, so make takes it as
# it is (-o) and never starts the base's flow in the ECO's folder.
ECO_MAKE = $(MAKE) --no-print-directory PNR_DIR=$(ECO_PNR) PNR_SDC=$(ECO_SDC) PNR_NETLIST=$(ECO_NETLIST) \
    HANDOFF_DIR=$(ECO_DIR)/handoff -o $(ECO_PNR)/final.odb
ECO_PICTURE = doc/figures/eco_spares.png

.PHONY: eco eco-synth eco-layout eco-gds eco-handoff eco-check-clocks eco-check-gray eco-check-handoff \
        eco-scan-sim eco-xcheck eco-picture eco-masks eco-masks-bad eco-report-gates eco-report-spares eco-mtbf \
        eco-check-floorplan

eco-synth: $(ECO_NETLIST)

eco-layout: $(ECO_PNR)/final.odb
	@cat $(ECO_PNR)/reports/route_summary.json

eco-gds: eco-layout
	@$(ECO_MAKE) gds

eco-handoff: eco-gds
	@$(ECO_MAKE) handoff

eco: eco-source eco-handoff eco-picture

eco-check-clocks: eco-layout
	@$(ECO_MAKE) check-clocks

eco-check-gray: eco-layout
	@$(ECO_MAKE) check-gray

eco-check-handoff: eco-handoff
	@$(ECO_MAKE) check-handoff

eco-report-gates: eco-layout
	@$(ECO_MAKE) report-gates

eco-report-spares: eco-layout
	@$(ECO_MAKE) report-spares

# The clock tables of both grades come from eco-check-clocks.
eco-mtbf:
	@$(ECO_MAKE) mtbf MTBF_DIR=$(ECO_DIR)/mtbf

# A change in metal moves no cell and restitches no chain, so the base's placement summary and chain listing
# stand for the ECO. The check reads no timing and is the same at either GRADE.
eco-check-floorplan: eco-layout
	@$(ECO_MAKE) check-floorplan-routed FLOORPLAN_SUMMARY=$(ECO_BASE)/reports/place_summary.json \
	    FLOORPLAN_CHAINS=$(ECO_BASE)/reports/scan_chains.txt

# A change in metal restitches no chain, so the base's chain listing stands for the ECO's netlist.
eco-scan-sim: eco-layout
	@$(ECO_MAKE) scan-sim SCAN_DIR=$(ECO_DIR)/scan_sim_routed SCAN_NETLIST=$(ECO_PNR)/final.v \
	    SCAN_CHAINS=$(ECO_BASE)/reports/scan_chains.txt

eco-xcheck: eco-synth
	@$(MAKE) --no-print-directory xcheck XCHECK_DIR=$(ECO_DIR)/xcheck XCHECK_RTL="$(ECO_RTL)" \
	    XCHECK_NETLIST=$(ECO_NETLIST) XCHECK_BENCH=$(ECO_SRC)/tb/xcheck_tb.sv

# MASK LAYERS
# The GDS layers whose shapes differ between release 2.0 and the ECO, which are the masks that the change needs.
# A base layer that differs fails. The wrong case is release 2.0's GDS against the ECO's with one Activ shape
# added, which must fail on Activ.
ECO_MASKS = $(ECO_PNR)/reports/mask_layers.tsv
MASKS = python3 scripts/mask_layers.py --map $(LAYER_MAP)

eco-masks: eco-gds
	$(MASKS) $(ECO_BASE)/final.gds $(ECO_PNR)/final.gds --out $(ECO_MASKS)

eco-masks-bad:
	python3 -c 'import klayout.db as db, sys; layout = db.Layout(); layout.read(sys.argv[1]); \
	    top = layout.top_cells()[0]; top.shapes(layout.layer(1, 0)).insert(db.Box(0, 0, 1000, 1000)); \
	    layout.write(sys.argv[2])' $(ECO_PNR)/final.gds $(ECO_PNR)/masks_bad.gds
	@$(MASKS) $(ECO_BASE)/final.gds $(ECO_PNR)/masks_bad.gds --out $(ECO_PNR)/masks_bad.tsv; \
	    test $$? -eq 1 || { echo "mask_layers.py passed a changed Activ"; exit 1; }
	@rm -f $(ECO_PNR)/masks_bad.gds
	@echo "mask_layers.py fails on an Activ change as it must"

# The routed ECO with the used spares highlighted, from the spare step's report.
eco-picture: $(ECO_PICTURE)

$(ECO_PICTURE): $(ECO_PNR)/final.odb eco/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(ECO_PNR)/final.def FLOW_PICTURE=$(abspath $@) \
	    ECO_SPARES=$(ECO_PNR)/reports/eco_spares.txt ECO_PATCH=$(ECO_PATCH) \
	    $(OPENROAD) -exit -no_splash -threads 4 eco/picture.tcl > $(ECO_PNR)/logs/picture.log 2>&1 \
	    || { tail -20 $(ECO_PNR)/logs/picture.log; exit 1; }
	@test -s $@

# TIMING ON SIGN-OFF'S PARASITICS
# The ECO's database with the parasitics of its own sign-off run at GRADE. The report gives the worst slack of
# every scene and the worst setup and hold paths through the used spares, which the spare step's report names.
ECO_SPEF = $(BUILD)/signoff/$(TOP)_eco$(if $(filter 7.5,$(GRADE)),_133).make/parasitics
ECO_TIMING = $(ECO_PNR)/reports/eco_timing_$(GRADE).txt

.PHONY: eco-timing

eco-timing:
	@test -s $(ECO_PNR)/final.odb && test -d $(ECO_SPEF) || { echo "eco-timing: no ECO database or no $(ECO_SPEF)"; exit 1; }
	@mkdir -p $(ECO_PNR)/logs
	CORE_PERIOD=$(GRADE) FLOW_THREADS=$(PNR_THREADS) FLOW_INPUT=$(ECO_PNR)/final.odb FLOW_SDC=$(ECO_SDC) \
	    FLOW_REPORTS=$(ECO_PNR)/reports ECO_SPEF_DIR=$(ECO_SPEF) ECO_TIMING=$(ECO_TIMING) \
	    ECO_TIMING_CELLS="$$(awk '/^eco_[0-9]+ spare_/ { print $$2 }' $(ECO_PNR)/reports/eco_spares.txt | tr '\n' ' ')" \
	    $(PNR) -exit -no_splash -threads $(PNR_THREADS) eco/timing.tcl > $(ECO_PNR)/logs/eco_timing_$(GRADE).log 2>&1 \
	    || { tail -20 $(ECO_PNR)/logs/eco_timing_$(GRADE).log; exit 1; }
	@head -4 $(ECO_TIMING)
	@grep -h "^eco:" $(ECO_TIMING)

# RELEASE 2.1 BENCHES
# The unit bench drives the register file's timeout and enable to the cycle, and the case runs the bench's
# line_timeout test, with ID read after each reset. Each must pass on the patched copy and fail on release 2.0's
# RTL, on those checks alone.
ECO_PERIOD ?= 8.51
ECO_UNIT_FILES = $(XCHECK_MODELS) rtl/clock_gate.sv rtl/register_file.sv
ECO_UNIT_BENCH = $(ECO_SRC)/tb/timeout_flag_tb.sv
ECO_CASE = +test=line_timeout +seed=14 +period_ns=$(ECO_PERIOD)
ECO_RUNS = $(ECO_DIR)/runs
# The checks that release 2.0 fails in the case, as parts of their log lines
ECO_CASE_MISSES = "ID reads 50504301" "ID in the first access after rst_n alone" \
    "ID in the first access after presetn alone" "ID in the first access after rst_n and presetn" \
    "line_timeout set with every channel stopped" "line_timeout set by a 16-cycle timeout" \
    "line_timeout set by the timeout after the scan stopped"

# eco_sim NAME, FILES, TOP, PLUSARGS
define eco_sim
	@mkdir -p $(ECO_RUNS)
	@printf '%s\n' $(2) > $(ECO_RUNS)/$(1).f
	@$(call unit_sim_run,$(ECO_RUNS)/$(1).f,$(3)) $(4) > $(ECO_RUNS)/$(1).log 2>&1; \
	    echo $$? > $(ECO_RUNS)/$(1).status
endef

.PHONY: eco-unit eco-unit-previous eco-case eco-case-previous

eco-unit: eco-source
	$(call eco_sim,unit,$(addprefix $(ECO_SRC)/,$(filter rtl/%,$(ECO_UNIT_FILES))) $(filter-out rtl/%,$(ECO_UNIT_FILES)) $(ECO_UNIT_BENCH),timeout_flag_tb,)
	@grep -h "^BENCH" $(ECO_RUNS)/unit.log | tail -6
	@test "$$(cat $(ECO_RUNS)/unit.status)" = 0 && test "$$(tail -1 $(ECO_RUNS)/unit.log)" = "BENCH PASS" \
	    || { echo "eco-unit: the timeout flag's bench failed on the patched RTL"; exit 1; }

eco-unit-previous: eco-source
	$(call eco_sim,unit_previous,$(ECO_UNIT_FILES) $(ECO_UNIT_BENCH),timeout_flag_tb,)
	@grep -h "^BENCH" $(ECO_RUNS)/unit_previous.log | head -8
	@grep -q "^BENCH FAIL" $(ECO_RUNS)/unit_previous.log && ! grep -q "^BENCH PASS" $(ECO_RUNS)/unit_previous.log \
	    || { echo "eco-unit-previous: the timeout flag's bench did not fail on release 2.0's RTL"; exit 1; }
	@echo "the timeout flag's bench fails on release 2.0's RTL as it must"

eco-case: eco-source
	$(call eco_sim,case,$(XCHECK_MODELS) $(ECO_RTL) $(ECO_SRC)/tb/pteropod_tb.sv,pteropod_tb,$(ECO_CASE))
	@grep -h "^BENCH TIMEOUT\|^BENCH ERROR\|^BENCH PASS\|^BENCH FAIL" $(ECO_RUNS)/case.log | head -16
	@test "$$(cat $(ECO_RUNS)/case.status)" = 0 && test "$$(tail -1 $(ECO_RUNS)/case.log)" = "BENCH PASS" \
	    || { echo "eco-case: the line_timeout run failed on the patched RTL"; exit 1; }

# Every expected miss must show, and no other error.
eco-case-previous: eco-source
	$(call eco_sim,case_previous,$(XCHECK_MODELS) $(RTL) $(ECO_SRC)/tb/pteropod_tb.sv,pteropod_tb,$(ECO_CASE))
	@grep -h "^BENCH ERROR\|^BENCH FAIL" $(ECO_RUNS)/case_previous.log | head -16
	@grep -q "^BENCH FAIL" $(ECO_RUNS)/case_previous.log && ! grep -q "^BENCH PASS" $(ECO_RUNS)/case_previous.log \
	    || { echo "eco-case-previous: the line_timeout run did not fail on release 2.0's RTL"; exit 1; }
	@printf '%s\n' $(ECO_CASE_MISSES) > $(ECO_RUNS)/case_misses.txt
	@grep "^BENCH ERROR" $(ECO_RUNS)/case_previous.log > $(ECO_RUNS)/case_previous.errors || true
	@while read -r miss; do grep -q -F "$$miss" $(ECO_RUNS)/case_previous.errors \
	    || { echo "eco-case-previous: no miss '$$miss' on release 2.0's RTL"; exit 1; }; done < $(ECO_RUNS)/case_misses.txt
	@! grep -v -F -f $(ECO_RUNS)/case_misses.txt $(ECO_RUNS)/case_previous.errors \
	    || { echo "eco-case-previous: release 2.0's RTL failed a check that the release does not change"; exit 1; }
	@echo "the line_timeout run fails on release 2.0's RTL on the release's checks alone"
