# Hand-off views

VIEWS        = $(OUT)/views
VIEW_WORK    = $(OUT)/views_work
VIEW_CORNERS = ss tt ff
VIEW_THREADS = 4

VIEW_FILES = $(VIEWS)/tfu.gds $(VIEWS)/tfu.lef $(VIEWS)/tfu.v $(VIEWS)/tfu_pg.v \
             $(VIEWS)/tfu.spef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/tfu_$(corner).lib) \
             $(VIEWS)/tfu_func.sdc $(VIEWS)/tfu_shift.sdc

.PHONY: views check-views

views: $(VIEW_FILES)

# Stop when the routed design is missing
# The views follow the files only, so that they never start the flow.
$(OUT)/final.odb $(OUT)/final.gds:
	@echo "views: $@ is missing, build it with make gds first" >&2
	@exit 1

# Copy the layout with fill
$(VIEWS)/tfu.gds: $(OUT)/final.gds
	mkdir -p $(VIEWS)
	cp -p $< $@

# Write the abstract, netlists and parasitics
# The kit's extraction rules hold a single model, so there is one SPEF, and it
# is extracted again from the final database, whose net names the SPEF of an
# earlier final report may not share.
$(VIEWS)/tfu.lef $(VIEWS)/tfu.v $(VIEWS)/tfu_pg.v $(VIEWS)/tfu.spef &: $(OUT)/final.odb flow/views.tcl
	mkdir -p $(VIEWS)
	$(ORFS) NUM_CORES=$(VIEW_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views \
	  TFU_ODB=$(OUT)/final.odb TFU_VIEWS=$(VIEWS)

# Copy the constraints as signed off
$(VIEWS)/tfu_%.sdc: constraints/%.sdc
	mkdir -p $(VIEWS)
	cp -p $< $@

# Strip the port drivers from the functional constraints
$(VIEW_WORK)/func_model.sdc: constraints/func.sdc
	mkdir -p $(VIEW_WORK)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@.tmp
	! grep -q set_driving_cell $@.tmp
	mv $@.tmp $@

# Write a timing model at each corner, one session a corner
$(VIEWS)/tfu_%.lib: $(OUT)/final.odb $(VIEWS)/tfu.spef $(VIEW_WORK)/func_model.sdc flow/timing_model.tcl \
                    $(OUT)/macros/fakeregfile_128x64.lib $(OUT)/macros/fakeregfile_64x64.lib
	mkdir -p $(VIEWS)
	$(ORFS) NUM_CORES=$(VIEW_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/timing_model.tcl RUN_LOG_NAME_STEM=timing_model_$* \
	  TFU_ODB=$(OUT)/final.odb TFU_SPEF=$(VIEWS)/tfu.spef TFU_MODEL_SDC=$(VIEW_WORK)/func_model.sdc \
	  TFU_CORNER=$* TFU_LIB=$@

# Compare the views with each other and with the pin file
check-views:
	python3 scripts/check_views.py --views $(VIEWS) --pins flow/tfu.pins --rtl rtl/tfu.v
