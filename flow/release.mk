# BASE TREE
# The base levels srif and srif_vt are built and judged in a tree of their own, exported from the base commit, the
# last before the ECO's RTL change. Its scripts and RTL are then exactly those that the base was closed with,
# whatever changed here since. The ECO level starts from that tree's srif_vt database.
SRIF_BASE_COMMIT := c3f1758
SRIF_BASE := build/base
SRIF_BASE_BUILD := $(SRIF_BASE)/build
# The base tree's sign-off of srif runs beside its leakage ECO, and the project's measurements beside both.
SRIF_BASE_JOBS := 3
SRIF_BASE_TARGETS := signoff-run own-utilization own-gated own-vt own-idle own-clock own-scan own-xcheck \
  vt-signoff-run vt-own-utilization vt-own-gated vt-own-vt vt-own-leakage vt-own-idle vt-own-clock vt-own-scan

# The ECO level's inputs from the base tree
SRIF_RELEASE_ECO := SRIF_ECO_START=$(SRIF_BASE_BUILD)/srif_vt/final \
  SRIF_ECO_BASE_NETLIST=$(SRIF_BASE_BUILD)/srif/results/asap7/srif/base/1_2_yosys.v \
  SRIF_ECO_BASE_SYNTH=$(SRIF_BASE_BUILD)/srif/results/asap7/srif/base/1_synth.odb \
  SRIF_ECO_CHAINS=$(SRIF_BASE_BUILD)/srif/cts_chains.tsv \
  SRIF_ECO_SIGNOFF_ARGS="-D start=$(SRIF_BASE_BUILD)/srif_vt"

.PHONY: signoff base-tree base-signoff base-vt eco-release

# make signoff builds and judges the three levels: the base tree's srif and srif_vt, then srif_eco on the base
# tree's srif_vt. Each part goes on where another fails, and the target fails where any part fails.
signoff:
	status=0; \
	$(MAKE) base-signoff || status=1; \
	$(MAKE) eco-release || status=1; \
	exit $$status

base-tree: $(SRIF_BASE)/.commit

$(SRIF_BASE)/.commit: srif-force
	@if [ "$$(cat $@ 2>/dev/null)" != "$(SRIF_BASE_COMMIT)" ]; then \
	  rm -rf $(SRIF_BASE) && mkdir -p $(SRIF_BASE) && \
	  git archive $(SRIF_BASE_COMMIT) | tar -x -C $(SRIF_BASE) && \
	  echo $(SRIF_BASE_COMMIT) > $@; fi

base-signoff: base-tree
	$(MAKE) -C $(SRIF_BASE) -j $(SRIF_BASE_JOBS) -k $(SRIF_BASE_TARGETS)

# The ECO level needs only the base tree's leakage ECO and its timing, not its sign-off.
base-vt: base-tree
	$(MAKE) -C $(SRIF_BASE) vt-eco vt-route-timing

eco-release: base-vt
	$(MAKE) -k $(SRIF_RELEASE_ECO) eco-signoff-run $(SRIF_ECO_OWN)
