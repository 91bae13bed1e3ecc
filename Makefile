# ============================================================================
# Makefile : physical design flow of dpoa_adapter and dpoa_top
# ============================================================================

NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

BUILD     := build
RTL_DIR   ?= rtl
RTL_FILES ?= $(RTL_DIR)/dpoa_pkg.sv \
             $(sort $(filter-out $(RTL_DIR)/dpoa_pkg.sv,$(wildcard $(RTL_DIR)/*.sv)))

SDC_dpoa_adapter ?= flow/dpoa_adapter/constraints.sdc
SDC_dpoa_top     ?= flow/dpoa_top/constraints.sdc

STAGE    := flow/lib/stage.sh
SESSION  := flow/lib/platform.tcl flow/lib/session.tcl
OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_CORES)
PARTITION_VIEWS := $(BUILD)/dpoa_adapter/dpoa_adapter.lef $(BUILD)/dpoa_adapter/dpoa_adapter.lib

.PHONY: all adapter top ci-place check images clean-dpoa_adapter clean-dpoa_top

all: adapter top

# ---------------------------------------------------------------------------
# Stages of one block: $(1) block, $(2) extra inputs of its physical stages
# ---------------------------------------------------------------------------
define block_rules
$(1)_OUT   := $(BUILD)/$(1)
$(1)_SETUP := flow/$(1)/setup.tcl
$(1)_ENV   := env BLOCK_DIR=flow/$(1) OUT_DIR=$(BUILD)/$(1) SDC=$$(SDC_$(1)) NUM_CORES=$(NUM_CORES)
$(1)_DEPS  := $$(SESSION) $$($(1)_SETUP) $$(SDC_$(1)) $(2)

.PHONY: synth-$(1) floorplan-$(1) power-$(1) place_global-$(1) place_detail-$(1) clock-$(1)

synth-$(1):
	@mkdir -p $$($(1)_OUT)
	@$(STAGE) $$($(1)_OUT)/1_synth.hash $$($(1)_OUT)/1_synth.v \
	  $(RTL_FILES) flow/lib/synth.tcl flow/lib/platform.tcl $$($(1)_SETUP) -- \
	  $$($(1)_ENV) RTL_FILES="$(RTL_FILES)" \
	  yosys -q -l $$($(1)_OUT)/1_synth.log -c flow/lib/synth.tcl

floorplan-$(1): synth-$(1)
	@$(STAGE) $$($(1)_OUT)/2_floorplan.hash $$($(1)_OUT)/2_floorplan.odb \
	  $$($(1)_OUT)/1_synth.v flow/lib/floorplan.tcl flow/lib/scan.tcl \
	  flow/$(1)/floorplan.tcl $$($(1)_DEPS) -- \
	  $$($(1)_ENV) $(OPENROAD) -log $$($(1)_OUT)/2_floorplan.log flow/lib/floorplan.tcl

power-$(1): floorplan-$(1)
	@$(STAGE) $$($(1)_OUT)/3_power.hash $$($(1)_OUT)/3_power.odb \
	  $$($(1)_OUT)/2_floorplan.odb flow/lib/power.tcl flow/$(1)/power.tcl $$($(1)_DEPS) -- \
	  $$($(1)_ENV) $(OPENROAD) -log $$($(1)_OUT)/3_power.log flow/lib/power.tcl

place_global-$(1): power-$(1)
	@$(STAGE) $$($(1)_OUT)/4_place_global.hash $$($(1)_OUT)/4_place_global.odb \
	  $$($(1)_OUT)/3_power.odb flow/lib/place_global.tcl flow/lib/scan.tcl $$($(1)_DEPS) -- \
	  $$($(1)_ENV) $(OPENROAD) -log $$($(1)_OUT)/4_place_global.log flow/lib/place_global.tcl

place_detail-$(1): place_global-$(1)
	@$(STAGE) $$($(1)_OUT)/5_place_detail.hash $$($(1)_OUT)/5_place_detail.odb \
	  $$($(1)_OUT)/4_place_global.odb flow/lib/place_detail.tcl flow/$(1)/eco.tcl $$($(1)_DEPS) -- \
	  $$($(1)_ENV) $(OPENROAD) -log $$($(1)_OUT)/5_place_detail.log flow/lib/place_detail.tcl

clock-$(1): place_detail-$(1)
	@$(STAGE) $$($(1)_OUT)/6_clock.hash $$($(1)_OUT)/6_clock.odb \
	  $$($(1)_OUT)/5_place_detail.odb flow/lib/clock.tcl flow/$(1)/clock.tcl $$($(1)_DEPS) -- \
	  $$($(1)_ENV) $(OPENROAD) -log $$($(1)_OUT)/6_clock.log flow/lib/clock.tcl

clean-$(1):
	rm -rf $$($(1)_OUT)/[0-9]_* $$($(1)_OUT)/abstract.* $$($(1)_OUT)/$(1).lef $$($(1)_OUT)/$(1).lib
endef

$(eval $(call block_rules,dpoa_adapter,))
$(eval $(call block_rules,dpoa_top,$(PARTITION_VIEWS)))

# ---------------------------------------------------------------------------
# Partition views for the top
# ---------------------------------------------------------------------------
.PHONY: abstract-dpoa_adapter
abstract-dpoa_adapter: place_detail-dpoa_adapter
	@$(STAGE) $(BUILD)/dpoa_adapter/abstract.hash $(BUILD)/dpoa_adapter/dpoa_adapter.lib \
	  $(BUILD)/dpoa_adapter/5_place_detail.odb flow/lib/abstract.tcl $(dpoa_adapter_DEPS) -- \
	  $(dpoa_adapter_ENV) $(OPENROAD) -log $(BUILD)/dpoa_adapter/abstract.log flow/lib/abstract.tcl

floorplan-dpoa_top: abstract-dpoa_adapter

# ---------------------------------------------------------------------------
# Levels, checks and pictures
# ---------------------------------------------------------------------------
adapter: place_detail-dpoa_adapter abstract-dpoa_adapter

top: place_detail-dpoa_top

check:
	python3 scripts/check_floorplan.py $(BUILD)

images:
	$(dpoa_adapter_ENV) $(OPENROAD) flow/lib/image.tcl
	$(dpoa_top_ENV) $(OPENROAD) flow/lib/image.tcl

# Partition through global placement, held to the floorplan and scan targets,
# and the top's netlist for its early sign-off
ci-place: place_global-dpoa_adapter synth-dpoa_top
	python3 scripts/check_floorplan.py $(BUILD)
