# Synthesis and layout of kps_lane and kps_top through placement

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

OPENROAD := openroad -no_init -no_splash -exit
YOSYS := yosys -q
STAGE_TIME = /usr/bin/time -f "%e s, %M kB" -o $(basename $@).time

FLOW_COMMON := flow/common/platform.tcl flow/common/setup.tcl flow/common/scan.tcl \
  flow/common/checks.tcl

RTL_PACKAGES = $(wildcard rtl/*_pkg.sv)
LANE_RTL = $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(wildcard rtl/kps_lane*.sv)) \
  rtl/kps_sram.sv rtl/kps_clock_gate.sv rtl/kps_fifo.sv
TOP_RTL = $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(wildcard rtl/*.sv))

LANE := build/kps_lane
TOP := build/kps_top
LANE_VIEWS := $(LANE)/kps_lane.lef $(LANE)/kps_lane_slow.lib $(LANE)/kps_lane_typical.lib \
  $(LANE)/kps_lane_fast.lib

# Every stage writes into build/LEVEL/ and reruns only when the content of
# one of its inputs changes. Its .inputs file holds their hashes and is
# rewritten only when they differ, so a newer date alone triggers nothing.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(sort $(filter-out FORCE,$^)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE synth place ci-flow check-targets check-targets-top check-targets-fails
FORCE:

synth: $(LANE)/synth.v $(TOP)/synth.v
place: $(LANE)/place.odb $(TOP)/place.odb

# Synthesis
$(LANE)/synth.inputs: FORCE $(LANE_RTL) flow/common/synth.tcl flow/common/platform.tcl
	$(content_stamp)

$(LANE)/synth.v: $(LANE)/synth.inputs
	DESIGN=kps_lane OUT_DIR=$(LANE) FLATTEN=1 BLACKBOXES= RTL_FILES="$(LANE_RTL)" \
	  $(STAGE_TIME) $(YOSYS) -l $(LANE)/synth.log -c flow/common/synth.tcl

$(TOP)/synth.inputs: FORCE $(TOP_RTL) flow/common/synth.tcl flow/common/platform.tcl
	$(content_stamp)

$(TOP)/synth.v: $(TOP)/synth.inputs
	DESIGN=kps_top OUT_DIR=$(TOP) FLATTEN=0 BLACKBOXES=kps_lane RTL_FILES="$(TOP_RTL)" \
	  $(STAGE_TIME) $(YOSYS) -l $(TOP)/synth.log -c flow/common/synth.tcl

# Layout stages
# stage_rule LEVEL STAGE INPUTS: LEVEL's STAGE runs flow/LEVEL/STAGE.tcl
define stage_rule
build/$(1)/$(2).inputs: FORCE $(3) $(FLOW_COMMON) flow/$(1)/setup.tcl flow/$(1)/$(2).tcl \
  constraints/$(1).sdc
	$$(content_stamp)

build/$(1)/$(2).odb: build/$(1)/$(2).inputs
	DESIGN=$(1) $$(STAGE_TIME) $$(OPENROAD) -log build/$(1)/$(2).log flow/$(1)/$(2).tcl
endef

$(eval $(call stage_rule,kps_lane,floorplan,$(LANE)/synth.v flow/kps_lane/pdn.tcl))
$(eval $(call stage_rule,kps_lane,global_place,$(LANE)/floorplan.odb flow/kps_lane/scan.tcl))
$(eval $(call stage_rule,kps_lane,place,$(LANE)/global_place.odb))

$(eval $(call stage_rule,kps_top,floorplan,$(TOP)/synth.v $(LANE_VIEWS) flow/kps_top/pdn.tcl))
$(eval $(call stage_rule,kps_top,global_place,$(TOP)/floorplan.odb $(LANE_VIEWS) \
  flow/kps_top/scan.tcl))
$(eval $(call stage_rule,kps_top,place,$(TOP)/global_place.odb $(LANE_VIEWS)))

# CI: the lane through global placement, with its checks
ci-flow: $(LANE)/global_place.odb
	DESIGN=kps_lane $(OPENROAD) -log $(LANE)/ci_checks.log flow/kps_lane/checks.tcl

# Floorplan and scan targets, and runs on wrong inputs that must fail
CHECK_TARGETS := $(OPENROAD) scripts/check_floorplan.tcl

check-targets: $(LANE)/place.odb
	ODB=$(LANE)/place.odb SETTINGS=flow/kps_lane/setup.tcl $(CHECK_TARGETS)

check-targets-top: $(TOP)/place.odb
	ODB=$(TOP)/place.odb SETTINGS=flow/kps_top/setup.tcl $(CHECK_TARGETS)

check-targets-fails: $(LANE)/place.odb
	sed 's/^set max_routing_layer M6$$/set max_routing_layer M7/' flow/kps_lane/setup.tcl \
	  > $(LANE)/wrong_setup.tcl
	! ODB=$(LANE)/place.odb SETTINGS=$(LANE)/wrong_setup.tcl $(CHECK_TARGETS) \
	  > $(LANE)/wrong_layer.log 2>&1
	grep "^FAIL top routing layer M7" $(LANE)/wrong_layer.log
	ODB=$(LANE)/place.odb OUTPUT=$(LANE)/wrong_bank.odb $(OPENROAD) scripts/move_bank.tcl
	! ODB=$(LANE)/wrong_bank.odb SETTINGS=flow/kps_lane/setup.tcl $(CHECK_TARGETS) \
	  > $(LANE)/wrong_bank.log 2>&1
	grep "^FAIL pair 0" $(LANE)/wrong_bank.log
