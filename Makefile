SIGNOFF_CONFIG := signoff/twill_fde.toml
JOBS ?= 8
FLOW := $(MAKE) -C flow NUM_CORES=$(JOBS)

.PHONY: checks scan-flush scan-flush-break clock-report port-registers ci bench mutants fourstate model vectors synth floorplan place cts route final signoff early check-floorplan clean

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

synth floorplan place cts route final:
	$(FLOW) $@

early: place
	signoff run $(SIGNOFF_CONFIG) --early build/flow/place.odb --out build/signoff/early

check-floorplan: place
	python3 scripts/check_floorplan.py

CHECK_DB ?= build/flow/final.odb

# the project's own layout checks beside sign-off; -k runs them all before reporting a failure
checks: final
	$(MAKE) -k --no-print-directory scan-flush scan-flush-break clock-report port-registers

scan-flush:
	python3 scripts/scan_flush.py --odb $(CHECK_DB) --jobs 4

# the flush must fail on a chain cut in the middle
scan-flush-break:
	! python3 scripts/scan_flush.py --odb $(CHECK_DB) --jobs 4 --break 3 --work build/scan_flush_break

clock-report:
	CHECK_DB=$(CHECK_DB) openroad -no_splash -exit scripts/clock_report.tcl

port-registers:
	CHECK_DB=$(CHECK_DB) openroad -no_splash -exit scripts/port_registers.tcl

signoff: final
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS)
	$(MAKE) -k --no-print-directory checks fourstate

clean:
	rm -rf build/*
