# After global placement: spare clusters first, so that scan stitching puts their flops on the spine's chains
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
