# a metal-only change of the final layout, run by the router in its own session and written as the fill
# stage of a flow variant of its own, so that the flow's report and gds stages run on it
METAL_VARIANT_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/barbel_pae/metal
define run_metal_change
	mkdir -p $(METAL_VARIANT_RESULTS)
	ODB_FILE=$(ECO_VARIANT_RESULTS)/6_final.odb CHANGE_ODB=$(METAL_VARIANT_RESULTS)/6_1_fill.odb \
	  REVISION_VALUE=$(METAL_REVISION) $(PNR_SCRIPT) $(ROOT)/flow/metal_change.tcl > $(METAL_VARIANT_RESULTS)/metal_change.log 2>&1 \
	  || { tail -20 $(METAL_VARIANT_RESULTS)/metal_change.log; exit 1; }
	grep -E "^(metal change|revision bit)" $(METAL_VARIANT_RESULTS)/metal_change.log
	cp $(ECO_VARIANT_RESULTS)/6_1_fill.sdc $(METAL_VARIANT_RESULTS)/6_1_fill.sdc
	$(subst FLOW_VARIANT=base,FLOW_VARIANT=metal,$(ORFS_MAKE)) do-6_report do-gds
endef
