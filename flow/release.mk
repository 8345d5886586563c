# BASE TREE
# The base levels srif and srif_vt are built and judged in a tree of their own, exported from the base commit, the
# last before the ECO's RTL change. Its scripts and RTL are then exactly those that the base was closed with,
# whatever changed here since. The ECO level starts from that tree's srif_vt database.
SRIF_BASE_COMMIT := c3f1758
SRIF_BASE := build/base
SRIF_BASE_BUILD := $(SRIF_BASE)/build
# Three of the base builds at a time (GDS streams, timing and netlists)
SRIF_BASE_JOBS := 3
# Two measurements at a time, since a sign-off run goes beside them
SRIF_BASE_MEASURE_JOBS := 2
SRIF_BASE_BUILDS := gds final vt-gds vt-route-timing build/srif_vt/synth/1_synth.v
SRIF_BASE_MEASURES := own-utilization own-gated own-vt own-idle own-clock own-scan own-xcheck \
  vt-own-utilization vt-own-gated vt-own-vt vt-own-leakage vt-own-idle vt-own-clock

# The ECO level's inputs from the base tree
SRIF_RELEASE_ECO := SRIF_ECO_START=$(SRIF_BASE_BUILD)/srif_vt/final \
  SRIF_ECO_BASE_NETLIST=$(SRIF_BASE_BUILD)/srif/results/asap7/srif/base/1_2_yosys.v \
  SRIF_ECO_BASE_SYNTH=$(SRIF_BASE_BUILD)/srif/results/asap7/srif/base/1_synth.odb \
  SRIF_ECO_CHAINS=$(SRIF_BASE_BUILD)/srif/cts_chains.tsv \
  SRIF_ECO_START_ACTIVITY=$(SRIF_BASE_BUILD)/power/idle_ratio_vt \
  SRIF_ECO_SIGNOFF_ARGS="--release -D start=$(SRIF_BASE_BUILD)/srif_vt"

.PHONY: signoff base-tree base-build base-measure base-vt base-release eco-build eco-release eco-measure \
  release-handoff

# make signoff builds the three levels and judges each with the release bars: the base tree's srif and srif_vt,
# then srif_eco on the base tree's srif_vt, and writes the hand-off views of srif_eco. It runs in phases of at most
# two heavy jobs, since a sign-off run takes up to 17 GB: with two sign-off runs beside the measurements' simulations
# the machine's 47 GB ran out and both runs were killed. A measurement that fails stops no sign-off run. Each phase
# goes on where another part fails, and the target fails where any part fails.
signoff:
	status=0; \
	$(MAKE) base-vt || status=1; \
	$(MAKE) -k -j 2 base-build eco-build || status=1; \
	$(MAKE) -k -j 2 eco-release base-measure || status=1; \
	$(MAKE) -k base-release || status=1; \
	$(MAKE) -k -j 2 eco-measure release-handoff || status=1; \
	test "$$(cat $(SRIF_BASE)/measure.status 2>/dev/null)" = 0 || { echo "base measurements failed"; status=1; }; \
	exit $$status

base-tree: $(SRIF_BASE)/.commit

$(SRIF_BASE)/.commit: srif-force
	@if [ "$$(cat $@ 2>/dev/null)" != "$(SRIF_BASE_COMMIT)" ]; then \
	  rm -rf $(SRIF_BASE) && mkdir -p $(SRIF_BASE) && \
	  git archive $(SRIF_BASE_COMMIT) | tar -x -C $(SRIF_BASE) && \
	  echo $(SRIF_BASE_COMMIT) > $@; fi

# The ECO level needs only the base tree's leakage ECO and its timing.
base-vt: base-tree
	$(MAKE) -C $(SRIF_BASE) vt-eco vt-route-timing

base-build: base-vt
	$(MAKE) -C $(SRIF_BASE) -j $(SRIF_BASE_JOBS) -k $(SRIF_BASE_BUILDS)

# The project's scripts on both base levels. Both levels' scan-shift runs work in one folder (build/dft/shift), so
# that of srif_vt runs after the others. Their verdict goes to measure.status, which make signoff reads at the end,
# so that the ECO level's leakage, which needs only their workload activity, is not held back by another script.
base-measure: base-build
	@rm -f $(SRIF_BASE)/measure.status
	status=0; \
	$(MAKE) -C $(SRIF_BASE) -j $(SRIF_BASE_MEASURE_JOBS) -k $(SRIF_BASE_MEASURES) || status=1; \
	$(MAKE) -C $(SRIF_BASE) vt-own-scan || status=1; \
	echo $$status > $(SRIF_BASE)/measure.status

# Sign-off runs in the base tree, side by side, on what base-build made.
base-release: base-build
	status=0; \
	(cd $(SRIF_BASE) && $(SIGNOFF) run signoff/srif.toml --release) & srif=$$!; \
	(cd $(SRIF_BASE) && $(SIGNOFF) run signoff/srif_vt.toml --release) & srif_vt=$$!; \
	wait $$srif || status=1; \
	wait $$srif_vt || status=1; \
	exit $$status

# The ECO level: the patch and its stages, then its sign-off run, then the project's scripts. Its leakage reads the
# workload activity of the base tree's srif_vt, which base-measure simulates.
eco-build: base-vt
	$(MAKE) -k $(SRIF_RELEASE_ECO) eco-gds eco-route-timing $(SRIF_ECO_BUILD)/synth/1_synth.v

eco-release: eco-build
	$(MAKE) $(SRIF_RELEASE_ECO) eco-signoff-run

eco-measure: eco-build base-measure
	$(MAKE) -k $(SRIF_RELEASE_ECO) $(SRIF_ECO_OWN)

# The same base-tree inputs as the ECO level's build, so that its stamps stand and nothing of it is made again.
release-handoff:
	$(MAKE) $(SRIF_RELEASE_ECO) HANDOFF_LEVEL=srif_eco handoff
