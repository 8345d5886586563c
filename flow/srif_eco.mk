# Metal-only ECO level srif_eco: the interrupt mask on spare cells of the leakage ECO's database. Uses SRIF_RESULTS,
# SRIF_VT_FINAL, SRIF_DONT_USE and srif-force from the other flow files, and the patched sources of
# flow/eco_src.mk. SRIF_ECO_START and SRIF_ECO_BASE_NETLIST point at the base that the ECO starts from; the
# release build sets them to the base tree's (flow/release.mk).
SRIF_ECO_BUILD := build/srif_eco
SRIF_ECO_FINAL := $(SRIF_ECO_BUILD)/final
SRIF_ECO_WORK := $(SRIF_ECO_BUILD)/patch
SRIF_ECO_CONFIG := signoff/srif_eco.toml
SRIF_ECO_START ?= $(SRIF_VT_FINAL)
SRIF_ECO_BASE_NETLIST ?= $(SRIF_RESULTS)/1_2_yosys.v
SRIF_ECO_BASE_SYNTH ?= $(SRIF_RESULTS)/1_synth.odb
SRIF_ECO_CHAINS ?= $(SRIF_BUILD)/cts_chains.tsv
SRIF_ECO_START_ACTIVITY ?= build/power/idle_ratio_vt
SRIF_ECO_SIGNOFF_ARGS ?=
SRIF_THREADS_eco_patch := 8
SRIF_THREADS_eco_final := 4
SRIF_ECO_MAKE = $(MAKE) --no-print-directory -f flow/patch_synth.mk FLOW_HOME=$(FLOW_HOME) \
  PATCH_BASE_DB=$(SRIF_ECO_START)/final.odb PATCH_BASE_NETLIST=$(SRIF_ECO_BASE_NETLIST) \
  PATCH_RTL=$(SRIF_ECO_SRC)/rtl PATCH_OUT=$(SRIF_ECO_WORK) PATCH_THREADS=$(SRIF_THREADS_eco_patch) \
  PATCH_CAPPED= ECO_ROUTE_LAUNCHER=

.PHONY: eco-patch eco-final eco-gds eco-route-timing eco-signoff eco-signoff-run

eco-patch: $(SRIF_ECO_BUILD)/hold.odb
eco-final: $(SRIF_ECO_FINAL)/final.odb
eco-route-timing: $(SRIF_ECO_BUILD)/reports/route_timing_func.rpt $(SRIF_ECO_BUILD)/reports/route_timing_shift.rpt
eco-gds: $(SRIF_ECO_FINAL)/final.gds

# CONTENT STAMPS
define srif_eco_stamp
$(SRIF_ECO_BUILD)/$(1).sha: $(2) srif-force
	@mkdir -p $(SRIF_ECO_BUILD)/logs $(SRIF_ECO_BUILD)/reports
	@{ sha256sum $(2); echo 'dont_use $(SRIF_DONT_USE)'; echo 'threads $(SRIF_THREADS_$(1))'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call srif_eco_stamp,eco_patch,$(SRIF_ECO_START)/final.odb $(SRIF_ECO_START)/srif_func.spef \
  $(SRIF_ECO_BASE_NETLIST) $(SRIF_ECO_SRC)/rtl.sha \
  flow/patch_synth.mk flow/patch_connect.tcl flow/patch_timing.tcl scripts/patch_cones.py flow/eco_route.mk \
  flow/eco_route.tcl scripts/eco_splice.py scripts/wires_kept.py flow/config.mk flow/synth.tcl $(SRIF_ECO_CONFIG) \
  $(SRIF_BACK_COMMON) constraints/srif_shift.sdc))
$(eval $(call srif_eco_stamp,eco_final,$(SRIF_ECO_BUILD)/hold.odb flow/finish.tcl flow/corners.tcl))
$(eval $(call srif_eco_stamp,eco_route_timing,$(SRIF_ECO_FINAL)/final.odb flow/route_timing.tcl flow/clock_tree.tcl \
  $(SRIF_BACK_COMMON) constraints/srif_shift.sdc))
$(eval $(call srif_eco_stamp,eco_gds,$(SRIF_ECO_FINAL)/final.def flow/stream.sh flow/def_stubs.py \
  $(SRIF_KIT)/KLayout/asap7.lyt))

# PATCH
# Synthesis of the new RTL, the changed cones mapped onto spares and connected, hold on the new paths mended from
# spares, the changed nets routed with every other wire held, the patched netlist proved against the new one,
# and the patch's own paths timed with extracted parasitics. The routed database goes on as the finish stage's
# input, with the route's marker report.
$(SRIF_ECO_BUILD)/hold.odb: $(SRIF_ECO_BUILD)/eco_patch.sha
	@echo "eco patch, log in $(SRIF_ECO_BUILD)/logs/eco_patch.log"
	@rm -rf $(SRIF_ECO_WORK)
	@$(SRIF_ECO_MAKE) patch-check patch-route patch-timing > $(SRIF_ECO_BUILD)/logs/eco_patch.log 2>&1 \
	  || { rm -f $@; tail -40 $(SRIF_ECO_BUILD)/logs/eco_patch.log; exit 1; }
	@grep -h "^\(patch\|eco route\|wires kept\|hold\|spares\)" $(SRIF_ECO_BUILD)/logs/eco_patch.log || true
	@cp $(SRIF_ECO_WORK)/route/drc.rpt $(SRIF_ECO_BUILD)/reports/hold_drc.rpt
	@cp $(SRIF_ECO_WORK)/route/final/final.odb $@

# Sign-off proves the ECO's netlist against the new RTL's synthesized netlist, which it reads from here.
$(SRIF_ECO_BUILD)/synth/1_synth.v: $(SRIF_ECO_BUILD)/hold.odb
	@mkdir -p $(dir $@)
	cp $(SRIF_ECO_WORK)/synth/results/asap7/srif/base/1_2_yosys.v $@

# FINISH, ROUTED TIMING AND GDS
# The back end's finish and timing stages, run on the ECO's build folder.
$(SRIF_ECO_FINAL)/final.odb: $(SRIF_ECO_BUILD)/eco_final.sha
	@echo "eco finish, log in $(SRIF_ECO_BUILD)/logs/final.log"
	@SRIF_BUILD=$(SRIF_ECO_BUILD) SRIF_THREADS=$(SRIF_THREADS_eco_final) FLOW_HOME=$(FLOW_HOME) SRIF_KEEP_VIOLATIONS= \
	  DONT_USE_CELLS="$(SRIF_DONT_USE)" openroad -no_init -no_splash -exit flow/finish.tcl \
	  > $(SRIF_ECO_BUILD)/logs/final.log 2>&1 || { rm -f $@; tail -30 $(SRIF_ECO_BUILD)/logs/final.log; exit 1; }
	@grep -h "^final" $(SRIF_ECO_BUILD)/logs/final.log

$(SRIF_ECO_FINAL)/final.def $(SRIF_ECO_FINAL)/final.v: $(SRIF_ECO_FINAL)/final.odb
	@test -f $@

$(SRIF_ECO_BUILD)/reports/route_timing_%.rpt: $(SRIF_ECO_BUILD)/eco_route_timing.sha
	@echo "routed timing of the ECO level, $*, log in $(SRIF_ECO_BUILD)/logs/route_timing_$*.log"
	@SRIF_MODE=$* SRIF_BUILD=$(SRIF_ECO_BUILD) SRIF_THREADS=4 FLOW_HOME=$(FLOW_HOME) DONT_USE_CELLS="$(SRIF_DONT_USE)" \
	  openroad -no_init -no_splash -exit flow/route_timing.tcl > $(SRIF_ECO_BUILD)/logs/route_timing_$*.log 2>&1 \
	  || { rm -f $@; tail -30 $(SRIF_ECO_BUILD)/logs/route_timing_$*.log; exit 1; }
	@grep -h "^routed" $(SRIF_ECO_BUILD)/logs/route_timing_$*.log

$(SRIF_ECO_FINAL)/srif_func.spef: $(SRIF_ECO_BUILD)/reports/route_timing_func.rpt
	@test -f $@

$(SRIF_ECO_FINAL)/final.gds: $(SRIF_ECO_BUILD)/eco_gds.sha
	@echo "gds of the ECO level, log in $(SRIF_ECO_BUILD)/logs/gds.log"
	@FLOW_HOME=$(FLOW_HOME) bash flow/stream.sh $(SRIF_ECO_FINAL) > $(SRIF_ECO_BUILD)/logs/gds.log 2>&1 \
	  || { tail -30 $(SRIF_ECO_BUILD)/logs/gds.log; exit 1; }

# SIGN-OFF
SRIF_ECO_OWN := eco-own-utilization eco-own-gated eco-own-vt eco-own-leakage eco-own-idle eco-own-clock eco-own-scan \
  eco-own-xcheck
.PHONY: $(SRIF_ECO_OWN)

eco-signoff:
	$(MAKE) -k eco-signoff-run $(SRIF_ECO_OWN)

eco-signoff-run: $(SRIF_ECO_FINAL)/final.gds $(SRIF_ECO_FINAL)/final.odb $(SRIF_ECO_BUILD)/synth/1_synth.v eco-src \
  eco-route-timing
	$(SIGNOFF) run $(SRIF_ECO_CONFIG) $(SRIF_ECO_SIGNOFF_ARGS)

eco-own-utilization: $(SRIF_ECO_FINAL)/final.odb
	python3 scripts/check_floorplan.py $< --synth $(SRIF_ECO_BASE_SYNTH) --chains

eco-own-gated: $(SRIF_ECO_FINAL)/final.odb
	python3 scripts/gated_share.py $<

eco-own-vt: $(SRIF_ECO_FINAL)/final.odb
	python3 scripts/vt_share.py $< --before $(SRIF_ECO_START)/final.odb --min-rvt 35

# Leakage against the start, with the start's workload activity from the base's idle-ratio run, as for the leakage
# ECO. The patch's new nets are not in that simulation.
eco-own-leakage: $(SRIF_ECO_FINAL)/final.odb $(SRIF_ECO_FINAL)/srif_func.spef
	python3 scripts/leakage.py $< --spef $(SRIF_ECO_FINAL)/srif_func.spef --before $(SRIF_ECO_START)/final.odb \
	  --before-spef $(SRIF_ECO_START)/srif_func.spef --activity $(SRIF_ECO_START_ACTIVITY) \
	  --work build/power/leakage_eco --threads 4

# The windows come from the patched RTL's workload run, and the netlist runs under the patched bench.
eco-own-idle: $(SRIF_ECO_FINAL)/final.odb $(SRIF_ECO_FINAL)/srif_func.spef eco-src
	python3 scripts/idle_ratio.py $< --spef $(SRIF_ECO_FINAL)/srif_func.spef --sources $(SRIF_ECO_SRC) \
	  --work build/power/idle_ratio_eco --threads 4

eco-own-clock: $(SRIF_ECO_FINAL)/final.odb $(SRIF_ECO_FINAL)/srif_func.spef
	python3 scripts/clock_report.py $< --spef $(SRIF_ECO_FINAL)/srif_func.spef

eco-own-scan: $(SRIF_ECO_FINAL)/final.odb
	FLOW_HOME=$(FLOW_HOME) bash scripts/scan_shift.sh $< $(SRIF_ECO_CHAINS)
