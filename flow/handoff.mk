# Hand-off views of a level's final database (build/$(HANDOFF_LEVEL)/final), written to SRIF_HANDOFF.
# Logs, the models' constraints and their raw figures go to SRIF_HANDOFF_WORK. The check compares the timing models
# with the level's sign-off run in SRIF_HANDOFF_SIGNOFF.
HANDOFF_LEVEL ?= srif_vt
SRIF_HANDOFF ?= build/handoff
SRIF_HANDOFF_FROM ?= build/$(HANDOFF_LEVEL)/final
SRIF_HANDOFF_SIGNOFF ?= build/signoff/$(HANDOFF_LEVEL)
SRIF_HANDOFF_WORK ?= $(SRIF_HANDOFF)_work
SRIF_HANDOFF_OPENROAD = SRIF_HANDOFF=$(SRIF_HANDOFF) SRIF_HANDOFF_FROM=$(SRIF_HANDOFF_FROM) \
  SRIF_HANDOFF_WORK=$(SRIF_HANDOFF_WORK) SRIF_THREADS=2 FLOW_HOME=$(FLOW_HOME) DONT_USE_CELLS="$(SRIF_DONT_USE)" \
  openroad -no_init -no_splash -exit
SRIF_HANDOFF_DB := $(SRIF_HANDOFF_FROM)/final.odb $(SRIF_HANDOFF_FROM)/srif_func.spef
SRIF_HANDOFF_VIEWS := $(addprefix $(SRIF_HANDOFF)/,srif.gds srif.lef srif.v srif_pg.v srif_func.sdc srif_shift.sdc \
  srif_ss_late.lib srif_ss_early.lib srif_ff_late.lib srif_ff_early.lib srif_ss.spef srif_ff.spef)

.PHONY: handoff

handoff: $(SRIF_HANDOFF_VIEWS) $(SRIF_HANDOFF_WORK)/model_ss.tsv $(SRIF_HANDOFF_WORK)/model_ff.tsv
	$${PYTHON_EXE:-python3} scripts/check_views.py $(SRIF_HANDOFF) --work $(SRIF_HANDOFF_WORK) \
	  --signed-off $(SRIF_HANDOFF_FROM) --signoff $(SRIF_HANDOFF_SIGNOFF) --kit $(FLOW_HOME)/platforms/asap7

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
# The functional session also writes the models' constraints, one file a corner.
$(SRIF_HANDOFF)/srif_func.sdc $(SRIF_HANDOFF_WORK)/srif_func_model_ss.sdc \
  $(SRIF_HANDOFF_WORK)/srif_func_model_ff.sdc &: $(SRIF_HANDOFF_DB) flow/handoff_sdc.tcl flow/corners.tcl \
  constraints/srif_common.sdc constraints/srif_func.sdc | $(SRIF_HANDOFF) $(SRIF_HANDOFF_WORK)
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
# One session a corner writes its late (setup) and early (hold) model. The FF session waits for the SS one only so
# that the two never run together.
$(SRIF_HANDOFF)/srif_ss_late.lib $(SRIF_HANDOFF)/srif_ss_early.lib $(SRIF_HANDOFF_WORK)/model_ss.tsv &: \
  $(SRIF_HANDOFF_DB) $(SRIF_HANDOFF)/srif_func.sdc $(SRIF_HANDOFF_WORK)/srif_func_model_ss.sdc flow/handoff_model.tcl \
  | $(SRIF_HANDOFF)
	@echo "SS timing models, log in $(SRIF_HANDOFF_WORK)/model_ss.log"
	@SRIF_CORNER=SS $(SRIF_HANDOFF_OPENROAD) flow/handoff_model.tcl > $(SRIF_HANDOFF_WORK)/model_ss.log 2>&1 \
	  || { rm -f $(SRIF_HANDOFF)/srif_ss_*.lib; tail -30 $(SRIF_HANDOFF_WORK)/model_ss.log; exit 1; }
	@grep -h "^handoff" $(SRIF_HANDOFF_WORK)/model_ss.log

$(SRIF_HANDOFF)/srif_ff_late.lib $(SRIF_HANDOFF)/srif_ff_early.lib $(SRIF_HANDOFF_WORK)/model_ff.tsv &: \
  $(SRIF_HANDOFF_DB) $(SRIF_HANDOFF)/srif_func.sdc $(SRIF_HANDOFF_WORK)/srif_func_model_ff.sdc flow/handoff_model.tcl \
  | $(SRIF_HANDOFF) $(SRIF_HANDOFF)/srif_ss_late.lib
	@echo "FF timing models, log in $(SRIF_HANDOFF_WORK)/model_ff.log"
	@SRIF_CORNER=FF $(SRIF_HANDOFF_OPENROAD) flow/handoff_model.tcl > $(SRIF_HANDOFF_WORK)/model_ff.log 2>&1 \
	  || { rm -f $(SRIF_HANDOFF)/srif_ff_*.lib; tail -30 $(SRIF_HANDOFF_WORK)/model_ff.log; exit 1; }
	@grep -h "^handoff" $(SRIF_HANDOFF_WORK)/model_ff.log
