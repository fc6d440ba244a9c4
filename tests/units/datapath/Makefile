ROOT := $(abspath ../../..)
OUT ?= $(ROOT)/build/units/datapath/sim
VECTORS := $(OUT)/vectors
SEED ?= 1
COUNT ?= 4000
HERE := $(ROOT)/tests/units/datapath
SLICE := $(ROOT)/rtl/slice

# the simulator comes from the tools make include, as
# $(call simulate,FILE_LIST,TOP,PARAMETERS,PLUSARGS,SEED) with parameters as NAME=VALUE words
-include $(ROOT)/tools/tools.mk

RAM_FILES := $(ROOT)/rtl/common/clk_gate.sv $(HERE)/icg_model.sv $(ROOT)/tb/models/fakeram_256x64.v $(SLICE)/coef_ram.sv
CLASSIFY_FILES := $(SLICE)/grad_tensor.sv $(SLICE)/eigen_hash.sv $(HERE)/tb_classify.sv
EIGEN_HASH_FILES := $(SLICE)/eigen_hash.sv $(HERE)/tb_eigen_hash.sv
MAC_TREE_FILES := $(SLICE)/mac_tree.sv $(HERE)/tb_mac_tree.sv
COEF_RAM_FILES := $(RAM_FILES) $(HERE)/tb_coef_ram.sv
DATAPATH_FILES := $(RAM_FILES) $(SLICE)/grad_tensor.sv $(SLICE)/eigen_hash.sv $(SLICE)/coef_fetch.sv \
                  $(SLICE)/mac_tree.sv $(HERE)/tb_datapath.sv
TAPS_LIST := 13 16 17 21

.PHONY: all vectors lists check verilate

all: check

vectors:
	python3 $(HERE)/vectors.py $(VECTORS) --seed $(SEED) --count $(COUNT)

lists:
	mkdir -p $(OUT)
	printf '%s\n' $(CLASSIFY_FILES) > $(OUT)/classify.f
	printf '%s\n' $(EIGEN_HASH_FILES) > $(OUT)/eigen_hash.f
	printf '%s\n' $(MAC_TREE_FILES) > $(OUT)/mac_tree.f
	printf '%s\n' $(COEF_RAM_FILES) > $(OUT)/coef_ram.f
	printf '%s\n' $(DATAPATH_FILES) > $(OUT)/datapath.f

check: vectors lists
	$(if $(value simulate),,$(error simulate is not defined by tools/tools.mk))
	$(call simulate,$(OUT)/classify.f,tb_classify,,+vectors=$(VECTORS)/grad.hex,$(SEED))
	$(call simulate,$(OUT)/eigen_hash.f,tb_eigen_hash,,+vectors=$(VECTORS)/hash.hex,$(SEED))
	$(call simulate,$(OUT)/coef_ram.f,tb_coef_ram,,,$(SEED))
	$(foreach taps,$(TAPS_LIST),$(call simulate,$(OUT)/mac_tree.f,tb_mac_tree,TAPS=$(taps),+vectors=$(VECTORS)/mac_$(taps).hex,$(SEED)) &&) true
	$(foreach taps,$(TAPS_LIST),$(call simulate,$(OUT)/datapath.f,tb_datapath,TAPS=$(taps),+vectors=$(VECTORS)/datapath_$(taps).hex +filters=$(VECTORS)/filters_$(taps).hex,$(SEED)) &&) true

# the same benches built by Verilator
VERILATOR_FLAGS := --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style

verilator_bench = mkdir -p $(OUT)/verilator/$(2)$(3) && verilator $(VERILATOR_FLAGS) --top-module $(2) $(addprefix -G,$(3)) -f $(1) \
                  --Mdir $(OUT)/verilator/$(2)$(3) -o bench && $(OUT)/verilator/$(2)$(3)/bench +verilator+seed+$(SEED) $(4)

verilate: vectors lists
	$(call verilator_bench,$(OUT)/classify.f,tb_classify,,+vectors=$(VECTORS)/grad.hex)
	$(call verilator_bench,$(OUT)/eigen_hash.f,tb_eigen_hash,,+vectors=$(VECTORS)/hash.hex)
	$(call verilator_bench,$(OUT)/coef_ram.f,tb_coef_ram,,)
	$(foreach taps,$(TAPS_LIST),$(call verilator_bench,$(OUT)/mac_tree.f,tb_mac_tree,TAPS=$(taps),+vectors=$(VECTORS)/mac_$(taps).hex) &&) true
	$(foreach taps,$(TAPS_LIST),$(call verilator_bench,$(OUT)/datapath.f,tb_datapath,TAPS=$(taps),+vectors=$(VECTORS)/datapath_$(taps).hex +filters=$(VECTORS)/filters_$(taps).hex) &&) true
