# sf_top constraints, shift mode

set sdc_mode shift
source [file dirname [file normalize [info script]]]/sf_top.sdc
