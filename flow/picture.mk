# FLOORPLAN PICTURE
# SRIF_PICTURE_DEF picks another database's DEF, such as the leakage ECO's.
SRIF_PICTURE_DEF ?= $(SRIF_BUILD)/final/final.def
SRIF_PICTURE_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef)

.PHONY: srif-floorplan-picture

srif-floorplan-picture: $(SRIF_PICTURE_DEF)
	$${PYTHON_EXE:-python3} flow/floorplan_picture.py $< runs/srif_floorplan.png $(SRIF_PICTURE_LEFS)
