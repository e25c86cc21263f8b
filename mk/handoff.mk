# Hand-off views of kps_lane and kps_top, their manifest and read-back checks

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

HANDOFF := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_PYTHON ?= $(PYTHON_EXE)
HANDOFF_OPENROAD := openroad -no_init -no_splash -exit -threads 3
HANDOFF_STA := sta -threads 3 -no_init -no_splash -exit
HANDOFF_LAYER_MAP := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
HANDOFF_SETUP := flow/common/platform.tcl flow/common/setup.tcl
HANDOFF_RUN ?= make handoff

.PHONY: handoff handoff-views handoff-manifest handoff-check handoff-check-fails

handoff: handoff-views handoff-manifest
	@$(MAKE) --no-print-directory handoff-check

# Copies of the back end's own results
# handoff_copy LEVEL NAME SOURCE TARGET: TARGET makes SOURCE
HANDOFF_FILES :=
HANDOFF_ENTRIES :=
HANDOFF_SOURCES := build/kps_top/final.def

define handoff_copy
$(HANDOFF)/$(1)/$(2): $(3)
	@mkdir -p $$(@D)
	cp $$< $$@

HANDOFF_FILES += $(HANDOFF)/$(1)/$(2)
HANDOFF_ENTRIES += $(1)/$(2)=$(4)=$(3)
HANDOFF_SOURCES += $(3)
endef

$(eval $(call handoff_copy,kps_lane,kps_lane.lef,build/kps_lane/views/kps_lane.lef,lane-final))
$(eval $(call handoff_copy,kps_lane,kps_lane.gds,build/kps_lane/final.gds,lane-gds))
$(eval $(call handoff_copy,kps_lane,kps_lane.v,build/kps_lane/final.v,lane-final))
$(eval $(call handoff_copy,kps_top,kps_top.lef,build/kps_top/views/kps_top.lef,top-final))
$(eval $(call handoff_copy,kps_top,kps_top.gds,build/kps_top/final.gds,top-gds))
$(eval $(call handoff_copy,kps_top,kps_top.v,build/kps_top/final.v,top-final))

# The final stage of each level extracts once, with the kit's one-corner
# rules, so every corner name gets a copy of that one SPEF.
$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_copy,kps_lane,kps_lane_$(corner).lib,build/kps_lane/views/kps_lane_$(corner).lib,lane-final-views))\
  $(eval $(call handoff_copy,kps_lane,kps_lane_$(corner).spef,build/kps_lane/final.spef,lane-final))\
  $(eval $(call handoff_copy,kps_top,kps_top_$(corner).lib,build/kps_top/views/kps_top_$(corner).lib,top-views))\
  $(eval $(call handoff_copy,kps_top,kps_top_$(corner).spef,build/kps_top/final.spef,top-final)))

# SDC per mode
# write_sdc resolves the reference register of at_mean_arrival into a plain
# pin, so the hand-off SDC needs no file from outside the repository.
HANDOFF_SDC_INPUTS_kps_lane := build/kps_lane/final.odb build/kps_lane/final.spef
HANDOFF_SDC_INPUTS_kps_top := build/kps_top/final.odb build/kps_top/final.spef \
  build/kps_lane/kps_lane_slow.lib build/kps_lane/kps_lane_fast.lib

define handoff_sdc
$(HANDOFF)/$(1)/$(1)_%.sdc: $(HANDOFF_SDC_INPUTS_$(1)) constraints/$(1).sdc flow/$(1)/setup.tcl \
  scripts/handoff/write_sdc.tcl $(HANDOFF_SETUP)
	@mkdir -p $$(@D) $(HANDOFF_WORK)
	DESIGN=$(1) SIGNOFF_MODE=$$* OUTPUT=$$@ $(HANDOFF_OPENROAD) -log $(HANDOFF_WORK)/$(1)_$$*_sdc.log \
	  scripts/handoff/write_sdc.tcl > /dev/null 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/$(1)_$$*_sdc.log; rm -f $$@; exit 1; }
	@test -s $$@

HANDOFF_FILES += $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1)_$(mode).sdc)
HANDOFF_ENTRIES += $(foreach mode,$(HANDOFF_MODES),$(1)/$(1)_$(mode).sdc=handoff=build/$(1)/final.odb)
HANDOFF_SOURCES += $(HANDOFF_SDC_INPUTS_$(1))
endef

$(eval $(call handoff_sdc,kps_lane))
$(eval $(call handoff_sdc,kps_top))

handoff-views: $(HANDOFF_FILES)

# Hand-off of build/ as it stands
# Every back-end file that the hand-off reads is taken as it is (make -o),
# so no stage reruns, even when the flow's scripts have changed since.
.PHONY: handoff-as-built
handoff-as-built:
	$(MAKE) handoff HANDOFF_RUN="make handoff-as-built" $(addprefix -o ,$(sort $(HANDOFF_SOURCES)))

# Manifest
# It is written anew on every run, since it records the commit.
handoff-manifest: handoff-views
	python3 scripts/handoff/manifest.py --root $(HANDOFF) --output $(HANDOFF)/manifest.csv \
	  --copy runs/handoff_manifest.csv --run "$(HANDOFF_RUN)" $(HANDOFF_ENTRIES)

# Read-back checks
HANDOFF_LANE_LEF := $(HANDOFF)/kps_lane/kps_lane.lef
HANDOFF_TOP_SDC := $(HANDOFF)/kps_top/kps_top_func.sdc

# Each writes HANDOFF_WORK/NAME.rpt, which ends with its result line. The
# views are no prerequisites of a single check, so that a check never starts
# a layout run, and a missing view fails it.
HANDOFF_CHECKS := lef-kps_lane lef-kps_top lanes $(addprefix liberty-,$(HANDOFF_CORNERS))

# The reserved egress bits are tied to 0, so their view has no arc
# (Montauban-KPS interfaces, Egress).
HANDOFF_CONSTANT_OUTPUTS := out_data[29] out_data[30] out_data[31]

.PHONY: $(addprefix handoff-check-,$(HANDOFF_CHECKS)) handoff-python

handoff-python:
	@test -n "$(HANDOFF_PYTHON)" || { echo "FAIL PYTHON_EXE is not set, so KLayout can't be read"; exit 1; }

# LEF against GDS
define handoff_check_lef
handoff-check-lef-$(1): handoff-python
	@mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_PYTHON) scripts/handoff/check_lef_gds.py --cell $(1) --lef $(HANDOFF)/$(1)/$(1).lef \
	  --gds $(HANDOFF)/$(1)/$(1).gds --layer-map $(HANDOFF_LAYER_MAP) --report $(HANDOFF_WORK)/lef-$(1).rpt
endef

$(eval $(call handoff_check_lef,kps_lane))
$(eval $(call handoff_check_lef,kps_top))

# Lane instances of the assembled GDS
HANDOFF_LANES = $(HANDOFF_PYTHON) scripts/handoff/check_lane_placement.py --top kps_top \
  --master kps_lane --def build/kps_top/final.def --lef $(HANDOFF)/kps_lane/kps_lane.lef \
  --netlist $(HANDOFF)/kps_top/kps_top.v

handoff-check-lanes: handoff-python
	@mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_LANES) --gds $(HANDOFF)/kps_top/kps_top.gds --write-list $(HANDOFF_WORK)/lanes_gds.list \
	  --report $(HANDOFF_WORK)/lanes.rpt

# Timing views of kps_top against its func SDC, one sta session a corner
# handoff_liberty CORNER SDC REPORT
define handoff_liberty
	@mkdir -p $(HANDOFF_WORK) $(dir $(3))
	DESIGN=kps_top CORNER=$(1) LIBERTY=$(HANDOFF)/kps_top/kps_top_$(1).lib SDC=$(2) \
	  NETLIST=$(HANDOFF)/kps_top/kps_top.v OUT_DIR=$(dir $(3))wrapper REPORT=$(3) \
	  CONSTANT_OUTPUTS="$(HANDOFF_CONSTANT_OUTPUTS)" \
	  $(HANDOFF_STA) scripts/handoff/check_liberty_sdc.tcl > $(basename $(3)).log 2>&1 \
	  || { grep -e '^FAIL' -e '^Error' $(basename $(3)).log; exit 1; }
	@grep -e '^ports' -e 'worst slack' -e '^result' $(3)
endef

define handoff_check_liberty
handoff-check-liberty-$(1):
	$$(call handoff_liberty,$(1),$(HANDOFF_TOP_SDC),$(HANDOFF_WORK)/liberty-$(1).rpt)
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_check_liberty,$(corner))))

# All checks, each one run even when an earlier one fails
handoff-check:
	@mkdir -p $(HANDOFF_WORK)
	@status=0; \
	for check in $(HANDOFF_CHECKS); do \
	  rm -f $(HANDOFF_WORK)/$$check.rpt; \
	  $(MAKE) --no-print-directory handoff-check-$$check || status=1; \
	done; \
	rm -f $(HANDOFF_WORK)/handoff_check.rpt; \
	for check in $(HANDOFF_CHECKS); do \
	  result=$$(tail -n 1 $(HANDOFF_WORK)/$$check.rpt 2>/dev/null); \
	  echo "$$check: $${result:-FAIL no report}" >> $(HANDOFF_WORK)/handoff_check.rpt; \
	  [ "$$result" = "result: PASS" ] || status=1; \
	done; \
	if [ $$status = 0 ]; then verdict=PASS; else verdict=FAIL; fi; \
	echo "handoff-check: $$verdict" >> $(HANDOFF_WORK)/handoff_check.rpt; \
	cat $(HANDOFF_WORK)/handoff_check.rpt; \
	exit $$status

# Runs that must fail
# Each runs a check on one bad input and passes only when the check fails
# with the expected line.
HANDOFF_FAILS := $(HANDOFF_WORK)/fails
HANDOFF_FAIL_CASES := lef-pin lef-outline lef-line lef-missing lanes-moved lanes-missing \
  liberty-unconstrained liberty-port

# handoff_expect_failure CASE COMMAND PATTERN
define handoff_expect_failure
	@if $(2) > $(HANDOFF_FAILS)/$(1).log 2>&1; then \
	  echo "handoff-check-fails $(1): FAIL, the check passed"; exit 1; \
	elif ! grep -E '$(3)' $(HANDOFF_FAILS)/$(1).rpt; then \
	  echo "handoff-check-fails $(1): FAIL, no line '$(3)', see $(HANDOFF_FAILS)/$(1).log"; exit 1; \
	else \
	  echo "handoff-check-fails $(1): PASS"; \
	fi
endef

HANDOFF_LEF_CHECK = $(HANDOFF_PYTHON) scripts/handoff/check_lef_gds.py --cell kps_lane \
  --layer-map $(HANDOFF_LAYER_MAP) --report $(HANDOFF_FAILS)/$(1).rpt

# A lane LEF with the pin ing_valid renamed
handoff-fails-lef-pin: handoff-python
	@mkdir -p $(HANDOFF_FAILS)
	sed -e 's/^  PIN ing_valid$$/  PIN ing_vld/' -e 's/^  END ing_valid$$/  END ing_vld/' $(HANDOFF_LANE_LEF) \
	  > $(HANDOFF_FAILS)/lef-pin.lef
	$(call handoff_expect_failure,lef-pin,$(call HANDOFF_LEF_CHECK,lef-pin) \
	  --lef $(HANDOFF_FAILS)/lef-pin.lef --gds $(HANDOFF)/kps_lane/kps_lane.gds,^FAIL LEF pin ing_vld has no label)

# A lane LEF one placement site wider
handoff-fails-lef-outline: handoff-python
	@mkdir -p $(HANDOFF_FAILS)
	sed 's/^  SIZE 110.592 BY /  SIZE 110.646 BY /' $(HANDOFF_LANE_LEF) > $(HANDOFF_FAILS)/lef-outline.lef
	@! cmp -s $(HANDOFF_LANE_LEF) $(HANDOFF_FAILS)/lef-outline.lef
	$(call handoff_expect_failure,lef-outline,$(call HANDOFF_LEF_CHECK,lef-outline) \
	  --lef $(HANDOFF_FAILS)/lef-outline.lef --gds $(HANDOFF)/kps_lane/kps_lane.gds,^FAIL GDS DIEAREA .* differs)

# A lane LEF with a statement the reader does not know
handoff-fails-lef-line: handoff-python
	@mkdir -p $(HANDOFF_FAILS)
	sed 's/^  CLASS BLOCK ;$$/&\n  PROPERTY height 1 ;/' $(HANDOFF_LANE_LEF) > $(HANDOFF_FAILS)/lef-line.lef
	$(call handoff_expect_failure,lef-line,$(call HANDOFF_LEF_CHECK,lef-line) \
	  --lef $(HANDOFF_FAILS)/lef-line.lef --gds $(HANDOFF)/kps_lane/kps_lane.gds,^FAIL .*unparsed line: PROPERTY)

# A GDS that is not there
handoff-fails-lef-missing: handoff-python
	@mkdir -p $(HANDOFF_FAILS)
	$(call handoff_expect_failure,lef-missing,$(call HANDOFF_LEF_CHECK,lef-missing) \
	  --lef $(HANDOFF_LANE_LEF) --gds $(HANDOFF_FAILS)/missing.gds,^FAIL .*missing.gds)

# The GDS list of the lane check with lane 4's instance moved by one row, or
# with one instance left out
handoff-fails-lanes-moved: handoff-check-lanes
	@mkdir -p $(HANDOFF_FAILS)
	awk '$$1 == "146.4480" && $$2 == "258.6600" { $$2 = "258.9300" } { print }' \
	  $(HANDOFF_WORK)/lanes_gds.list > $(HANDOFF_FAILS)/lanes-moved.list
	@! cmp -s $(HANDOFF_WORK)/lanes_gds.list $(HANDOFF_FAILS)/lanes-moved.list
	$(call handoff_expect_failure,lanes-moved,$(HANDOFF_LANES) --gds-list $(HANDOFF_FAILS)/lanes-moved.list \
	  --report $(HANDOFF_FAILS)/lanes-moved.rpt,^FAIL g_lane\[4\]\.u_lane .*: no GDS instance)

handoff-fails-lanes-missing: handoff-check-lanes
	@mkdir -p $(HANDOFF_FAILS)
	sed '$$d' $(HANDOFF_WORK)/lanes_gds.list > $(HANDOFF_FAILS)/lanes-missing.list
	$(call handoff_expect_failure,lanes-missing,$(HANDOFF_LANES) --gds-list $(HANDOFF_FAILS)/lanes-missing.list \
	  --report $(HANDOFF_FAILS)/lanes-missing.rpt,^FAIL GDS holds 5 lanes)

# A func SDC without the output delays of out_valid, and one that names a
# port the block does not have
handoff-fails-liberty-unconstrained:
	@mkdir -p $(HANDOFF_FAILS)
	grep -v '^set_output_delay .*\[get_ports {out_valid}\]$$' $(HANDOFF_TOP_SDC) \
	  > $(HANDOFF_FAILS)/liberty-unconstrained.sdc
	@! cmp -s $(HANDOFF_TOP_SDC) $(HANDOFF_FAILS)/liberty-unconstrained.sdc
	$(call handoff_expect_failure,liberty-unconstrained,$(MAKE) --no-print-directory handoff-liberty-bad \
	  HANDOFF_BAD=liberty-unconstrained,^FAIL output out_valid is unconstrained)

handoff-fails-liberty-port:
	@mkdir -p $(HANDOFF_FAILS)
	{ cat $(HANDOFF_TOP_SDC); echo 'set_input_delay 100 -clock [get_clocks {clk}] [get_ports {in_tstrb}]'; } \
	  > $(HANDOFF_FAILS)/liberty-port.sdc
	$(call handoff_expect_failure,liberty-port,$(MAKE) --no-print-directory handoff-liberty-bad \
	  HANDOFF_BAD=liberty-port,^FAIL SDC: Warning.*in_tstrb)

.PHONY: handoff-liberty-bad $(addprefix handoff-fails-,$(HANDOFF_FAIL_CASES))
handoff-liberty-bad:
	$(call handoff_liberty,SS,$(HANDOFF_FAILS)/$(HANDOFF_BAD).sdc,$(HANDOFF_FAILS)/$(HANDOFF_BAD).rpt)

handoff-check-fails:
	@mkdir -p $(HANDOFF_FAILS)
	@rm -f $(HANDOFF_FAILS)/results.new; \
	for case in $(HANDOFF_FAIL_CASES); do \
	  $(MAKE) --no-print-directory handoff-fails-$$case 2>&1 | grep '^handoff-check-fails ' \
	    | tee -a $(HANDOFF_FAILS)/results.new; \
	done; \
	count=$$(grep -c ': PASS$$' $(HANDOFF_FAILS)/results.new); \
	{ cat $(HANDOFF_FAILS)/results.new; \
	  if [ "$$count" = $(words $(HANDOFF_FAIL_CASES)) ]; then \
	    echo "result: PASS, each of the $$count bad inputs failed its check"; \
	  else \
	    echo "result: FAIL, $$count of $(words $(HANDOFF_FAIL_CASES)) bad inputs failed their check"; \
	  fi; } > $(HANDOFF_WORK)/handoff_check_fails.rpt; \
	rm -f $(HANDOFF_FAILS)/results.new; \
	tail -n 1 $(HANDOFF_WORK)/handoff_check_fails.rpt; \
	test "$$count" = $(words $(HANDOFF_FAIL_CASES))
