# sf_slice constraints, shift mode

set sdc_mode shift
source [file dirname [file normalize [info script]]]/sf_slice.sdc
