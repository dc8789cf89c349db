# PLACE AND ROUTE
PNR_DIR = $(BUILD)/pnr
PNR_THREADS = 8
PNR_NETLIST ?= $(SYNTH_NETLIST)
PNR_SDC ?= constraints/func.sdc
PNR_SHIFT_SDC = $(dir $(PNR_SDC))shift.sdc
PLACED_DEF = $(PNR_DIR)/placed.def
PLACED_NETLIST = $(PNR_DIR)/placed.v
PLACED_PICTURE = doc/figures/placed.png

# The compact part's outline, macro places, densities, pin windows and grid, read by the stages as a Tcl dictionary.
LAYOUT_JSON = flow/compact.json
LAYOUT_DESCRIPTION = $(PNR_DIR)/layout.tcl

$(LAYOUT_DESCRIPTION): $(LAYOUT_JSON) scripts/layout_dict.py
	@mkdir -p $(dir $@)
	python3 scripts/layout_dict.py $< $@
OPENROAD = openroad

# The extraction rules are nominal. Sign-off times the slow corner with every capacitance 12% above them and the
# fast corner 12% below, so the flow's timing on extracted wires and the hand-off views take the same factors.
RC_FACTOR_slow = 1.12
RC_FACTOR_fast = 0.88

PNR_ENV = CORE_PERIOD=$(LAYOUT_PERIOD) FLOW_LAYOUT=$(LAYOUT_DESCRIPTION) FLOW_THREADS=$(PNR_THREADS) FLOW_NETLIST=$(PNR_NETLIST) FLOW_SDC=$(PNR_SDC) FLOW_REPORTS=$(PNR_DIR)/reports \
    FLOW_DEF=$(PLACED_DEF) FLOW_VERILOG=$(PLACED_NETLIST) FLOW_RC_SLOW=$(RC_FACTOR_slow) FLOW_RC_FAST=$(RC_FACTOR_fast)

# Stage NAME, its inputs beyond the scripts, the stage whose database it reads, and settings of its own. Each
# stage reruns only when the hash of its scripts, inputs and command changes.
define pnr_stage
$(PNR_DIR)/$(1).sha: flow/setup.tcl $(LAYOUT_DESCRIPTION) flow/$(1).tcl $(2) $(if $(3),$(PNR_DIR)/$(3).odb) FORCE
	@tools/stamp.sh $$@ "$$$$($(PNR) -version) $(PNR_THREADS) $(PNR_NETLIST) $(PNR_SDC) $(LAYOUT_PERIOD)$(if $(4), $(4))" $$(filter-out FORCE,$$^)

$(PNR_DIR)/$(1).odb: $(PNR_DIR)/$(1).sha
	@mkdir -p $(PNR_DIR)/logs
	@echo "pnr: $(1)"
	@$(PNR_ENV) $(4) $(if $(3),FLOW_INPUT=$(PNR_DIR)/$(3).odb) FLOW_OUTPUT=$$@ /usr/bin/time -f '$(1) %e s %M KB' \
	    -o $(PNR_DIR)/logs/$(1).time $(PNR) -exit -no_splash -threads $(PNR_THREADS) flow/$(1).tcl \
	    > $(PNR_DIR)/logs/$(1).log 2>&1 || { tail -20 $(PNR_DIR)/logs/$(1).log; rm -f $$@; exit 1; }
	@cat $(PNR_DIR)/logs/$(1).time
endef

$(eval $(call pnr_stage,floorplan,$(PNR_NETLIST) $(PNR_SDC),))
$(eval $(call pnr_stage,macros,,floorplan))
$(eval $(call pnr_stage,pins,$(PNR_SDC),macros))
$(eval $(call pnr_stage,scan_swap,,pins))
$(eval $(call pnr_stage,grid,,scan_swap))
$(eval $(call pnr_stage,spares,$(PNR_SDC),grid))
$(eval $(call pnr_stage,global_place,$(PNR_SDC),spares))
$(eval $(call pnr_stage,scan_stitch,,global_place))
$(eval $(call pnr_stage,reset_tree,,scan_stitch))
$(eval $(call pnr_stage,repair,$(PNR_SDC),reset_tree))

$(PLACED_DEF) $(PLACED_NETLIST): $(PNR_DIR)/repair.odb
	@test -s $@ || { echo "$@ is missing: remove $< to place again"; exit 1; }

# The router draws no pictures, so the placed DEF is drawn by OpenROAD's viewer, offscreen.
$(PLACED_PICTURE): $(PLACED_DEF) flow/picture.tcl
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(PLACED_DEF) FLOW_PICTURE=$(abspath $@) \
	    $(OPENROAD) -exit -no_splash -threads 4 flow/picture.tcl > $(PNR_DIR)/logs/picture.log 2>&1 \
	    || { tail -20 $(PNR_DIR)/logs/picture.log; exit 1; }
	@test -s $@

.PHONY: floorplan place check-floorplan check-floorplan-routed check-floorplan-bad

floorplan: $(PNR_DIR)/grid.odb

place: $(PLACED_DEF) $(PLACED_NETLIST) $(PLACED_PICTURE)
	@cat $(PNR_DIR)/reports/place_summary.json

# FLOORPLAN CHECK
# The check must pass on the placed design and fail on the deliberately wrong case. On the routed DEF it also
# reads the routed summary, because cells added after placement change the utilization there.
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --lef-dir $(PDK_ROOT)/ihp-sg13g2/libs.ref --layout $(LAYOUT_JSON)
FLOORPLAN_SUMMARY ?= $(PNR_DIR)/reports/place_summary.json
FLOORPLAN_CHAINS ?= $(PNR_DIR)/reports/scan_chains.txt

check-floorplan: $(PLACED_DEF) $(LAYOUT_JSON)
	$(FLOORPLAN_CHECK) --def $(PLACED_DEF) --summary $(FLOORPLAN_SUMMARY) --chains $(FLOORPLAN_CHAINS)

check-floorplan-routed: $(PNR_DIR)/final.def $(LAYOUT_JSON)
	$(FLOORPLAN_CHECK) --def $(PNR_DIR)/final.def --summary $(FLOORPLAN_SUMMARY) --chains $(FLOORPLAN_CHAINS) \
	    --routed-summary $(PNR_DIR)/reports/route_summary.json

# The wrong case must fail with every fault that it was built to show, and a summary that lacks a figure must
# fail too. The routed case must print every line of its expected.txt and no other half-used spare, because its
# spare_regs_0_0 is used whole and its flop keeps only the reset on the high tie.
FLOORPLAN_BAD = tests/cases/floorplan_bad
SPARE_USED_BAD = tests/cases/spare_used_bad

# The compact part's wrong case is derived from the placed design: the die 40 um wider than the slot, BLOB1 moved,
# COEF1 turned and a pile of cells in column 2 that also lifts the utilization. Each line of its expected.txt must
# match the check's output on it and no line of the output on the placed design itself.
FLOORPLAN_BAD_COMPACT = tests/cases/floorplan_bad_compact
FLOORPLAN_BAD_COMPACT_DIR = $(PNR_DIR)/floorplan_bad_compact

$(FLOORPLAN_BAD_COMPACT_DIR)/placed.def: $(PLACED_DEF) $(FLOORPLAN_SUMMARY) $(LAYOUT_JSON) \
        $(FLOORPLAN_BAD_COMPACT)/derive.py scripts/check_floorplan.py
	python3 $(FLOORPLAN_BAD_COMPACT)/derive.py --def $(PLACED_DEF) --summary $(FLOORPLAN_SUMMARY) \
	    --layout $(LAYOUT_JSON) --lef-dir $(PDK_ROOT)/ihp-sg13g2/libs.ref --out $(FLOORPLAN_BAD_COMPACT_DIR)

check-floorplan-bad: $(FLOORPLAN_BAD_COMPACT_DIR)/placed.def $(LAYOUT_JSON)
	@mkdir -p $(PNR_DIR)
	@$(FLOORPLAN_CHECK) --def $(FLOORPLAN_BAD)/placed.def --summary $(FLOORPLAN_BAD)/place_summary.json \
	    --chains $(FLOORPLAN_BAD)/scan_chains.txt > $(PNR_DIR)/floorplan_bad.out; status=$$?; \
	    test $$status -eq 1 || { cat $(PNR_DIR)/floorplan_bad.out; echo "floorplan check ended with $$status"; exit 1; }; \
	    for key in $$(cat $(FLOORPLAN_BAD)/expected_faults.txt); do \
	        grep -q "^FAIL $$key:" $(PNR_DIR)/floorplan_bad.out || { echo "floorplan check missed $$key"; exit 1; }; \
	    done
	@$(FLOORPLAN_CHECK) --def $(FLOORPLAN_BAD)/placed.def --summary $(FLOORPLAN_BAD)/place_summary_incomplete.json \
	    --chains $(FLOORPLAN_BAD)/scan_chains.txt > $(PNR_DIR)/floorplan_bad.out; status=$$?; \
	    test $$status -eq 1 && grep -q "^FAIL inputs:" $(PNR_DIR)/floorplan_bad.out \
	    || { cat $(PNR_DIR)/floorplan_bad.out; echo "floorplan check accepted a summary without overflow"; exit 1; }
	@$(FLOORPLAN_CHECK) --def $(SPARE_USED_BAD)/final.def --summary $(FLOORPLAN_BAD)/place_summary.json \
	    --chains $(FLOORPLAN_BAD)/scan_chains.txt --routed-summary $(SPARE_USED_BAD)/route_summary.json \
	    > $(PNR_DIR)/floorplan_bad.out; status=$$?; \
	    test $$status -eq 1 || { cat $(PNR_DIR)/floorplan_bad.out; echo "floorplan check ended with $$status"; exit 1; }; \
	    while read -r line; do \
	        grep -qxF "$$line" $(PNR_DIR)/floorplan_bad.out || { echo "floorplan check missed: $$line"; exit 1; }; \
	    done < $(SPARE_USED_BAD)/expected.txt; \
	    test $$(grep -c "^FAIL spare_used:" $(PNR_DIR)/floorplan_bad.out) -eq $$(grep -c "^FAIL spare_used:" $(SPARE_USED_BAD)/expected.txt) \
	    || { grep "^FAIL spare_used:" $(PNR_DIR)/floorplan_bad.out; echo "floorplan check faults a used spare that is whole"; exit 1; }
	@$(FLOORPLAN_CHECK) --def $(SPARE_USED_BAD)/final.def --summary $(FLOORPLAN_BAD)/place_summary.json \
	    --chains $(FLOORPLAN_BAD)/scan_chains.txt > $(PNR_DIR)/floorplan_bad.out; status=$$?; \
	    test $$status -eq 1 && grep -q "^FAIL inputs: .* is routed" $(PNR_DIR)/floorplan_bad.out \
	    || { cat $(PNR_DIR)/floorplan_bad.out; echo "floorplan check took a routed DEF without its routed summary"; exit 1; }
	@$(FLOORPLAN_CHECK) --def $(PLACED_DEF) --summary $(FLOORPLAN_SUMMARY) --chains $(FLOORPLAN_CHAINS) \
	    > $(PNR_DIR)/floorplan_base.out; \
	    grep -q "^floorplan check \(passed\|FAILED\)" $(PNR_DIR)/floorplan_base.out \
	    && ! grep -q "^FAIL inputs:" $(PNR_DIR)/floorplan_base.out \
	    || { cat $(PNR_DIR)/floorplan_base.out; echo "floorplan check did not run on $(PLACED_DEF)"; exit 1; }
	@$(FLOORPLAN_CHECK) --def $(FLOORPLAN_BAD_COMPACT_DIR)/placed.def \
	    --summary $(FLOORPLAN_BAD_COMPACT_DIR)/place_summary.json --chains $(FLOORPLAN_CHAINS) \
	    > $(PNR_DIR)/floorplan_bad.out; status=$$?; \
	    test $$status -eq 1 || { cat $(PNR_DIR)/floorplan_bad.out; echo "floorplan check ended with $$status"; exit 1; }; \
	    while read -r pattern; do \
	        grep -qE "$$pattern" $(PNR_DIR)/floorplan_bad.out || { echo "floorplan check missed: $$pattern"; exit 1; }; \
	        ! grep -qE "$$pattern" $(PNR_DIR)/floorplan_base.out \
	        || { echo "the placed design already shows: $$pattern"; exit 1; }; \
	    done < $(FLOORPLAN_BAD_COMPACT)/expected.txt
	@rm -f $(PNR_DIR)/floorplan_bad.out $(PNR_DIR)/floorplan_base.out
	@echo "floorplan check fails on $(FLOORPLAN_BAD), $(SPARE_USED_BAD) and $(FLOORPLAN_BAD_COMPACT) as it must"

# CLOCK TREE AND ROUTE
# Every stage from the tree on times both modes at both corners. A trial may let global routing through with
# ROUTE_MAX_OVERFLOW tracks of overflow; the layout is then no result.
ROUTE_MAX_OVERFLOW = 0
BACKEND_INPUTS = $(PNR_SDC) $(PNR_SHIFT_SDC) flow/corners.tcl
FINAL_DEF = $(PNR_DIR)/final.def
FINAL_NETLIST = $(PNR_DIR)/final.v
FINAL_GDS = $(PNR_DIR)/final.gds
ROUTED_PICTURE = doc/figures/routed.png

$(eval $(call pnr_stage,clock_tree,$(BACKEND_INPUTS),repair))
$(eval $(call pnr_stage,route,$(BACKEND_INPUTS),clock_tree,FLOW_MAX_OVERFLOW=$(ROUTE_MAX_OVERFLOW)))
$(eval $(call pnr_stage,eco,$(BACKEND_INPUTS) flow/extracted.tcl scripts/scale_spef.py,route,FLOW_RC_SLOW=$(RC_FACTOR_slow) FLOW_RC_FAST=$(RC_FACTOR_fast)))
$(eval $(call pnr_stage,final,$(BACKEND_INPUTS) flow/extracted.tcl scripts/scale_spef.py,eco,FLOW_RC_SLOW=$(RC_FACTOR_slow) FLOW_RC_FAST=$(RC_FACTOR_fast)))

$(FINAL_DEF) $(FINAL_NETLIST): $(PNR_DIR)/final.odb
	@test -s $@ || { echo "$@ is missing: remove $< to finish again"; exit 1; }

$(ROUTED_PICTURE): $(FINAL_DEF) flow/picture.tcl
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(FINAL_DEF) FLOW_PICTURE=$(abspath $@) \
	    $(OPENROAD) -exit -no_splash -threads 4 flow/picture.tcl > $(PNR_DIR)/logs/routed_picture.log 2>&1 \
	    || { tail -20 $(PNR_DIR)/logs/routed_picture.log; exit 1; }
	@test -s $@

# The same layout with only the clock gates drawn, the labeler's in green.
GATES_PICTURE = doc/figures/clock_gates.png

$(GATES_PICTURE): $(FINAL_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(FINAL_DEF) FLOW_PICTURE=$(abspath $@) FLOW_GATES=1 \
	    $(OPENROAD) -exit -no_splash -threads 4 flow/picture.tcl > $(PNR_DIR)/logs/gates_picture.log 2>&1 \
	    || { tail -20 $(PNR_DIR)/logs/gates_picture.log; exit 1; }
	@test -s $@

# GDS
# The routed DEF is streamed with the same LEF views as the layout, and every cell and SRAM takes its layout
# from the kit's GDS.
PLATFORM_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
LAYOUT_LEFS = $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
              $(foreach macro,$(MACROS),$(firstword $(wildcard $(PLATFORM_LEF)/$(macro).lef) $(KIT)/sg13g2_sram/lef/$(macro).lef))
LAYOUT_GDS = $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/gds/$(macro).gds)
LAYER_MAP = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map

$(FINAL_GDS): $(FINAL_DEF) flow/gds.py
	python3 flow/gds.py --def $(FINAL_DEF) $(addprefix --lef ,$(LAYOUT_LEFS)) $(addprefix --gds ,$(LAYOUT_GDS)) \
	    --map $(LAYER_MAP) --top $(TOP) --out $@ > $(PNR_DIR)/logs/gds.log 2>&1 \
	    || { tail -20 $(PNR_DIR)/logs/gds.log; rm -f $@; exit 1; }
	@tail -1 $(PNR_DIR)/logs/gds.log

.PHONY: route gds check-clocks check-clocks-bad check-gray check-gray-bad report-gates report-spares spare-pairs \
    spare-pairs-bad

# The same layout with only the spare cells drawn, lane clusters in green and their ties in red.
SPARES_PICTURE = doc/figures/spares.png

$(SPARES_PICTURE): $(FINAL_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(FINAL_DEF) FLOW_PICTURE=$(abspath $@) FLOW_SPARES=1 \
	    $(OPENROAD) -exit -no_splash -threads 4 flow/picture.tcl > $(PNR_DIR)/logs/spares_picture.log 2>&1 \
	    || { tail -20 $(PNR_DIR)/logs/spares_picture.log; exit 1; }
	@test -s $@

route: $(FINAL_DEF) $(FINAL_NETLIST) $(ROUTED_PICTURE) $(GATES_PICTURE) $(SPARES_PICTURE)
	@cat $(PNR_DIR)/reports/global_route.txt $(PNR_DIR)/reports/route_summary.json

gds: $(FINAL_GDS)

# TARGETS THAT SIGN-OFF DOES NOT MEASURE
# The router measures the routed database with extracted wires and writes a table, and a short script holds
# the table to the limits. Each script must also fail on its wrong case.
# These read the constraints, so each runs at one grade (GRADE) in a folder of its own.
GRADE_DIR = $(PNR_DIR)/grade_$(GRADE)
CHECK_ENV = $(PNR_ENV) CORE_PERIOD=$(GRADE) FLOW_THREADS=$(CHECK_THREADS)
CLOCK_TABLE = $(GRADE_DIR)/clock_latency.tsv
SRAM_CLOCK_TABLE = $(GRADE_DIR)/sram_clocks.tsv
GRAY_TABLE = $(GRADE_DIR)/gray_buses.tsv

$(CLOCK_TABLE): $(PNR_DIR)/final.odb scripts/clock_latency.tcl flow/corners.tcl flow/extracted.tcl scripts/scale_spef.py $(PNR_SDC)
	@mkdir -p $(GRADE_DIR)
	$(CHECK_ENV) FLOW_INPUT=$< FLOW_TABLE=$@ FLOW_MACRO_TABLE=$(SRAM_CLOCK_TABLE) $(PNR) -exit -no_splash \
	    -threads $(CHECK_THREADS) scripts/clock_latency.tcl > $(GRADE_DIR)/clock_latency.log 2>&1 \
	    || { tail -20 $(GRADE_DIR)/clock_latency.log; rm -f $@; exit 1; }

$(GRAY_TABLE): $(PNR_DIR)/final.odb scripts/gray_buses.tcl flow/corners.tcl flow/extracted.tcl scripts/scale_spef.py $(PNR_SDC)
	@mkdir -p $(GRADE_DIR)
	$(CHECK_ENV) FLOW_INPUT=$< FLOW_TABLE=$@ $(PNR) -exit -no_splash -threads $(CHECK_THREADS) scripts/gray_buses.tcl \
	    > $(GRADE_DIR)/gray_buses.log 2>&1 || { tail -20 $(GRADE_DIR)/gray_buses.log; rm -f $@; exit 1; }

check-clocks: $(CLOCK_TABLE)
	python3 scripts/check_clocks.py $(CLOCK_TABLE) --macros $(SRAM_CLOCK_TABLE)

# SPARE CELLS
# A report: each spare cluster of the routed layout with its unit, place and cells by kind. SPARES_DEF =
# $(PLACED_DEF) reports the placed layout instead.
SPARES_DEF ?= $(FINAL_DEF)
SPARES_TABLE = $(PNR_DIR)/reports/spares.tsv

report-spares: $(SPARES_DEF) scripts/report_spares.py
	python3 scripts/report_spares.py --def $(SPARES_DEF) --lef-dir $(PDK_ROOT)/ihp-sg13g2/libs.ref --out $(SPARES_TABLE)

# Release 1.2's lane cells, each paired with the nearest free spare of its kind in its lane's cluster.
SPARE_PAIRS = python3 scripts/spare_pairs.py --lef-dir $(PDK_ROOT)/ihp-sg13g2/libs.ref
SPARE_PAIRS_BAD = tests/cases/spare_pairs_bad

spare-pairs: $(SPARES_DEF) scripts/spare_pairs.py
	$(SPARE_PAIRS) $(SPARES_DEF)

# The wrong case must end with 1 and print every line of its expected.txt.
spare-pairs-bad:
	@mkdir -p $(PNR_DIR)
	@$(SPARE_PAIRS) $(SPARE_PAIRS_BAD)/final.def > $(PNR_DIR)/spare_pairs_bad.out 2>&1; status=$$?; \
	    cat $(PNR_DIR)/spare_pairs_bad.out; \
	    test $$status -eq 1 || { echo "scripts/spare_pairs.py ended with $$status on $(SPARE_PAIRS_BAD)"; exit 1; }; \
	    while IFS= read -r line; do \
	        grep -qxF "$$line" $(PNR_DIR)/spare_pairs_bad.out || { echo "scripts/spare_pairs.py missed: $$line"; exit 1; }; \
	    done < $(SPARE_PAIRS_BAD)/expected.txt
	@rm -f $(PNR_DIR)/spare_pairs_bad.out
	@echo "scripts/spare_pairs.py fails on $(SPARE_PAIRS_BAD) as it must"

# CLOCK GATE ENABLES
# A report, not a check: the enable slack of every clock gate and the delay of the branch below it, by group.
# Sign-off times these paths with the rest.
GATE_TABLE = $(GRADE_DIR)/gate_enables.tsv

$(GATE_TABLE): $(PNR_DIR)/final.odb scripts/gate_enables.tcl flow/corners.tcl flow/extracted.tcl scripts/scale_spef.py $(PNR_SDC)
	@mkdir -p $(GRADE_DIR)
	$(CHECK_ENV) FLOW_INPUT=$< FLOW_TABLE=$@ $(PNR) -exit -no_splash -threads $(CHECK_THREADS) scripts/gate_enables.tcl \
	    > $(GRADE_DIR)/gate_enables.log 2>&1 || { tail -20 $(GRADE_DIR)/gate_enables.log; rm -f $@; exit 1; }

report-gates: $(GATE_TABLE)
	python3 scripts/gate_enables.py $(GATE_TABLE)

check-gray: $(GRAY_TABLE)
	python3 scripts/check_gray.py $(GRAY_TABLE)

# A wrong case passes only if the script ends with 1 and names every fault that the case was built to show.
define expect_faults
	@mkdir -p $(PNR_DIR)
	@python3 $(1) $(2)/$(3) > $(PNR_DIR)/$(notdir $(2)).out 2>&1; status=$$?; cat $(PNR_DIR)/$(notdir $(2)).out; \
	    test $$status -eq 1 || { echo "$(1) ended with $$status on $(2)"; exit 1; }; \
	    for key in $$(cat $(2)/expected_faults.txt); do \
	        grep -q "^FAIL $$key:" $(PNR_DIR)/$(notdir $(2)).out || { echo "$(1) missed $$key"; exit 1; }; \
	    done
	@rm -f $(PNR_DIR)/$(notdir $(2)).out
	@echo "$(1) fails on $(2) as it must"
endef

check-clocks-bad:
	$(call expect_faults,scripts/check_clocks.py,tests/cases/clocks_bad,clock_latency.tsv --macros tests/cases/clocks_bad/sram_clocks.tsv)

check-gray-bad:
	$(call expect_faults,scripts/check_gray.py,tests/cases/gray_bad,gray_buses.tsv)

# HANDOFF
# The chip's views of the block, from the routed database. GDS, abstract, netlist and parasitics serve both speed
# grades. Each grade has its own constraints and timing models, named pteropod_ at the standard grade's 8.51 ns and
# pteropod_133_ at 7.5 ns. Each timing model is written in a session that loads only its own corner, from its
# grade's constraints without the driving cell, which the chip supplies. The models run on 4 threads each, so that
# two in parallel stay within 8.
HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_RUN = $(HANDOFF_DIR)/run
HANDOFF_MODEL_THREADS = 4
HANDOFF_SPEF = $(HANDOFF_RUN)/pteropod_nominal.spef
HANDOFF_LAYOUT = $(HANDOFF_DIR)/pteropod.lef $(HANDOFF_DIR)/pteropod.v $(HANDOFF_SPEF)
HANDOFF_CORNERS = slow fast
HANDOFF_GRADES = 8.51 7.5
HANDOFF_NAME_8.51 = pteropod
HANDOFF_NAME_7.5 = pteropod_133

# Views of one grade, by period (and corner)
handoff_sdc = $(HANDOFF_DIR)/$(HANDOFF_NAME_$(1))_func.sdc
handoff_model = $(HANDOFF_DIR)/$(HANDOFF_NAME_$(1))_$(2).lib
handoff_grade_run = $(HANDOFF_RUN)/grade_$(1)
handoff_model_sdc = $(call handoff_grade_run,$(1))/model_func.sdc
handoff_libraries = $(call handoff_grade_run,$(1))/model_$(2).libraries
handoff_grade_views = $(call handoff_sdc,$(1)) $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_model,$(1),$(corner)))

HANDOFF_SHARED = $(HANDOFF_DIR)/pteropod.gds $(HANDOFF_DIR)/pteropod.lef $(HANDOFF_DIR)/pteropod.v \
                 $(HANDOFF_DIR)/pteropod_slow.spef $(HANDOFF_DIR)/pteropod_fast.spef $(HANDOFF_DIR)/pteropod_shift.sdc
HANDOFF_VIEWS = $(HANDOFF_SHARED) $(foreach grade,$(HANDOFF_GRADES),$(call handoff_grade_views,$(grade)))

# handoff_copy VIEW, SOURCE
define handoff_copy
$(HANDOFF_RUN)/$(1).sha: $(2) FORCE
	@tools/stamp.sh $$@ "$(2)" $$(filter-out FORCE,$$^)

$(HANDOFF_DIR)/$(1): $(HANDOFF_RUN)/$(1).sha
	cp $(2) $$@
endef

$(eval $(call handoff_copy,pteropod.gds,$(FINAL_GDS)))

$(HANDOFF_RUN)/layout.sha: flow/handoff.tcl $(PNR_DIR)/final.odb FORCE
	@tools/stamp.sh $@ "$$($(PNR) -version) $(PNR_THREADS)" $(filter-out FORCE,$^)

$(HANDOFF_LAYOUT) &: $(HANDOFF_RUN)/layout.sha
	@echo "handoff: abstract, netlist and parasitics"
	@rm -f $(HANDOFF_LAYOUT)
	@mkdir -p $(HANDOFF_RUN)
	@FLOW_THREADS=$(PNR_THREADS) FLOW_INPUT=$(PNR_DIR)/final.odb HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SPEF=$(HANDOFF_SPEF) \
	    /usr/bin/time -f 'layout %e s %M KB' -o $(HANDOFF_RUN)/layout.time \
	    $(PNR) -exit -no_splash -threads $(PNR_THREADS) flow/handoff.tcl > $(HANDOFF_RUN)/layout.log 2>&1 \
	    || { tail -20 $(HANDOFF_RUN)/layout.log; rm -f $(HANDOFF_LAYOUT); exit 1; }
	@for view in $(HANDOFF_LAYOUT); do test -s $$view || { echo "$$view is missing"; exit 1; }; done
	@cat $(HANDOFF_RUN)/layout.time

$(HANDOFF_DIR)/pteropod_%.spef: $(HANDOFF_SPEF) scripts/scale_spef.py
	python3 scripts/scale_spef.py --spef $< --factor $(RC_FACTOR_$*) --out $@

# STAND-ALONE CONSTRAINTS
# The block's constraints source sign-off's helper, whose at_mean_arrival finds each clock's reference pin for the
# port budgets. The chip has no such file, so a session on the hand-off netlist with both corners' SPEFs asks the
# helper for each clock's pin (the open timer runs it, as sign-off does), and the hand-off SDC names those pins
# in place of the helper. Each grade's SDC is generated from the functional constraints with the period fixed,
# because the chip reads it without CORE_PERIOD.
HANDOFF_VIEW_ENV = HANDOFF_NETLIST=$(HANDOFF_DIR)/pteropod.v HANDOFF_SPEF_SLOW=$(HANDOFF_DIR)/pteropod_slow.spef \
    HANDOFF_SPEF_FAST=$(HANDOFF_DIR)/pteropod_fast.spef
HANDOFF_NETLIST_VIEWS = flow/handoff_views.tcl $(HANDOFF_DIR)/pteropod.v $(HANDOFF_DIR)/pteropod_slow.spef \
    $(HANDOFF_DIR)/pteropod_fast.spef
handoff_helper_sdc = $(HANDOFF_RUN)/$(if $(filter shift,$(1)),shift,grade_$(1)/func)_helper.sdc
handoff_references = $(HANDOFF_RUN)/$(if $(filter shift,$(1)),shift,grade_$(1)/func)_references.tsv

# handoff_stand_alone GRADE or shift, MODE, HAND-OFF SDC
define handoff_stand_alone
$(basename $(call handoff_references,$(1))).sha: flow/handoff_references.tcl $(HANDOFF_NETLIST_VIEWS) \
    $(call handoff_helper_sdc,$(1)) FORCE
	@tools/stamp.sh $$@ "$$$$($(OPENROAD) -version) $(HANDOFF_MODEL_THREADS) $(2)" $$(filter-out FORCE,$$^)

$(call handoff_references,$(1)): $(basename $(call handoff_references,$(1))).sha
	@echo "handoff: port references of $(notdir $(3))"
	@HANDOFF_MODE=$(2) HANDOFF_SDC=$(call handoff_helper_sdc,$(1)) HANDOFF_REFERENCES=$$@ $(HANDOFF_VIEW_ENV) \
	    FLOW_THREADS=$(HANDOFF_MODEL_THREADS) /usr/bin/time -f 'references $(1) %e s %M KB' \
	    -o $$(basename $$@).time $(OPENROAD) -exit -no_splash -threads $(HANDOFF_MODEL_THREADS) \
	    flow/handoff_references.tcl > $$(basename $$@).log 2>&1 \
	    || { tail -20 $$(basename $$@).log; rm -f $$@; exit 1; }
	@cat $$@ $$(basename $$@).time

$(3): $(call handoff_helper_sdc,$(1)) $(call handoff_references,$(1)) scripts/handoff_sdc.py
	python3 scripts/handoff_sdc.py --references $(call handoff_references,$(1)) $$< $$@
endef

$(call handoff_helper_sdc,shift): $(PNR_SHIFT_SDC)
	@mkdir -p $(dir $@)
	cp $< $@

$(eval $(call handoff_stand_alone,shift,shift,$(HANDOFF_DIR)/pteropod_shift.sdc))

# handoff_constraints PERIOD
# The driving-cell lines name a library cell, so they are filtered out of the models' copy rather than kept in a
# second copy of the constraints.
define handoff_constraints
$(call handoff_helper_sdc,$(1)): $(PNR_SDC) scripts/grade_sdc.py
	@mkdir -p $$(dir $$@)
	python3 scripts/grade_sdc.py --period $(1) $$< $$@

$(call handoff_model_sdc,$(1)): $(call handoff_sdc,$(1))
	@mkdir -p $$(dir $$@)
	sed '/^[[:space:]]*set_driving_cell/d' $$< > $$@
	@! grep -n set_driving_cell $$@ || { echo "$$@ still sets a driving cell"; rm -f $$@; exit 1; }
endef

# handoff_timing_model PERIOD, CORNER
define handoff_timing_model
$(call handoff_grade_run,$(1))/model_$(2).sha: flow/timing_model.tcl $(call handoff_model_sdc,$(1)) \
    $(HANDOFF_DIR)/pteropod_$(2).spef $(PNR_DIR)/final.odb FORCE
	@tools/stamp.sh $$@ "$$$$($(PNR) -version) $(HANDOFF_MODEL_THREADS) $(2) $(call handoff_model,$(1),$(2))" \
	    $$(filter-out FORCE,$$^)

$(call handoff_model,$(1),$(2)): $(call handoff_grade_run,$(1))/model_$(2).sha
	@echo "handoff: $(notdir $(call handoff_model,$(1),$(2))), clk_core at $(1) ns"
	@FLOW_THREADS=$(HANDOFF_MODEL_THREADS) FLOW_INPUT=$(PNR_DIR)/final.odb FLOW_OUTPUT=$$@ HANDOFF_CORNER=$(2) \
	    HANDOFF_SDC=$(call handoff_model_sdc,$(1)) HANDOFF_SPEF=$(HANDOFF_DIR)/pteropod_$(2).spef \
	    HANDOFF_LIBRARIES=$(call handoff_libraries,$(1),$(2)) \
	    /usr/bin/time -f '$(notdir $(call handoff_model,$(1),$(2))) %e s %M KB' \
	    -o $(call handoff_grade_run,$(1))/model_$(2).time \
	    $(PNR) -exit -no_splash -threads $(HANDOFF_MODEL_THREADS) flow/timing_model.tcl \
	    > $(call handoff_grade_run,$(1))/model_$(2).log 2>&1 \
	    || { tail -20 $(call handoff_grade_run,$(1))/model_$(2).log; rm -f $$@; exit 1; }
	@test -s $$@
	@cat $(call handoff_grade_run,$(1))/model_$(2).time
endef

$(foreach grade,$(HANDOFF_GRADES),$(eval $(call handoff_constraints,$(grade))))
$(foreach grade,$(HANDOFF_GRADES),$(eval $(call handoff_stand_alone,$(grade),func,$(call handoff_sdc,$(grade)))))
$(foreach grade,$(HANDOFF_GRADES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call handoff_timing_model,$(grade),$(corner)))))

.PHONY: handoff

handoff: $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF_VIEWS)

# HANDOFF CHECK
# Each corner is timed in sessions of its own: the hand-off netlist with its SPEF (flat), the corner's model in a
# wrapper with the block's ports (model), and the routed database with the router's extraction (tree). Each
# hand-off SDC is read in a session of the open timer that loads only the hand-off netlist, both SPEFs and the
# kit's views (handoff), beside the original constraints that source sign-off's helper (helper). The script then
# holds the abstract to the routed DEF and the sessions' tables to one another. Sessions run on CHECK_THREADS
# (4), so that two in parallel stay within 8. The check runs at one grade (GRADE), with that grade's models and
# constraints and a folder of its own.
HANDOFF_CHECK_DIR = $(HANDOFF_DIR)/check_$(GRADE)
HANDOFF_SIDES = flat model tree
HANDOFF_TABLES = $(foreach corner,$(HANDOFF_CORNERS),\
                 $(foreach side,$(HANDOFF_SIDES),$(HANDOFF_CHECK_DIR)/$(side)_$(corner).tsv))
HANDOFF_CHECK = python3 scripts/check_handoff.py

# handoff_table SIDE, CORNER
define handoff_table
$(HANDOFF_CHECK_DIR)/$(1)_$(2).tsv: scripts/handoff_timing.tcl scripts/scale_spef.py $(HANDOFF_SHARED) \
    $(call handoff_grade_views,$(GRADE)) $(PNR_DIR)/final.odb
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@echo "handoff check: $(1) $(2), clk_core at $(GRADE) ns"
	@CORE_PERIOD=$(GRADE) HANDOFF_SIDE=$(1) HANDOFF_CORNER=$(2) HANDOFF_TABLE=$$@ HANDOFF_RUN=$(HANDOFF_CHECK_DIR) \
	    HANDOFF_NETLIST=$(HANDOFF_DIR)/pteropod.v HANDOFF_SPEF=$(HANDOFF_DIR)/pteropod_$(2).spef \
	    HANDOFF_RC=$(RC_FACTOR_$(2)) \
	    HANDOFF_MODEL=$(call handoff_model,$(GRADE),$(2)) FLOW_INPUT=$(PNR_DIR)/final.odb \
	    FLOW_THREADS=$(CHECK_THREADS) /usr/bin/time -f '$(1) $(2) %e s %M KB' \
	    -o $(HANDOFF_CHECK_DIR)/$(1)_$(2).time $(PNR) -exit -no_splash -threads $(CHECK_THREADS) \
	    scripts/handoff_timing.tcl > $(HANDOFF_CHECK_DIR)/$(1)_$(2).log 2>&1 \
	    || { tail -20 $(HANDOFF_CHECK_DIR)/$(1)_$(2).log; rm -f $$@; exit 1; }
	@cat $(HANDOFF_CHECK_DIR)/$(1)_$(2).time
endef

$(foreach corner,$(HANDOFF_CORNERS),$(foreach side,$(HANDOFF_SIDES),$(eval $(call handoff_table,$(side),$(corner)))))

# handoff_constraint_table FOLDER, SIDE, MODE, SDC
define handoff_constraint_table
$(HANDOFF_DIR)/$(1)/$(2)_$(3).tsv: scripts/handoff_constraints.tcl $(HANDOFF_NETLIST_VIEWS) $(4)
	@mkdir -p $$(dir $$@)
	@echo "handoff check: $(notdir $(4)) ($(2)) in $(1)"
	@HANDOFF_SIDE=$(2) HANDOFF_MODE=$(3) HANDOFF_SDC=$(4) HANDOFF_TABLE=$$@ $(HANDOFF_VIEW_ENV) \
	    FLOW_THREADS=$(CHECK_THREADS) /usr/bin/time -f '$(2) $(3) %e s %M KB' -o $$(basename $$@).time \
	    $(OPENROAD) -exit -no_splash -threads $(CHECK_THREADS) scripts/handoff_constraints.tcl \
	    > $$(basename $$@).log 2>&1 || { tail -20 $$(basename $$@).log; rm -f $$@; exit 1; }
	@cat $$(basename $$@).time
endef

$(foreach grade,$(HANDOFF_GRADES),\
    $(eval $(call handoff_constraint_table,check_$(grade),handoff,func,$(call handoff_sdc,$(grade)))) \
    $(eval $(call handoff_constraint_table,check_$(grade),helper,func,$(call handoff_helper_sdc,$(grade)))) \
    $(eval $(call handoff_constraint_table,check_$(grade),handoff,shift,$(HANDOFF_DIR)/pteropod_shift.sdc)) \
    $(eval $(call handoff_constraint_table,check_$(grade),helper,shift,$(call handoff_helper_sdc,shift))))
HANDOFF_CONSTRAINT_TABLES = $(foreach side,handoff helper,$(foreach mode,func shift,$(HANDOFF_CHECK_DIR)/$(side)_$(mode).tsv))

.PHONY: check-handoff check-handoff-bad

check-handoff: $(HANDOFF_TABLES) $(HANDOFF_CONSTRAINT_TABLES) $(HANDOFF_DIR)/pteropod.lef $(FINAL_DEF)
	$(if $(HANDOFF_NAME_$(GRADE)),,$(error GRADE $(GRADE) is no grade of the block: 8.51 or 7.5))
	$(HANDOFF_CHECK) --lef $(HANDOFF_DIR)/pteropod.lef --def $(FINAL_DEF) \
	    $(foreach corner,$(HANDOFF_CORNERS),--model $(call handoff_model,$(GRADE),$(corner))) \
	    $(foreach corner,$(HANDOFF_CORNERS),--model-libraries $(call handoff_libraries,$(GRADE),$(corner))) \
	    --model-sdc $(call handoff_model_sdc,$(GRADE)) --sdc $(call handoff_sdc,$(GRADE)) \
	    --sdc $(HANDOFF_DIR)/pteropod_shift.sdc --tables $(HANDOFF_CHECK_DIR) --out $(HANDOFF_CHECK_DIR)/results.tsv

# Each wrong case must fail with exactly the faults that it was built to show: the first with wrong views and
# figures, the second with tables and lists that are missing, cut short or unreadable, and a DEF without its pins.
# The third holds the standard grade's SDC as release 2.0 handed it off, still sourcing the helper, and the build's
# own shift SDC with its write pointer pattern misspelt, so that it names no cell. Both are read in real sessions on
# the hand-off views and compared with the original constraints of the standard grade. The fourth is the build's own
# standard grade SDC with set_propagated_clock put back behind clock_tree_built, as release 2.1 handed it off, so
# that it reads with ideal clocks and fails on nothing else. The two taken from the build name the build's own
# reference pins, which change with every layout.
HANDOFF_BAD = tests/cases/handoff_bad
HANDOFF_BAD_TABLES = tests/cases/handoff_bad_tables
HANDOFF_BAD_SDC = tests/cases/handoff_bad_sdc
HANDOFF_BAD_SDC_DIR = $(HANDOFF_DIR)/check_bad_sdc
HANDOFF_BAD_VIEWS = --lef $(HANDOFF_BAD)/pteropod.lef --model $(HANDOFF_BAD)/pteropod_slow.lib \
    --model $(HANDOFF_BAD)/pteropod_fast.lib

$(eval $(call handoff_constraint_table,check_bad_sdc,handoff,func,$(HANDOFF_BAD_SDC)/pteropod_func.sdc))
$(eval $(call handoff_constraint_table,check_bad_sdc,handoff,shift,$(HANDOFF_BAD_SDC_DIR)/pteropod_shift.sdc))

$(HANDOFF_BAD_SDC_DIR)/pteropod_shift.sdc: $(HANDOFF_DIR)/pteropod_shift.sdc $(HANDOFF_BAD_SDC)/misspelt.sed
	@mkdir -p $(dir $@)
	sed -f $(HANDOFF_BAD_SDC)/misspelt.sed $< > $@
	@grep -q 'wr_grey' $@ || { echo "$@ has no misspelt pattern"; rm -f $@; exit 1; }

$(HANDOFF_BAD_SDC_DIR)/helper_%.tsv: $(HANDOFF_DIR)/check_8.51/helper_%.tsv
	@mkdir -p $(dir $@)
	cp $< $@

HANDOFF_IDEAL_SDC = tests/cases/handoff_ideal_sdc
HANDOFF_IDEAL_SDC_DIR = $(HANDOFF_DIR)/check_ideal_sdc

$(HANDOFF_IDEAL_SDC_DIR)/pteropod_func.sdc: $(call handoff_sdc,8.51) $(HANDOFF_IDEAL_SDC)/ideal.sed
	@mkdir -p $(dir $@)
	sed -f $(HANDOFF_IDEAL_SDC)/ideal.sed $< > $@
	@grep -q '^if {\[info exists ::clock_tree_built\]' $@ || { echo "$@ has no conditional propagation"; rm -f $@; exit 1; }

$(eval $(call handoff_constraint_table,check_ideal_sdc,handoff,func,$(HANDOFF_IDEAL_SDC_DIR)/pteropod_func.sdc))

$(HANDOFF_IDEAL_SDC_DIR)/helper_func.tsv: $(HANDOFF_DIR)/check_8.51/helper_func.tsv
	@mkdir -p $(dir $@)
	cp $< $@

# handoff_bad CASE, ARGUMENTS
define handoff_bad
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@$(HANDOFF_CHECK) $(2) > $(HANDOFF_CHECK_DIR)/$(notdir $(1)).out 2>&1; \
	    status=$$?; grep "^FAIL" $(HANDOFF_CHECK_DIR)/$(notdir $(1)).out; \
	    test $$status -eq 1 || { echo "hand-off check ended with $$status on $(1)"; exit 1; }; \
	    sort -u $(1)/expected_faults.txt > $(HANDOFF_CHECK_DIR)/$(notdir $(1)).expected; \
	    sed -n 's/^FAIL \([^ ]*\): .*/\1/p' $(HANDOFF_CHECK_DIR)/$(notdir $(1)).out | sort -u \
	    | diff $(HANDOFF_CHECK_DIR)/$(notdir $(1)).expected - \
	    || { echo "hand-off check: faults on $(1) differ from $(1)/expected_faults.txt"; exit 1; }
	@echo "hand-off check fails on $(1) as it must"
endef

check-handoff-bad: $(foreach side,handoff helper,$(foreach mode,func shift,$(HANDOFF_BAD_SDC_DIR)/$(side)_$(mode).tsv)) \
    $(HANDOFF_IDEAL_SDC_DIR)/handoff_func.tsv $(HANDOFF_IDEAL_SDC_DIR)/helper_func.tsv
	$(call handoff_bad,$(HANDOFF_BAD),$(HANDOFF_BAD_VIEWS) --def $(HANDOFF_BAD)/final.def \
	    --model-libraries $(HANDOFF_BAD)/model_slow.libraries --model-libraries $(HANDOFF_BAD)/model_fast.libraries \
	    --model-sdc $(HANDOFF_BAD)/model_func.sdc --tables $(HANDOFF_BAD))
	$(call handoff_bad,$(HANDOFF_BAD_TABLES),$(HANDOFF_BAD_VIEWS) --def $(HANDOFF_BAD_TABLES)/final.def \
	    --model-libraries $(HANDOFF_BAD_TABLES)/model_slow.libraries \
	    --model-libraries $(HANDOFF_BAD_TABLES)/model_fast.libraries \
	    --model-sdc $(HANDOFF_BAD_TABLES)/model_func.sdc --tables $(HANDOFF_BAD_TABLES))
	$(call handoff_bad,$(HANDOFF_BAD_SDC),--sdc-only --sdc $(HANDOFF_BAD_SDC)/pteropod_func.sdc \
	    --sdc $(HANDOFF_BAD_SDC_DIR)/pteropod_shift.sdc --tables $(HANDOFF_BAD_SDC_DIR))
	$(call handoff_bad,$(HANDOFF_IDEAL_SDC),--sdc-only --sdc $(HANDOFF_IDEAL_SDC_DIR)/pteropod_func.sdc \
	    --tables $(HANDOFF_IDEAL_SDC_DIR))
