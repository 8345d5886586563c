# Clock tree, routing and final views. Uses SRIF_BUILD, SRIF_RESULTS, SRIF_DONT_USE and srif-force from flow/flow.mk.
# Each stage has a fixed thread count, which is part of its stamp, because the detailed router's result depends
# on it. The router takes most of the machine and the other stages leave room beside it.
SRIF_THREADS_cts := 4
SRIF_THREADS_route := 12
SRIF_THREADS_eco := 12
SRIF_THREADS_hold := 8
SRIF_THREADS_final := 4
SRIF_THREADS_route_timing := 4
SRIF_THREADS_gds := 1
# A trial build, which sign-off judges however dirty, may stop the detailed router after a number of passes
# (SRIF_ROUTER_PASSES, in the route and ECO stages) and let the finish stage keep the router's open violations
# (SRIF_KEEP_VIOLATIONS = 1). Both are empty in a real build and are part of the stamps.
SRIF_ROUTER_PASSES ?=
SRIF_KEEP_VIOLATIONS ?=
SRIF_BACK_OPENROAD = SRIF_BUILD=$(SRIF_BUILD) SRIF_THREADS=$(SRIF_THREADS_$(1)) FLOW_HOME=$(FLOW_HOME) \
  SRIF_ROUTER_PASSES="$(SRIF_ROUTER_PASSES)" SRIF_KEEP_VIOLATIONS="$(SRIF_KEEP_VIOLATIONS)" \
  DONT_USE_CELLS="$(SRIF_DONT_USE)" openroad -no_init -no_splash -exit
SRIF_FINAL := $(SRIF_BUILD)/final
SRIF_KIT := $(FLOW_HOME)/platforms/asap7
SRIF_BACK_COMMON := flow/corners.tcl constraints/srif_common.sdc constraints/srif_func.sdc

.PHONY: cts route eco hold final gds route-timing srif-routed-picture tree-clock

cts: $(SRIF_BUILD)/cts.odb
route: $(SRIF_BUILD)/route.odb
eco: $(SRIF_BUILD)/eco.odb
hold: $(SRIF_BUILD)/hold.odb
final: $(SRIF_FINAL)/final.odb $(SRIF_BUILD)/synth/1_synth.v route-timing
gds: $(SRIF_FINAL)/final.gds
route-timing: $(SRIF_BUILD)/reports/route_timing_func.rpt $(SRIF_BUILD)/reports/route_timing_shift.rpt

# CONTENT STAMPS
define srif_back_stamp
$(SRIF_BUILD)/$(1).sha: $(2) srif-force
	@mkdir -p $(SRIF_BUILD)/logs $(SRIF_BUILD)/reports
	@{ sha256sum $(2); echo 'dont_use $(SRIF_DONT_USE)'; echo 'threads $(SRIF_THREADS_$(1))'; \
	  $(if $(filter route eco final,$(1)),$(if $(SRIF_ROUTER_PASSES)$(SRIF_KEEP_VIOLATIONS),echo 'trial: router passes $(SRIF_ROUTER_PASSES) keep violations $(SRIF_KEEP_VIOLATIONS)';)) } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call srif_back_stamp,cts,$(SRIF_BUILD)/detail_place.odb flow/cts.tcl flow/clock_tree.tcl flow/scan_reorder.tcl \
  scripts/scan_check.tcl $(SRIF_BACK_COMMON)))
$(eval $(call srif_back_stamp,route,$(SRIF_BUILD)/cts.odb flow/route.tcl $(SRIF_BACK_COMMON)))
$(eval $(call srif_back_stamp,eco,$(SRIF_BUILD)/route.odb flow/eco.tcl flow/extract.tcl flow/clock_tree.tcl $(SRIF_BACK_COMMON)))
$(eval $(call srif_back_stamp,hold,$(SRIF_BUILD)/eco.odb flow/hold_eco.tcl flow/eco_route.mk flow/eco_route.tcl \
  scripts/eco_splice.py scripts/wires_kept.py $(SRIF_BACK_COMMON)))
$(eval $(call srif_back_stamp,final,$(SRIF_BUILD)/hold.odb flow/finish.tcl flow/corners.tcl))
$(eval $(call srif_back_stamp,route_timing,$(SRIF_FINAL)/final.odb flow/route_timing.tcl flow/clock_tree.tcl \
  $(SRIF_BACK_COMMON) constraints/srif_shift.sdc))
$(eval $(call srif_back_stamp,gds,$(SRIF_FINAL)/final.def flow/stream.sh flow/def_stubs.py $(SRIF_KIT)/KLayout/asap7.lyt))

# STAGES
define srif_back_stage
$(1): $(SRIF_BUILD)/$(2).sha
	@echo "$(2), log in $(SRIF_BUILD)/logs/$(2).log"
	@$(call SRIF_BACK_OPENROAD,$(2)) $(3) > $(SRIF_BUILD)/logs/$(2).log 2>&1 || { tail -30 $(SRIF_BUILD)/logs/$(2).log; exit 1; }
	@grep -h "^\(port window\|SRAM\|spare\|tree built\|legalized\|setup repaired\|hold repaired\|final\|global route\|repaired at\|routed\|eco\|functional mode\|shift-mode\)" \
	  $(SRIF_BUILD)/logs/$(2).log || true
endef
$(eval $(call srif_back_stage,$(SRIF_BUILD)/cts.odb,cts,flow/cts.tcl))
$(eval $(call srif_back_stage,$(SRIF_BUILD)/route.odb,route,flow/route.tcl))
$(eval $(call srif_back_stage,$(SRIF_BUILD)/eco.odb,eco,flow/eco.tcl))
$(eval $(call srif_back_stage,$(SRIF_FINAL)/final.odb,final,flow/finish.tcl))

# HOLD DELAY CELLS
# Endpoints that the ECO stage's swaps left under its margin get delay cells. Only the nets whose pins changed
# are routed, with every other wire held (flow/eco_route.tcl), and the result is checked net by net against the
# input. With nothing to mend, the ECO stage's database passes on as it is.
SRIF_HOLD := $(SRIF_BUILD)/hold
SRIF_HOLD_ROUTE := $(MAKE) --no-print-directory -f flow/eco_route.mk FLOW_HOME=$(FLOW_HOME) \
  ECO_ROUTE_THREADS=$(SRIF_THREADS_hold) ECO_ROUTE_DEF=$(SRIF_HOLD)/placed.def \
  ECO_ROUTE_NETS=$(SRIF_HOLD)/changed_nets.txt ECO_ROUTE_OUT=$(SRIF_HOLD)/route $(SRIF_HOLD)/route/wires_kept.log

$(SRIF_BUILD)/hold.odb: $(SRIF_BUILD)/hold.sha
	@echo "hold, log in $(SRIF_BUILD)/logs/hold.log"
	@rm -rf $(SRIF_HOLD) && mkdir -p $(SRIF_HOLD)
	@$(call SRIF_BACK_OPENROAD,hold) flow/hold_eco.tcl > $(SRIF_BUILD)/logs/hold.log 2>&1 \
	  || { tail -30 $(SRIF_BUILD)/logs/hold.log; exit 1; }
	@grep -h "^hold eco" $(SRIF_BUILD)/logs/hold.log
	@if [ -s $(SRIF_HOLD)/changed_nets.txt ]; then \
	  $(SRIF_HOLD_ROUTE) >> $(SRIF_BUILD)/logs/hold.log 2>&1 \
	  && cat $(SRIF_BUILD)/reports/eco_drc.rpt $(SRIF_HOLD)/route/drc.rpt > $(SRIF_BUILD)/reports/hold_drc.rpt \
	  && cp $(SRIF_HOLD)/route/final/final.odb $@ \
	  || { rm -f $@; tail -30 $(SRIF_BUILD)/logs/hold.log; exit 1; }; \
	else \
	  cp $(SRIF_BUILD)/reports/eco_drc.rpt $(SRIF_BUILD)/reports/hold_drc.rpt && cp $(SRIF_BUILD)/eco.odb $@; \
	fi
	@grep -h "^eco route\|^wires kept" $(SRIF_BUILD)/logs/hold.log || true

$(SRIF_BUILD)/reports/route_timing_%.rpt: $(SRIF_BUILD)/route_timing.sha
	@echo "routed timing, $*, log in $(SRIF_BUILD)/logs/route_timing_$*.log"
	@SRIF_MODE=$* $(call SRIF_BACK_OPENROAD,route_timing) flow/route_timing.tcl > $(SRIF_BUILD)/logs/route_timing_$*.log 2>&1 \
	  || { rm -f $@; tail -30 $(SRIF_BUILD)/logs/route_timing_$*.log; exit 1; }
	@grep -h "^routed" $(SRIF_BUILD)/logs/route_timing_$*.log

# The sign-off configuration reads the synthesized netlist from here.
$(SRIF_BUILD)/synth/1_synth.v: $(SRIF_RESULTS)/1_2_yosys.v
	@mkdir -p $(dir $@)
	cp $< $@

# GDS
$(SRIF_FINAL)/final.def: $(SRIF_FINAL)/final.odb
	@test -f $@

$(SRIF_FINAL)/final.gds: $(SRIF_BUILD)/gds.sha
	@echo "gds, log in $(SRIF_BUILD)/logs/gds.log"
	@FLOW_HOME=$(FLOW_HOME) bash flow/stream.sh $(SRIF_FINAL) > $(SRIF_BUILD)/logs/gds.log 2>&1 \
	  || { tail -30 $(SRIF_BUILD)/logs/gds.log; exit 1; }

srif-routed-picture: $(SRIF_FINAL)/final.gds
	$${PYTHON_EXE:-python3} flow/routed_picture.py $< runs/srif_routed.png

# SIGN-OFF
# make levels builds everything from the sources to the GDS, then the leakage-recovery ECO on that database
# (flow/vt.mk), runs the sign-off command and the project's own measurements on both final databases, and fails
# where any of them fails. Each part is its own target, so one failing part still lets the others run. make
# signoff (flow/release.mk) runs these targets in the base tree.
SRIF_OWN := own-utilization own-gated own-vt own-idle own-clock own-scan own-xcheck
.PHONY: levels signoff-run $(SRIF_OWN)

levels:
	$(MAKE) -k signoff-run $(SRIF_OWN) vt-signoff-run $(SRIF_VT_OWN)

signoff-run: $(SRIF_FINAL)/final.gds final
	$(SIGNOFF) run $(CONFIG)

own-utilization: $(SRIF_FINAL)/final.odb
	python3 scripts/check_floorplan.py $< --synth $(SRIF_RESULTS)/1_synth.odb --chains

own-gated: $(SRIF_FINAL)/final.odb
	python3 scripts/gated_share.py $<

own-vt: $(SRIF_FINAL)/final.odb
	python3 scripts/vt_share.py $<

own-idle: $(SRIF_FINAL)/final.odb route-timing
	python3 scripts/idle_ratio.py $< --spef $(SRIF_FINAL)/srif_func.spef --threads 4

# The tree stage judged on global-route wires (runs/18-spare-clock-chains). A trial target; no stage reads it.
tree-clock: $(SRIF_BUILD)/cts.odb
	$(call SRIF_BACK_OPENROAD,cts) flow/tree_grt.tcl > $(SRIF_BUILD)/logs/tree_grt.log 2>&1
	python3 scripts/clock_report.py $< --spef $(SRIF_BUILD)/reports/tree_grt_slow.spef

own-clock: $(SRIF_FINAL)/final.odb route-timing
	python3 scripts/clock_report.py $< --spef $(SRIF_FINAL)/srif_func.spef

own-scan: $(SRIF_FINAL)/final.odb
	FLOW_HOME=$(FLOW_HOME) bash scripts/scan_shift.sh $< $(SRIF_BUILD)/cts_chains.tsv

own-xcheck:
	bash scripts/xcheck.sh
