SIGNOFF_CONFIG := signoff/twill_fde.toml
JOBS ?= 8
FLOW := $(MAKE) -C flow NUM_CORES=$(JOBS)

.PHONY: checks scan-flush scan-flush-break clock-report port-registers utilization ci bench mutants fourstate model vectors synth floorplan place cts route final repair views write-views own-checks feed-points signoff early check-floorplan clean

# what CI runs on every landing
ci: bench mutants fourstate place early check-floorplan

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only coverage,mutants -j $(JOBS) --out build/signoff/mutants

fourstate:
	bash tb/fourstate/run.sh

vectors:
	python3 model/make_vectors.py

model:
	python3 model/study.py

synth floorplan place cts route final repair:
	$(FLOW) $@

early: place
	signoff run $(SIGNOFF_CONFIG) --early build/flow/place.odb --out build/signoff/early

check-floorplan: place
	python3 scripts/check_floorplan.py

CHECK_DB ?= build/flow/repair.odb
FINAL_GDS ?= build/flow/results/ihp-sg13g2/twill_fde/repair/6_final.gds

# the project's own layout checks beside sign-off; -k runs them all before reporting a failure
checks: repair
	$(MAKE) -k --no-print-directory own-checks

own-checks: scan-flush scan-flush-break clock-report port-registers utilization

scan-flush:
	python3 scripts/scan_flush.py --odb $(CHECK_DB) --jobs 4

# the flush must fail on a chain cut in the middle
scan-flush-break:
	! python3 scripts/scan_flush.py --odb $(CHECK_DB) --jobs 4 --break 3 --work build/scan_flush_break

clock-report:
	CHECK_DB=$(CHECK_DB) openroad -no_splash -exit scripts/clock_report.tcl

port-registers:
	CHECK_DB=$(CHECK_DB) openroad -no_splash -exit scripts/port_registers.tcl

utilization:
	python3 scripts/check_floorplan.py $(CHECK_DB)

# hand-off views of a revision: GDS, abstract, netlist and constraints by mode, and Liberty and SPEF for each corner,
# one session a corner
VIEWS := build/views
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
define write_views
	mkdir -p $(VIEWS)/$(1)
	for corner in typ slow fast; do \
	  VIEW_CORNER=$$corner VIEW_MODE=func VIEW_DIR=$(VIEWS)/$(1) VIEW_DB=$(2) VIEW_SDC=$(3) PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -threads $(JOBS) -no_splash -no_init -exit flow/views.tcl > $(VIEWS)/$(1)/$$corner.log 2>&1 || exit 1; \
	done
	VIEW_CORNER=typ VIEW_MODE=shift VIEW_DIR=$(VIEWS)/$(1) VIEW_DB=$(2) VIEW_SDC=$(3) PLATFORM_DIR=$(PLATFORM_DIR) \
	openroad -threads $(JOBS) -no_splash -no_init -exit flow/views.tcl > $(VIEWS)/$(1)/shift.log 2>&1
	cp $(4) $(VIEWS)/$(1)/twill_fde.gds
endef

views: repair
	$(MAKE) --no-print-directory write-views

write-views:
	$(call write_views,base,$(CHECK_DB),flow/twill_fde.sdc,$(FINAL_GDS))

# the drop analysis's feed points, regenerated only when the grid or the outline changes
feed-points: floorplan
	FEED_DB=build/flow/floorplan.odb FEED_OUT=signoff/twill_fde.feed.toml openroad -no_splash -no_init -exit scripts/feed_points.tcl

# every check runs, and the target fails at the end if any did; RECORD=1 writes the run's figures to runs/signoff.csv
signoff: repair
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) $(if $(RECORD),--record) || status=1; \
	$(MAKE) -k --no-print-directory own-checks fourstate write-views || status=1; \
	exit $$status

clean:
	rm -rf build/*
