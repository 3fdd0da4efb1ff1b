# Hand-off views

VIEWS_DIR ?= $(FLOW_ROOT)/build/views
VIEWS_LOGS = $(VIEWS_DIR)/logs
VIEWS_SLICE = $(call flow_results,sf_slice)
VIEWS_TOP = $(call flow_results,sf_top)

# Views and their sources
# Each entry is SOURCE:NAME. The slice's abstract and Liberty are the slice-abstract stage's own files,
# copied unchanged.
VIEWS_COPIES = \
	$(VIEWS_SLICE)/sf_slice.lef:sf_slice.lef \
	$(VIEWS_SLICE)/sf_slice_slow.lib:sf_slice_slow.lib \
	$(VIEWS_SLICE)/sf_slice_typ.lib:sf_slice_typ.lib \
	$(VIEWS_SLICE)/sf_slice_fast.lib:sf_slice_fast.lib \
	$(VIEWS_SLICE)/6_final.gds:sf_slice.gds \
	$(VIEWS_SLICE)/6_final.v:sf_slice.v \
	$(VIEWS_SLICE)/6_final.spef:sf_slice.spef \
	$(VIEWS_TOP)/6_final.gds:sf_top.gds \
	$(VIEWS_TOP)/6_final.v:sf_top.v \
	$(VIEWS_TOP)/6_final.spef:sf_top.spef \
	$(foreach name,sf_slice sf_slice_func sf_slice_shift sf_top sf_top_func sf_top_shift,\
		$(FLOW_ROOT)/constraints/$(name).sdc:$(name).sdc) \
	$(FLOW_ROOT)/constraints/grade.tcl:grade.tcl

# Read back one level in one mode at one corner
# A session passes only when its log ends in PASS, so a crash or a read error fails the target.
views_timing = echo "Views: timing $(1) in $(2) at $(3)"; \
	PROJECT_ROOT=$(FLOW_ROOT) FLOW_HOME=$(FLOW_HOME) VIEWS_DIR=$(VIEWS_DIR) \
	VIEWS_LEVEL=$(1) VIEWS_MODE=$(2) VIEWS_CORNER=$(3) \
	openroad -exit -no_splash -threads $(NUM_CORES) $(FLOW_ROOT)/flow/views_timing.tcl \
	> $(VIEWS_LOGS)/timing-$(1)-$(2)-$(3).log 2>&1; \
	grep -E '^(Views|PASS|FAIL|\[ERROR|Error)' $(VIEWS_LOGS)/timing-$(1)-$(2)-$(3).log; \
	tail -n 1 $(VIEWS_LOGS)/timing-$(1)-$(2)-$(3).log | grep -q '^PASS' \
	  || { echo "Views: FAIL, see $(VIEWS_LOGS)/timing-$(1)-$(2)-$(3).log"; exit 1; }

# Collect the views and read each back
# The copies are read back, not the flow's files, and the manifest is written only once every read-back
# has passed, so a folder without a manifest is not a hand-off.
.PHONY: views
views:
	@echo "Views: from $(FLOW_WORK) into $(VIEWS_DIR)"
	@for pair in $(VIEWS_COPIES); do \
	  [ -f $${pair%%:*} ] || { echo "Views: $${pair%%:*} is missing, so run make signoff first"; exit 1; }; \
	done
	@mkdir -p $(VIEWS_LOGS)
	@rm -f $(VIEWS_DIR)/manifest.csv $(foreach pair,$(VIEWS_COPIES),$(VIEWS_DIR)/$(lastword $(subst :, ,$(pair))))
	@for pair in $(VIEWS_COPIES); do cp -p $${pair%%:*} $(VIEWS_DIR)/$${pair#*:} || exit 1; done
	@echo "Views: copied $(words $(VIEWS_COPIES)) files"
	@echo "Views: layouts in KLayout"
	@$(PYTHON_EXE) $(FLOW_ROOT)/flow/views_gds.py --slice-gds $(VIEWS_DIR)/sf_slice.gds \
	  --top-gds $(VIEWS_DIR)/sf_top.gds --slice-lef $(VIEWS_DIR)/sf_slice.lef 2>&1 | tee $(VIEWS_LOGS)/gds.log
	@tail -n 1 $(VIEWS_LOGS)/gds.log | grep -q '^PASS'
	@$(call views_timing,sf_top,func,slow)
	@$(call views_timing,sf_top,func,typ)
	@$(call views_timing,sf_top,func,fast)
	@$(call views_timing,sf_top,shift,slow)
	@$(call views_timing,sf_slice,func,slow)
	@$(call views_timing,sf_slice,shift,slow)
	@$(PYTHON_EXE) $(FLOW_ROOT)/flow/views_manifest.py --views $(VIEWS_DIR) --flow-work $(FLOW_WORK) \
	  --project $(FLOW_ROOT) --eco '$(FLOW_ECO)'
	@echo "Views: PASS, $(VIEWS_DIR) is ready"
