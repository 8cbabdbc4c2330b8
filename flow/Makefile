PROJECT := $(abspath $(CURDIR)/..)
BUILD ?= $(PROJECT)/build/flow
RESULTS = $(BUILD)/results/ihp-sg13g2/twill_fde/base
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/config.mk WORK_HOME=$(BUILD)

.PHONY: synth floorplan place cts route final judge clean

# each stage's database is copied to build/flow under the stage's name
synth:
	$(ORFS) synth
	cp $(RESULTS)/1_2_yosys.v $(BUILD)/synth.v

floorplan: synth
	$(ORFS) floorplan
	cp $(RESULTS)/2_floorplan.odb $(BUILD)/floorplan.odb

place: floorplan
	$(ORFS) place
	cp $(RESULTS)/3_place.odb $(BUILD)/place.odb
	cp $(RESULTS)/3_place.sdc $(BUILD)/place.sdc

cts: place
	$(ORFS) cts
	cp $(RESULTS)/4_cts.odb $(BUILD)/cts.odb
	cp $(RESULTS)/4_cts.sdc $(BUILD)/cts.sdc

route: cts
	$(ORFS) route
	cp $(RESULTS)/5_route.odb $(BUILD)/route.odb

final: route
	$(ORFS) finish
	cp $(RESULTS)/6_final.odb $(BUILD)/final.odb

clean:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects

# placement judged at both corners, with a global route for congestion and pictures for the layout
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
include config.mk
JUDGE_DB ?= $(BUILD)/place.odb
JUDGE_OUT ?= $(BUILD)/judge
judge:
	JUDGE_DB=$(JUDGE_DB) JUDGE_SDC=$(basename $(JUDGE_DB)).sdc JUDGE_OUT=$(JUDGE_OUT) \
	SLOW_LIB_FILES="$(SLOW_LIB_FILES)" FAST_LIB_FILES="$(FAST_LIB_FILES)" PLATFORM_DIR=$(PLATFORM_DIR) \
	QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit $(CURDIR)/judge_place.tcl > $(JUDGE_OUT).log 2>&1
	cat $(JUDGE_OUT)/timing.rpt

include repair.mk
include ../eco/eco.mk
