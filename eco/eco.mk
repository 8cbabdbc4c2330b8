# ECO of the output bus, as the flow variant "eco" beside "repair"
# The ECO reads the repair stage's finished database and writes 6_1_fill.odb of its own variant, from which the stock
# finishing steps make the final database, its reports and the GDS. Included from flow/Makefile after repair.mk.
ECO_DIR = $(PROJECT)/eco
ECO_RESULTS = $(BUILD)/results/ihp-sg13g2/twill_fde/eco
ECO_SDC = $(ECO_DIR)/twill_fde_eco.sdc
ECO_EXTRACT = $(CURDIR)/repair_routed.tcl
ECO_ORFS = $(ORFS) FLOW_VARIANT=eco TYP_LIB_FILES="$(REPAIR_TYP_LIB_FILES)" TWILL_SDC=$(ECO_SDC)

.PHONY: eco do-eco do-eco-move do-eco-repair
eco: repair
	$(MAKE) --no-print-directory $(BUILD)/eco.odb

$(BUILD)/eco.odb: $(REPAIR_RESULTS)/6_final.odb $(ECO_DIR)/eco.tcl $(ECO_SDC) $(ECO_EXTRACT) $(CURDIR)/macro_pin_diodes.tcl
	$(MAKE) --no-print-directory do-eco

# The move step routes the moved layout, the repair stage's extraction reads it in a session of its own, and the
# repair step times it with those wires.
do-eco:
	$(MAKE) --no-print-directory do-eco-move
	$(MAKE) --no-print-directory do-eco-repair

do-eco-move:
	ECO_SOURCE=$(REPAIR_RESULTS) ECO_STEP=move \
	$(ECO_ORFS) run RUN_SCRIPT=$(ECO_DIR)/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_move

do-eco-repair:
	REPAIR_SOURCE=$(ECO_RESULTS) REPAIR_INPUT=6_0_moved.odb REPAIR_ROUND=moved REPAIR_STEP=extract \
	$(ECO_ORFS) run RUN_SCRIPT=$(ECO_EXTRACT) RUN_LOG_NAME_STEM=6_0_eco_extract
	ECO_SOURCE=$(REPAIR_RESULTS) ECO_STEP=repair \
	$(ECO_ORFS) run RUN_SCRIPT=$(ECO_DIR)/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_repair
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report do-gds
	cp $(ECO_RESULTS)/6_final.odb $(BUILD)/eco.odb

# the ECO's own checks, on snapshots of the base and the ECO; -k runs them all before reporting a failure
ECO_CHECKS = $(BUILD)/eco_checks
ECO_BASE_DB ?= $(REPAIR_RESULTS)/6_final.odb
ECO_DB ?= $(ECO_RESULTS)/6_final.odb
ECO_CHECK = python3 $(PROJECT)/scripts/eco_check.py
ECO_CHECK_NAMES = count clock registers pins

.PHONY: eco-checks eco-snapshots eco-checks-bad $(addprefix eco-check-,$(ECO_CHECK_NAMES))
eco-checks: $(addprefix eco-check-,$(ECO_CHECK_NAMES))

eco-snapshots:
	mkdir -p $(ECO_CHECKS)
	SNAPSHOT_DB=$(ECO_BASE_DB) SNAPSHOT_OUT=$(ECO_CHECKS)/base.txt \
	openroad -no_splash -no_init -exit $(PROJECT)/scripts/eco_snapshot.tcl
	SNAPSHOT_DB=$(ECO_DB) SNAPSHOT_OUT=$(ECO_CHECKS)/eco.txt \
	openroad -no_splash -no_init -exit $(PROJECT)/scripts/eco_snapshot.tcl

$(addprefix eco-check-,$(ECO_CHECK_NAMES)): eco-check-%: eco-snapshots
	$(ECO_CHECK) $* $(ECO_CHECKS)/base.txt $(ECO_CHECKS)/eco.txt

# each check must fail on the bad snapshot made for it
eco-checks-bad: eco-snapshots
	python3 $(PROJECT)/tests/cases/eco_bad/make_bad.py $(ECO_CHECKS)/eco.txt $(ECO_CHECKS)/bad
	status=0; \
	for check in $(ECO_CHECK_NAMES); do \
	  $(ECO_CHECK) $$check $(ECO_CHECKS)/base.txt $(ECO_CHECKS)/bad/$$check.txt > $(ECO_CHECKS)/bad/$$check.log; \
	  if grep -q "^ECO $$(echo $$check | tr a-z A-Z) FAIL" $(ECO_CHECKS)/bad/$$check.log; then \
	    echo "eco check $$check fails on its bad snapshot, as it must"; \
	  else \
	    echo "eco check $$check passed its bad snapshot"; status=1; \
	  fi; \
	done; \
	exit $$status
