# sf_slice sources

SLICE_RTL_MODULES = sf_pkg sf_clock_gate sf_sram_64x256 sf_clear sf_slice_input sf_compare_stage sf_entry_check \
	sf_lookup sf_pub sf_result sf_result_queue sf_status sf_port_control sf_slice
SLICE_RTL_FILES = $(addprefix $(PROJECT_ROOT)/rtl/,$(addsuffix .sv,$(SLICE_RTL_MODULES)))
