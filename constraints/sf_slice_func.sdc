# sf_slice constraints, func mode

set sdc_mode func
source [file dirname [file normalize [info script]]]/sf_slice.sdc
