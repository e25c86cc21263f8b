# Flat checks over both levels: timing, clock insertion and skew, hold buffers and SLVT

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

FLAT_OUT ?= build/flat_checks
FLAT_DESIGN ?= kps_top
FLAT_TOP_NETLIST ?= build/kps_top/final.v
FLAT_TOP_SPEF ?= build/kps_top/final.spef
FLAT_LANE_NETLIST ?= build/kps_lane/final.v
FLAT_LANE_SPEF ?= build/kps_lane/final.spef

# Limits in ps and percent
FLAT_SLACK_LIMIT ?= 0
FLAT_INSERTION_LIMIT ?= 595
FLAT_SKEW_LIMIT ?= 100
FLAT_HOLD_LIMIT ?= 10
FLAT_SLVT_LIMIT ?= 25
FLAT_UNANNOTATED_LIMIT ?= 10

FLAT_STA := sta -threads 4 -no_init -no_splash -exit
FLAT_CELL_LEFS := $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef)
FLAT_TIMING_SESSIONS := SS_func SS_shift FF_func FF_shift
FLAT_CLOCK_SESSIONS := SS TT FF

.PHONY: flat-checks flat-timing flat-clock hold-buffer-share slvt-share flat-checks-fails

# flat_session NAME SCRIPT SETTINGS: one sta session, its report, log, time
# and exit status
define flat_session
	@mkdir -p $(FLAT_OUT)
	@rm -f $(FLAT_OUT)/$(1).rpt $(FLAT_OUT)/$(1).status $(FLAT_OUT)/$(1).time
	@echo "$(FLAT_OUT)/$(1): $(2)"
	@$(3) FLAT_DESIGN=$(FLAT_DESIGN) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) FLAT_LANE_SPEF=$(FLAT_LANE_SPEF) \
	  FLAT_SLACK_LIMIT=$(FLAT_SLACK_LIMIT) FLAT_INSERTION_LIMIT=$(FLAT_INSERTION_LIMIT) \
	  FLAT_SKEW_LIMIT=$(FLAT_SKEW_LIMIT) FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) \
	  FLAT_REPORT=$(FLAT_OUT)/$(1).rpt /usr/bin/time -f "time: %e s, %M kB" -o $(FLAT_OUT)/$(1).time \
	  $(FLAT_STA) scripts/flat/$(2).tcl > $(FLAT_OUT)/$(1).log 2>&1; \
	status=$$?; echo $$status > $(FLAT_OUT)/$(1).status; exit $$status
endef

# flat_summary TITLE SUMMARY SESSIONS LINES: the chosen lines of each
# session's report, and a pass only when every session exited with 0 and
# ended its report with a pass
define flat_summary
	@status=0; \
	{ echo "$(1)"; \
	  for session in $(3); do \
	    echo; echo "$$session"; \
	    if [ -f $(FLAT_OUT)/$$session.rpt ]; then \
	      grep -E '$(4)|^FAIL|^result' $(FLAT_OUT)/$$session.rpt; \
	    else \
	      echo "FAIL no report, the session did not run"; \
	    fi; \
	    cat $(FLAT_OUT)/$$session.time 2>/dev/null; \
	    if [ "$$(cat $(FLAT_OUT)/$$session.status 2>/dev/null)" != 0 ] \
	       || [ "$$(tail -n 1 $(FLAT_OUT)/$$session.rpt 2>/dev/null)" != "result: PASS" ]; then \
	      status=1; \
	      grep -q '^result' $(FLAT_OUT)/$$session.rpt 2>/dev/null \
	        || echo "FAIL no verdict, see $(FLAT_OUT)/$$session.log"; \
	    fi; \
	  done; \
	  echo; \
	  if [ $$status = 0 ]; then echo "result: PASS"; else echo "result: FAIL"; fi; \
	} > $(2); \
	cat $(2); \
	exit $$status
endef

# Flat timing
# Setup at SS, hold at SS and FF, in both modes, two sessions at a time.
flat-timing-session-%:
	$(call flat_session,timing_$*,flat_timing,FLAT_CORNER=$(word 1,$(subst _, ,$*)) \
	  SIGNOFF_MODE=$(word 2,$(subst _, ,$*)))

flat-timing:
	-@$(MAKE) --no-print-directory -k -j 2 $(addprefix flat-timing-session-,$(FLAT_TIMING_SESSIONS))
	$(call flat_summary,flat timing of $(FLAT_DESIGN),$(FLAT_OUT)/flat_timing.rpt,\
	  $(addprefix timing_,$(FLAT_TIMING_SESSIONS)),^design|^setup|^hold|^top to lane|^lane to top|^linked)

# Flat clock insertion delay and skew at SS, TT and FF in func
flat-clock-session-%:
	$(call flat_session,clock_$*,flat_clock,FLAT_CORNER=$* SIGNOFF_MODE=func)

# The lane's clock latency behind the top's tree, which the top's clock
# balance uses; a measurement, not one of the flat checks.
flat-lane-latency-%:
	$(call flat_session,lane_latency_$*,flat_lane_latency,FLAT_CORNER=$* SIGNOFF_MODE=func)

flat-clock:
	-@$(MAKE) --no-print-directory -k -j 2 $(addprefix flat-clock-session-,$(FLAT_CLOCK_SESSIONS))
	$(call flat_summary,flat clock insertion delay and skew of $(FLAT_DESIGN),$(FLAT_OUT)/flat_clock.rpt,\
	  $(addprefix clock_,$(FLAT_CLOCK_SESSIONS)),^design|^group| flops | SRAMs |^insertion|^skew|^midway)

# Cell shares
FLAT_HOLD_TOP = $(if $(filter kps_top,$(FLAT_DESIGN)),--top $(FLAT_TOP_NETLIST))
FLAT_SLVT_TOP = $(if $(filter kps_top,$(FLAT_DESIGN)),--netlist kps_top=$(FLAT_TOP_NETLIST))

hold-buffer-share:
	@mkdir -p $(FLAT_OUT)
	python3 scripts/flat/cell_shares.py hold --lane $(FLAT_LANE_NETLIST) $(FLAT_HOLD_TOP) \
	  --lef $(FLAT_CELL_LEFS) --limit $(FLAT_HOLD_LIMIT) --report $(FLAT_OUT)/hold_buffer_share.rpt

slvt-share:
	@mkdir -p $(FLAT_OUT)
	python3 scripts/flat/cell_shares.py slvt $(FLAT_SLVT_TOP) --netlist kps_lane=$(FLAT_LANE_NETLIST) \
	  --limit $(FLAT_SLVT_LIMIT) --report $(FLAT_OUT)/slvt_share.rpt

# All four
# They run one after the other, so that no more than two sessions share the
# machine, and every one runs even when an earlier one fails.
flat-checks:
	@status=0; \
	for check in flat-timing flat-clock hold-buffer-share slvt-share; do \
	  $(MAKE) --no-print-directory $$check || { status=1; echo "flat-checks: $$check FAILED"; }; \
	done; \
	if [ $$status = 0 ]; then echo "flat-checks: PASS"; else echo "flat-checks: FAIL"; fi; \
	exit $$status

# Runs that must fail
# Each bad input runs the check as above into a folder of its own, and
# passes only when that check fails with the expected line.
FLAT_FAILS := $(FLAT_OUT)/fails
FLAT_FAIL_CASES := slack spef names clock link hold slvt
FLAT_RECURSE = $(MAKE) --no-print-directory FLAT_OUT=$(FLAT_FAILS)/$(1)

# flat_expect_failure CASE COMMAND REPORT PATTERN
define flat_expect_failure
	@mkdir -p $(FLAT_FAILS)/$(1)
	@if $(2) > $(FLAT_FAILS)/$(1).log 2>&1; then \
	  echo "flat-checks-fails $(1): FAIL, the check passed"; exit 1; \
	elif ! grep -E '$(4)' $(3); then \
	  echo "flat-checks-fails $(1): FAIL, the check failed without the line '$(4)', see $(FLAT_FAILS)/$(1).log"; \
	  exit 1; \
	else \
	  echo "flat-checks-fails $(1): PASS"; \
	fi
endef

flat-fails-slack:
	$(call flat_expect_failure,slack,$(call FLAT_RECURSE,slack) FLAT_SLACK_LIMIT=1000 \
	  flat-timing-session-SS_func,$(FLAT_FAILS)/slack/timing_SS_func.rpt,^FAIL setup slack .* is below 1000 ps)

flat-fails-clock:
	$(call flat_expect_failure,clock,$(call FLAT_RECURSE,clock) FLAT_INSERTION_LIMIT=1 FLAT_SKEW_LIMIT=1 \
	  flat-clock-session-SS,$(FLAT_FAILS)/clock/clock_SS.rpt,^FAIL insertion .* is above 1 ps)
	@grep -E '^FAIL skew .* is above 1 ps' $(FLAT_FAILS)/clock/clock_SS.rpt

# A missing SPEF: the top's when the top is timed, else the lane's
FLAT_MISSING_SPEF = $(if $(filter kps_top,$(FLAT_DESIGN)),FLAT_TOP_SPEF,FLAT_LANE_SPEF)

flat-fails-spef:
	$(call flat_expect_failure,spef,$(call FLAT_RECURSE,spef) $(FLAT_MISSING_SPEF)=$(FLAT_FAILS)/spef/missing.spef \
	  flat-timing-session-FF_func,$(FLAT_FAILS)/spef/timing_FF_func.rpt,^FAIL .* SPEF .*missing.spef is missing)

# A lane SPEF whose first net has a name that the netlist does not hold
flat-fails-names:
	@mkdir -p $(FLAT_FAILS)/names
	awk '/^\*D_NET / && !done { $$2 = "no_such_net"; done = 1 } { print }' $(FLAT_LANE_SPEF) \
	  > $(FLAT_FAILS)/names/lane.spef
	$(call flat_expect_failure,names,$(call FLAT_RECURSE,names) FLAT_LANE_SPEF=$(FLAT_FAILS)/names/lane.spef \
	  flat-timing-session-FF_func,$(FLAT_FAILS)/names/timing_FF_func.rpt,^FAIL .*lane.spef gave [0-9]+ warnings)

# A lane netlist with one cell of a master that no Liberty file holds
flat-fails-link:
	@mkdir -p $(FLAT_FAILS)/link
	sed '0,/^ INVx1_ASAP7_75t_R /s// INVx1_ASAP7_75t_X /' $(FLAT_LANE_NETLIST) > $(FLAT_FAILS)/link/lane.v
	@! cmp -s $(FLAT_LANE_NETLIST) $(FLAT_FAILS)/link/lane.v
	$(call flat_expect_failure,link,$(call FLAT_RECURSE,link) FLAT_LANE_NETLIST=$(FLAT_FAILS)/link/lane.v \
	  flat-timing-session-FF_func,$(FLAT_FAILS)/link/timing_FF_func.rpt,^FAIL .*(no Liberty cell|did not link))

# A lane netlist whose INVx1 cells are all turned into delay cells
flat-fails-hold:
	@mkdir -p $(FLAT_FAILS)/hold
	sed 's/^ INVx1_ASAP7_75t_R / HB4xp67_ASAP7_75t_R /' $(FLAT_LANE_NETLIST) > $(FLAT_FAILS)/hold/lane.v
	$(call flat_expect_failure,hold,$(call FLAT_RECURSE,hold) FLAT_LANE_NETLIST=$(FLAT_FAILS)/hold/lane.v \
	  hold-buffer-share,$(FLAT_FAILS)/hold/hold_buffer_share.rpt,^FAIL hold-buffer share .* is above)

# A lane netlist with every RVT cell swapped for its SLVT twin
flat-fails-slvt:
	@mkdir -p $(FLAT_FAILS)/slvt
	sed 's/^\( [A-Za-z0-9]*\)_ASAP7_75t_R /\1_ASAP7_75t_SL /' $(FLAT_LANE_NETLIST) > $(FLAT_FAILS)/slvt/lane.v
	$(call flat_expect_failure,slvt,$(call FLAT_RECURSE,slvt) FLAT_LANE_NETLIST=$(FLAT_FAILS)/slvt/lane.v \
	  slvt-share,$(FLAT_FAILS)/slvt/slvt_share.rpt,^FAIL kps_lane SLVT share .* is above)

flat-checks-fails:
	@mkdir -p $(FLAT_FAILS)
	-@$(MAKE) --no-print-directory -k -j 2 $(addprefix flat-fails-,$(FLAT_FAIL_CASES)) \
	  2>&1 | tee $(FLAT_FAILS).log
	@count=$$(grep -c '^flat-checks-fails [a-z]*: PASS$$' $(FLAT_FAILS).log); \
	{ grep '^flat-checks-fails ' $(FLAT_FAILS).log; \
	  if [ "$$count" = $(words $(FLAT_FAIL_CASES)) ]; then \
	    echo "result: PASS, each of the $$count bad inputs failed its check"; \
	  else \
	    echo "result: FAIL, $$count of $(words $(FLAT_FAIL_CASES)) bad inputs failed their check"; \
	  fi; } > $(FLAT_OUT)/flat_checks_fails.rpt; \
	cat $(FLAT_OUT)/flat_checks_fails.rpt; \
	test "$$count" = $(words $(FLAT_FAIL_CASES))
