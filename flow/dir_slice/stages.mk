# Extra prerequisites of the ORFS stages

# Rerun the stage that a hook belongs to when it changes
$(RESULTS_DIR)/1_synth.odb: $(SLICE_ROOT)/constraints/common/margins.tcl
$(RESULTS_DIR)/2_1_floorplan.odb: $(SLICE_FLOW)/pins.tcl $(SLICE_FLOW)/pin_order.txt $(SLICE_ROOT)/scripts/pin_order.py $(SLICE_FLOW)/after_floorplan.tcl $(SLICE_FLOW)/scan_swap.tcl $(SLICE_FLOW)/hub_region.tcl $(SLICE_FLOW)/plan.tcl
$(RESULTS_DIR)/2_2_floorplan_macro.odb: $(SLICE_FLOW)/banks.tcl $(SLICE_FLOW)/plan.tcl
$(RESULTS_DIR)/3_3_place_gp.odb: $(SLICE_FLOW)/ports.tcl $(SLICE_FLOW)/after_global_place.tcl $(SLICE_FLOW)/scan_stitch.tcl $(SLICE_FLOW)/repeaters.tcl $(SLICE_FLOW)/port_buffers.tcl
$(RESULTS_DIR)/2_3_floorplan_tapcell.odb: $(SLICE_FLOW)/edge_rows.tcl
$(RESULTS_DIR)/3_2_place_iop.odb: $(SLICE_FLOW)/pins.tcl $(SLICE_FLOW)/pin_order.txt $(SLICE_ROOT)/scripts/pin_order.py $(SLICE_FLOW)/pin_straps.tcl
$(RESULTS_DIR)/3_5_place_dp.odb: $(SLICE_FLOW)/hub_members.tcl
$(RESULTS_DIR)/3_4_place_resized.odb: $(SLICE_ROOT)/flow/common/free_scan_enable.tcl $(SLICE_FLOW)/scan_enable.tcl
