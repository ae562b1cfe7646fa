# Extra prerequisites of the ORFS stages

# Rerun the stage that a hook or shared script belongs to when it changes
$(RESULTS_DIR)/1_synth.odb: $(ROOT)/constraints/common/margins.tcl
$(RESULTS_DIR)/2_1_floorplan.odb: $(COMMON_DIR)/scan_swap.tcl
$(RESULTS_DIR)/2_3_floorplan_tapcell.odb: $(FLOW_DIR)/rows.tcl
$(RESULTS_DIR)/2_4_floorplan_pdn.odb: $(FLOW_DIR)/supply_pins.tcl
$(RESULTS_DIR)/3_3_place_gp.odb: $(FLOW_DIR)/post_global_place.tcl $(FLOW_DIR)/sharer_merge.tcl $(COMMON_DIR)/scan_stitch.tcl $(COMMON_DIR)/connect_supplies.tcl
$(RESULTS_DIR)/3_4_place_resized.odb: $(COMMON_DIR)/free_scan_enable.tcl $(COMMON_DIR)/connect_supplies.tcl
$(RESULTS_DIR)/4_1_cts.odb: $(FLOW_DIR)/pre_cts.tcl $(FLOW_DIR)/post_cts.tcl $(COMMON_DIR)/cts_scan_enable.tcl $(COMMON_DIR)/clock_split.tcl $(COMMON_DIR)/port_nets.tcl
