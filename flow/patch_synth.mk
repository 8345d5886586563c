ifndef SRIF_ORFS
include flow/flow.mk
endif

PATCH_BASE_DB ?= build/srif_vt/final/final.odb
PATCH_BASE_NETLIST ?= $(SRIF_RESULTS)/1_2_yosys.v
PATCH_RTL ?= build/patch/src/rtl
PATCH_DIFF ?= eco/irq_mask.patch
PATCH_OUT ?= build/patch/out
PATCH_THREADS ?= 4
PATCH_CAPPED ?=
PATCH_CONFIG ?= signoff/srif_eco.toml
PATCH_HOLD_MARGIN ?= 7.0
PATCH_SPEF ?= $(PATCH_OUT)/route/final/patched.spef
PATCH_AVOID ?=
# The base's extracted parasitics give each tapped register pin its setup slack. A gate of the patch that reads a
# pin with less than PATCH_TAP_SLACK ps stands next to that register.
PATCH_BASE_SPEF ?= $(dir $(PATCH_BASE_DB))srif_func.spef
PATCH_TAP_SLACK ?= 60
PYTHON ?= python3

PATCH_SYNTH := $(PATCH_OUT)/synth/results/asap7/srif/base
PATCH_CONES := $(PATCH_CAPPED) env FLOW_HOME=$(FLOW_HOME) SRIF_THREADS=$(PATCH_THREADS) DONT_USE_CELLS="$(SRIF_DONT_USE)" \
  $(PYTHON) scripts/patch_cones.py --out $(PATCH_OUT) --threads $(PATCH_THREADS) \
  $(if $(PATCH_CAPPED),--capped $(PATCH_CAPPED))
PATCH_OPENROAD := $(PATCH_CAPPED) env FLOW_HOME=$(FLOW_HOME) SRIF_THREADS=$(PATCH_THREADS) \
  DONT_USE_CELLS="$(SRIF_DONT_USE)" PATCH_HOLD_MARGIN=$(PATCH_HOLD_MARGIN) openroad -no_init -no_splash \
  -threads $(PATCH_THREADS) -exit
PATCH_SDC := constraints/srif_func.sdc constraints/srif_shift.sdc constraints/srif_common.sdc flow/corners.tcl

.PHONY: patch-src patch-synth patch-cones patch-map patch-connect patch-check patch-route patch-timing \
  patch-timing-placed patch-force
patch-force:

patch-src: build/patch/src/rtl/.patched
patch-synth: $(PATCH_SYNTH)/1_2_yosys.v
patch-cones: $(PATCH_OUT)/cones/cones.json
patch-map: $(PATCH_OUT)/map/plan.json
patch-connect: $(PATCH_OUT)/connect/patched.odb
patch-check: $(PATCH_OUT)/check/equiv.txt
patch-route: $(PATCH_OUT)/route/wires_kept.log
patch-timing: $(PATCH_OUT)/timing/routed/patch_timing_shift.rpt
patch-timing-placed: $(PATCH_OUT)/timing/placed/patch_timing_shift.rpt

# BASE STAMP
# The base database and netlist are read, never built here: they are no prerequisites, so that no rule of the
# layout pass can run from this file. Their content hash stands in for them.
$(PATCH_OUT)/base.sha: patch-force
	@mkdir -p $(PATCH_OUT)
	@sha256sum $(PATCH_BASE_DB) $(PATCH_BASE_NETLIST) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# PATCHED RTL
# Made here when PATCH_RTL is left at its default. The copy is replaced only once every hunk has applied.
build/patch/src/rtl/.patched: $(sort $(wildcard rtl/*.sv tb/*.sv)) $(PATCH_DIFF)
	rm -rf build/patch/src/next
	mkdir -p build/patch/src/next
	cp -r rtl tb build/patch/src/next/
	patch -p1 --fuzz=0 --forward --no-backup-if-mismatch --reject-file=- -d build/patch/src/next < $(PATCH_DIFF)
	rm -rf build/patch/src/rtl
	mv build/patch/src/next/rtl build/patch/src/rtl
	rm -rf build/patch/src/next
	touch $@

PATCH_RTL_INPUTS := $(if $(filter build/patch/src/rtl,$(PATCH_RTL)),build/patch/src/rtl/.patched,$(wildcard $(PATCH_RTL)/*.sv))

# SYNTHESIS OF THE NEW RTL
# The project's own synthesis, pointed at the patched sources, in a work folder of its own.
$(PATCH_SYNTH)/1_2_yosys.v: $(PATCH_RTL_INPUTS) flow/config.mk flow/synth.tcl
	mkdir -p $(PATCH_OUT)/logs
	$(PATCH_CAPPED) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	  WORK_HOME=$(PATCH_OUT)/synth FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(PATCH_THREADS) \
	  DONT_USE_CELLS="$(SRIF_DONT_USE)" VERILOG_FILES="$$(ls $(PATCH_RTL)/*.sv | sort | tr '\n' ' ')" \
	  synth > $(PATCH_OUT)/logs/synth.log 2>&1 || { tail -30 $(PATCH_OUT)/logs/synth.log; exit 1; }

# CHANGED CONES
$(PATCH_OUT)/cones/cones.json: $(PATCH_SYNTH)/1_2_yosys.v $(PATCH_OUT)/base.sha scripts/patch_cones.py
	$(PATCH_CONES) cones --base-netlist $(PATCH_BASE_NETLIST) --new-netlist $<

# MAPPING AND SPARE CHOICE
# PATCH_AVOID names spares (with *) that the map leaves free, around a spot where the ECO router cannot finish.
# It is no prerequisite: remove map/ when it changes.
$(PATCH_OUT)/map/plan.json: $(PATCH_OUT)/cones/cones.json $(PATCH_OUT)/base.sha flow/patch_connect.tcl
	$(PATCH_CONES) map --base-db $(PATCH_BASE_DB) $(if $(PATCH_BASE_SPEF),--base-spef $(PATCH_BASE_SPEF)) \
	  --tap-slack $(PATCH_TAP_SLACK) $(foreach pattern,$(PATCH_AVOID),--avoid '$(pattern)')

# CONNECTION AND HOLD
# The plan's pins move first. Hold through the changed nets is then mended from spares, one mode a session,
# and each session adds the nets that it touched to the list.
PATCH_CONNECT_ENV := PATCH_RESULT=$(PATCH_OUT)/connect PATCH_REGISTER_MAP=$(PATCH_OUT)/map/register_map.tsv \
  PATCH_PLAN=$(PATCH_OUT)/map/plan.tcl

$(PATCH_OUT)/connect/patched.odb $(PATCH_OUT)/connect/patched.def $(PATCH_OUT)/connect/changed_nets.txt &: \
  $(PATCH_OUT)/map/plan.json flow/patch_connect.tcl $(PATCH_SDC)
	mkdir -p $(PATCH_OUT)/connect $(PATCH_OUT)/logs
	rm -f $(PATCH_OUT)/connect/hold_*.rpt
	$(PATCH_CONNECT_ENV) PATCH_MODE=connect PATCH_BASE_DB=$(PATCH_BASE_DB) PATCH_STEM=connected \
	  $(PATCH_OPENROAD) flow/patch_connect.tcl > $(PATCH_OUT)/logs/connect.log 2>&1 \
	  || { tail -30 $(PATCH_OUT)/logs/connect.log; exit 1; }
	tail -1 $(PATCH_OUT)/logs/connect.log
	$(PATCH_CONNECT_ENV) PATCH_MODE=hold SRIF_MODE=func PATCH_BASE_DB=$(PATCH_OUT)/connect/connected.odb \
	  PATCH_STEM=hold_func $(PATCH_OPENROAD) flow/patch_connect.tcl > $(PATCH_OUT)/logs/hold_func.log 2>&1 \
	  || { tail -30 $(PATCH_OUT)/logs/hold_func.log; exit 1; }
	grep "^hold" $(PATCH_OUT)/logs/hold_func.log
	$(PATCH_CONNECT_ENV) PATCH_MODE=hold SRIF_MODE=shift PATCH_BASE_DB=$(PATCH_OUT)/connect/hold_func.odb \
	  PATCH_STEM=patched $(PATCH_OPENROAD) flow/patch_connect.tcl > $(PATCH_OUT)/logs/hold_shift.log 2>&1 \
	  || { tail -30 $(PATCH_OUT)/logs/hold_shift.log; exit 1; }
	grep "^hold" $(PATCH_OUT)/logs/hold_shift.log
	cat $(PATCH_OUT)/connect/spares.rpt $(PATCH_OUT)/connect/hold_*.rpt

# EQUIVALENCE OF THE PATCHED NETLIST
# The same run checks that register copies are plain wires from their spares and that every crossing name of the
# ECO configuration is in the patched netlist.
$(PATCH_OUT)/check/equiv.txt: $(PATCH_OUT)/connect/patched.odb $(PATCH_SYNTH)/1_2_yosys.v $(PATCH_CONFIG)
	$(PATCH_CONES) check --patched-netlist $(PATCH_OUT)/connect/patched.v --new-netlist $(PATCH_SYNTH)/1_2_yosys.v \
	  --register-map $(PATCH_OUT)/map/register_map.tsv --plan $(PATCH_OUT)/map/plan.json --config $(PATCH_CONFIG) \
	  || { mv -f $@ $@.failed 2>/dev/null; exit 1; }

# ECO ROUTE
ECO_ROUTE_THREADS ?= $(PATCH_THREADS)
ECO_ROUTE_LAUNCHER ?= $(PATCH_CAPPED)
ifndef srif_eco_route
include flow/eco_route.mk
endif
$(eval $(call srif_eco_route,$(PATCH_OUT)/connect/patched.def,$(PATCH_OUT)/connect/changed_nets.txt,$(PATCH_OUT)/route))

# TIMING OF THE PATCH
# Placement parasitics on the connected database, and extracted ones on the routed database. The SPEF is
# extracted again whenever the routed database changes, unless PATCH_SPEF names another file.
define patch_timing
	mkdir -p $(PATCH_OUT)/timing/$(1) $(PATCH_OUT)/logs
	status=0; for mode in func shift; do \
	  SRIF_MODE=$$mode PATCH_DB=$(2) PATCH_NETS=$(PATCH_OUT)/connect/changed_nets.txt PATCH_SPEF=$(3) \
	    PATCH_RESULT=$(PATCH_OUT)/timing/$(1) $(PATCH_OPENROAD) flow/patch_timing.tcl \
	    > $(PATCH_OUT)/logs/timing_$(1)_$$mode.log 2>&1 || status=1; \
	  grep "^patch timing" $(PATCH_OUT)/logs/timing_$(1)_$$mode.log \
	    || tail -20 $(PATCH_OUT)/logs/timing_$(1)_$$mode.log; \
	done; [ $$status = 0 ] || rm -f $(PATCH_OUT)/timing/$(1)/patch_timing_shift.rpt; exit $$status
endef

$(PATCH_OUT)/timing/placed/patch_timing_shift.rpt: $(PATCH_OUT)/connect/patched.odb flow/patch_timing.tcl $(PATCH_SDC)
	$(call patch_timing,placed,$(PATCH_OUT)/connect/patched.odb,)

$(PATCH_OUT)/timing/routed/patch_timing_shift.rpt: $(PATCH_OUT)/route/final/final.odb flow/patch_timing.tcl \
  $(PATCH_SDC)
	rm -f $(PATCH_OUT)/route/final/patched.spef
	$(call patch_timing,routed,$(PATCH_OUT)/route/final/final.odb,$(PATCH_SPEF))
