# Fanon-TFU build

FLOW_HOME ?= /opt/orfs/flow
BUILD_DIR ?= $(CURDIR)/build
NUM_CORES  = 8
export FLOW_HOME

TOP      = tfu
OUT      = $(BUILD_DIR)/$(TOP)
WORK     = $(BUILD_DIR)/orfs
RESULTS  = $(WORK)/results/asap7/$(TOP)/base
REPORTS  = $(WORK)/reports/asap7/$(TOP)/base
LOGS     = $(WORK)/logs/asap7/$(TOP)/base
KIT_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Cells that the flow never maps to
# The platform list bars every fractional-drive (*xp*) cell. The flow keeps
# that list, except for the LVT delay cells HB1xp67 to HB4xp67, which hold
# repair takes in place of chains of BUFx2: at FF a BUFx2 adds 11 to 16 ps
# and an HB4xp67 29 to 34 ps for 1.4 times the area, and the input ports
# took about four BUFx2 each (runs/r07). DFFHQx4 has no scan twin, and RVT is
# loaded only for the clock gate cell, the port driver and the scan flops,
# which the scan swap makes RVT. Repair may swap a scan flop to a faster
# flavour of SDFHx1, never to another drive. Synthesis keeps the platform
# list whole, and also leaves out SLVT, so that only repair brings it in.
XP_CELLS       = A2O1A1I A2O1A1O1I AOI HA INV MAJI NAND NOR O2A1O1I OAI XNOR XOR
DONT_USE       = *x1p*_ASAP7* $(foreach family,$(XP_CELLS),$(family)*xp*_ASAP7*) HB*_ASAP7_75t_SL \
                 SDFL* SDFHx2* SDFHx3* SDFHx4* ICG* DFFHQx4* *_ASAP7_75t_R
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R *_ASAP7_75t_SL

# Fill cells without decaps
# Decap cells carry M1 shapes, which can break spacing to the routed pin
# access when they are dropped in after routing. Every flavour in use is
# needed (RVT for the clock gates), since a gap takes the implant of its
# neighbours. Set on the command line, because the platform appends every
# flavour's fill and decap cells.
FILL = $(foreach flavour,L SL R,FILLERxp5_ASAP7_75t_$(flavour) FILLER_ASAP7_75t_$(flavour))

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       PROJECT_DIR=$(CURDIR) BUILD_DIR=$(BUILD_DIR) \
       WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES)

.PHONY: all macros synth floorplan place place-db cts route eco final gds \
        report-place report-final report-typical pin-report power-breakdown cts-trial clock-power picture picture-final picture-placement test bench check-floorplan scan-sim early ci signoff own-checks \
        clean-synth clean-floorplan clean-place clean-cts clean-route clean-eco clean-final clean

all: place

# Run-time macro Liberty
macros: $(OUT)/macros/fakeregfile_128x64.lib $(OUT)/macros/fakeregfile_64x64.lib

$(OUT)/macros/%.lib: $(KIT_LIBS)/%.lib flow/strip_internal_power.tcl
	tclsh flow/strip_internal_power.tcl $< $@

# Synthesis
synth: macros
	$(ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth
	mkdir -p $(OUT)/reports
	cp -p $(RESULTS)/1_2_yosys.v $(OUT)/synth.v
	cp -p $(RESULTS)/1_synth.odb $(OUT)/synth.odb
	cp -p $(WORK)/reports/asap7/$(TOP)/base/synth_stat.txt $(OUT)/reports/synth_stat.txt

# Floorplan, macros, taps and power grid
floorplan: synth
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" floorplan
	cp -p $(RESULTS)/2_floorplan.odb $(OUT)/floorplan.odb

# Placement with scan chains
place: place-db
	$(MAKE) --no-print-directory report-place picture

place-db: floorplan
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" place
	cp -p $(RESULTS)/3_place.odb $(OUT)/placed.odb
	cp -p $(RESULTS)/3_place.sdc $(OUT)/placed.sdc
	cp -p $(RESULTS)/scan_chains.txt $(OUT)/scan_chains.txt

report-place:
	mkdir -p $(OUT)/reports
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl \
	  RUN_LOG_NAME_STEM=report_place TFU_ODB=$(OUT)/placed.odb \
	  TFU_REPORT=$(OUT)/reports/place.txt

# Pin spans and M9 supply straps for the integration notes
pin-report:
	mkdir -p $(OUT)/reports
	rm -f $(OUT)/reports/pins.txt
	python3 scripts/pin_report.py $(OUT)/final.odb --output $(OUT)/reports/pins.txt

# Sign-off power of each cell kind and design unit
power-breakdown:
	mkdir -p $(OUT)/reports
	rm -f $(OUT)/reports/power_breakdown.txt
	python3 scripts/power_breakdown.py $(BUILD_DIR)/signoff/$(TOP)/power/instances.tsv $(OUT)/final.odb \
	  --output $(OUT)/reports/power_breakdown.txt

# Draw the GUI offscreen
picture:
	QT_QPA_PLATFORM=offscreen $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/picture.tcl RUN_LOG_NAME_STEM=picture \
	  TFU_ODB=$(OUT)/placed.odb TFU_PICTURE=$(OUT)/placed.png

# Draw the routed layout in 64 colours, which keeps it under 300 KB
picture-final:
	QT_QPA_PLATFORM=offscreen $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/picture.tcl RUN_LOG_NAME_STEM=picture_final \
	  TFU_ODB=$(OUT)/final.odb TFU_PICTURE=$(OUT)/final.png TFU_PICTURE_ROUTING=1
	convert $(OUT)/final.png -colors 64 PNG8:$(OUT)/final.png

# Draw the final database as placed, with the macros filled and the pins shown
picture-placement:
	QT_QPA_PLATFORM=offscreen $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/picture.tcl RUN_LOG_NAME_STEM=picture_placement \
	  TFU_ODB=$(OUT)/final.odb TFU_PICTURE=$(OUT)/final_placement.png TFU_PICTURE_PLACEMENT=1
	convert $(OUT)/final_placement.png -colors 64 PNG8:$(OUT)/final_placement.png

# Build a trial clock tree on the placed design, and estimate a tree's power
# For example: make cts-trial TRIAL=T3 TRIAL_ARGS="-sink_clustering_enable ..."
# then make clock-power TFU_ODB=build/tfu/trials/T3.odb
cts-trial:
	mkdir -p $(OUT)/trials
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" run RUN_SCRIPT=$(CURDIR)/flow/cts_trial.tcl RUN_LOG_NAME_STEM=cts_trial_$(TRIAL) \
	  TFU_TRIAL_CTS_ARGS="$(TRIAL_ARGS)" TFU_TRIAL_ODB=$(OUT)/trials/$(TRIAL).odb

clock-power:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/clock_power.tcl RUN_LOG_NAME_STEM=clock_power TFU_ODB=$(TFU_ODB)

# Clock trees and timing repair at both corners
cts: place-db
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" cts
	cp -p $(RESULTS)/4_cts.odb $(OUT)/cts.odb
	cp -p $(REPORTS)/tfu_cts_tree.txt $(OUT)/reports/cts_tree.txt
	cp -p $(REPORTS)/tfu_cts.txt $(OUT)/reports/cts.txt
	cp -p $(RESULTS)/scan_chains_cts.txt $(OUT)/scan_chains.txt

# Global and detailed routing, then fill cells
route: cts
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" FILL_CELLS="$(FILL)" route
	cp -p $(RESULTS)/5_route.odb $(OUT)/routed.odb
	cp -p $(REPORTS)/tfu_grt.txt $(OUT)/reports/grt.txt
	cp -p $(REPORTS)/5_route_drc.rpt $(OUT)/reports/route_drc.rpt

# Repair the routed database on its extracted wires
# The result takes the place of the fill stage's database, which the final
# report then reads. The ECO's settings are in flow/config.mk.
eco: route
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" FILL_CELLS="$(FILL)" run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl \
	  RUN_LOG_NAME_STEM=eco TFU_ODB_IN=$(RESULTS)/5_route.odb TFU_ECO_SWAPS=$(RESULTS)/eco_swaps.txt
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_apply.tcl RUN_LOG_NAME_STEM=eco_apply \
	  TFU_ODB_IN=$(RESULTS)/5_route.odb TFU_ECO_SWAPS=$(RESULTS)/eco_swaps.txt TFU_ODB_OUT=$(RESULTS)/6_1_fill.odb
	cp $(RESULTS)/5_route.sdc $(RESULTS)/6_1_fill.sdc
	cp -p $(RESULTS)/6_1_fill.odb $(OUT)/eco.odb
	cp -p $(REPORTS)/tfu_eco_before.txt $(OUT)/reports/
	cp -p $(RESULTS)/eco_swaps.txt $(OUT)/eco_swaps.txt

# Final database and DEF, then the reports on extracted parasitics
final: eco
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" FILL_CELLS="$(FILL)" $(LOGS)/6_report.log
	cp -p $(RESULTS)/6_final.odb $(OUT)/final.odb
	cp -p $(RESULTS)/6_final.def $(OUT)/final.def
	$(MAKE) --no-print-directory report-final report-typical picture-final

# Slack and clock arrivals at the slow and fast corners
report-final:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/final_report.tcl RUN_LOG_NAME_STEM=report_final \
	  TFU_ODB=$(OUT)/final.odb TFU_SPEF=$(RESULTS)/6_final.spef
	cp -p $(REPORTS)/tfu_final.txt $(OUT)/reports/final.txt

# Clock slew at the typical corner, which the flow does not load
report-typical:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_typical.tcl RUN_LOG_NAME_STEM=report_typical \
	  TFU_ODB=$(OUT)/final.odb TFU_SPEF=$(RESULTS)/6_final.spef TFU_REPORT=$(OUT)/reports/typical.txt

# Stream the layout with the platform's layer map, SRAMs as empty cells
gds: final
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" FILL_CELLS="$(FILL)" gds
	cp -p $(RESULTS)/6_final.gds $(OUT)/final.gds

# Whole sign-off and the project's own checks, from a clean checkout
signoff: gds
	signoff run signoff/tfu.toml
	$(MAKE) --no-print-directory own-checks
	$(MAKE) --no-print-directory eco-signoff

own-checks:
	python3 scripts/check_floorplan.py $(OUT)/placed.odb
	python3 scripts/check_utilization.py $(OUT)/placed.odb $(OUT)/final.odb
	python3 scripts/check_vt_share.py $(OUT)/final.odb
	TFU_DESIGN=$(OUT)/final.odb openroad -exit -no_splash scripts/check_clock_tree.tcl
	python3 scripts/scan_shift_sim.py $(OUT)/final.odb --build $(BUILD_DIR)/scan_shift_final
	python3 scripts/four_state_sim.py $(OUT)/final.odb --build $(BUILD_DIR)/four_state_final

# Checks that CI runs
test:
	python3 -m pytest -q tests

bench:
	signoff run signoff/tfu.toml --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff/function

check-floorplan:
	python3 scripts/check_floorplan.py $(OUT)/placed.odb

early:
	signoff run signoff/tfu.toml --early $(OUT)/placed.odb --out $(BUILD_DIR)/signoff/early

scan-sim:
	python3 scripts/scan_shift_sim.py $(OUT)/placed.odb --build $(BUILD_DIR)/scan_shift

ci: bench place check-floorplan scan-sim early test eco-bench

# Hand-off views
include flow/views.mk
include eco/eco.mk

# Restart from a stage
# ORFS follows the RTL and the libraries but not the settings, so a changed
# setting needs the stage it belongs to cleaned.
clean-synth:
	$(ORFS) clean_synth clean_floorplan clean_place clean_cts clean_route clean_finish
	rm -f $(OUT)/synth.v $(OUT)/synth.odb $(OUT)/floorplan.odb $(OUT)/placed.odb
	rm -f $(OUT)/cts.odb $(OUT)/routed.odb $(OUT)/final.*

clean-floorplan:
	$(ORFS) clean_floorplan clean_place clean_cts clean_route clean_finish
	rm -f $(OUT)/floorplan.odb $(OUT)/placed.odb
	rm -f $(OUT)/cts.odb $(OUT)/routed.odb $(OUT)/final.*

clean-place:
	$(ORFS) clean_place clean_cts clean_route clean_finish
	rm -f $(OUT)/placed.odb $(OUT)/cts.odb $(OUT)/routed.odb $(OUT)/final.*

clean-cts:
	$(ORFS) clean_cts clean_route clean_finish
	rm -f $(OUT)/cts.odb $(OUT)/routed.odb $(OUT)/final.*

clean-route:
	$(ORFS) clean_route clean_finish
	rm -f $(OUT)/routed.odb $(OUT)/eco.odb $(OUT)/final.*

clean-eco:
	$(ORFS) clean_finish
	rm -f $(OUT)/eco.odb $(OUT)/final.*

clean-final:
	$(ORFS) clean_finish
	rm -f $(OUT)/final.*

clean:
	rm -rf $(WORK) $(OUT)
