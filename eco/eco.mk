# Release 1.2: writable counters, as an ECO on release 1.1's final database

ECO         = $(BUILD_DIR)/eco
ECO_SRC     = $(ECO)/src
ECO_RESULTS = $(WORK)/results/asap7/$(TOP)/eco
ECO_REPORTS = $(WORK)/reports/asap7/$(TOP)/eco
ECO_LOGS    = $(WORK)/logs/asap7/$(TOP)/eco
ECO_START  ?= $(OUT)/final.odb
# Threads of the ECO's router, fixed so that its runs repeat exactly
ECO_ROUTE_THREADS = 8
# 1: obstructions keep new wires at the non-default spacing of held clock
# wires (eco/eco_route_nets.tcl); release 1.2's run r20 was made with 0
ECO_NDR_GUARD ?= 0
ECO_RTL     = $(foreach file,$(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))'),$(CURDIR)/$(file))
ECO_ORFS    = $(ORFS) FLOW_VARIANT=eco DONT_USE_CELLS="$(DONT_USE)" FILL_CELLS="$(FILL)"

.PHONY: eco-src eco-synth eco-diff eco-patch eco-patch-faults eco-netlist eco-route eco-final eco-layout eco-signoff eco-own-checks eco-bench

# Patched copy of the RTL, testbench, model and cases
eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/cases tests/test_model.py $(ECO_SRC)/tests/
	for patch in eco/patches/*.patch; do echo "eco-src: $$patch"; patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done

# Synthesis of the patched RTL with the settings of release 1.1
eco-synth: eco-src macros
	$(ORFS) FLOW_VARIANT=eco DONT_USE_CELLS="$(SYNTH_DONT_USE)" VERILOG_FILES="$(ECO_RTL)" synth
	mkdir -p $(ECO)
	cp -p $(ECO_RESULTS)/1_2_yosys.v $(ECO)/synth.v

# Netlist difference and its edit list
# The Liberty files give each cell's function to the comparison. Only the
# modules that the RTL patch changes can change a register's next state.
ECO_LIBERTY = $(wildcard $(KIT_LIBS)/asap7sc7p5t_*_LVT_SS_nldm_*.lib*) \
              $(KIT_LIBS)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(KIT_LIBS)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
ECO_SCOPE   = axi_regs. counters.

ECO_MAP_LIBERTY = $(wildcard $(foreach family,AO INVBUF OA SIMPLE,$(KIT_LIBS)/asap7sc7p5t_$(family)_LVT_SS_nldm_*.lib*))

eco-diff: eco-synth
	mkdir -p $(ECO)/diff
	python3 eco/netlist_patch.py $(OUT)/synth.v $(ECO)/synth.v --scope $(ECO_SCOPE) \
	  --liberty $(filter-out %FAKE.lib,$(ECO_LIBERTY)) --patch $(ECO)/diff/copy.txt --report $(ECO)/diff/report.txt

# Patch logic on release 1.1's nets, proved against the patched synthesis
eco-patch: eco-synth
	python3 eco/delta_patch.py $(OUT)/synth.v $(ECO)/synth.v --delta eco/delta.v --scope $(ECO_SCOPE) \
	  --liberty $(filter-out %FAKE.lib,$(ECO_LIBERTY)) --map-liberty $(ECO_MAP_LIBERTY) \
	  --dont-use $(foreach pattern,$(SYNTH_DONT_USE),'$(pattern)') --patch $(ECO)/patch.txt --report $(ECO)/patch_report.txt

# Faulty copies of the patch logic, each of which the proof must refuse
eco-patch-faults:
	@for case in tests/cases/eco_delta_fault_*.patch; do \
	  folder=$(ECO)/faults/$$(basename $$case .patch); rm -rf $$folder; mkdir -p $$folder/eco; \
	  cp eco/delta.v $$folder/eco/ && patch -p1 -s -d $$folder < $$case || exit 1; \
	  if python3 eco/delta_patch.py $(OUT)/synth.v $(ECO)/synth.v --delta $$folder/eco/delta.v --scope $(ECO_SCOPE) \
	       --liberty $(filter-out %FAKE.lib,$(ECO_LIBERTY)) --map-liberty $(ECO_MAP_LIBERTY) \
	       --dont-use $(foreach pattern,$(SYNTH_DONT_USE),'$(pattern)') --patch $$folder/patch.txt \
	       --report $$folder/report.txt > $$folder/log.txt 2>&1; then \
	    echo "eco-patch-faults: $$case passed the proof"; exit 1; \
	  fi; \
	  echo "eco-patch-faults: $$case refused: $$(tail -1 $$folder/log.txt | cut -c1-160)"; \
	done

# Edits, placement and repair of the new cells on the start database
eco-netlist:
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/eco_netlist.tcl RUN_LOG_NAME_STEM=eco_netlist \
	  TFU_ECO_START=$(ECO_START) TFU_ECO_PATCH=$(ECO)/patch.txt TFU_ECO_OUT=$(ECO_RESULTS)/eco_netlist.odb \
	  TFU_ECO_ADDED=$(ECO)/added_cells.txt TFU_ECO_PLACED=$(ECO_RESULTS)/eco_placed.odb

# Route of the changed nets around the held wires, antenna repair and fill
# The router runs in a scratch session from the full DEF, in which every net
# that keeps its wires is special. Its DEF gives only the changed nets'
# wiring, which is spliced into the full DEF. The database is written under
# its final name only once every held net's wiring is found unchanged.
ECO_ROUTE_FILES = TFU_ECO_CHANGED=$(ECO_RESULTS)/eco_route_changed.txt \
                  TFU_ECO_FREED=$(ECO_REPORTS)/eco_route_freed.txt TFU_ECO_ADDED=$(ECO)/added_cells.txt \
                  TFU_ECO_RESTORE=$(ECO_RESULTS)/eco_route_restore.tcl \
                  TFU_ECO_CENSUS_IN=$(ECO_REPORTS)/eco_route_census_in.txt \
                  TFU_ECO_CENSUS_OUT=$(ECO_REPORTS)/eco_route_census_out.txt \
                  TFU_DEF_FULL=$(ECO_RESULTS)/eco_route_full.def \
                  TFU_DEF_ROUTED=$(ECO_RESULTS)/eco_route_routed.def \
                  TFU_DEF_SPLICED=$(ECO_RESULTS)/eco_route_spliced.def \
                  TFU_DEF_OUT=$(ECO_RESULTS)/eco_route_out.def TFU_ECO_NDR_GUARD=$(ECO_NDR_GUARD)
ECO_ROUTE_ORFS  = $(ECO_ORFS) NUM_CORES=$(ECO_ROUTE_THREADS) $(ECO_ROUTE_FILES)

eco-route:
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	rm -f $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_route.sdc $(ECO_RESULTS)/eco_route_unchecked.odb
	$(ECO_ROUTE_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/eco_route_def.tcl RUN_LOG_NAME_STEM=eco_route_def \
	  TFU_ODB_IN=$(ECO_RESULTS)/eco_netlist.odb
	$(ECO_ROUTE_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/eco_route_nets.tcl RUN_LOG_NAME_STEM=eco_route_nets || { \
	  python3 eco/route_splice.py log --log $(ECO_LOGS)/eco_route_nets.log --report $(ECO_REPORTS)/eco_route_nets.txt; exit 1; }
	python3 eco/route_splice.py splice --full $(ECO_RESULTS)/eco_route_full.def \
	  --routed $(ECO_RESULTS)/eco_route_routed.def --nets $(ECO_RESULTS)/eco_route_changed.txt \
	  --output $(ECO_RESULTS)/eco_route_spliced.def
	$(ECO_ROUTE_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/eco_route_db.tcl RUN_LOG_NAME_STEM=eco_route_db \
	  TFU_ODB_OUT=$(ECO_RESULTS)/eco_route_unchecked.odb
	python3 eco/route_splice.py check --full $(ECO_RESULTS)/eco_route_full.def \
	  --routed $(ECO_RESULTS)/eco_route_routed.def --output $(ECO_RESULTS)/eco_route_out.def \
	  --nets $(ECO_RESULTS)/eco_route_changed.txt --census-in $(ECO_REPORTS)/eco_route_census_in.txt \
	  --census-out $(ECO_REPORTS)/eco_route_census_out.txt --log $(ECO_LOGS)/eco_route_nets.log \
	  --report $(ECO_REPORTS)/eco_route_nets.txt
	mv $(ECO_RESULTS)/eco_route_unchecked.odb $(ECO_RESULTS)/5_route.odb
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc

# Repair on the extracted wires by the frozen flow's swaps, final report, GDS
eco-final:
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl \
	  RUN_LOG_NAME_STEM=eco TFU_ODB_IN=$(ECO_RESULTS)/5_route.odb TFU_ECO_SWAPS=$(ECO_RESULTS)/eco_swaps.txt
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_apply.tcl RUN_LOG_NAME_STEM=eco_apply \
	  TFU_ODB_IN=$(ECO_RESULTS)/5_route.odb TFU_ECO_SWAPS=$(ECO_RESULTS)/eco_swaps.txt TFU_ODB_OUT=$(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/5_route.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ECO_ORFS) do-6_report
	mkdir -p $(ECO)/reports
	cp -p $(ECO_RESULTS)/6_final.odb $(ECO)/final.odb
	cp -p $(ECO_RESULTS)/6_final.def $(ECO)/final.def
	cp -p $(ECO_RESULTS)/eco_swaps.txt $(ECO)/eco_swaps.txt
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/final_report.tcl RUN_LOG_NAME_STEM=report_final \
	  TFU_ODB=$(ECO)/final.odb TFU_SPEF=$(ECO_RESULTS)/6_final.spef
	cp -p $(ECO_REPORTS)/tfu_final.txt $(ECO)/reports/final.txt
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_typical.tcl RUN_LOG_NAME_STEM=report_typical \
	  TFU_ODB=$(ECO)/final.odb TFU_SPEF=$(ECO_RESULTS)/6_final.spef TFU_REPORT=$(ECO)/reports/typical.txt
	$(ECO_ORFS) do-gds
	cp -p $(ECO_RESULTS)/6_final.gds $(ECO)/final.gds

# Every ECO stage from release 1.1's final database to the ECO's GDS, timed
eco-layout:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory eco-patch eco-netlist eco-route eco-final && \
	echo "eco: $$(( $$(date +%s) - start )) s from release 1.1's final database to the ECO's GDS" | tee $(ECO)/wall_time.txt

# Sign-off of release 1.2 and the project's own checks on its database
eco-signoff: eco-layout
	signoff run signoff/tfu_eco.toml
	$(MAKE) --no-print-directory eco-own-checks

eco-own-checks: eco-patch-faults
	python3 scripts/check_floorplan.py $(ECO)/final.odb
	python3 scripts/check_vt_share.py $(ECO)/final.odb
	TFU_DESIGN=$(ECO)/final.odb openroad -exit -no_splash scripts/check_clock_tree.tcl
	python3 scripts/scan_shift_sim.py $(ECO)/final.odb --build $(BUILD_DIR)/scan_shift_eco
	python3 scripts/four_state_sim.py $(ECO)/final.odb --build $(BUILD_DIR)/four_state_eco

# The patched bench and model, which CI runs
eco-bench: eco-src
	signoff run signoff/tfu_eco.toml --only lock,design,bench --out $(BUILD_DIR)/signoff/eco-function
	python3 -m pytest -q $(ECO_SRC)/tests/test_model.py

# Hand-off views of the ECO's database, built as release 1.1's are
.PHONY: eco-views eco-check-views
eco-views:
	$(MAKE) --no-print-directory views OUT=$(ECO)

eco-check-views:
	python3 scripts/check_views.py --views $(ECO)/views --pins flow/tfu.pins --rtl $(ECO_SRC)/rtl/tfu.v

# The changed area of the ECO's database, its added cells highlighted
.PHONY: eco-picture
eco-picture:
	QT_QPA_PLATFORM=offscreen $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/picture.tcl RUN_LOG_NAME_STEM=picture_eco \
	  TFU_ODB=$(ECO)/final.odb TFU_ECO_ADDED=$(ECO)/added_cells.txt TFU_PICTURE=$(ECO)/eco_area.png
	convert $(ECO)/eco_area.png -colors 64 PNG8:$(ECO)/eco_area.png

# The sign-off power of the ECO's database by cell kind and unit, after signoff run signoff/tfu_eco.toml
.PHONY: eco-power-breakdown
eco-power-breakdown:
	mkdir -p $(ECO)/reports
	rm -f $(ECO)/reports/power_breakdown.txt
	python3 scripts/power_breakdown.py $(BUILD_DIR)/signoff/tfu_eco/power/instances.tsv $(ECO)/final.odb \
	  --config signoff/tfu_eco.toml --output $(ECO)/reports/power_breakdown.txt

# Places where a wire runs closer to a clock wire than the clock's non-default rule, on the ECO's database
.PHONY: eco-ndr-spacing
eco-ndr-spacing:
	mkdir -p $(ECO)/reports
	openroad -python -no_init -no_splash -exit eco/ndr_spacing.py $(ECO)/final.odb \
	  --changed $(ECO_RESULTS)/eco_route_changed.txt > $(ECO)/reports/ndr_spacing.txt.tmp
	mv $(ECO)/reports/ndr_spacing.txt.tmp $(ECO)/reports/ndr_spacing.txt
	cat $(ECO)/reports/ndr_spacing.txt
