# ECO slverr: SLVERR responses for accesses outside the register map, made on
# release 1.0's final database

SLVERR_BUILD := build/genzano_lfc_slverr
SLVERR_SOURCE := $(SLVERR_BUILD)/source
SLVERR_PATCHES := eco/slverr/rtl.patch eco/slverr/bench.patch
SLVERR_COPIED := design.json $(RTL_FILES) $(wildcard tb/*.sv tb/models/*) flow/check_fourstate.sh
SLVERR_CONFIG := signoff/genzano_lfc_slverr.toml
SLVERR_RTL = $$(python3 -c 'import json; print(" ".join(json.load(open("$(SLVERR_BUILD)/design.json"))["files"]))')

.PHONY: eco-slverr eco-slverr-source views-slverr signoff-slverr ci-slverr picture-slverr

eco-slverr: $(SLVERR_BUILD)/final.odb
eco-slverr-source: $(SLVERR_BUILD)/design.json

# Run a tool with its log in the ECO's build folder
define run_slverr
	@echo "$(2)"
	@$(1) > $(SLVERR_BUILD)/$(2).log 2>&1 || { tail -n 40 $(SLVERR_BUILD)/$(2).log; echo "$(2) failed, log in $(SLVERR_BUILD)/$(2).log"; exit 1; }
endef

# Patched copy of the RTL and bench
# The patches apply to a copy, so rtl/ and tb/ stay release 1.0's.
$(SLVERR_BUILD)/source.stamp: FORCE
	@mkdir -p $(SLVERR_BUILD)
	$(call stamp,$(SLVERR_COPIED) $(SLVERR_PATCHES) flow/eco_design.py)

$(SLVERR_BUILD)/design.json: $(SLVERR_BUILD)/source.stamp
	@rm -rf $(SLVERR_SOURCE)
	@mkdir -p $(SLVERR_SOURCE)
	@cp --parents $(SLVERR_COPIED) $(SLVERR_SOURCE)/
	@for patch in $(SLVERR_PATCHES); do \
	  patch -s -p1 -d $(SLVERR_SOURCE) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@python3 flow/eco_design.py $(SLVERR_SOURCE) $@
	@echo "patched copy in $(SLVERR_SOURCE)"

# Synthesis of the patched RTL, for equivalence and for the cones
$(SLVERR_BUILD)/synth.stamp: $(SLVERR_BUILD)/design.json FORCE
	$(call stamp,$(SLVERR_SOURCE)/rtl/*.sv flow/synth.tcl $(SETUP),$(shell yosys -V))

$(SLVERR_BUILD)/synth.v: $(SLVERR_BUILD)/synth.stamp
	$(call run_slverr,BUILD=$(SLVERR_BUILD) RTL_FILES="$(SLVERR_RTL)" yosys -c flow/synth.tcl,synth)

# Cones of the changed outputs in the new netlist
SLVERR_PORTS := axi_bresp[1] axi_rresp[1]
CELL_LEFS := $(foreach flavour,L SL R,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef

$(SLVERR_BUILD)/cones.tcl: $(SLVERR_BUILD)/synth.v flow/eco_cones.py
	python3 flow/eco_cones.py $< $@ --lef $(CELL_LEFS) $(foreach port,$(SLVERR_PORTS),--port '$(port)')

# The ECO on release 1.0's final database
$(SLVERR_BUILD)/eco.stamp: $(BUILD)/final.odb $(SLVERR_BUILD)/cones.tcl FORCE
	$(call stamp,$(BUILD)/final.odb $(SLVERR_BUILD)/cones.tcl eco/slverr/eco.tcl flow/eco_functional.tcl flow/eco_route.tcl $(SETUP) constraints/func.sdc,threads $(THREADS))

$(SLVERR_BUILD)/eco.odb: $(SLVERR_BUILD)/eco.stamp
	$(call run_slverr,BUILD=$(SLVERR_BUILD) START_ODB=$(BUILD)/final.odb $(OPENROAD) eco/slverr/eco.tcl,eco)
	@grep -E "^(eco|eco route|eco check|eco cones|eco repair)(:| round)|^eco (routed|done|capture)|repaired" $(SLVERR_BUILD)/eco.log

# Fill and the final views, with release 1.0's final stage
$(SLVERR_BUILD)/final.stamp: $(SLVERR_BUILD)/eco.odb FORCE
	$(call stamp,$(SLVERR_BUILD)/eco.odb flow/finish.tcl flow/stream_gds.py $(SETUP))

$(SLVERR_BUILD)/final.odb: $(SLVERR_BUILD)/final.stamp
	$(call run_slverr,BUILD=$(SLVERR_BUILD) $(OPENROAD) flow/finish.tcl,finish)

# Views and timing models, as for release 1.0
$(SLVERR_BUILD)/views.stamp: $(SLVERR_BUILD)/final.odb FORCE
	$(call stamp,$(SLVERR_BUILD)/final.odb $(SLVERR_BUILD)/final.v flow/views.tcl $(SETUP) constraints/func.sdc constraints/shift.sdc constraints/capture.sdc)

$(SLVERR_BUILD)/views/genzano_lfc.spef: $(SLVERR_BUILD)/views.stamp
	$(call run_slverr,BUILD=$(SLVERR_BUILD) $(OPENROAD) flow/views.tcl,views)

$(SLVERR_BUILD)/model.stamp: $(SLVERR_BUILD)/views/genzano_lfc.spef FORCE
	$(call stamp,$(SLVERR_BUILD)/views/genzano_lfc.spef flow/timing_model.tcl $(SETUP) constraints/func.sdc)

$(SLVERR_BUILD)/views/genzano_lfc_%.lib: $(SLVERR_BUILD)/model.stamp
	$(call run_slverr,BUILD=$(SLVERR_BUILD) MODEL_CORNER=$* $(OPENROAD) flow/timing_model.tcl,model_$*)

views-slverr: $(foreach corner,ss ff tt,$(SLVERR_BUILD)/views/genzano_lfc_$(corner).lib)

# Sign-off of the ECO, then our own checks on its database: the scan chains
# and slice sites are release 1.0's, since the ECO adds no register
signoff-slverr: $(SLVERR_BUILD)/final.odb $(SLVERR_BUILD)/design.json
	@status=0; \
	$(MAKE) views-slverr || status=1; \
	signoff run $(SLVERR_CONFIG) $(SIGNOFF_FLAGS) --out $(SLVERR_BUILD)/signoff/genzano_lfc_slverr || status=1; \
	python3 flow/check_scan.py $(SLVERR_BUILD)/final.odb $(SLVERR_BUILD)/scan_check --chains $(BUILD)/scan_chains.json || status=1; \
	$(SLVERR_SOURCE)/flow/check_fourstate.sh $(SLVERR_BUILD)/fourstate || status=1; \
	$(OPENROAD_PYTHON) flow/check_floorplan.py $(SLVERR_BUILD)/final.odb --routed || status=1; \
	$(OPENROAD_PYTHON) flow/check_slices.py $(SLVERR_BUILD)/final.odb $(BUILD)/slices.tsv || status=1; \
	exit $$status

# Every landing: the function groups of the ECO's sign-off on the patched copy
ci-slverr: $(SLVERR_BUILD)/design.json
	signoff run $(SLVERR_CONFIG) --only lock,design,bench,coverage,mutants --out $(SLVERR_BUILD)/signoff-ci

# The README's picture, of release 1.1's final database
picture-slverr: $(SLVERR_BUILD)/final.odb
	$(OPENROAD_PYTHON) flow/layout_picture.py $(SLVERR_BUILD)/final.odb doc/images/final.png
