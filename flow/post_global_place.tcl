source $::env(TWILL_FLOW)/output_stage.tcl
source $::env(TWILL_FLOW)/scan_stitch.tcl
source $::env(TWILL_FLOW)/tie_share.tcl
