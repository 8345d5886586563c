# Hand-off views of the leakage ECO's final database, read from SRIF_HANDOFF_FROM and written to SRIF_HANDOFF.
# Logs, the models' constraints and the sign-off's port timing go to SRIF_HANDOFF_WORK.
SRIF_HANDOFF ?= build/handoff
SRIF_HANDOFF_FROM ?= build/srif_vt/final
SRIF_HANDOFF_WORK ?= $(SRIF_HANDOFF)_work
SRIF_HANDOFF_OPENROAD = SRIF_HANDOFF=$(SRIF_HANDOFF) SRIF_HANDOFF_FROM=$(SRIF_HANDOFF_FROM) \
  SRIF_HANDOFF_WORK=$(SRIF_HANDOFF_WORK) SRIF_THREADS=2 FLOW_HOME=$(FLOW_HOME) DONT_USE_CELLS="$(SRIF_DONT_USE)" \
  openroad -no_init -no_splash -exit
SRIF_HANDOFF_DB := $(SRIF_HANDOFF_FROM)/final.odb $(SRIF_HANDOFF_FROM)/srif_func.spef
SRIF_HANDOFF_VIEWS := $(addprefix $(SRIF_HANDOFF)/,srif.gds srif.lef srif.v srif_pg.v srif_func.sdc srif_shift.sdc \
  srif_ss.lib srif_ff.lib srif_ss.spef srif_ff.spef)

.PHONY: handoff

handoff: $(SRIF_HANDOFF_VIEWS) $(SRIF_HANDOFF_WORK)/port_timing.rpt
	$${PYTHON_EXE:-python3} scripts/check_views.py $(SRIF_HANDOFF) --work $(SRIF_HANDOFF_WORK) \
	  --signed-off $(SRIF_HANDOFF_FROM) --kit $(FLOW_HOME)/platforms/asap7

$(SRIF_HANDOFF) $(SRIF_HANDOFF_WORK):
	mkdir -p $@

# LAYOUT AND PARASITICS
# The kit has one set of extraction rules, so the SS and FF parasitics are the same extraction.
$(SRIF_HANDOFF)/srif.gds: $(SRIF_HANDOFF_FROM)/final.gds | $(SRIF_HANDOFF)
	cp $< $@

$(SRIF_HANDOFF)/srif_ss.spef $(SRIF_HANDOFF)/srif_ff.spef: $(SRIF_HANDOFF_FROM)/srif_func.spef | $(SRIF_HANDOFF)
	cp $< $@

# ABSTRACT AND NETLISTS
$(SRIF_HANDOFF)/srif.lef $(SRIF_HANDOFF)/srif.v $(SRIF_HANDOFF)/srif_pg.v &: $(SRIF_HANDOFF_FROM)/final.odb \
  flow/handoff_views.tcl | $(SRIF_HANDOFF) $(SRIF_HANDOFF_WORK)
	@echo "abstract and netlists, log in $(SRIF_HANDOFF_WORK)/views.log"
	@$(SRIF_HANDOFF_OPENROAD) flow/handoff_views.tcl > $(SRIF_HANDOFF_WORK)/views.log 2>&1 \
	  || { tail -30 $(SRIF_HANDOFF_WORK)/views.log; exit 1; }

# CONSTRAINTS
# The functional session also writes the models' constraints and the sign-off's port timing.
$(SRIF_HANDOFF)/srif_func.sdc $(SRIF_HANDOFF_WORK)/srif_func_model.sdc $(SRIF_HANDOFF_WORK)/port_timing.rpt &: \
  $(SRIF_HANDOFF_DB) flow/handoff_sdc.tcl flow/corners.tcl constraints/srif_common.sdc constraints/srif_func.sdc \
  | $(SRIF_HANDOFF) $(SRIF_HANDOFF_WORK)
	@echo "functional constraints, log in $(SRIF_HANDOFF_WORK)/sdc_func.log"
	@SRIF_MODE=func $(SRIF_HANDOFF_OPENROAD) flow/handoff_sdc.tcl > $(SRIF_HANDOFF_WORK)/sdc_func.log 2>&1 \
	  || { tail -30 $(SRIF_HANDOFF_WORK)/sdc_func.log; exit 1; }
	@grep -h "^handoff" $(SRIF_HANDOFF_WORK)/sdc_func.log

$(SRIF_HANDOFF)/srif_shift.sdc: $(SRIF_HANDOFF_DB) flow/handoff_sdc.tcl flow/corners.tcl constraints/srif_common.sdc \
  constraints/srif_shift.sdc | $(SRIF_HANDOFF) $(SRIF_HANDOFF_WORK)
	@echo "shift constraints, log in $(SRIF_HANDOFF_WORK)/sdc_shift.log"
	@SRIF_MODE=shift $(SRIF_HANDOFF_OPENROAD) flow/handoff_sdc.tcl > $(SRIF_HANDOFF_WORK)/sdc_shift.log 2>&1 \
	  || { tail -30 $(SRIF_HANDOFF_WORK)/sdc_shift.log; exit 1; }
	@grep -h "^handoff" $(SRIF_HANDOFF_WORK)/sdc_shift.log

# TIMING MODELS
# One session a corner. The FF model depends on the SS model only so that the two sessions never run together.
$(SRIF_HANDOFF)/srif_ss.lib: $(SRIF_HANDOFF_DB) $(SRIF_HANDOFF_WORK)/srif_func_model.sdc flow/handoff_model.tcl \
  | $(SRIF_HANDOFF)
	@echo "SS timing model, log in $(SRIF_HANDOFF_WORK)/model_ss.log"
	@SRIF_CORNER=SS $(SRIF_HANDOFF_OPENROAD) flow/handoff_model.tcl > $(SRIF_HANDOFF_WORK)/model_ss.log 2>&1 \
	  || { rm -f $@; tail -30 $(SRIF_HANDOFF_WORK)/model_ss.log; exit 1; }

$(SRIF_HANDOFF)/srif_ff.lib: $(SRIF_HANDOFF_DB) $(SRIF_HANDOFF_WORK)/srif_func_model.sdc flow/handoff_model.tcl \
  | $(SRIF_HANDOFF) $(SRIF_HANDOFF)/srif_ss.lib
	@echo "FF timing model, log in $(SRIF_HANDOFF_WORK)/model_ff.log"
	@SRIF_CORNER=FF $(SRIF_HANDOFF_OPENROAD) flow/handoff_model.tcl > $(SRIF_HANDOFF_WORK)/model_ff.log 2>&1 \
	  || { rm -f $@; tail -30 $(SRIF_HANDOFF_WORK)/model_ff.log; exit 1; }
