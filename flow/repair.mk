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

$(BUILD)/repair.odb: $(RESULTS)/6_final.odb $(CURDIR)/repair_routed.tcl $(CURDIR)/repair.mk
	$(MAKE) --no-print-directory do-repair

# The extraction takes a session of its own, as it leaves wires that the router refuses.
do-repair:
	REPAIR_SOURCE=$(RESULTS) REPAIR_INPUT=6_final.odb REPAIR_ROUND=1 REPAIR_STEP=extract \
	$(REPAIR_ORFS) run RUN_SCRIPT=$(CURDIR)/repair_routed.tcl RUN_LOG_NAME_STEM=6_0_1_extract
	REPAIR_SOURCE=$(RESULTS) REPAIR_INPUT=6_final.odb REPAIR_ROUND=1 REPAIR_STEP=repair \
	$(REPAIR_ORFS) run RUN_SCRIPT=$(CURDIR)/repair_routed.tcl RUN_LOG_NAME_STEM=6_0_1_repair
	cp $(REPAIR_RESULTS)/6_1_fill.odb $(REPAIR_RESULTS)/6_0_1_repaired.odb
	REPAIR_SOURCE=$(REPAIR_RESULTS) REPAIR_INPUT=6_0_1_repaired.odb REPAIR_ROUND=2 REPAIR_STEP=extract \
	$(REPAIR_ORFS) run RUN_SCRIPT=$(CURDIR)/repair_routed.tcl RUN_LOG_NAME_STEM=6_0_2_extract
	REPAIR_SOURCE=$(REPAIR_RESULTS) REPAIR_INPUT=6_0_1_repaired.odb REPAIR_ROUND=2 REPAIR_STEP=repair \
	$(REPAIR_ORFS) run RUN_SCRIPT=$(CURDIR)/repair_routed.tcl RUN_LOG_NAME_STEM=6_0_2_repair
	cp $(REPAIR_RESULTS)/6_1_fill.odb $(REPAIR_RESULTS)/6_0_2_repaired.odb
	REPAIR_SOURCE=$(REPAIR_RESULTS) REPAIR_INPUT=6_0_2_repaired.odb REPAIR_ROUND=3 REPAIR_STEP=extract \
	$(REPAIR_ORFS) run RUN_SCRIPT=$(CURDIR)/repair_routed.tcl RUN_LOG_NAME_STEM=6_0_3_extract
	REPAIR_SOURCE=$(REPAIR_RESULTS) REPAIR_INPUT=6_0_2_repaired.odb REPAIR_ROUND=3 REPAIR_STEP=repair \
	$(REPAIR_ORFS) run RUN_SCRIPT=$(CURDIR)/repair_routed.tcl RUN_LOG_NAME_STEM=6_0_3_repair
	cp $(REPAIR_RESULTS)/6_1_fill.sdc $(REPAIR_RESULTS)/6_final.sdc
	$(REPAIR_ORFS) do-6_report do-gds
	cp $(REPAIR_RESULTS)/6_final.odb $(BUILD)/repair.odb
