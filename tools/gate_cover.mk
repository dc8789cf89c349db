# CLOCK GATE COVERAGE
# Every bench run of design.json goes through poppy on the RTL with tb/gate_count.sv bound to each clock_gate,
# which prints the rising edges with the enable high at the end of the run. The kit's cell and SRAM models are
# read as in the four-state reset check.
GATE_COVER_DIR = $(BUILD)/gate_cover
GATE_COVER_THREADS = 4
GATE_COVER_SEED = 1
# A run that takes three times the bench's own budget is taken as hung. The merge cases' run, which checks latency
# since release 3.3, took just over the 40 s budget under the gate counters.
GATE_COVER_WALL = $$(( 3 * $(call bench_field,seconds) ))
GATE_COVER_BAD = tests/cases/gate_cover_bad
GATE_COVER_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                    $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/verilog/$(macro).v) \
                    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

bench_field = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1]))["bench"][sys.argv[2]]; \
    print(" ".join(value) if isinstance(value, list) else value)' $(DESIGN) $(1))

.PHONY: gate-cover

# The parser must refuse the truncated output of the bad case before the real runs are counted.
gate-cover:
	@rm -rf $(GATE_COVER_DIR) && mkdir -p $(GATE_COVER_DIR)
	@python3 scripts/gate_cover.py --design $(GATE_COVER_BAD)/bench.json $(GATE_COVER_BAD) \
	    > /dev/null 2> $(GATE_COVER_DIR)/bad.err; status=$$?; \
	    test $$status -ne 0 && grep -qF -f $(GATE_COVER_BAD)/expected_failure.txt $(GATE_COVER_DIR)/bad.err \
	    || { cat $(GATE_COVER_DIR)/bad.err; echo "gate-cover: the parser did not refuse $(GATE_COVER_BAD)"; exit 1; }
	@printf '%s\n' $(GATE_COVER_MODELS) $(RTL) $(call bench_field,files) tb/gate_count.sv > $(GATE_COVER_DIR)/files.f
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(DESIGN) \
	    > $(GATE_COVER_DIR)/plusargs.txt
	@$(SIM) --version > $(GATE_COVER_DIR)/version.txt 2>&1
	@run=0; while read -r plusargs; do \
	    run=$$((run + 1)); log=$(GATE_COVER_DIR)/run$$(printf %02d $$run).log; start=$$(date +%s%N); \
	    timeout $(GATE_COVER_WALL) $(SIM) sim -f $(GATE_COVER_DIR)/files.f --top $(call bench_field,top) \
	        --timescale $(call bench_field,timescale) -nospecify --seed $(GATE_COVER_SEED) \
	        --threads $(GATE_COVER_THREADS) --build-threads $(GATE_COVER_THREADS) $$plusargs \
	        < /dev/null > $$log 2>&1; status=$$?; \
	    echo "gate-cover: run $$run exit $$status in $$(( ($$(date +%s%N) - start) / 1000000 )) ms: $$plusargs"; \
	    test $$status -eq 0 || { tail -5 $$log; exit 1; }; \
	done < $(GATE_COVER_DIR)/plusargs.txt
	python3 scripts/gate_cover.py --design $(DESIGN) --counts $(GATE_COVER_DIR)/counts.tsv $(GATE_COVER_DIR) \
	    > $(GATE_COVER_DIR)/summary.txt
	@cat $(GATE_COVER_DIR)/summary.txt
