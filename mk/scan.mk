# Scan shift simulation of every chain at both levels

SCAN_DIR := build/scan_shift
SCAN_SHIFT := PYTHONDONTWRITEBYTECODE=1 python3 scripts/scan_shift/scan_shift.py
SCAN_BREAK := PYTHONDONTWRITEBYTECODE=1 python3 scripts/scan_shift/break_chain.py
SCAN_LANE_NETLIST ?= build/kps_lane/final.v
SCAN_LANE_CHAINS ?= build/kps_lane/scan_chains.rpt
SCAN_TOP_NETLIST ?= build/kps_top/final.v
SCAN_TOP_CHAINS ?= build/kps_top/scan_chains.rpt
SCAN_LANE_ARGUMENTS = --lane-netlist $(SCAN_LANE_NETLIST) --lane-chains $(SCAN_LANE_CHAINS)

.PHONY: scan-shift scan-shift-lane scan-shift-top scan-shift-fails scan-shift-top-place

# The netlists are not prerequisites, so that the check never starts a
# layout run. A missing netlist or report fails the check.
scan-shift: scan-shift-lane scan-shift-top

scan-shift-lane:
	@mkdir -p $(SCAN_DIR)
	set -o pipefail; $(SCAN_SHIFT) --level lane --netlist $(SCAN_LANE_NETLIST) \
	  --chains $(SCAN_LANE_CHAINS) --out $(SCAN_DIR)/lane | tee $(SCAN_DIR)/lane.log

scan-shift-top:
	@mkdir -p $(SCAN_DIR)
	set -o pipefail; $(SCAN_SHIFT) --level top --netlist $(SCAN_TOP_NETLIST) \
	  --chains $(SCAN_TOP_CHAINS) $(SCAN_LANE_ARGUMENTS) --out $(SCAN_DIR)/top | tee $(SCAN_DIR)/top.log

# Top netlist of the placed database, for work on the top ahead of its
# final netlist
scan-shift-top-place:
	@mkdir -p $(SCAN_DIR)
	DESIGN=kps_top DATABASE=build/kps_top/place.odb NETLIST=$(SCAN_DIR)/kps_top_place.v \
	  openroad -no_init -no_splash -exit scripts/scan_shift/write_netlist.tcl > $(SCAN_DIR)/kps_top_place.log 2>&1 \
	  || { tail -n 20 $(SCAN_DIR)/kps_top_place.log; exit 1; }

# The check must fail on a lane netlist with two chains' scan inputs swapped,
# and on one with a flop left out of a chain, and the simulation must name
# exactly the broken chains.
SCAN_FAILS := $(SCAN_DIR)/fails

# scan_fails_case DEFECT BREAK_ARGUMENTS CHAINS
define scan_fails_case
	$(SCAN_BREAK) --netlist $(SCAN_LANE_NETLIST) $(2) --output $(SCAN_FAILS)/kps_lane_$(1).v
	@$(SCAN_SHIFT) --level lane --netlist $(SCAN_FAILS)/kps_lane_$(1).v --chains $(SCAN_LANE_CHAINS) \
	  --out $(SCAN_FAILS)/$(1) > $(SCAN_FAILS)/$(1).log 2>&1; status=$$?; \
	grep -e '^FAIL' -e '^vvp: ' -e '^SCAN SHIFT' $(SCAN_FAILS)/$(1).log; \
	failed="$$(grep -o '^FAIL chain [0-9]*' $(SCAN_FAILS)/$(1)/simulation.log | cut -d ' ' -f 3 | xargs)"; \
	if [ $$status -ne 0 ] && [ "$$failed" = "$(3)" ] && grep -q '^SCAN SHIFT FAIL: lane, ' $(SCAN_FAILS)/$(1).log; then \
	  echo "scan-shift-fails: $(1) caught, the simulation failed chains $(3)"; \
	else \
	  echo "scan-shift-fails: FAIL, $(1) should fail chains $(3), the simulation failed '$$failed'"; exit 1; \
	fi
endef

scan-shift-fails:
	@mkdir -p $(SCAN_FAILS)
	$(call scan_fails_case,swap,--swap 3 4,3 4)
	$(call scan_fails_case,skip,--skip 7 100,7)
