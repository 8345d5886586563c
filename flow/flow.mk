FLOW_HOME ?= /opt/orfs/flow
# The project's scripts read the flow's home from the environment, also in the base tree's build.
export FLOW_HOME
SRIF_BUILD := build/srif
SRIF_RESULTS := $(SRIF_BUILD)/results/asap7/srif/base
# AO221x1, AO32x1, OAI22x1 and OA222x2 drew the detailed router's M2 end-of-line markers on the full block (41%,
# 3.8%, 3.6% and 1.3% of marker hits against 2.4%, 0.5%, 1.1% and 0.4% of cells; runs/11-third-pass).
SRIF_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* AO221x1_ASAP7* AO32x1_ASAP7* OAI22x1_ASAP7* \
  OA222x2_ASAP7*

# Synthesis runs in ORFS. The platform overwrites DONT_USE_CELLS, so it is given on the command line, where
# DFFHQx4 (no scan twin) joins the list.
SRIF_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  WORK_HOME=$(SRIF_BUILD) FLOW_HOME=$(FLOW_HOME) NUM_CORES=8 DONT_USE_CELLS="$(SRIF_DONT_USE)"
SRIF_OPENROAD := FLOW_HOME=$(FLOW_HOME) DONT_USE_CELLS="$(SRIF_DONT_USE)" \
  openroad -no_init -no_splash -threads 8 -exit

SRIF_STAGES := floorplan macros pins taps pdn scan global_place scan_stitch detail_place

.PHONY: synth floorplan place ci-flow srif-picture srif-force
srif-force:

synth: $(SRIF_RESULTS)/1_synth.odb
floorplan: $(SRIF_BUILD)/scan.odb
place: $(SRIF_BUILD)/reports/place_timing.rpt $(SRIF_BUILD)/reports/congestion.log

ci-flow: $(SRIF_BUILD)/global_place.odb
	python3 scripts/check_floorplan.py $(SRIF_BUILD)/global_place.odb --synth $(SRIF_RESULTS)/1_synth.odb \
	  --global-placement
	python3 scripts/vt_share.py $(SRIF_BUILD)/global_place.odb

# CONTENT STAMPS
# A stage's .sha file is rewritten only when the hash of its inputs or the cell list changes, so a stage reruns
# when the content of an input changed, whatever the dates say.
define srif_stamp
$(SRIF_BUILD)/$(1).sha: $(2) srif-force
	@mkdir -p $(SRIF_BUILD)/logs $(SRIF_BUILD)/reports
	@{ sha256sum $(2); echo 'dont_use $(SRIF_DONT_USE)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

SRIF_SDC := $(wildcard constraints/*.sdc)
SRIF_COMMON := flow/kit.tcl
$(eval $(call srif_stamp,synth,$(sort $(wildcard rtl/*.sv)) flow/config.mk flow/synth.tcl flow/cell_report.tcl $(SRIF_SDC)))
$(eval $(call srif_stamp,floorplan,$(SRIF_RESULTS)/1_synth.odb flow/floorplan.tcl $(SRIF_COMMON) $(SRIF_SDC)))
$(eval $(call srif_stamp,macros,$(SRIF_BUILD)/floorplan.odb flow/macros.tcl))
$(eval $(call srif_stamp,pins,$(SRIF_BUILD)/macros.odb flow/pins.tcl $(SRIF_COMMON)))
$(eval $(call srif_stamp,taps,$(SRIF_BUILD)/pins.odb flow/taps.tcl))
$(eval $(call srif_stamp,pdn,$(SRIF_BUILD)/taps.odb flow/pdn.tcl))
$(eval $(call srif_stamp,scan,$(SRIF_BUILD)/pdn.odb flow/scan.tcl))
$(eval $(call srif_stamp,global_place,$(SRIF_BUILD)/scan.odb flow/global_place.tcl flow/spares.tcl $(SRIF_COMMON) $(SRIF_SDC)))
$(eval $(call srif_stamp,scan_stitch,$(SRIF_BUILD)/global_place.odb flow/scan_stitch.tcl scripts/scan_check.tcl))
$(eval $(call srif_stamp,detail_place,$(SRIF_BUILD)/scan_stitch.odb flow/detail_place.tcl $(SRIF_COMMON)))
$(eval $(call srif_stamp,congestion,$(SRIF_BUILD)/detail_place.odb flow/congestion.tcl $(SRIF_COMMON)))
$(eval $(call srif_stamp,place_timing,$(SRIF_BUILD)/detail_place.odb flow/place_timing.tcl $(SRIF_COMMON) $(SRIF_SDC)))

# SYNTHESIS
$(SRIF_RESULTS)/1_synth.odb: $(SRIF_BUILD)/synth.sha
	@echo "synthesis, log in $(SRIF_BUILD)/logs/synth.log"
	@$(SRIF_ORFS) clean_synth > $(SRIF_BUILD)/logs/synth.log 2>&1
	@$(SRIF_ORFS) synth >> $(SRIF_BUILD)/logs/synth.log 2>&1 || { tail -30 $(SRIF_BUILD)/logs/synth.log; exit 1; }
	@SRIF_DB=$@ openroad -no_init -no_splash -exit flow/cell_report.tcl 2>&1 \
	  | grep -v "^OpenROAD\|^Features\|^This program\|^Components\|^\[INFO" > $(SRIF_BUILD)/reports/synth_cells.txt
	@python3 scripts/vt_share.py $(SRIF_RESULTS)/1_2_yosys.v >> $(SRIF_BUILD)/reports/synth_cells.txt || true
	@cat $(SRIF_BUILD)/reports/synth_cells.txt

# OWN STAGES
define srif_stage
$(SRIF_BUILD)/$(1).odb: $(SRIF_BUILD)/$(1).sha
	@echo "$(1), log in $(SRIF_BUILD)/logs/$(1).log"
	@$(SRIF_OPENROAD) flow/$(1).tcl > $(SRIF_BUILD)/logs/$(1).log 2>&1 || { tail -30 $(SRIF_BUILD)/logs/$(1).log; exit 1; }
endef
$(foreach stage,$(SRIF_STAGES),$(eval $(call srif_stage,$(stage))))

$(SRIF_BUILD)/reports/place_timing.rpt: $(SRIF_BUILD)/place_timing.sha
	@echo "placed timing, log in $(SRIF_BUILD)/logs/place_timing.log"
	@$(SRIF_OPENROAD) flow/place_timing.tcl > $(SRIF_BUILD)/logs/place_timing.log 2>&1 \
	  || { rm -f $@; tail -30 $(SRIF_BUILD)/logs/place_timing.log; exit 1; }
	@tail -1 $(SRIF_BUILD)/logs/place_timing.log

$(SRIF_BUILD)/reports/congestion.log: $(SRIF_BUILD)/congestion.sha
	@echo "global route estimate, log in $@"
	@$(SRIF_OPENROAD) flow/congestion.tcl > $@.new 2>&1 || { tail -30 $@.new; exit 1; }
	@mv $@.new $@
	@grep -A12 "Final congestion report" $@ | tail -12

# LAYOUT PICTURE
srif-picture: $(SRIF_BUILD)/detail_place.odb
	openroad -no_init -no_splash -exit flow/picture.tcl
	$${PYTHON_EXE:-python3} flow/picture.py $(SRIF_BUILD)/reports/picture.txt runs/srif_placed.png
