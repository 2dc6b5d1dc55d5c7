# Layout pictures and path excerpts

PICTURE_WORK = $(abspath build/pictures)
PICTURE_RESULTS = $(abspath build/flow/iona_spmv/results/ihp-sg13g2/iona_spmv)
PICTURE_FINAL_ODB ?= $(firstword $(wildcard $(PICTURE_RESULTS)/eco/6_final.odb $(PICTURE_RESULTS)/base/6_final.odb))
PICTURE_GRT_ODB ?= $(PICTURE_RESULTS)/base/5_1_grt.odb
PICTURE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
  $(abspath build/flow/iona_spmv/lane_views/iona_lane.lef)
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
PICTURE_DEF = $(PICTURE_WORK)/iona_spmv_final.def
PICTURE_HEATMAP = $(PICTURE_WORK)/iona_spmv_congestion.csv
PICTURE_FINAL_NAME = $(lastword $(subst /, ,$(dir $(PICTURE_FINAL_ODB))))/$(notdir $(PICTURE_FINAL_ODB))
PICTURE_GRT_NAME = $(lastword $(subst /, ,$(dir $(PICTURE_GRT_ODB))))/$(notdir $(PICTURE_GRT_ODB))

# Sign-off output folder for the excerpts
EXCERPT_RUN ?= build/signoff/iona_spmv

.PHONY: top-picture-units top-picture-congestion path-excerpts

# DEF copy of the final top database
$(PICTURE_DEF): $(PICTURE_FINAL_ODB)
	@test -f "$(PICTURE_FINAL_ODB)" || { echo "top-picture: no final top database under $(PICTURE_RESULTS)"; exit 1; }
	mkdir -p $(PICTURE_WORK)
	cd $(PICTURE_WORK) && PICTURE_ODB=$(PICTURE_FINAL_ODB) PICTURE_DEF=$@.part \
	  openroad -no_splash -exit -threads 4 $(abspath scripts/picture_units.tcl)
	mv $@.part $@

# Routing heat map of the global-route database
$(PICTURE_HEATMAP): $(PICTURE_GRT_ODB)
	mkdir -p $(PICTURE_WORK)
	cd $(PICTURE_WORK) && CONGESTION_ODB=$(PICTURE_GRT_ODB) CONGESTION_CSV=$@.part QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_splash -exit -threads 4 $(abspath scripts/picture_congestion.tcl) < /dev/null
	mv $@.part $@

top-picture-units: $(PICTURE_DEF)
	$(PICTURE_PYTHON) scripts/picture_units.py --def $(PICTURE_DEF) --lef $(PICTURE_LEFS) \
	  --title "iona_spmv strip from $(PICTURE_FINAL_NAME), standard cells by unit" \
	  --out $(PICTURE_WORK)/iona_spmv_units.png

top-picture-congestion: $(PICTURE_DEF) $(PICTURE_HEATMAP)
	$(PICTURE_PYTHON) scripts/picture_congestion.py --def $(PICTURE_DEF) --lef $(PICTURE_LEFS) \
	  --heatmap $(PICTURE_HEATMAP) \
	  --routed-title "iona_spmv strip from $(PICTURE_FINAL_NAME), standard cells by unit" \
	  --congestion-title "Global-route congestion of $(PICTURE_GRT_NAME)" \
	  --out $(PICTURE_WORK)/iona_spmv_congestion.png

# Worst setup and hold path of every mode and corner, as reStructuredText
path-excerpts:
	$(PYTHON) scripts/path_excerpts.py $(EXCERPT_RUN)
