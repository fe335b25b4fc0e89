# HAND-OFF VIEWS
# What chip integration reads, for both levels, gathered in build/handoff from the final databases.
# The slice's abstract and timing models are the ones the top was built on, copied as they are.
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift bist
HANDOFF_THREADS ?= 2
HANDOFF_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# SRAMs placed in each stream: eight 256x128 and one 256x64 in a slice, two 256x64 at the top
HANDOFF_SLICE_SRAMS := fakeram_256x128=8 fakeram_256x64=1
HANDOFF_TOP_SRAMS := fakeram_256x128=32 fakeram_256x64=6

# $(call handoff_files,LEVEL)
handoff_files = $(addprefix $(HANDOFF)/$(1),.gds .lef .v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

HANDOFF_SLICE := $(call handoff_files,esu_slice)
HANDOFF_TOP := $(call handoff_files,esu)
HANDOFF_TOP_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/esu_$(corner).lib)

# $(call handoff_step,LEVEL,LOG,COMMAND)
define handoff_step
	@mkdir -p $(HANDOFF)/logs
	LEVEL=$(1) BUILD=$(BUILD) THREADS=$(HANDOFF_THREADS) HANDOFF=$(HANDOFF) \
	$(3) > $(HANDOFF)/logs/$(2).log 2>&1 || { tail -40 $(HANDOFF)/logs/$(2).log; exit 1; }
endef

.PHONY: handoff handoff-slice handoff-top

handoff: handoff-slice handoff-top
	@ls -l $(HANDOFF_SLICE) $(HANDOFF_TOP)

handoff-slice: $(HANDOFF_SLICE)
handoff-top: $(HANDOFF_TOP)

$(eval $(call signature,handoff-views,$(PNR_COMMON) flow/pnr/settings/esu.tcl flow/pnr/views_top.tcl flow/py/handoff_lef.py \
  $(TOP_CONSTRAINTS)))
$(eval $(call signature,handoff-sdc-slice,$(PNR_COMMON) flow/pnr/settings/esu_slice.tcl flow/pnr/handoff_sdc.tcl $(SLICE_CONSTRAINTS)))
$(eval $(call signature,handoff-sdc-top,$(PNR_COMMON) flow/pnr/settings/esu.tcl flow/pnr/handoff_sdc.tcl $(TOP_CONSTRAINTS)))
$(eval $(call signature,handoff-gds,flow/py/handoff_gds.py))

# STREAMS
# The flow's streams already hold the kit's cells, and the top's the slice's layout. The SRAMs stay
# empty cells, since the kit ships no layout for them. Each stream is checked and copied.
$(HANDOFF)/esu_slice.gds: $(SLICE_DIR)/6_final.gds $(BUILD)/sig/handoff-gds.sha
	$(call handoff_step,esu_slice,gds_slice,$(PYTHON_EXE) flow/py/handoff_gds.py --gds $< --top esu_slice \
	  --reference $(HANDOFF_SLICE_SRAMS) --out $@)
	@tail -1 $(HANDOFF)/logs/gds_slice.log

$(HANDOFF)/esu.gds: $(TOP_DIR)/6_final.gds $(BUILD)/sig/handoff-gds.sha
	$(call handoff_step,esu,gds_top,$(PYTHON_EXE) flow/py/handoff_gds.py --gds $< --top esu --block esu_slice=4 \
	  --reference $(HANDOFF_TOP_SRAMS) --out $@)
	@tail -1 $(HANDOFF)/logs/gds_top.log

# SLICE ABSTRACT AND TIMING MODELS
$(HANDOFF)/esu_slice.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/esu_slice_$(corner).lib): $(HANDOFF)/%: \
  $(SLICE_DIR)/views/esu_slice.lef
	@mkdir -p $(@D)
	cp $(SLICE_DIR)/views/$* $@

# TOP ABSTRACT AND TIMING MODELS
# One session for each corner, as for the slice, and from the SDC without its driving cells. The
# abstract is written in the slow corner's session and then cut to the L.
$(HANDOFF)/esu.lef $(HANDOFF_TOP_LIBS) &: $(TOP_DIR)/6_final.odb $(TOP_VIEWS) $(BUILD)/sig/handoff-views.sha
	$(call handoff_step,esu,views_slow,CORNER=SS SDC=$(TOP_SDC) $(OPENROAD) flow/pnr/views_top.tcl)
	$(call handoff_step,esu,views_typical,CORNER=TT SDC=$(TOP_SDC) $(OPENROAD) flow/pnr/views_top.tcl)
	$(call handoff_step,esu,views_fast,CORNER=FF SDC=$(TOP_SDC) $(OPENROAD) flow/pnr/views_top.tcl)
	$(call handoff_step,esu,abstract,$(OPENROAD_PYTHON) flow/py/handoff_lef.py --database $(TOP_DIR)/6_final.odb \
	  --tech-lef $(HANDOFF_TECH_LEF) --abstract $(HANDOFF)/work/esu.lef --out $(HANDOFF)/esu.lef)
	@grep '^$(HANDOFF)/esu.lef' $(HANDOFF)/logs/abstract.log

# NETLISTS AND PARASITICS
# The kit has one set of extraction rules, so the three corners get the same extraction, as they do
# in sign-off.
$(HANDOFF)/esu_slice.v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/esu_slice_$(corner).spef): $(SLICE_DIR)/6_final.odb
	@mkdir -p $(@D)
	cp $(SLICE_DIR)/6_final.$(lastword $(subst ., ,$@)) $@

$(HANDOFF)/esu.v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/esu_$(corner).spef): $(TOP_DIR)/6_final.odb
	@mkdir -p $(@D)
	cp $(TOP_DIR)/6_final.$(lastword $(subst ., ,$@)) $@

# SDC BY MODE
# Each mode is read on the routed tree at the slow corner and written out whole, with the registers
# that the port budgets count from named.
$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/esu_slice_$(mode).sdc): $(HANDOFF)/esu_slice_%.sdc: $(SLICE_DIR)/6_final.odb \
  $(BUILD)/sig/handoff-sdc-slice.sha
	$(call handoff_step,esu_slice,sdc_slice_$*,MODE=$* SDC=constraints/esu_slice_$*.sdc $(OPENROAD) flow/pnr/handoff_sdc.tcl)

$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/esu_$(mode).sdc): $(HANDOFF)/esu_%.sdc: $(TOP_DIR)/6_final.odb $(TOP_VIEWS) \
  $(BUILD)/sig/handoff-sdc-top.sha
	$(call handoff_step,esu,sdc_$*,MODE=$* SDC=constraints/esu_$*.sdc $(OPENROAD) flow/pnr/handoff_sdc.tcl)

# PIN ORDER
# The pin tables handed over with the abstracts, read from each level's final database. PIN_ORDER_SOURCE
# names the run in each table's first line.
PIN_ORDER_TOP_DB ?= $(BUILD)/esu/6_final.odb
PIN_ORDER_SLICE_DB ?= $(BUILD)/esu_slice/6_final.odb
PIN_ORDER_TOP_SOURCE ?= $(notdir $(PIN_ORDER_TOP_DB))
PIN_ORDER_SLICE_SOURCE ?= $(notdir $(PIN_ORDER_SLICE_DB))

.PHONY: pin-order

# The databases are no prerequisites, so that the tables never start the flow.
pin-order:
	@test -f $(PIN_ORDER_TOP_DB) || { echo "pin-order: $(PIN_ORDER_TOP_DB) not found"; exit 1; }
	@test -f $(PIN_ORDER_SLICE_DB) || { echo "pin-order: $(PIN_ORDER_SLICE_DB) not found"; exit 1; }
	openroad -python -exit flow/py/pin_order.py $(PIN_ORDER_TOP_DB) doc/pin_order_esu.csv \
	  --source "$(PIN_ORDER_TOP_SOURCE)"
	openroad -python -exit flow/py/pin_order.py $(PIN_ORDER_SLICE_DB) doc/pin_order_esu_slice.csv \
	  --source "$(PIN_ORDER_SLICE_SOURCE)"

# PICTURE OF THE ROUTED TOP
# For the README: the top's own wires from its stream, with the slices and SRAMs as outlines.
ROUTE_PICTURE_GDS ?= $(BUILD)/esu/6_final.gds

runs/route_top.png: $(ROUTE_PICTURE_GDS) flow/py/route_picture.py
	$(PYTHON_EXE) flow/py/route_picture.py $(ROUTE_PICTURE_GDS) $@ \
	  --macro-lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
