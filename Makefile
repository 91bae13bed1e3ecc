# ============================================================================
# Makefile : physical design flow of dpoa_adapter and dpoa_top
# ============================================================================

NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# ---------------------------------------------------------------------------
# Speed grade
# ---------------------------------------------------------------------------
# 1125 (1.125 GHz) is the default.  Another grade builds in a folder of its
# own and takes its settings and constraints from flow/grade_<GRADE>/, which
# no other grade reads, so the default grade's stamps stay as they are.
GRADE ?= 1125
ifeq ($(GRADE),1125)
BUILD         ?= build
FLOW_DIR      := flow
CONFIG_SUFFIX :=
else
ifeq ($(wildcard flow/grade_$(GRADE)/dpoa_adapter/setup.tcl),)
$(error unknown speed grade $(GRADE))
endif
BUILD         ?= build/grade_$(GRADE)
FLOW_DIR      := flow/grade_$(GRADE)
CONFIG_SUFFIX := _$(GRADE)
endif
RTL_DIR   ?= rtl
RTL_FILES ?= $(RTL_DIR)/dpoa_pkg.sv \
             $(sort $(filter-out $(RTL_DIR)/dpoa_pkg.sv,$(wildcard $(RTL_DIR)/*.sv)))

SDC_dpoa_adapter ?= $(FLOW_DIR)/dpoa_adapter/constraints.sdc
SDC_dpoa_top     ?= $(FLOW_DIR)/dpoa_top/constraints.sdc

STAGE    := flow/lib/stage.sh
SESSION  := flow/lib/platform.tcl flow/lib/session.tcl
OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_CORES)
ADAPTER_VIEWS   := $(BUILD)/dpoa_adapter/views
VIEW_CORNERS    := slow typical fast
PARTITION_VIEWS := $(ADAPTER_VIEWS)/dpoa_adapter.lef $(ADAPTER_VIEWS)/final.gds \
                   $(foreach corner,$(VIEW_CORNERS),$(ADAPTER_VIEWS)/dpoa_adapter_$(corner).lib)

.PHONY: all adapter top views signoff measure flat_timing clock_tree ci-place check hold_cells images clean-dpoa_adapter clean-dpoa_top

all: adapter top

# A grade's block files source or link the default grade's, which are then
# inputs of its stages too
grade_base = $(if $(filter flow,$(FLOW_DIR)),,$(sort $(wildcard flow/$(1)/*.tcl flow/$(1)/*.sdc)))

# ---------------------------------------------------------------------------
# Stages of one block: $(1) block, $(2) extra inputs of its physical stages
# ---------------------------------------------------------------------------
define block_rules
$(1)_OUT   := $(BUILD)/$(1)
$(1)_DIR   := $(FLOW_DIR)/$(1)
$(1)_SETUP := $$($(1)_DIR)/setup.tcl
$(1)_ENV   := env BLOCK_DIR=$$($(1)_DIR) OUT_DIR=$(BUILD)/$(1) SDC=$$(SDC_$(1)) NUM_CORES=$(NUM_CORES)
$(1)_DEPS  := $$(SESSION) $$($(1)_SETUP) $$(SDC_$(1)) $(2) $$(call grade_base,$(1))
$(1)_BACK  := $$($(1)_DEPS) flow/lib/backend.tcl
# A block folder may bring its own repair on extracted wires
$(1)_REPAIR := $$(firstword $$(wildcard $$($(1)_DIR)/route_repair.tcl) flow/lib/route_repair.tcl)

.PHONY: synth-$(1) floorplan-$(1) power-$(1) place_global-$(1) place_detail-$(1) clock-$(1) \
        route_global-$(1) route_detail-$(1) route-$(1) route_eco-$(1) finish-$(1) final-$(1)

synth-$(1):
	@mkdir -p $$($(1)_OUT)
	@$(STAGE) $$($(1)_OUT)/1_synth.hash $$($(1)_OUT)/1_synth.v \
	  $(RTL_FILES) flow/lib/synth.tcl flow/lib/platform.tcl $$($(1)_SETUP) -- \
	  $$($(1)_ENV) RTL_FILES="$(RTL_FILES)" \
	  yosys -q -l $$($(1)_OUT)/1_synth.log -c flow/lib/synth.tcl

floorplan-$(1): synth-$(1)
	@$(STAGE) $$($(1)_OUT)/2_floorplan.hash $$($(1)_OUT)/2_floorplan.odb \
	  $$($(1)_OUT)/1_synth.v flow/lib/floorplan.tcl flow/lib/scan.tcl \
	  $$($(1)_DIR)/floorplan.tcl $$($(1)_DEPS) -- \
	  $$($(1)_ENV) $(OPENROAD) -log $$($(1)_OUT)/2_floorplan.log flow/lib/floorplan.tcl

power-$(1): floorplan-$(1)
	@$(STAGE) $$($(1)_OUT)/3_power.hash $$($(1)_OUT)/3_power.odb \
	  $$($(1)_OUT)/2_floorplan.odb flow/lib/power.tcl $$($(1)_DIR)/power.tcl $$($(1)_DEPS) -- \
	  $$($(1)_ENV) $(OPENROAD) -log $$($(1)_OUT)/3_power.log flow/lib/power.tcl

place_global-$(1): power-$(1)
	@$(STAGE) $$($(1)_OUT)/4_place_global.hash $$($(1)_OUT)/4_place_global.odb \
	  $$($(1)_OUT)/3_power.odb flow/lib/place_global.tcl flow/lib/scan.tcl $$($(1)_DEPS) -- \
	  $$($(1)_ENV) $(OPENROAD) -log $$($(1)_OUT)/4_place_global.log flow/lib/place_global.tcl

place_detail-$(1): place_global-$(1)
	@$(STAGE) $$($(1)_OUT)/5_place_detail.hash $$($(1)_OUT)/5_place_detail.odb \
	  $$($(1)_OUT)/4_place_global.odb flow/lib/place_detail.tcl $$($(1)_DIR)/eco.tcl $$($(1)_DEPS) -- \
	  $$($(1)_ENV) $(OPENROAD) -log $$($(1)_OUT)/5_place_detail.log flow/lib/place_detail.tcl

clock-$(1): place_detail-$(1)
	@$(STAGE) $$($(1)_OUT)/6_1_clock.hash $$($(1)_OUT)/6_1_clock.odb \
	  $$($(1)_OUT)/5_place_detail.odb flow/lib/clock.tcl $$($(1)_DIR)/clock.tcl $$($(1)_BACK) -- \
	  $$($(1)_ENV) $(OPENROAD) -log $$($(1)_OUT)/6_1_clock.log flow/lib/clock.tcl

route_global-$(1): clock-$(1)
	@$(STAGE) $$($(1)_OUT)/6_2_route_global.hash $$($(1)_OUT)/6_2_route_global.odb \
	  $$($(1)_OUT)/6_1_clock.odb flow/lib/route_global.tcl $$($(1)_DIR)/route.tcl $$($(1)_BACK) -- \
	  $$($(1)_ENV) $(OPENROAD) -log $$($(1)_OUT)/6_2_route_global.log flow/lib/route_global.tcl

route_detail-$(1): route_global-$(1)
	@$(STAGE) $$($(1)_OUT)/6_3_route_detail.hash $$($(1)_OUT)/6_3_route_detail.odb \
	  $$($(1)_OUT)/6_2_route_global.odb flow/lib/route_detail.tcl $$($(1)_DIR)/route.tcl $$($(1)_BACK) -- \
	  $$($(1)_ENV) $(OPENROAD) -log $$($(1)_OUT)/6_3_route_detail.log flow/lib/route_detail.tcl

route-$(1): route_detail-$(1)
	@$(STAGE) $$($(1)_OUT)/6_4_route_repair.hash $$($(1)_OUT)/6_4_route_repair.odb \
	  $$($(1)_OUT)/6_3_route_detail.odb $$($(1)_REPAIR) flow/lib/extract.tcl \
	  flow/lib/reroute.tcl $$(wildcard $$($(1)_DIR)/eco_route.tcl) $$($(1)_DIR)/route.tcl $$($(1)_BACK) -- \
	  $$($(1)_ENV) $(OPENROAD) -log $$($(1)_OUT)/6_4_route_repair.log $$($(1)_REPAIR)

route_eco-$(1): route-$(1)
	@$(STAGE) $$($(1)_OUT)/6_5_route_eco.hash $$($(1)_OUT)/6_5_route_eco.odb \
	  $$($(1)_OUT)/6_4_route_repair.odb flow/lib/route_eco.tcl flow/lib/reroute.tcl \
	  $$(wildcard $$($(1)_DIR)/eco_route.tcl) \
	  $$($(1)_DIR)/route.tcl $$($(1)_BACK) -- \
	  $$($(1)_ENV) $(OPENROAD) -log $$($(1)_OUT)/6_5_route_eco.log flow/lib/route_eco.tcl

finish-$(1): route_eco-$(1)
	@$(STAGE) $$($(1)_OUT)/6_final.hash $$($(1)_OUT)/6_final.odb \
	  $$($(1)_OUT)/6_5_route_eco.odb flow/lib/finish.tcl $$($(1)_BACK) -- \
	  $$($(1)_ENV) $(OPENROAD) -log $$($(1)_OUT)/6_final.log flow/lib/finish.tcl

final-$(1): finish-$(1)
	@$(STAGE) $$($(1)_OUT)/6_final_gds.hash $$($(1)_OUT)/6_final.gds \
	  $$($(1)_OUT)/6_final.odb flow/lib/gds.tcl flow/lib/gds.py $$($(1)_DEPS) -- \
	  $$($(1)_ENV) $(OPENROAD) -log $$($(1)_OUT)/6_final_gds.log flow/lib/gds.tcl

clean-$(1):
	rm -rf $$($(1)_OUT)/[0-9]_* $$($(1)_OUT)/abstract $$($(1)_OUT)/$(1).lef $$($(1)_OUT)/$(1).lib \
	  $$($(1)_OUT)/views
endef

$(eval $(call block_rules,dpoa_adapter,))
$(eval $(call block_rules,dpoa_top,$(PARTITION_VIEWS)))
dpoa_top_ENV += HARD_VIEWS=$(ADAPTER_VIEWS)

# ---------------------------------------------------------------------------
# Partition views for the top
# ---------------------------------------------------------------------------
# Placed views of the partition for the top's early checks, a corner a
# session
define abstract_rules
.PHONY: abstract_$(1)-dpoa_adapter
abstract_$(1)-dpoa_adapter: place_detail-dpoa_adapter
	@mkdir -p $(BUILD)/dpoa_adapter/abstract
	@$(STAGE) $(BUILD)/dpoa_adapter/abstract/abstract_$(1).hash \
	  $(BUILD)/dpoa_adapter/abstract/dpoa_adapter_$(1).lib \
	  $(BUILD)/dpoa_adapter/5_place_detail.odb flow/lib/abstract.tcl $(dpoa_adapter_DEPS) -- \
	  $(dpoa_adapter_ENV) VIEW_CORNER=$(1) $(OPENROAD) \
	  -log $(BUILD)/dpoa_adapter/abstract/abstract_$(1).log flow/lib/abstract.tcl
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call abstract_rules,$(corner))))

.PHONY: abstract-dpoa_adapter
abstract-dpoa_adapter: $(foreach corner,$(VIEW_CORNERS),abstract_$(corner)-dpoa_adapter)

floorplan-dpoa_top: views-dpoa_adapter

# Final views, the Liberty files each from a session with one corner
define view_rules
.PHONY: views_$(2)-$(1)
views_$(2)-$(1): final-$(1)
	@mkdir -p $(BUILD)/$(1)/views
	@$(STAGE) $(BUILD)/$(1)/views/views_$(2).hash $(BUILD)/$(1)/views/$(1)_$(2).lib \
	  $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.spef \
	  flow/lib/views_timing.tcl $$($(1)_BACK) -- \
	  $$($(1)_ENV) VIEW_CORNER=$(2) $(OPENROAD) -log $(BUILD)/$(1)/views/views_$(2).log \
	  flow/lib/views_timing.tcl
endef

define block_views
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_rules,$(1),$(corner))))

.PHONY: views-$(1)
views-$(1): $(foreach corner,$(VIEW_CORNERS),views_$(corner)-$(1))
	@$(STAGE) $(BUILD)/$(1)/views/views.hash $(BUILD)/$(1)/views/$(1).lef \
	  $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.spef \
	  $(BUILD)/$(1)/6_final.gds flow/lib/views.tcl $$($(1)_BACK) -- \
	  $$($(1)_ENV) $(OPENROAD) -log $(BUILD)/$(1)/views/views.log flow/lib/views.tcl
endef
$(eval $(call block_views,dpoa_adapter))
$(eval $(call block_views,dpoa_top))

# Constraints of each sign-off mode, for hand-off only
define mode_rules
.PHONY: modes_$(2)-$(1)
modes_$(2)-$(1): views-$(1)
	@$(STAGE) $(BUILD)/$(1)/views/modes_$(2).hash $(BUILD)/$(1)/views/$(1)_$(2).sdc \
	  $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.spef $(FLOW_DIR)/$(1)/$(2).sdc \
	  flow/lib/views_modes.tcl $$($(1)_BACK) -- \
	  $$($(1)_ENV) VIEW_MODE=$(2) $(OPENROAD) -log $(BUILD)/$(1)/views/modes_$(2).log \
	  flow/lib/views_modes.tcl
endef
$(foreach block,dpoa_adapter dpoa_top,$(foreach mode,func shift,$(eval $(call mode_rules,$(block),$(mode)))))
MODE_VIEWS := $(foreach block,dpoa_adapter dpoa_top,$(foreach mode,func shift,modes_$(mode)-$(block)))

# ---------------------------------------------------------------------------
# Levels, checks and pictures
# ---------------------------------------------------------------------------
adapter: views-dpoa_adapter

top: views-dpoa_top

views: views-dpoa_adapter views-dpoa_top $(MODE_VIEWS)

# Sign-off of both levels, then the measurements that the command leaves
# out.  Every step runs, and the target fails if any of them did.
signoff: views
	@status=0; \
	signoff run signoff/dpoa_adapter$(CONFIG_SUFFIX).toml --record || status=1; \
	signoff run signoff/dpoa_top$(CONFIG_SUFFIX).toml --record || status=1; \
	$(MAKE) --no-print-directory measure || status=1; \
	exit $$status

flat_timing: views
	bash scripts/flat_timing.sh --grade $(GRADE)

clock_tree: views
	bash scripts/clock_tree.sh --grade $(GRADE)

measure: views
	@status=0; \
	bash scripts/flat_timing.sh --grade $(GRADE) || status=1; \
	bash scripts/clock_tree.sh --grade $(GRADE) || status=1; \
	bash scripts/partition_budgets.sh --grade $(GRADE) --check || status=1; \
	python3 scripts/check_floorplan.py --grade $(GRADE) $(BUILD) || status=1; \
	python3 scripts/slvt_share.py --adapter $(BUILD)/dpoa_adapter/6_final.v \
	  --top $(BUILD)/dpoa_top/6_final.v || status=1; \
	bash scripts/scan_shift.sh --grade $(GRADE) --adapter $(BUILD)/dpoa_adapter/6_final.v \
	  --top $(BUILD)/dpoa_top/6_final.v || status=1; \
	bash scripts/reset_xsim.sh --work $(BUILD)/checks/reset_xsim --adapter $(BUILD)/dpoa_adapter/6_final.v \
	  --top $(BUILD)/dpoa_top/6_final.v || status=1; \
	exit $$status

check:
	python3 scripts/check_floorplan.py --grade $(GRADE) $(BUILD)

# Hold-repair cells of both levels by interface, and the hold paths behind
# each group: a measurement with no bar, from the final databases
hold_cells:
	@status=0; \
	bash scripts/hold_cells.sh --top $(BUILD)/dpoa_top/6_final.odb --adapter $(BUILD)/dpoa_adapter/6_final.odb \
	  --out $(BUILD)/checks/hold_cells.txt || status=1; \
	$(dpoa_adapter_ENV) bash scripts/hold_paths.sh --level partition --out $(BUILD)/checks || status=1; \
	$(dpoa_top_ENV) bash scripts/hold_paths.sh --level top --out $(BUILD)/checks || status=1; \
	exit $$status

images:
	$(dpoa_adapter_ENV) $(OPENROAD) flow/lib/image.tcl
	$(dpoa_top_ENV) $(OPENROAD) flow/lib/image.tcl

# Partition through global placement, held to the floorplan and scan targets,
# and the top's netlist for its early sign-off
ci-place: place_global-dpoa_adapter synth-dpoa_top
	python3 scripts/check_floorplan.py --grade $(GRADE) $(BUILD)
