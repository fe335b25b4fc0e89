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
