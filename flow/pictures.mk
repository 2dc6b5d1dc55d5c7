# Layout pictures and path excerpts

# Set PICTURE_BUILD to draw from another checkout's build, such as a release.
PICTURE_BUILD ?= $(abspath build)
PICTURE_WORK ?= $(abspath build/pictures)
PICTURE_RESULTS = $(PICTURE_BUILD)/flow/iona_spmv/results/ihp-sg13g2/iona_spmv
PICTURE_FINAL_ODB ?= $(firstword $(wildcard $(PICTURE_RESULTS)/eco/6_final.odb $(PICTURE_RESULTS)/base/6_final.odb))
PICTURE_NETLIST = $(dir $(PICTURE_FINAL_ODB))1_2_yosys.v
PICTURE_GRT_ODB ?= $(PICTURE_RESULTS)/base/5_1_grt.odb
PICTURE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
  $(PICTURE_BUILD)/flow/iona_spmv/lane_views/iona_lane.lef
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
PICTURE_DEF = $(PICTURE_WORK)/iona_spmv_final.def
PICTURE_CELLS = $(PICTURE_WORK)/iona_spmv_cells.tsv
PICTURE_HEATMAP = $(PICTURE_WORK)/iona_spmv_congestion.csv
PICTURE_FINAL_NAME = $(lastword $(subst /, ,$(dir $(PICTURE_FINAL_ODB))))/$(notdir $(PICTURE_FINAL_ODB))
PICTURE_FINAL_PATH = $(patsubst $(PICTURE_BUILD)/%,%,$(PICTURE_FINAL_ODB))
PICTURE_GRT_NAME = $(lastword $(subst /, ,$(dir $(PICTURE_GRT_ODB))))/$(notdir $(PICTURE_GRT_ODB))

# Sign-off output folder for the excerpts
EXCERPT_RUN ?= build/signoff/iona_spmv

.PHONY: top-picture-units top-picture-congestion path-excerpts

# DEF copy of the final top database, and the unit of each of its standard cells
$(PICTURE_DEF) $(PICTURE_CELLS) &: $(PICTURE_FINAL_ODB) $(PICTURE_NETLIST) scripts/picture_units.tcl
	@test -f "$(PICTURE_FINAL_ODB)" || { echo "top-picture: no final top database under $(PICTURE_RESULTS)"; exit 1; }
	mkdir -p $(PICTURE_WORK)
	cd $(PICTURE_WORK) && PICTURE_ODB=$(PICTURE_FINAL_ODB) PICTURE_NETLIST=$(PICTURE_NETLIST) \
	  PICTURE_DEF=$(PICTURE_DEF).part PICTURE_CELLS=$(PICTURE_CELLS).part \
	  openroad -no_splash -exit -threads 4 $(abspath scripts/picture_units.tcl)
	mv $(PICTURE_DEF).part $(PICTURE_DEF)
	mv $(PICTURE_CELLS).part $(PICTURE_CELLS)

# Routing heat map of the global-route database
$(PICTURE_HEATMAP): $(PICTURE_GRT_ODB)
	mkdir -p $(PICTURE_WORK)
	cd $(PICTURE_WORK) && CONGESTION_ODB=$(PICTURE_GRT_ODB) CONGESTION_CSV=$@.part QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_splash -exit -threads 4 $(abspath scripts/picture_congestion.tcl) < /dev/null
	mv $@.part $@

top-picture-units: $(PICTURE_DEF) $(PICTURE_CELLS)
	$(PICTURE_PYTHON) scripts/picture_units.py --def $(PICTURE_DEF) --cells $(PICTURE_CELLS) --lef $(PICTURE_LEFS) \
	  --title "iona_spmv standard cells by unit, from $(PICTURE_FINAL_PATH)" \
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
