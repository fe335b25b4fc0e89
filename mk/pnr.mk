# PHYSICAL FLOW
# Every stage reads the database of the stage before it and writes its own, so any stage can be
# rerun alone. A stage also reruns when the content of its scripts or settings changes.
PNR_COMMON := flow/pnr/common.tcl flow/py/stage.py
SLICE_DIR := $(BUILD)/esu_slice
TOP_DIR := $(BUILD)/esu
SLICE_NETLIST ?= $(SLICE_DIR)/synth/esu_slice.v
SLICE_SDC ?= constraints/esu_slice_func.sdc
TOP_NETLIST ?= $(TOP_DIR)/synth/esu.v
TOP_SDC ?= constraints/esu_func.sdc
SLICE_CONSTRAINTS = $(SLICE_SDC) $(wildcard constraints/esu_slice_*.sdc)
TOP_CONSTRAINTS = $(TOP_SDC) $(filter-out constraints/esu_slice_%,$(wildcard constraints/esu_*.sdc))

OPENROAD := openroad -no_init -exit
OPENROAD_PYTHON := openroad -python -exit

# $(call stage,LEVEL,LOG,COMMAND): run one stage with its level's environment and log
define stage
	@mkdir -p $(BUILD)/$(1)/logs
	LEVEL=$(1) BUILD=$(BUILD) THREADS=$(THREADS) NETLIST=$(if $(filter esu,$(1)),$(TOP_NETLIST),$(SLICE_NETLIST)) \
	SDC=$(if $(filter esu,$(1)),$(TOP_SDC),$(SLICE_SDC)) \
	$(3) > $(BUILD)/$(1)/logs/$(2).log 2>&1 || { tail -40 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
endef

.PHONY: floorplan place route floorplan-slice place-slice route-slice views-slice floorplan-top place-top route-top eco-slice eco-top \
  check-floorplan check-floorplan-top pictures

floorplan: floorplan-slice floorplan-top
place: place-slice place-top
route: route-slice route-top

# STREAM OUT
# The kit's cell layouts are merged into the routed DEF. The kit ships no layout for its fakeram
# macros, so they stay empty cells, which sign-off reads as black boxes.
GDS_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)
KIT_GDS = $(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_R_220121a.gds asap7sc7p5t_28_L_220121a.gds \
  asap7sc7p5t_28_SL_220121a.gds)

# $(call gds,LEVEL,MACRO_LEFS,BLOCK_GDS,BLACK_BOXES)
define gds
	$(PYTHON_EXE) flow/py/gds.py --def $(BUILD)/$(1)/6_final.def --top $(1) --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(GDS_LEFS) $(2) --gds $(KIT_GDS) $(3) --black-box $(4) --out $(BUILD)/$(1)/6_final.gds.new \
	  > $(BUILD)/$(1)/logs/6_gds.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/6_gds.log; exit 1; }
	@mv $(BUILD)/$(1)/6_final.gds.new $(BUILD)/$(1)/6_final.gds
	@tail -2 $(BUILD)/$(1)/logs/6_gds.log
endef

# SLICE
floorplan-slice: $(SLICE_DIR)/3_pdn.odb
place-slice: $(SLICE_DIR)/4_place.odb
route-slice: $(SLICE_DIR)/6_final.gds
views-slice: $(SLICE_DIR)/views/esu_slice.lef
eco-slice: $(SLICE_DIR)/5_5_eco.odb

$(eval $(call signature,slice-init,$(PNR_COMMON) flow/pnr/settings/esu_slice.tcl flow/pnr/init.tcl $(SLICE_CONSTRAINTS)))
$(eval $(call signature,slice-scan-enable,$(PNR_COMMON) flow/py/scan.py flow/py/pins.py))
$(eval $(call signature,slice-macros,$(PNR_COMMON) flow/pnr/settings/esu_slice.tcl flow/py/floorplan_slice.py))
$(eval $(call signature,slice-pins,$(PNR_COMMON) flow/pnr/settings/esu_slice.tcl flow/py/pins.py flow/py/pins_slice.py))
$(eval $(call signature,slice-floorplan,$(PNR_COMMON) flow/pnr/settings/esu_slice.tcl flow/pnr/floorplan.tcl))
$(eval $(call signature,slice-pdn,$(PNR_COMMON) flow/pnr/settings/esu_slice.tcl flow/pnr/pdn_slice.tcl))
$(eval $(call signature,slice-global,$(PNR_COMMON) flow/pnr/settings/esu_slice.tcl flow/pnr/place_global.tcl))
$(eval $(call signature,slice-stitch,$(PNR_COMMON) flow/pnr/settings/esu_slice.tcl flow/py/scan.py flow/py/pins.py))
$(eval $(call signature,slice-detail,$(PNR_COMMON) flow/pnr/settings/esu_slice.tcl flow/pnr/place_detail.tcl))
$(eval $(call signature,slice-cts,$(PNR_COMMON) flow/pnr/settings/esu_slice.tcl flow/pnr/cts.tcl $(SLICE_CONSTRAINTS)))
$(eval $(call signature,slice-groute,$(PNR_COMMON) flow/pnr/settings/esu_slice.tcl flow/pnr/global_route.tcl $(SLICE_CONSTRAINTS)))
$(eval $(call signature,slice-droute,$(PNR_COMMON) flow/pnr/settings/esu_slice.tcl flow/pnr/detail_route.tcl))
$(eval $(call signature,slice-extract,$(PNR_COMMON) flow/pnr/settings/esu_slice.tcl flow/pnr/extract.tcl))
$(eval $(call signature,slice-eco,$(PNR_COMMON) flow/pnr/settings/esu_slice.tcl flow/pnr/settings/eco_slice.tcl \
  flow/pnr/eco.tcl $(SLICE_CONSTRAINTS)))
$(eval $(call signature,slice-final,$(PNR_COMMON) flow/pnr/settings/esu_slice.tcl flow/pnr/final.tcl $(SLICE_CONSTRAINTS)))
$(eval $(call signature,slice-views,$(PNR_COMMON) flow/pnr/settings/esu_slice.tcl flow/pnr/views.tcl $(SLICE_CONSTRAINTS)))
$(eval $(call signature,gds,flow/py/gds.py))

$(SLICE_DIR)/2_1_init.odb: $(SLICE_NETLIST) $(BUILD)/sig/slice-init.sha
	$(call stage,esu_slice,2_1_init,$(OPENROAD) flow/pnr/init.tcl)

$(SLICE_DIR)/2_1_scan.odb: $(SLICE_DIR)/2_1_init.odb $(BUILD)/sig/slice-scan-enable.sha
	$(call stage,esu_slice,2_1_scan,$(OPENROAD_PYTHON) flow/py/scan.py enable)

$(SLICE_DIR)/2_2_macros.odb: $(SLICE_DIR)/2_1_scan.odb $(BUILD)/sig/slice-macros.sha
	$(call stage,esu_slice,2_2_macros,$(OPENROAD_PYTHON) flow/py/floorplan_slice.py)

$(SLICE_DIR)/2_3_pins.odb: $(SLICE_DIR)/2_2_macros.odb $(BUILD)/sig/slice-pins.sha
	$(call stage,esu_slice,2_3_pins,$(OPENROAD_PYTHON) flow/py/pins_slice.py)

$(SLICE_DIR)/2_floorplan.odb: $(SLICE_DIR)/2_3_pins.odb $(BUILD)/sig/slice-floorplan.sha
	$(call stage,esu_slice,2_floorplan,$(OPENROAD) flow/pnr/floorplan.tcl)

$(SLICE_DIR)/3_pdn.odb: $(SLICE_DIR)/2_floorplan.odb $(BUILD)/sig/slice-pdn.sha
	$(call stage,esu_slice,3_pdn,$(OPENROAD) flow/pnr/pdn_slice.tcl)

$(SLICE_DIR)/4_1_global.odb: $(SLICE_DIR)/3_pdn.odb $(BUILD)/sig/slice-global.sha
	$(call stage,esu_slice,4_1_global,$(OPENROAD) flow/pnr/place_global.tcl)

$(SLICE_DIR)/4_2_scan.odb: $(SLICE_DIR)/4_1_global.odb $(BUILD)/sig/slice-stitch.sha
	$(call stage,esu_slice,4_2_scan,$(OPENROAD_PYTHON) flow/py/scan.py stitch)

$(SLICE_DIR)/4_place.odb: $(SLICE_DIR)/4_2_scan.odb $(BUILD)/sig/slice-detail.sha
	$(call stage,esu_slice,4_place,$(OPENROAD) flow/pnr/place_detail.tcl)

# CLOCK TREE, ROUTING AND FINISHING
$(SLICE_DIR)/5_1_cts.odb: $(SLICE_DIR)/4_place.odb $(BUILD)/sig/slice-cts.sha
	$(call stage,esu_slice,5_1_cts,$(OPENROAD) flow/pnr/cts.tcl)

$(SLICE_DIR)/5_2_groute.odb: $(SLICE_DIR)/5_1_cts.odb $(BUILD)/sig/slice-groute.sha
	$(call stage,esu_slice,5_2_groute,$(OPENROAD) flow/pnr/global_route.tcl)

$(SLICE_DIR)/5_3_droute.odb: $(SLICE_DIR)/5_2_groute.odb $(BUILD)/sig/slice-droute.sha
	$(call stage,esu_slice,5_3_droute,$(OPENROAD) flow/pnr/detail_route.tcl)

# The ECO stage reads the routed database's extraction from a session of its own, or sign-off's SPEF of the same
# database when ECO_SPEF names it.
$(SLICE_DIR)/5_3_droute.spef: $(SLICE_DIR)/5_3_droute.odb $(BUILD)/sig/slice-extract.sha
	$(call stage,esu_slice,5_3_extract,$(OPENROAD) flow/pnr/extract.tcl)

$(SLICE_DIR)/5_4_eco.odb: $(SLICE_DIR)/5_3_droute.odb $(SLICE_DIR)/5_3_droute.spef $(BUILD)/sig/slice-eco.sha
	$(call stage,esu_slice,5_4_eco,$(OPENROAD) flow/pnr/eco.tcl)

# A second ECO pass on the extraction of the first pass's routed result, since the first judged its own
# changes on estimates. It routes nothing when it changes nothing.
$(SLICE_DIR)/5_4_eco.spef: $(SLICE_DIR)/5_4_eco.odb $(BUILD)/sig/slice-extract.sha
	$(call stage,esu_slice,5_4_extract,EXTRACT_IN=5_4_eco $(OPENROAD) flow/pnr/extract.tcl)

$(SLICE_DIR)/5_5_eco.odb: $(SLICE_DIR)/5_4_eco.odb $(SLICE_DIR)/5_4_eco.spef $(BUILD)/sig/slice-eco.sha
	$(call stage,esu_slice,5_5_eco,ECO_IN=5_4_eco ECO_OUT=5_5_eco $(OPENROAD) flow/pnr/eco.tcl)

$(SLICE_DIR)/6_final.odb: $(SLICE_DIR)/5_5_eco.odb $(BUILD)/sig/slice-final.sha
	$(call stage,esu_slice,6_final,FINAL_IN=5_5_eco $(OPENROAD) flow/pnr/final.tcl)

$(SLICE_DIR)/6_final.gds: $(SLICE_DIR)/6_final.odb $(BUILD)/sig/gds.sha
	$(call gds,esu_slice,$(addprefix $(PLATFORM_DIR)/lef/,fakeram_256x128.lef fakeram_256x64.lef),,fakeram_256x128 fakeram_256x64)

# VIEWS FOR THE TOP
# One session for each corner, since a session with several gives every view the slow clock-to-output.
$(SLICE_DIR)/views/esu_slice.lef: $(SLICE_DIR)/6_final.odb $(BUILD)/sig/slice-views.sha
	$(call stage,esu_slice,views_slow,CORNER=SS $(OPENROAD) flow/pnr/views.tcl)
	$(call stage,esu_slice,views_typical,CORNER=TT $(OPENROAD) flow/pnr/views.tcl)
	$(call stage,esu_slice,views_fast,CORNER=FF $(OPENROAD) flow/pnr/views.tcl)

# Early views of the slice's clock-tree database, which the top is placed and globally routed on while the
# slice is routed (make -j 2 runs the two side by side).
$(SLICE_DIR)/views_cts/esu_slice.lef: $(SLICE_DIR)/5_1_cts.odb $(BUILD)/sig/slice-views.sha
	$(call stage,esu_slice,views_cts_slow,VIEWS_STAGE=5_1_cts CORNER=SS $(OPENROAD) flow/pnr/views.tcl)
	$(call stage,esu_slice,views_cts_typical,VIEWS_STAGE=5_1_cts CORNER=TT $(OPENROAD) flow/pnr/views.tcl)
	$(call stage,esu_slice,views_cts_fast,VIEWS_STAGE=5_1_cts CORNER=FF $(OPENROAD) flow/pnr/views.tcl)

# TOP
# The top places the slice as a block. Its stages up to global route read the early views of the slice's
# clock-tree database (BLOCK_VIEWS_DIR=views_cts); the blocks stage then gives the slice master the final
# abstract's obstructions, and the detailed route and every later stage read the final views.
floorplan-top: $(TOP_DIR)/3_pdn.odb
place-top: $(TOP_DIR)/4_place.odb
route-top: $(TOP_DIR)/6_final.gds
eco-top: $(TOP_DIR)/5_4_eco.odb

TOP_VIEWS := $(SLICE_DIR)/views/esu_slice.lef
TOP_EARLY_VIEWS := $(SLICE_DIR)/views_cts/esu_slice.lef
EARLY := BLOCK_VIEWS_DIR=views_cts

$(eval $(call signature,top-init,$(PNR_COMMON) flow/pnr/settings/esu.tcl flow/pnr/init.tcl $(TOP_CONSTRAINTS)))
$(eval $(call signature,top-scan-enable,$(PNR_COMMON) flow/py/scan.py flow/py/pins.py))
$(eval $(call signature,top-macros,$(PNR_COMMON) flow/pnr/settings/esu.tcl flow/py/floorplan_top.py))
$(eval $(call signature,top-pins,$(PNR_COMMON) flow/pnr/settings/esu.tcl flow/py/pins.py flow/py/pins_top.py))
$(eval $(call signature,top-floorplan,$(PNR_COMMON) flow/pnr/settings/esu.tcl flow/pnr/floorplan.tcl))
$(eval $(call signature,top-repeaters,$(PNR_COMMON) flow/pnr/settings/esu.tcl flow/py/repeaters_top.py))
$(eval $(call signature,top-pdn,$(PNR_COMMON) flow/pnr/settings/esu.tcl flow/pnr/pdn_top.tcl))
$(eval $(call signature,top-global,$(PNR_COMMON) flow/pnr/settings/esu.tcl flow/pnr/place_global.tcl))
$(eval $(call signature,top-stitch,$(PNR_COMMON) flow/pnr/settings/esu.tcl flow/py/scan.py flow/py/pins.py))
$(eval $(call signature,top-detail,$(PNR_COMMON) flow/pnr/settings/esu.tcl flow/pnr/place_detail.tcl))
$(eval $(call signature,top-cts,$(PNR_COMMON) flow/pnr/settings/esu.tcl flow/pnr/cts_top.tcl flow/pnr/cts.tcl $(TOP_CONSTRAINTS)))
$(eval $(call signature,top-groute,$(PNR_COMMON) flow/pnr/settings/esu.tcl flow/pnr/global_route_top.tcl flow/pnr/global_route_blocks.tcl \
  flow/pnr/global_route.tcl $(TOP_CONSTRAINTS)))
$(eval $(call signature,top-blocks,$(PNR_COMMON) flow/pnr/settings/esu.tcl flow/py/block_views.py))
$(eval $(call signature,top-droute,$(PNR_COMMON) flow/pnr/settings/esu.tcl flow/pnr/detail_route.tcl))
$(eval $(call signature,top-extract,$(PNR_COMMON) flow/pnr/settings/esu.tcl flow/pnr/extract.tcl))
$(eval $(call signature,top-eco,$(PNR_COMMON) flow/pnr/settings/esu.tcl flow/pnr/settings/eco_top.tcl flow/pnr/eco.tcl \
  flow/pnr/global_route_blocks.tcl $(TOP_CONSTRAINTS)))
$(eval $(call signature,top-final,$(PNR_COMMON) flow/pnr/settings/esu.tcl flow/pnr/final.tcl $(TOP_CONSTRAINTS)))

$(TOP_DIR)/2_1_init.odb: $(TOP_NETLIST) $(TOP_EARLY_VIEWS) $(BUILD)/sig/top-init.sha
	$(call stage,esu,2_1_init,$(EARLY) $(OPENROAD) flow/pnr/init.tcl)

$(TOP_DIR)/2_1_scan.odb: $(TOP_DIR)/2_1_init.odb $(BUILD)/sig/top-scan-enable.sha
	$(call stage,esu,2_1_scan,$(EARLY) $(OPENROAD_PYTHON) flow/py/scan.py enable)

$(TOP_DIR)/2_2_macros.odb: $(TOP_DIR)/2_1_scan.odb $(BUILD)/sig/top-macros.sha
	$(call stage,esu,2_2_macros,$(EARLY) $(OPENROAD_PYTHON) flow/py/floorplan_top.py)

$(TOP_DIR)/2_3_pins.odb: $(TOP_DIR)/2_2_macros.odb $(BUILD)/sig/top-pins.sha
	$(call stage,esu,2_3_pins,$(EARLY) $(OPENROAD_PYTHON) flow/py/pins_top.py)

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/2_3_pins.odb $(BUILD)/sig/top-floorplan.sha
	$(call stage,esu,2_floorplan,$(EARLY) $(OPENROAD) flow/pnr/floorplan.tcl)

$(TOP_DIR)/2_4_repeaters.odb: $(TOP_DIR)/2_floorplan.odb $(BUILD)/sig/top-repeaters.sha
	$(call stage,esu,2_4_repeaters,$(EARLY) $(OPENROAD_PYTHON) flow/py/repeaters_top.py)

$(TOP_DIR)/3_pdn.odb: $(TOP_DIR)/2_4_repeaters.odb $(BUILD)/sig/top-pdn.sha
	$(call stage,esu,3_pdn,$(EARLY) $(OPENROAD) flow/pnr/pdn_top.tcl)

$(TOP_DIR)/4_1_global.odb: $(TOP_DIR)/3_pdn.odb $(BUILD)/sig/top-global.sha
	$(call stage,esu,4_1_global,$(EARLY) $(OPENROAD) flow/pnr/place_global.tcl)

$(TOP_DIR)/4_2_scan.odb: $(TOP_DIR)/4_1_global.odb $(BUILD)/sig/top-stitch.sha
	$(call stage,esu,4_2_scan,$(EARLY) $(OPENROAD_PYTHON) flow/py/scan.py stitch)

$(TOP_DIR)/4_place.odb: $(TOP_DIR)/4_2_scan.odb $(BUILD)/sig/top-detail.sha
	$(call stage,esu,4_place,$(EARLY) $(OPENROAD) flow/pnr/place_detail.tcl)

$(TOP_DIR)/5_1_cts.odb: $(TOP_DIR)/4_place.odb $(BUILD)/sig/top-cts.sha
	$(call stage,esu,5_1_cts,$(EARLY) $(OPENROAD) flow/pnr/cts_top.tcl)

$(TOP_DIR)/5_2_groute.odb: $(TOP_DIR)/5_1_cts.odb $(BUILD)/sig/top-groute.sha
	$(call stage,esu,5_2_groute,$(EARLY) $(OPENROAD) flow/pnr/global_route_top.tcl)

$(TOP_DIR)/5_2_blocks.odb: $(TOP_DIR)/5_2_groute.odb $(TOP_VIEWS) $(BUILD)/sig/top-blocks.sha
	$(call stage,esu,5_2_blocks,$(OPENROAD_PYTHON) flow/py/block_views.py)

$(TOP_DIR)/5_3_droute.odb: $(TOP_DIR)/5_2_blocks.odb $(BUILD)/sig/top-droute.sha
	$(call stage,esu,5_3_droute,DROUTE_IN=5_2_blocks $(OPENROAD) flow/pnr/detail_route.tcl)

$(TOP_DIR)/5_3_droute.spef: $(TOP_DIR)/5_3_droute.odb $(BUILD)/sig/top-extract.sha
	$(call stage,esu,5_3_extract,$(OPENROAD) flow/pnr/extract.tcl)

$(TOP_DIR)/5_4_eco.odb: $(TOP_DIR)/5_3_droute.odb $(TOP_DIR)/5_3_droute.spef $(BUILD)/sig/top-eco.sha
	$(call stage,esu,5_4_eco,$(OPENROAD) flow/pnr/eco.tcl)

$(TOP_DIR)/6_final.odb: $(TOP_DIR)/5_4_eco.odb $(BUILD)/sig/top-final.sha
	$(call stage,esu,6_final,$(OPENROAD) flow/pnr/final.tcl)

# The slice is merged from its own stream, and the SRAMs, the directory's and those the slice's stream
# brings, stay black boxes.
$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.odb $(SLICE_DIR)/6_final.gds $(BUILD)/sig/gds.sha
	$(call gds,esu,$(PLATFORM_DIR)/lef/fakeram_256x64.lef $(abspath $(TOP_VIEWS)),$(SLICE_DIR)/6_final.gds,fakeram_256x64 fakeram_256x128)

# FLOORPLAN AND SCAN TARGETS
# The check must also reject a copy of the slice with a turned SRAM, a pin on the wrong edge, a cell in a
# channel and a broken chain, one fault of each kind.
check-floorplan: $(SLICE_DIR)/4_place.odb
	LEVEL=esu_slice BUILD=$(BUILD) $(OPENROAD_PYTHON) flow/py/check_floorplan.py $(SLICE_DIR)/4_place.odb
	@LEVEL=esu_slice BUILD=$(BUILD) $(OPENROAD_PYTHON) flow/py/spoil_floorplan.py > $(SLICE_DIR)/logs/spoiled.log 2>&1
	@if LEVEL=esu_slice BUILD=$(BUILD) $(OPENROAD_PYTHON) flow/py/check_floorplan.py $(SLICE_DIR)/spoiled.odb \
	    > $(SLICE_DIR)/logs/check_spoiled.log 2>&1; then \
	  echo "check_floorplan.py passed a spoiled slice"; exit 1; fi
	@grep FAIL $(SLICE_DIR)/logs/check_spoiled.log
	@for fault in "in a channel" "u_bank0.u_macro (R0)" "on the north edge" "runs from scan_in"; do \
	  grep -q "FAIL .*$$fault" $(SLICE_DIR)/logs/check_spoiled.log || { echo "spoiled slice: missed '$$fault'"; exit 1; }; \
	done
	@echo "check_floorplan.py rejected the spoiled slice"

check-floorplan-top: $(TOP_DIR)/4_place.odb
	LEVEL=esu BUILD=$(BUILD) $(OPENROAD_PYTHON) flow/py/check_floorplan.py $(TOP_DIR)/4_place.odb

# PICTURES
# Placement pictures for the run records and the README, drawn by KLayout from a DEF of the stage.
PICTURE_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram_256x64.lef)

# $(call picture,DATABASE,PICTURE,EXTRA_LEFS,SUPPLY_PIN_LAYER[,CONGESTION_REPORT])
define picture
	@mkdir -p $(BUILD)/pictures
	ODB=$(1) DEF=$(BUILD)/pictures/$(notdir $(2:.png=.def)) $(OPENROAD) flow/pnr/export_def.tcl > $(BUILD)/pictures/$(notdir $(2:.png=.log)) 2>&1
	klayout -zz -rd def_file=$(BUILD)/pictures/$(notdir $(2:.png=.def)) -rd png_file=$(2) \
	  -rd lef_files="$(PICTURE_LEFS) $(3)" -rd hidden="$(4)" $(if $(5),-rd congestion=$(5)) -r flow/py/picture.py > /dev/null
endef

pictures: runs/floorplan_slice.png runs/place_slice.png runs/route_slice.png runs/floorplan_top.png runs/place_top.png

runs/floorplan_slice.png: $(SLICE_DIR)/3_pdn.odb flow/py/picture.py
	$(call picture,$<,$@,,M6)

runs/place_slice.png: $(SLICE_DIR)/4_place.odb flow/py/picture.py
	$(call picture,$<,$@,,M6)

runs/route_slice.png: $(SLICE_DIR)/6_final.odb flow/py/picture.py
	$(call picture,$<,$@,,M6)

runs/floorplan_top.png: $(TOP_DIR)/3_pdn.odb flow/py/picture.py
	$(call picture,$<,$@,$(abspath $(TOP_VIEWS)),M9)

runs/place_top.png: $(TOP_DIR)/4_place.odb flow/py/picture.py
	$(call picture,$<,$@,$(abspath $(TOP_VIEWS)),M9)

# The global router's congestion report over the tree's placement, from the top's global-route stage
runs/congestion_top.png: $(TOP_DIR)/5_1_cts.odb $(TOP_DIR)/reports/5_2_congestion.rpt flow/py/picture.py
	$(call picture,$<,$@,$(abspath $(TOP_VIEWS)),M9,$(TOP_DIR)/reports/5_2_congestion.rpt)
