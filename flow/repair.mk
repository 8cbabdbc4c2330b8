# repair after routing, as the flow variant "repair" beside "base"
# The stage reads the finished database of base and writes 6_1_fill.odb of its own variant, from which the stock
# finishing steps make the final database, its reports and the GDS.
REPAIR_RESULTS = $(BUILD)/results/ihp-sg13g2/twill_fde/repair
REPAIR_TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
REPAIR_ORFS = $(ORFS) FLOW_VARIANT=repair TYP_LIB_FILES="$(REPAIR_TYP_LIB_FILES)"

.PHONY: repair do-repair
repair: final
	$(MAKE) --no-print-directory $(BUILD)/repair.odb

$(BUILD)/repair.odb: $(RESULTS)/6_final.odb $(CURDIR)/repair_routed.tcl $(CURDIR)/macro_pin_diodes.tcl $(CURDIR)/repair.mk
	$(MAKE) --no-print-directory do-repair

# The extraction takes a session of its own, as it leaves wires that the router refuses. Rounds one to three always
# run; from the fourth on, a round whose extraction finds nothing to mend leaves a settled mark and ends the loop,
# and the previous round's database stands.
REPAIR_ROUNDS = 5
do-repair:
	rm -f $(REPAIR_RESULTS)/6_0_*_settled
	source=$(RESULTS); input=6_final.odb; \
	for round in $$(seq 1 $(REPAIR_ROUNDS)); do \
	  REPAIR_SOURCE=$$source REPAIR_INPUT=$$input REPAIR_ROUND=$$round REPAIR_STEP=extract \
	  $(REPAIR_ORFS) run RUN_SCRIPT=$(CURDIR)/repair_routed.tcl RUN_LOG_NAME_STEM=6_0_$${round}_extract || exit 1; \
	  REPAIR_SOURCE=$$source REPAIR_INPUT=$$input REPAIR_ROUND=$$round REPAIR_STEP=repair \
	  $(REPAIR_ORFS) run RUN_SCRIPT=$(CURDIR)/repair_routed.tcl RUN_LOG_NAME_STEM=6_0_$${round}_repair || exit 1; \
	  if [ -e $(REPAIR_RESULTS)/6_0_$${round}_settled ]; then break; fi; \
	  cp $(REPAIR_RESULTS)/6_1_fill.odb $(REPAIR_RESULTS)/6_0_$${round}_repaired.odb; \
	  source=$(REPAIR_RESULTS); input=6_0_$${round}_repaired.odb; \
	done
	cp $(REPAIR_RESULTS)/6_1_fill.sdc $(REPAIR_RESULTS)/6_final.sdc
	$(REPAIR_ORFS) do-6_report do-gds
	cp $(REPAIR_RESULTS)/6_final.odb $(BUILD)/repair.odb
