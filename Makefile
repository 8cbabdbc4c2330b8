SIGNOFF_CONFIG := signoff/twill_fde.toml
ECO_CONFIG := signoff/twill_fde_eco.toml
JOBS ?= 8
FLOW := $(MAKE) -C flow NUM_CORES=$(JOBS)

.PHONY: engine-bench pictures checks scan-flush scan-flush-break clock-report port-registers utilization \
	antennas antennas-eco antennas-break macro-diodes macro-diodes-break macro-diodes-eco \
	checks-eco own-checks-eco scan-flush-eco scan-flush-eco-break clock-report-eco clock-report-eco-break \
	port-registers-eco port-registers-eco-break utilization-eco utilization-eco-break ci bench mutants fourstate model vectors synth floorplan place cts route final repair eco eco-checks views write-views own-checks feed-points signoff release early check-floorplan clean

# what CI runs on every landing
ci: bench engine-bench mutants fourstate antennas-break place early check-floorplan

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

# engine unit bench at the narrowest and widest words; the standard stage order's vectors must fail it
engine-bench:
	bash tb/engine/run.sh 13 period 1
	bash tb/engine/run.sh 16 random 3
	! bash tb/engine/run.sh 14 period 2 --delays 128,64,32,16,8,4,2,1

mutants:
	signoff run $(SIGNOFF_CONFIG) --only coverage,mutants -j $(JOBS) --out build/signoff/mutants

fourstate:
	bash tb/fourstate/run.sh

vectors:
	python3 model/make_vectors.py

model:
	python3 model/study.py

synth floorplan place cts route final repair eco:
	$(FLOW) $@

early: place
	signoff run $(SIGNOFF_CONFIG) --early build/flow/place.odb --out build/signoff/early

check-floorplan: place
	python3 scripts/check_floorplan.py

CHECK_DB ?= build/flow/repair.odb
FINAL_GDS ?= build/flow/results/ihp-sg13g2/twill_fde/repair/6_final.gds

# the project's own layout checks beside sign-off; -k runs them all before reporting a failure
checks: repair
	$(MAKE) -k --no-print-directory own-checks antennas

own-checks: scan-flush scan-flush-break clock-report port-registers utilization macro-diodes macro-diodes-break \
	antennas-break

scan-flush:
	python3 scripts/scan_flush.py --odb $(CHECK_DB) --jobs 4

# the flush must fail on the chain cut in the middle and on no other; a crash is no such failure
scan-flush-break:
	mkdir -p build/scan_flush_break
	! python3 scripts/scan_flush.py --odb $(CHECK_DB) --jobs 4 --break 3 --work build/scan_flush_break \
	  > build/scan_flush_break/flush.log 2>&1
	cat build/scan_flush_break/flush.log
	grep -Eq "^ +3 .* FAIL$$" build/scan_flush_break/flush.log
	grep -q "^SCAN FLUSH FAIL 1 failure" build/scan_flush_break/flush.log

clock-report:
	CHECK_DB=$(CHECK_DB) openroad -no_splash -exit scripts/clock_report.tcl

port-registers:
	CHECK_DB=$(CHECK_DB) openroad -no_splash -exit scripts/port_registers.tcl

utilization:
	python3 scripts/check_floorplan.py $(CHECK_DB)

macro-diodes:
	CHECK_DB=$(CHECK_DB) openroad -no_splash -exit scripts/macro_diode_check.tcl

# the diode check must fail on the same database with the diodes of one SRAM address pin taken away, naming that pin
MACRO_DIODE_BREAK := build/checks/macro_diodes_break.log
macro-diodes-break:
	mkdir -p build/checks
	! CHECK_DB=$(CHECK_DB) CHECK_BREAK=u_eq_spectrum.u_macro/A_ADDR[1] openroad -no_splash -exit \
	  scripts/macro_diode_check.tcl > $(MACRO_DIODE_BREAK) 2>&1
	grep -E "^break|bare|FAIL" $(MACRO_DIODE_BREAK)
	grep -q "^  bare u_eq_spectrum.u_macro/A_ADDR\[1\] " $(MACRO_DIODE_BREAK)
	grep -q "^MACRO DIODES FAIL 1 of " $(MACRO_DIODE_BREAK)

# The kit's antenna deck made stricter on the final GDS, where the SRAM macros' gates and inner metal are drawn. A
# full run takes over half an hour.
ANTENNA_THREADS ?= 4
ANTENNA_BREAK := build/antenna/break
PYTHON_EXE ?= python3

antennas:
	python3 scripts/antenna_check.py --gds $(FINAL_GDS) --work build/antenna/base --threads $(ANTENNA_THREADS)

antennas-eco:
	python3 scripts/antenna_check.py --gds $(ECO_GDS) --work build/antenna/eco --threads $(ANTENNA_THREADS)

# the check must fail on a gate under a long Metal2 wire and pass on the same gate under a short one
antennas-break:
	mkdir -p $(ANTENNA_BREAK)
	$(PYTHON_EXE) tests/cases/antenna_bad.py $(ANTENNA_BREAK)/bad.gds
	$(PYTHON_EXE) tests/cases/antenna_bad.py --good $(ANTENNA_BREAK)/good.gds
	! python3 scripts/antenna_check.py --gds $(ANTENNA_BREAK)/bad.gds --work $(ANTENNA_BREAK)/bad \
	  --threads $(ANTENNA_THREADS) > $(ANTENNA_BREAK)/bad.log 2>&1
	cat $(ANTENNA_BREAK)/bad.log
	grep -Eq "^Ant\.b_Metal2 +Metal2 +at .* ratio [0-9.]+ limit 200 +FAIL$$" $(ANTENNA_BREAK)/bad.log
	grep -q "^ANTENNA FAIL 6 markers at 1 place, 6 failing, 0 standing, 0 without a ratio$$" $(ANTENNA_BREAK)/bad.log
	python3 scripts/antenna_check.py --gds $(ANTENNA_BREAK)/good.gds --work $(ANTENNA_BREAK)/good \
	  --threads $(ANTENNA_THREADS) > $(ANTENNA_BREAK)/good.log 2>&1; status=$$?; cat $(ANTENNA_BREAK)/good.log; \
	exit $$status
	grep -q "^ANTENNA PASS 0 markers" $(ANTENNA_BREAK)/good.log

# The same checks on the ECO's database, with its pin third, its budgets and its constraints. Their work and logs go
# to folders of their own, so that they and the base's leave each other's results alone.
ECO_DB ?= build/flow/eco.odb
PLACE_DB ?= build/flow/place.odb
ECO_CHECK_DIR := build/checks/eco
BREAK_DIR := build/checks/eco_break

checks-eco: eco
	$(MAKE) -k --no-print-directory own-checks-eco antennas-eco

own-checks-eco: scan-flush-eco scan-flush-eco-break clock-report-eco clock-report-eco-break port-registers-eco \
	port-registers-eco-break utilization-eco utilization-eco-break macro-diodes-eco

scan-flush-eco:
	python3 scripts/scan_flush.py --odb $(ECO_DB) --jobs 4 --work build/scan_flush_eco

# the flush must fail on the cut chain and on no other
scan-flush-eco-break:
	mkdir -p build/scan_flush_eco_break
	! python3 scripts/scan_flush.py --odb $(ECO_DB) --jobs 4 --break 3 --work build/scan_flush_eco_break \
	  > build/scan_flush_eco_break/flush.log 2>&1
	cat build/scan_flush_eco_break/flush.log
	grep -Eq "^ +3 .* FAIL$$" build/scan_flush_eco_break/flush.log
	grep -q "^SCAN FLUSH FAIL 1 failure" build/scan_flush_eco_break/flush.log

clock-report-eco:
	CHECK_DB=$(ECO_DB) CHECK_REVISION=eco openroad -no_splash -exit scripts/clock_report.tcl

# The clock report must fail on a database without a clock tree, and on the ECO's database held to an out_* register
# limit that its slow corner misses.
clock-report-eco-break:
	mkdir -p $(BREAK_DIR)
	! CHECK_DB=$(PLACE_DB) CHECK_REVISION=eco CHECK_DIR=$(BREAK_DIR) \
	  openroad -no_splash -exit scripts/clock_report.tcl > $(BREAK_DIR)/clock_report.log 2>&1
	grep -c "clock checks need a database with a clock tree" $(BREAK_DIR)/clock_report.log
	! CHECK_DB=$(ECO_DB) CHECK_REVISION=eco CHECK_DIR=$(BREAK_DIR) CHECK_PORT_INSERTION_LIMIT=1.5 \
	  openroad -no_splash -exit scripts/clock_report.tcl > $(BREAK_DIR)/clock_report_limit.log 2>&1
	grep -E "^out_ports|corner:" $(BREAK_DIR)/clock_report_limit.log
	grep -q "^out_ports .* FAIL (limit 1.5 ns)" $(BREAK_DIR)/clock_report_limit.log

port-registers-eco:
	mkdir -p $(ECO_CHECK_DIR)
	CHECK_DB=$(ECO_DB) CHECK_REVISION=eco openroad -no_splash -exit scripts/port_registers.tcl \
	  > $(ECO_CHECK_DIR)/port_registers.log 2>&1; status=$$?; cat $(ECO_CHECK_DIR)/port_registers.log; exit $$status

# The ECO's port register check must fail on the base's database, whose out_* registers lie in the middle third, and
# on the ECO's database held to an out_* budget it misses.
port-registers-eco-break:
	mkdir -p $(BREAK_DIR)
	! CHECK_DB=$(CHECK_DB) CHECK_REVISION=eco CHECK_DIR=$(BREAK_DIR) \
	  openroad -no_splash -exit scripts/port_registers.tcl > $(BREAK_DIR)/port_registers.log 2>&1
	grep "FAIL" $(BREAK_DIR)/port_registers.log | tail -n 3
	grep -q "FAIL port register .* outside the southern third" $(BREAK_DIR)/port_registers.log
	! CHECK_DB=$(ECO_DB) CHECK_REVISION=eco CHECK_DIR=$(BREAK_DIR) CHECK_OUTPUT_BUDGET=6.0 \
	  openroad -no_splash -exit scripts/port_registers.tcl > $(BREAK_DIR)/port_registers_budget.log 2>&1
	grep -E "^  worst slack|FAIL" $(BREAK_DIR)/port_registers_budget.log
	grep -q "FAIL out_\* misses the 6.0 ns budget" $(BREAK_DIR)/port_registers_budget.log

utilization-eco:
	mkdir -p $(ECO_CHECK_DIR)
	python3 scripts/check_floorplan.py --revision eco $(ECO_DB) > $(ECO_CHECK_DIR)/floorplan.log 2>&1; \
	status=$$?; cat $(ECO_CHECK_DIR)/floorplan.log; exit $$status

macro-diodes-eco:
	CHECK_DB=$(ECO_DB) openroad -no_splash -exit scripts/macro_diode_check.tcl

# the ECO's pin sides must fail on the base's database, whose out_* pins lie in the middle third
utilization-eco-break:
	mkdir -p $(BREAK_DIR)
	! python3 scripts/check_floorplan.py --revision eco $(CHECK_DB) > $(BREAK_DIR)/floorplan.log 2>&1
	grep "^FAIL" $(BREAK_DIR)/floorplan.log
	grep -q "^FAIL pin sides: .*out_" $(BREAK_DIR)/floorplan.log

# the ECO's own checks: disturbed instances, clock tree, registers and SRAMs in place, and the moved pins, each also
# on a bad snapshot on which it must fail
eco-checks: eco
	$(FLOW) -k eco-checks eco-checks-bad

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

views: eco
	$(MAKE) --no-print-directory write-views

ECO_GDS ?= build/flow/results/ihp-sg13g2/twill_fde/eco/6_final.gds
write-views:
	$(call write_views,base,$(CHECK_DB),flow/twill_fde.sdc,$(FINAL_GDS))
	$(call write_views,eco,$(ECO_DB),eco/twill_fde_eco.sdc,$(ECO_GDS))

# the README's layout pictures of both revisions; RUN names the run they show
RUN ?= latest
pictures:
	PICTURE_DB=$(CHECK_DB) PICTURE_OUT=runs/route_$(RUN).png QT_QPA_PLATFORM=offscreen \
	openroad -gui -no_splash -exit scripts/layout_picture.tcl
	PICTURE_DB=$(ECO_DB) PICTURE_OUT=runs/eco_$(RUN).png QT_QPA_PLATFORM=offscreen \
	openroad -gui -no_splash -exit scripts/layout_picture.tcl

# the drop analysis's feed points, regenerated only when the grid or the outline changes
feed-points: floorplan
	FEED_DB=build/flow/floorplan.odb FEED_OUT=signoff/twill_fde.feed.toml openroad -no_splash -no_init -exit scripts/feed_points.tcl

# both revisions' sign-off runs side by side with their strict antenna checks, then every other own check of both; the
# target fails at the end if any did.
# RECORD=1 writes the runs' figures to runs/signoff.csv, one set of rows for each revision.
SIGNOFF_JOBS = $(shell echo $$(( $(JOBS) / 2 > 0 ? $(JOBS) / 2 : 1 )))
signoff: eco
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(if $(RECORD),--record) > build/signoff_base.log 2>&1 & base=$$!; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(if $(RECORD),--record) > build/signoff_eco.log 2>&1 & eco=$$!; \
	$(MAKE) --no-print-directory antennas ANTENNA_THREADS=2 > build/antennas_base.log 2>&1 & antennas_base=$$!; \
	$(MAKE) --no-print-directory antennas-eco ANTENNA_THREADS=2 > build/antennas_eco.log 2>&1 & antennas_eco=$$!; \
	wait $$base || status=1; \
	wait $$eco || status=1; \
	wait $$antennas_base || status=1; \
	wait $$antennas_eco || status=1; \
	tail -n 40 build/signoff_base.log build/signoff_eco.log; \
	tail -n 5 build/antennas_base.log build/antennas_eco.log; \
	if [ -n "$(RECORD)" ]; then for name in twill_fde twill_fde_eco; do grep -q "^$$name," runs/signoff.csv || status=1; done; fi; \
	$(MAKE) -k --no-print-directory own-checks own-checks-eco eco-checks fourstate write-views || status=1; \
	exit $$status

# the release bars of both revisions, on the build that make signoff left
release:
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --release --out build/release/twill_fde > build/release_base.log 2>&1 & base=$$!; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --release --out build/release/twill_fde_eco > build/release_eco.log 2>&1 & eco=$$!; \
	wait $$base || status=1; \
	wait $$eco || status=1; \
	tail -n 40 build/release_base.log build/release_eco.log; \
	exit $$status

clean:
	rm -rf build/*
