# ----------------------------------------------------------------------------
# patch_synth.tcl   Patch module mapped onto spare cell functions
# ----------------------------------------------------------------------------

# Every cell but the spare functions is barred. The library must still
# offer a buffer, which the patch stage refuses if one is used.
read_liberty $::env(PATCH_LIB)

set barred_file [open $::env(PATCH_BARRED)]
set_dont_use [split [string trim [read $barred_file]]]
close $barred_file

read_rtl -top eco2_patch $::env(PATCH_RTL)
synthesize
write_netlist $::env(PATCH_OUT)
