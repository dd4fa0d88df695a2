# Genzano-LFC implementation flow

BUILD ?= build/genzano_lfc
# Every release stage runs on 8 threads: the detailed router repeats a result
# exactly only at a fixed thread count, so the count is pinned here and is
# part of the route stage's stamp. The environment does not change it.
THREADS := 8
ROUTE_LAST_PASS ?= 64
export BUILD THREADS ROUTE_LAST_PASS

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export RTL_FILES

OPENROAD := openroad -no_init -exit
OPENROAD_PYTHON := openroad -python -exit
SETUP := flow/setup.tcl
SIGNOFF_CONFIG := signoff/genzano_lfc.toml

.PHONY: synth floorplan place cts grt route eco final views check-floorplan check-fourstate check-scan signoff signoff-early picture picture-final ci clean FORCE

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/pdn.odb
place: $(BUILD)/place.odb $(BUILD)/slices.rpt

# A stage reruns when the content of its inputs changes, not their dates.
# Each stamp holds the hashes of the stage's inputs and is rewritten only when
# they differ, so make's date test then follows the content.
define stamp
	@mkdir -p $(BUILD)
	@{ sha256sum $(1) | sed 's| $(BUILD)/| |'; echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run a tool with its log in the build folder, and show the log's end on failure
define run
	@echo "$(2)"
	@$(1) > $(BUILD)/$(2).log 2>&1 || { tail -n 40 $(BUILD)/$(2).log; echo "$(2) failed, log in $(BUILD)/$(2).log"; exit 1; }
endef

# Synthesis
$(BUILD)/synth.stamp: FORCE
	$(call stamp,$(RTL_FILES) flow/synth.tcl $(SETUP),$(RTL_FILES) $(shell yosys -V))

$(BUILD)/synth.v: $(BUILD)/synth.stamp
	$(call run,yosys -c flow/synth.tcl,synth)
	@grep -E "cells$$|SDFH|DFFHQN|fakeregfile|Chip area" $(BUILD)/synth_cells.rpt

# Floorplan, macros and pins, power grid
$(BUILD)/floorplan.stamp: $(BUILD)/synth.v FORCE
	$(call stamp,$(BUILD)/synth.v flow/floorplan.tcl $(SETUP) constraints/func.sdc,$(shell openroad -version))

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.stamp
	$(call run,$(OPENROAD) flow/floorplan.tcl,floorplan)

$(BUILD)/macros.stamp: $(BUILD)/floorplan.odb FORCE
	$(call stamp,$(BUILD)/floorplan.odb flow/macros.tcl $(SETUP))

$(BUILD)/macros.odb: $(BUILD)/macros.stamp
	$(call run,$(OPENROAD) flow/macros.tcl,macros)

$(BUILD)/pdn.stamp: $(BUILD)/macros.odb FORCE
	$(call stamp,$(BUILD)/macros.odb flow/pdn.tcl $(SETUP))

$(BUILD)/pdn.odb: $(BUILD)/pdn.stamp
	$(call run,$(OPENROAD) flow/pdn.tcl,pdn)

# Scan flops, slice registers, then global placement
$(BUILD)/scan.stamp: $(BUILD)/pdn.odb FORCE
	$(call stamp,$(BUILD)/pdn.odb flow/scan_swap.py)

$(BUILD)/scan.odb: $(BUILD)/scan.stamp
	$(call run,$(OPENROAD_PYTHON) flow/scan_swap.py $(BUILD)/pdn.odb $(BUILD)/scan.odb,scan)

$(BUILD)/slices.stamp: $(BUILD)/scan.odb FORCE
	$(call stamp,$(BUILD)/scan.odb flow/slice_place.py)

$(BUILD)/slices.odb: $(BUILD)/slices.stamp
	$(call run,$(OPENROAD_PYTHON) flow/slice_place.py $(BUILD)/scan.odb $(BUILD)/slices.odb $(BUILD)/slices.tsv,slices)

$(BUILD)/place.stamp: $(BUILD)/slices.odb FORCE
	$(call stamp,$(BUILD)/slices.odb flow/place.tcl $(SETUP) constraints/func.sdc)

$(BUILD)/place.odb: $(BUILD)/place.stamp
	$(call run,$(OPENROAD) flow/place.tcl,place)
	@grep -E "^worst slack" $(BUILD)/place.log

$(BUILD)/check_slices.stamp: FORCE
	$(call stamp,flow/check_slices.py flow/slice_place.py)

$(BUILD)/slices.rpt: $(BUILD)/place.odb $(BUILD)/check_slices.stamp
	@$(OPENROAD_PYTHON) flow/check_slices.py $(BUILD)/place.odb $(BUILD)/slices.tsv > $@.new 2>&1; \
	  status=$$?; grep -v -E "^(OpenROAD|Features|This program|Components|\[WARNING ORD-0039)" $@.new; \
	  if [ $$status -eq 0 ]; then mv $@.new $@; else exit 1; fi

# Scan chains, clock trees, routing and the final views
$(BUILD)/stitched.stamp: $(BUILD)/place.odb FORCE
	$(call stamp,$(BUILD)/place.odb flow/scan_stitch.py)

$(BUILD)/stitched.odb: $(BUILD)/stitched.stamp
	$(call run,$(OPENROAD_PYTHON) flow/scan_stitch.py $(BUILD)/place.odb $(BUILD)/stitched.odb $(BUILD)/scan_chains.json,stitch)

$(BUILD)/cts.stamp: $(BUILD)/stitched.odb FORCE
	$(call stamp,$(BUILD)/stitched.odb flow/clock.tcl $(SETUP) constraints/func.sdc)

$(BUILD)/cts.odb: $(BUILD)/cts.stamp
	$(call run,$(OPENROAD) flow/clock.tcl,clock)
	$(OPENROAD_PYTHON) flow/check_slices.py $(BUILD)/cts.odb $(BUILD)/slices.tsv

$(BUILD)/grt.stamp: $(BUILD)/cts.odb FORCE
	$(call stamp,$(BUILD)/cts.odb flow/global_route.tcl $(SETUP) constraints/func.sdc)

$(BUILD)/grt.odb: $(BUILD)/grt.stamp
	$(call run,$(OPENROAD) flow/global_route.tcl,global_route)
	@grep -E "^(global route|after repair|second round) " $(BUILD)/global_route.log

$(BUILD)/route.stamp: $(BUILD)/grt.odb FORCE
	$(call stamp,$(BUILD)/grt.odb flow/route.tcl $(SETUP),$(ROUTE_LAST_PASS) threads $(THREADS))

$(BUILD)/route.odb: $(BUILD)/route.stamp
	$(call run,$(OPENROAD) flow/route.tcl,route)
	@grep -E "DRT-0199|^Design area" $(BUILD)/route.log | tail -n 2

# Repair on the routed database with extracted parasitics, then an
# incremental detailed route
$(BUILD)/eco.stamp: $(BUILD)/route.odb FORCE
	$(call stamp,$(BUILD)/route.odb flow/eco.tcl flow/eco_route.tcl $(SETUP) constraints/func.sdc,threads $(THREADS))

$(BUILD)/eco.odb: $(BUILD)/eco.stamp
	$(call run,$(OPENROAD) flow/eco.tcl,eco)
	@grep -E "^(routed|func repaired|capture repaired|eco routed|eco:|eco route:|eco check( round [0-9]+)?:|clock slew( round)?[0-9 ]*:) " $(BUILD)/eco.log

$(BUILD)/final.stamp: $(BUILD)/eco.odb FORCE
	$(call stamp,$(BUILD)/eco.odb flow/finish.tcl flow/stream_gds.py $(SETUP))

$(BUILD)/final.odb: $(BUILD)/final.stamp
	$(call run,$(OPENROAD) flow/finish.tcl,finish)

cts: $(BUILD)/cts.odb
grt: $(BUILD)/grt.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
final: $(BUILD)/final.odb
views: $(BUILD)/views/genzano_lfc_ss.lib $(BUILD)/views/genzano_lfc_ff.lib $(BUILD)/views/genzano_lfc_tt.lib

# Hand-off views, then a timing model a corner, each in a session of its own
# because with several corners loaded the fast model gets slow delays
$(BUILD)/views.stamp: $(BUILD)/final.odb FORCE
	$(call stamp,$(BUILD)/final.odb $(BUILD)/final.v flow/views.tcl $(SETUP) constraints/func.sdc constraints/shift.sdc constraints/capture.sdc)

$(BUILD)/views/genzano_lfc.spef: $(BUILD)/views.stamp
	$(call run,$(OPENROAD) flow/views.tcl,views)

$(BUILD)/model.stamp: $(BUILD)/views/genzano_lfc.spef FORCE
	$(call stamp,$(BUILD)/views/genzano_lfc.spef flow/timing_model.tcl $(SETUP) constraints/func.sdc)

$(BUILD)/views/genzano_lfc_%.lib: $(BUILD)/model.stamp
	$(call run,MODEL_CORNER=$* $(OPENROAD) flow/timing_model.tcl,model_$*)

# Checks
check-floorplan: $(BUILD)/place.odb
	$(OPENROAD_PYTHON) flow/check_floorplan.py $(BUILD)/place.odb

# Shift through every chain of the final netlist
check-scan: $(BUILD)/final.odb
	python3 flow/check_scan.py $(BUILD)/final.odb $(BUILD)/scan_check --chains $(BUILD)/scan_chains.json

# No control output unknown after reset, in a four-state Icarus run
check-fourstate:
	flow/check_fourstate.sh $(BUILD)/fourstate

# The README's picture of the placed floorplan
picture: $(BUILD)/place.odb
	$(OPENROAD_PYTHON) flow/layout_picture.py $(BUILD)/place.odb doc/images/placed.png

picture-final: $(BUILD)/final.odb
	$(OPENROAD_PYTHON) flow/layout_picture.py $(BUILD)/final.odb doc/images/final.png

# Every check of the sign-off command on the final database, then our own.
# Each runs whatever the others gave, and the target fails if any failed.
signoff: $(BUILD)/final.odb
	@status=0; \
	$(MAKE) views || status=1; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/genzano_lfc || status=1; \
	$(MAKE) check-scan || status=1; \
	$(MAKE) check-fourstate || status=1; \
	$(OPENROAD_PYTHON) flow/check_floorplan.py $(BUILD)/final.odb --routed || status=1; \
	$(OPENROAD_PYTHON) flow/check_slices.py $(BUILD)/final.odb $(BUILD)/slices.tsv || status=1; \
	exit $$status

signoff-early: $(BUILD)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place.odb --out $(BUILD)/signoff-early

# Every landing: the model's self-check, the sign-off's function groups, then
# the flow through placement with its own checks and the early sign-off
ci:
	python3 model/genzano_lfc_model.py --check
	python3 model/generate_cases.py --verify
	$(MAKE) check-fourstate
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci
	$(MAKE) place check-floorplan signoff-early

clean:
	@test -n "$(strip $(BUILD))" || { echo "BUILD is empty"; exit 1; }
	rm -rf $(BUILD)/*

FORCE:

include flow/handoff.mk
