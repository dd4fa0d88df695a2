# Hand-off views for chip integration, from the final database

HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := ss ff tt
MODELS := $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/views/genzano_lfc_$(corner).lib)
PYTHON_EXE ?= python3

HANDOFF_INPUTS := $(BUILD)/final.odb $(BUILD)/final.gds $(BUILD)/final.v \
  $(BUILD)/views/genzano_lfc.spef $(BUILD)/views/genzano_lfc.lef $(BUILD)/views/genzano_lfc_logical.v \
  $(foreach mode,func shift capture,$(BUILD)/views/$(mode).sdc) $(MODELS)

HANDOFF_VIEWS := $(HANDOFF)/genzano_lfc.gds $(HANDOFF)/genzano_lfc.lef \
  $(HANDOFF)/genzano_lfc.v $(HANDOFF)/genzano_lfc_logical.v \
  $(foreach mode,func shift capture,$(HANDOFF)/$(mode).sdc) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/genzano_lfc_$(corner).lib $(HANDOFF)/genzano_lfc_$(corner).spef)

.PHONY: handoff

handoff: views $(HANDOFF)/SHA256SUMS

$(BUILD)/handoff.stamp: $(BUILD)/final.odb $(MODELS) FORCE
	$(call stamp,$(HANDOFF_INPUTS) flow/handoff.mk flow/check_abstract.py flow/compare_model.tcl $(SETUP))

# The folder is made afresh, and its checksums are written last, so a run
# that stops on the way leaves no finished hand-off behind.
# ASAP7 has one set of extraction rules for every corner, so each corner's
# SPEF is a copy of the one extraction, named for its corner.
$(HANDOFF)/SHA256SUMS: $(BUILD)/handoff.stamp
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)
	cp $(BUILD)/final.gds $(HANDOFF)/genzano_lfc.gds
	cp $(BUILD)/final.v $(HANDOFF)/genzano_lfc.v
	cp $(BUILD)/views/genzano_lfc.lef $(BUILD)/views/genzano_lfc_logical.v $(HANDOFF)/
	cp $(BUILD)/views/func.sdc $(BUILD)/views/shift.sdc $(BUILD)/views/capture.sdc $(HANDOFF)/
	cp $(MODELS) $(HANDOFF)/
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(BUILD)/views/genzano_lfc.spef $(HANDOFF)/genzano_lfc_$$corner.spef || exit 1; \
	done
	@for view in $(HANDOFF_VIEWS); do \
	  test -s $$view || { echo "hand-off view missing or empty: $$view"; exit 1; }; \
	done
	$(call run,$(PYTHON_EXE) flow/check_abstract.py $(HANDOFF)/genzano_lfc.lef $(HANDOFF)/genzano_lfc.gds,check_abstract)
	@tail -n 4 $(BUILD)/check_abstract.log
	$(call run,MODEL_CORNER=ss $(OPENROAD) flow/compare_model.tcl,compare_model_ss)
	$(call run,MODEL_CORNER=ff $(OPENROAD) flow/compare_model.tcl,compare_model_ff)
	$(call run,MODEL_CORNER=tt $(OPENROAD) flow/compare_model.tcl,compare_model_tt)
	@grep -h "every sampled arc" $(BUILD)/compare_model_ss.log $(BUILD)/compare_model_ff.log $(BUILD)/compare_model_tt.log
	@cd $(HANDOFF) && sha256sum $(notdir $(HANDOFF_VIEWS)) > SHA256SUMS.new && mv SHA256SUMS.new SHA256SUMS
	@echo "hand-off views in $(HANDOFF)"
