# Hand-off views for chip integration, from the final database

RELEASE := 1.1.1
HANDOFF_BUILD := $(BUILD)
HANDOFF_VIEWS_TARGET := views

HANDOFF := $(HANDOFF_BUILD)/handoff
HANDOFF_CORNERS := ss ff tt
MODELS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BUILD)/views/genzano_lfc_$(corner).lib)
PYTHON_EXE ?= python3

HANDOFF_INPUTS := $(HANDOFF_BUILD)/final.odb $(HANDOFF_BUILD)/final.gds $(HANDOFF_BUILD)/final.v \
  $(HANDOFF_BUILD)/views/genzano_lfc.spef $(HANDOFF_BUILD)/views/genzano_lfc.lef \
  $(HANDOFF_BUILD)/views/genzano_lfc_logical.v \
  $(foreach mode,func shift capture,$(HANDOFF_BUILD)/views/$(mode).sdc) $(MODELS)

# One SPEF: ASAP7 has one set of extraction rules, and the timing corners
# differ by library only
HANDOFF_VIEWS := $(HANDOFF)/genzano_lfc.gds $(HANDOFF)/genzano_lfc.lef \
  $(HANDOFF)/genzano_lfc.v $(HANDOFF)/genzano_lfc_logical.v $(HANDOFF)/genzano_lfc.spef \
  $(foreach mode,func shift capture,$(HANDOFF)/$(mode).sdc) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/genzano_lfc_$(corner).lib)

.PHONY: handoff

handoff: $(HANDOFF_VIEWS_TARGET) $(HANDOFF)/SHA256SUMS

# Run a check with its log in the release's build folder
define run_handoff
	@echo "$(2)"
	@$(1) > $(HANDOFF_BUILD)/$(2).log 2>&1 || { tail -n 40 $(HANDOFF_BUILD)/$(2).log; echo "$(2) failed, log in $(HANDOFF_BUILD)/$(2).log"; exit 1; }
endef

$(HANDOFF_BUILD)/handoff.stamp: $(HANDOFF_BUILD)/final.odb $(MODELS) FORCE
	$(call stamp,$(HANDOFF_INPUTS) flow/handoff.mk flow/check_abstract.py flow/compare_model.tcl $(SETUP),release $(RELEASE))

# The folder is made afresh, and its checksums are written last, so a run
# that stops on the way leaves no finished hand-off behind.
$(HANDOFF)/SHA256SUMS: $(HANDOFF_BUILD)/handoff.stamp
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)
	cp $(HANDOFF_BUILD)/final.gds $(HANDOFF)/genzano_lfc.gds
	cp $(HANDOFF_BUILD)/final.v $(HANDOFF)/genzano_lfc.v
	cp $(HANDOFF_BUILD)/views/genzano_lfc.lef $(HANDOFF_BUILD)/views/genzano_lfc_logical.v $(HANDOFF)/
	cp $(HANDOFF_BUILD)/views/genzano_lfc.spef $(HANDOFF)/
	cp $(HANDOFF_BUILD)/views/func.sdc $(HANDOFF_BUILD)/views/shift.sdc $(HANDOFF_BUILD)/views/capture.sdc $(HANDOFF)/
	cp $(MODELS) $(HANDOFF)/
	@for view in $(HANDOFF_VIEWS); do \
	  test -s $$view || { echo "hand-off view missing or empty: $$view"; exit 1; }; \
	done
	$(call run_handoff,$(PYTHON_EXE) flow/check_abstract.py $(HANDOFF)/genzano_lfc.lef $(HANDOFF)/genzano_lfc.gds,check_abstract)
	@tail -n 4 $(HANDOFF_BUILD)/check_abstract.log
	$(call run_handoff,BUILD=$(HANDOFF_BUILD) MODEL_CORNER=ss $(OPENROAD) flow/compare_model.tcl,compare_model_ss)
	$(call run_handoff,BUILD=$(HANDOFF_BUILD) MODEL_CORNER=ff $(OPENROAD) flow/compare_model.tcl,compare_model_ff)
	$(call run_handoff,BUILD=$(HANDOFF_BUILD) MODEL_CORNER=tt $(OPENROAD) flow/compare_model.tcl,compare_model_tt)
	@grep -h "every sampled arc" $(HANDOFF_BUILD)/compare_model_ss.log $(HANDOFF_BUILD)/compare_model_ff.log $(HANDOFF_BUILD)/compare_model_tt.log
	@cd $(HANDOFF) && sha256sum $(notdir $(HANDOFF_VIEWS)) > SHA256SUMS.new && mv SHA256SUMS.new SHA256SUMS
	@echo "release $(RELEASE) hand-off views in $(HANDOFF)"
