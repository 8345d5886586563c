# BASE TREE
# The base levels srif and srif_vt are built and judged in a tree of their own, exported from the base commit, the
# last before the ECO's RTL change. Its scripts and RTL are then exactly those that the base was closed with,
# whatever changed here since. The ECO level starts from that tree's srif_vt database.
SRIF_BASE_COMMIT := c3f1758
SRIF_BASE := build/base
SRIF_BASE_BUILD := $(SRIF_BASE)/build
# The base tree's leakage ECO and the project's measurements run beside each other.
SRIF_BASE_JOBS := 3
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

.PHONY: signoff base-tree base-build base-measure base-vt base-release eco-release eco-leakage-release release-handoff

# make signoff builds the three levels and judges each with the release bars: the base tree's srif and srif_vt,
# then srif_eco on the base tree's srif_vt, and writes the hand-off views of srif_eco. The project's measurements
# of the base levels and their sign-off run beside the ECO level's build; a measurement that fails stops no
# sign-off run. Each part goes on where another fails, and the target fails where any part fails.
signoff:
	status=0; \
	$(MAKE) -k -j 2 eco-release base-release base-measure eco-leakage-release || status=1; \
	$(MAKE) release-handoff || status=1; \
	test "$$(cat $(SRIF_BASE)/measure.status 2>/dev/null)" = 0 || { echo "base measurements failed"; status=1; }; \
	exit $$status

base-tree: $(SRIF_BASE)/.commit

$(SRIF_BASE)/.commit: srif-force
	@if [ "$$(cat $@ 2>/dev/null)" != "$(SRIF_BASE_COMMIT)" ]; then \
	  rm -rf $(SRIF_BASE) && mkdir -p $(SRIF_BASE) && \
	  git archive $(SRIF_BASE_COMMIT) | tar -x -C $(SRIF_BASE) && \
	  echo $(SRIF_BASE_COMMIT) > $@; fi

# The leakage ECO comes first, so that the rest of the base and the ECO level can be built side by side.
base-build: base-vt
	$(MAKE) -C $(SRIF_BASE) -j $(SRIF_BASE_JOBS) -k $(SRIF_BASE_BUILDS)

# The project's scripts on both base levels. Both levels' scan-shift runs work in one folder (build/dft/shift), so
# that of srif_vt runs after the others. Their verdict goes to measure.status, which make signoff reads at the end,
# so that the ECO level's leakage, which needs only their workload activity, is not held back by another script.
base-measure: base-build
	@rm -f $(SRIF_BASE)/measure.status
	status=0; \
	$(MAKE) -C $(SRIF_BASE) -j $(SRIF_BASE_JOBS) -k $(SRIF_BASE_MEASURES) || status=1; \
	$(MAKE) -C $(SRIF_BASE) vt-own-scan || status=1; \
	echo $$status > $(SRIF_BASE)/measure.status

# Sign-off runs in the base tree, one after the other, on what base-build made.
base-release: base-build
	status=0; \
	(cd $(SRIF_BASE) && $(SIGNOFF) run signoff/srif.toml --release) || status=1; \
	(cd $(SRIF_BASE) && $(SIGNOFF) run signoff/srif_vt.toml --release) || status=1; \
	exit $$status

# The ECO level needs only the base tree's leakage ECO and its timing.
base-vt: base-tree
	$(MAKE) -C $(SRIF_BASE) vt-eco vt-route-timing

eco-release: base-vt
	$(MAKE) -k $(SRIF_RELEASE_ECO) eco-signoff-run $(filter-out eco-own-leakage,$(SRIF_ECO_OWN))

# The ECO level's leakage reads the workload activity of the base tree's srif_vt, which base-measure simulates.
eco-leakage-release: base-measure eco-release
	$(MAKE) $(SRIF_RELEASE_ECO) eco-own-leakage

# The same base-tree inputs as the ECO level's build, so that its stamps stand and nothing of it is made again.
release-handoff:
	$(MAKE) $(SRIF_RELEASE_ECO) HANDOFF_LEVEL=srif_eco handoff
