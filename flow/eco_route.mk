# Metal-only ECO routing, called as make eco-route ECO_ROUTE_DEF=<DEF of the edited database>
# ECO_ROUTE_NETS=<changed nets, one a line> ECO_ROUTE_OUT=<folder>. Another flow can expand srif_eco_route with the
# same three. ECO_ROUTE_LAUNCHER goes in front of every tool (a memory cap, say).
ECO_ROUTE_THREADS ?= 8
ECO_ROUTE_ROUNDS ?= 3
ECO_ROUTE_LAUNCHER ?=
PYTHON ?= python3

define srif_eco_route
# ROUTE, SPLICE AND READ BACK
# A round that leaves a marker on a changed net in the read-back check is followed by one with that marker kept out.
$(3)/final/final.odb $(3)/final/final.def &: $(1) $(2) flow/eco_route.tcl scripts/eco_splice.py
	@mkdir -p $(3)/final
	@rm -f $(3)/keepouts.txt $(3)/final/final.odb $(3)/final/final.def
	@for round in $$$$(seq $(ECO_ROUTE_ROUNDS)); do \
	  echo "eco route, round $$$$round, logs in $(3)/route_$$$$round.log and $(3)/load_$$$$round.log"; \
	  ECO_STEP=route ECO_DEF=$(1) ECO_NETS=$(2) ECO_OUT=$(3) ECO_KEEPOUTS=$(3)/keepouts.txt \
	    SRIF_THREADS=$(ECO_ROUTE_THREADS) FLOW_HOME=$(FLOW_HOME) $(ECO_ROUTE_LAUNCHER) \
	    openroad -no_init -no_splash -exit flow/eco_route.tcl > $(3)/route_$$$$round.log 2>&1 \
	    || { tail -30 $(3)/route_$$$$round.log; exit 1; }; \
	  grep -h "^eco route" $(3)/route_$$$$round.log; \
	  $(PYTHON) scripts/eco_splice.py $(1) $(3)/routed.def $(2) $(3)/spliced.def || exit 1; \
	  if ECO_STEP=load ECO_DEF=$(3)/spliced.def ECO_NETS=$(2) ECO_OUT=$(3)/final ECO_KEEPOUTS=$(3)/keepouts.txt \
	    SRIF_THREADS=$(ECO_ROUTE_THREADS) FLOW_HOME=$(FLOW_HOME) $(ECO_ROUTE_LAUNCHER) \
	    openroad -no_init -no_splash -exit flow/eco_route.tcl > $(3)/load_$$$$round.log 2>&1; then \
	    grep -h "^eco route" $(3)/load_$$$$round.log; exit 0; \
	  fi; \
	  grep -h "^eco route" $(3)/load_$$$$round.log; \
	  grep -q "markers on changed nets$$$$" $(3)/load_$$$$round.log || { tail -30 $(3)/load_$$$$round.log; exit 1; }; \
	done; \
	rm -f $(3)/final/final.odb $(3)/final/final.def; \
	echo "eco route: markers on changed nets after $(ECO_ROUTE_ROUNDS) rounds"; exit 1

# Every net off the list must come back with the pins and wiring that it had in the input.
$(3)/wires_kept.log: $(3)/final/final.def $(1) $(2) scripts/wires_kept.py
	$(PYTHON) scripts/wires_kept.py $(1) $(3)/final/final.def --changed $(2) > $$@.new || { cat $$@.new; exit 1; }
	@mv $$@.new $$@
	@cat $$@

$(3)/final/final.gds: $(3)/final/final.def flow/stream.sh flow/def_stubs.py
	@echo "eco gds, log in $(3)/gds.log"
	@FLOW_HOME=$(FLOW_HOME) $(ECO_ROUTE_LAUNCHER) bash flow/stream.sh $(3)/final > $(3)/gds.log 2>&1 \
	  || { tail -30 $(3)/gds.log; exit 1; }
	@grep -h "check:" $(3)/gds.log
endef

.PHONY: eco-route
ifneq ($(ECO_ROUTE_OUT),)
$(eval $(call srif_eco_route,$(ECO_ROUTE_DEF),$(ECO_ROUTE_NETS),$(ECO_ROUTE_OUT)))
eco-route: $(ECO_ROUTE_OUT)/wires_kept.log $(ECO_ROUTE_OUT)/final/final.gds
else
eco-route:
	@echo "eco-route needs ECO_ROUTE_DEF, ECO_ROUTE_NETS and ECO_ROUTE_OUT"
	@exit 1
endif
