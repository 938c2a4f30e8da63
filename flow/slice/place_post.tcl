# After global placement: spare clusters first, so that scan stitching puts their flops on the chains
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] ../common/scan_stitch.tcl]
