# SYNTHESIS SETTINGS
SYNTH_VT ?= LVT SLVT
SYNTH_PERIOD ?= 909
SYNTH_KEEP_COST ?= 4000
SYNTH_GENERIC_ABC ?= 0
SYNTH_ADDER_MAP ?= 0
SYNTH_ABC_LOAD ?= 3.9                  # fF on each output that ABC maps

# Empty gives Yosys's own delay script (&nf at SYNTH_PERIOD). The map based alternative is
# +strash;dch;map,{D},-B,0.9;topo;stime,-c;buffer,-c;upsize,-c,{D};dnsize,-c,{D}
SYNTH_ABC_SCRIPT ?=

SYNTH_TOOLS := mk/synth.mk flow/synth/synth.tcl flow/synth/scan_flops.v
SLICE_RTL = $(wildcard rtl/esu_pkg.sv rtl/common/*.sv rtl/slice/*.sv)
TOP_RTL = $(wildcard rtl/*.sv rtl/common/*.sv rtl/slice/*.sv rtl/top/*.sv)

# The netlist is written to a new name and moved, so that a failed run leaves no netlist behind.
# Each run has its own TMPDIR, because Yosys caches merged Liberty there under a key that ignores
# the order of the files, and a merge made elsewhere in another order can lack the inverters.
# The folder is made under /tmp with a short name, since ABC hangs with a long TMPDIR when TERM is
# unset, as it is in CI.
define run_synth
	@mkdir -p $(dir $(2)) $(3)
	@rm -rf $(2)
	scratch=$$(mktemp -d /tmp/esu.XXXXXX); \
	TMPDIR=$$scratch SYNTH_TOP=$(1) SYNTH_NETLIST=$(2).new SYNTH_REPORTS=$(3) SYNTH_FILES="$(4)" \
	SYNTH_BLACKBOXES="$(5)" SYNTH_PARAMETERS="$(6)" \
	SYNTH_VT="$(SYNTH_VT)" SYNTH_PERIOD=$(SYNTH_PERIOD) SYNTH_KEEP_COST=$(SYNTH_KEEP_COST) \
	SYNTH_GENERIC_ABC=$(SYNTH_GENERIC_ABC) SYNTH_ADDER_MAP=$(SYNTH_ADDER_MAP) \
	SYNTH_ABC_SCRIPT="$(SYNTH_ABC_SCRIPT)" SYNTH_ABC_LOAD=$(SYNTH_ABC_LOAD) \
	yosys -q -l $(3)/yosys.log -c flow/synth/synth.tcl; \
	status=$$?; rm -rf $$scratch; exit $$status
	@mv $(2).new $(2)
	@python3 flow/synth/cell_counts.py $(1)=$(3)/stat.json
endef

.PHONY: synth synth-slice synth-top synth-counts
synth: synth-slice synth-top

# SLICE
synth-slice: $(BUILD)/esu_slice/synth/esu_slice.v

$(eval $(call signature,synth-slice,$(SYNTH_TOOLS) $(SLICE_RTL)))

$(BUILD)/esu_slice/synth/esu_slice.v: $(BUILD)/sig/synth-slice.sha
	$(call run_synth,esu_slice,$@,$(BUILD)/esu_slice/synth,$(SLICE_RTL),,)

# TOP
# The slice is a hardened block, placed four times, so the top sees only its ports.
synth-top: $(BUILD)/esu/synth/esu.v

$(eval $(call signature,synth-top,$(SYNTH_TOOLS) $(TOP_RTL)))

$(BUILD)/esu/synth/esu.v: $(BUILD)/sig/synth-top.sha
	$(call run_synth,esu,$@,$(BUILD)/esu/synth,$(TOP_RTL),esu_slice,)

# CELL COUNTS
# ALLOC_ENTRIES is overridden here only, to size the slice, and the design keeps the RTL's default.
COUNT_ENTRIES := 8 12 16
COUNT_DIR := $(BUILD)/synth_counts

synth-counts: $(foreach entries,$(COUNT_ENTRIES),$(COUNT_DIR)/alloc$(entries)/esu_slice.v) $(BUILD)/esu/synth/esu.v
	@python3 flow/synth/cell_counts.py \
	  $(foreach entries,$(COUNT_ENTRIES),esu_slice/ALLOC_ENTRIES=$(entries)=$(COUNT_DIR)/alloc$(entries)/stat.json) \
	  esu=$(BUILD)/esu/synth/stat.json | tee $(COUNT_DIR)/cell_counts.txt

$(COUNT_DIR)/alloc%/esu_slice.v: $(BUILD)/sig/synth-slice.sha
	$(call run_synth,esu_slice,$@,$(COUNT_DIR)/alloc$*,$(SLICE_RTL),,ALLOC_ENTRIES=$*)
