# Leakage-recovery ECO on the signed-off srif database. Uses SRIF_BUILD, SRIF_FINAL, SRIF_RESULTS, SRIF_DONT_USE,
# SRIF_KIT and srif-force from flow/flow.mk and flow/back.mk. The ECO has its own build folder and sign-off
# configuration, and its stages are stamped as the back end's are.
SRIF_VT_BUILD := build/srif_vt
SRIF_VT_FINAL := $(SRIF_VT_BUILD)/final
SRIF_VT_CONFIG := signoff/srif_vt.toml
SRIF_THREADS_vt_eco := 3
SRIF_THREADS_vt_route_timing := 4
SRIF_THREADS_vt_gds := 1
SRIF_VT_OPENROAD = SRIF_START=$(SRIF_FINAL) SRIF_BUILD=$(SRIF_VT_BUILD) SRIF_THREADS=$(SRIF_THREADS_$(1)) \
  FLOW_HOME=$(FLOW_HOME) DONT_USE_CELLS="$(SRIF_DONT_USE)" openroad -no_init -no_splash -exit

.PHONY: vt-eco vt-route-timing vt-gds vt-signoff-run vt-signoff

vt-eco: $(SRIF_VT_FINAL)/final.odb
vt-route-timing: $(SRIF_VT_BUILD)/reports/route_timing_func.rpt $(SRIF_VT_BUILD)/reports/route_timing_shift.rpt
vt-gds: $(SRIF_VT_FINAL)/final.gds

# CONTENT STAMPS
define srif_vt_stamp
$(SRIF_VT_BUILD)/$(1).sha: $(2) srif-force
	@mkdir -p $(SRIF_VT_BUILD)/logs $(SRIF_VT_BUILD)/reports
	@{ sha256sum $(2); echo 'dont_use $(SRIF_DONT_USE)'; echo 'threads $(SRIF_THREADS_$(1))'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call srif_vt_stamp,vt_eco,$(SRIF_FINAL)/final.odb $(SRIF_FINAL)/srif_func.spef flow/vt_eco.tcl \
  $(SRIF_BACK_COMMON)))
$(eval $(call srif_vt_stamp,vt_route_timing,$(SRIF_VT_FINAL)/final.odb flow/route_timing.tcl flow/clock_tree.tcl \
  $(SRIF_BACK_COMMON) constraints/srif_shift.sdc))
$(eval $(call srif_vt_stamp,vt_gds,$(SRIF_VT_FINAL)/final.def flow/stream.sh flow/def_stubs.py \
  $(SRIF_KIT)/KLayout/asap7.lyt))

# ECO
# The SPEF of the start comes from its routed timing, so that stage of srif runs first.
$(SRIF_FINAL)/srif_func.spef: $(SRIF_BUILD)/reports/route_timing_func.rpt
	@test -f $@

$(SRIF_VT_FINAL)/final.odb: $(SRIF_VT_BUILD)/vt_eco.sha
	@echo "vt_eco, log in $(SRIF_VT_BUILD)/logs/vt_eco.log"
	@$(call SRIF_VT_OPENROAD,vt_eco) flow/vt_eco.tcl > $(SRIF_VT_BUILD)/logs/vt_eco.log 2>&1 \
	  || { rm -f $@; tail -30 $(SRIF_VT_BUILD)/logs/vt_eco.log; exit 1; }
	@grep -h "^vt_eco" $(SRIF_VT_BUILD)/logs/vt_eco.log

$(SRIF_VT_FINAL)/final.def $(SRIF_VT_FINAL)/final.v: $(SRIF_VT_FINAL)/final.odb
	@test -f $@

# Sign-off compares the ECO's netlist with the synthesized one of srif, which it reads from here.
$(SRIF_VT_BUILD)/synth/1_synth.v: $(SRIF_BUILD)/synth/1_synth.v
	@mkdir -p $(dir $@)
	cp $< $@

# ROUTED TIMING AND SPEF
# The back end's timing stage extracts the ECO database and writes its SPEF for each mode.
$(SRIF_VT_BUILD)/reports/route_timing_%.rpt: $(SRIF_VT_BUILD)/vt_route_timing.sha
	@echo "routed timing of the ECO, $*, log in $(SRIF_VT_BUILD)/logs/route_timing_$*.log"
	@SRIF_MODE=$* SRIF_BUILD=$(SRIF_VT_BUILD) SRIF_THREADS=$(SRIF_THREADS_vt_route_timing) FLOW_HOME=$(FLOW_HOME) \
	  DONT_USE_CELLS="$(SRIF_DONT_USE)" openroad -no_init -no_splash -exit flow/route_timing.tcl \
	  > $(SRIF_VT_BUILD)/logs/route_timing_$*.log 2>&1 \
	  || { rm -f $@; tail -30 $(SRIF_VT_BUILD)/logs/route_timing_$*.log; exit 1; }
	@grep -h "^routed" $(SRIF_VT_BUILD)/logs/route_timing_$*.log

$(SRIF_VT_FINAL)/srif_func.spef: $(SRIF_VT_BUILD)/reports/route_timing_func.rpt
	@test -f $@

# GDS
$(SRIF_VT_FINAL)/final.gds: $(SRIF_VT_BUILD)/vt_gds.sha
	@echo "gds of the ECO, log in $(SRIF_VT_BUILD)/logs/gds.log"
	@FLOW_HOME=$(FLOW_HOME) bash flow/stream.sh $(SRIF_VT_FINAL) > $(SRIF_VT_BUILD)/logs/gds.log 2>&1 \
	  || { tail -30 $(SRIF_VT_BUILD)/logs/gds.log; exit 1; }

# SIGN-OFF
# The ECO's own measurements, each a target of its own as in the back end. The cross check of the RTL does not
# depend on the database and runs once, for srif.
SRIF_VT_OWN := vt-own-utilization vt-own-gated vt-own-vt vt-own-leakage vt-own-idle vt-own-clock vt-own-scan
.PHONY: $(SRIF_VT_OWN)

vt-signoff:
	$(MAKE) -k vt-signoff-run $(SRIF_VT_OWN)

vt-signoff-run: $(SRIF_VT_FINAL)/final.gds $(SRIF_VT_FINAL)/final.odb $(SRIF_VT_BUILD)/synth/1_synth.v
	$(SIGNOFF) run $(SRIF_VT_CONFIG)

vt-own-utilization: $(SRIF_VT_FINAL)/final.odb
	python3 scripts/check_floorplan.py $< --synth $(SRIF_RESULTS)/1_synth.odb --chains

vt-own-gated: $(SRIF_VT_FINAL)/final.odb
	python3 scripts/gated_share.py $<

vt-own-vt: $(SRIF_VT_FINAL)/final.odb $(SRIF_FINAL)/final.odb
	python3 scripts/vt_share.py $< --before $(SRIF_FINAL)/final.odb --min-rvt 35

# Leakage before and after takes the workload activity that own-idle simulated on the start.
vt-own-leakage: $(SRIF_VT_FINAL)/final.odb $(SRIF_VT_FINAL)/srif_func.spef $(SRIF_FINAL)/srif_func.spef own-idle
	python3 scripts/leakage.py $< --spef $(SRIF_VT_FINAL)/srif_func.spef --before $(SRIF_FINAL)/final.odb \
	  --before-spef $(SRIF_FINAL)/srif_func.spef --activity build/power/idle_ratio --work build/power/leakage \
	  --threads 4

vt-own-idle: $(SRIF_VT_FINAL)/final.odb $(SRIF_VT_FINAL)/srif_func.spef
	python3 scripts/idle_ratio.py $< --spef $(SRIF_VT_FINAL)/srif_func.spef --work build/power/idle_ratio_vt --threads 4

vt-own-clock: $(SRIF_VT_FINAL)/final.odb $(SRIF_VT_FINAL)/srif_func.spef
	python3 scripts/clock_report.py $< --spef $(SRIF_VT_FINAL)/srif_func.spef

vt-own-scan: $(SRIF_VT_FINAL)/final.odb
	FLOW_HOME=$(FLOW_HOME) bash scripts/scan_shift.sh $< $(SRIF_BUILD)/cts_chains.tsv
