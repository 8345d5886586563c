# Release 1.1 sources for the interrupt-mask ECO. The base's rtl/ and tb/ stay as they are; the ECO level
# reads a copy of them under build/srif_eco/src with eco/irq_mask.patch applied.
SRIF_ECO_SRC := build/srif_eco/src
SRIF_ECO_PATCH := eco/irq_mask.patch
SRIF_ECO_INPUTS = $(sort $(shell find rtl tb -type f)) $(SRIF_ECO_PATCH)

.PHONY: eco-src eco-bench eco-unit eco-own-xcheck srif-eco-force
srif-eco-force:

eco-src: $(SRIF_ECO_SRC)/patched.sha

# CONTENT STAMP
$(SRIF_ECO_SRC)/inputs.sha: srif-eco-force
	@mkdir -p $(SRIF_ECO_SRC)
	@sha256sum $(SRIF_ECO_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# PATCHED COPY
# The patch goes onto a fresh copy, which replaces the old one only once every hunk has applied.
$(SRIF_ECO_SRC)/patched.sha: $(SRIF_ECO_SRC)/inputs.sha
	@rm -rf $(SRIF_ECO_SRC)/next
	@mkdir -p $(SRIF_ECO_SRC)/next
	@cp -r rtl tb $(SRIF_ECO_SRC)/next/
	patch -p1 --fuzz=0 --forward --no-backup-if-mismatch --reject-file=- -d $(SRIF_ECO_SRC)/next < $(SRIF_ECO_PATCH)
	@rm -rf $(SRIF_ECO_SRC)/rtl $(SRIF_ECO_SRC)/tb
	@mv $(SRIF_ECO_SRC)/next/rtl $(SRIF_ECO_SRC)/next/tb $(SRIF_ECO_SRC)/
	@rmdir $(SRIF_ECO_SRC)/next
	@cp $< $@

# The patched RTL alone, which the ECO level's synthesis reads, so that a bench change does not redo the layout
$(SRIF_ECO_SRC)/rtl.sha: $(SRIF_ECO_SRC)/patched.sha
	@cd $(SRIF_ECO_SRC) && sha256sum rtl/*.sv > rtl.sha.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# BENCH, COVERAGE AND MUTANTS
# Four cores, since the layout runs share the machine.
SRIF_ECO_CORES ?= 4

eco-bench: eco-src
	$(SIGNOFF) run signoff/srif_eco.toml -j $(SRIF_ECO_CORES) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/eco_bench

# FOUR-STATE RESET RUN
# The short four-state simulation of scripts/xcheck.sh on the patched RTL, in a folder of its own. It is one of the
# ECO level's own measurements (flow/srif_eco.mk) and runs in make ci.
eco-own-xcheck: eco-src
	XCHECK_RTL=$(SRIF_ECO_SRC)/rtl XCHECK_OUT=build/srif_eco/xcheck bash scripts/xcheck.sh

# UNIT TEST OF THE MASKED LEVEL
# The level against done pending and MASK in every core cycle, which no test at the ports can hold to the cycle.
eco-unit: eco-src
	MASK_RTL=$(SRIF_ECO_SRC)/rtl MASK_OUT=build/srif_eco/unit_mask bash tests/unit/mask/run.sh
