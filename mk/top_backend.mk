# kps_top back end: clock tree, routing, final layout and sign-off

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

TOP_BACKEND := build/kps_top
TOP_BACKEND_OPENROAD := openroad -no_init -no_splash -exit
TOP_BACKEND_TIME = /usr/bin/time -f "%e s, %M kB" -o $(basename $@).time
TOP_BACKEND_SETUP := flow/common/platform.tcl flow/common/setup.tcl flow/kps_top/setup.tcl \
  constraints/kps_top.sdc
TOP_BACKEND_LANE_VIEWS := build/kps_lane/kps_lane.lef build/kps_lane/kps_lane_slow.lib \
  build/kps_lane/kps_lane_fast.lib

.PHONY: top-backend-force top-cts top-groute top-route top-eco top-final top-views top-gds top-signoff
top-backend-force:

top-cts: $(TOP_BACKEND)/cts.odb
top-groute: $(TOP_BACKEND)/groute.odb
top-route: $(TOP_BACKEND)/route.odb
top-eco: $(TOP_BACKEND)/eco_hold.odb
top-final: $(TOP_BACKEND)/final.odb $(TOP_BACKEND)/final.gds top-views
top-views: $(TOP_BACKEND)/views/kps_top_SS.lib $(TOP_BACKEND)/views/kps_top_TT.lib \
  $(TOP_BACKEND)/views/kps_top_FF.lib
top-gds: $(TOP_BACKEND)/final.gds

# Each stage reruns only when the content of one of its inputs changes: the
# .inputs file holds their hashes.
define top_backend_stamp
	@mkdir -p $(@D)
	@sha256sum $(sort $(filter-out top-backend-force,$^)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# The lane's clock latency behind a column buffer, one session a corner
$(TOP_BACKEND)/lane_latency_%.txt: build/kps_lane/final.odb build/kps_lane/final.spef \
  flow/kps_top/lane_latency.tcl constraints/kps_lane.sdc flow/common/setup.tcl flow/kps_lane/setup.tcl
	@mkdir -p $(@D)
	DESIGN=kps_lane CORNER=$* OUTPUT=$@ $(TOP_BACKEND_OPENROAD) -log $(TOP_BACKEND)/lane_latency_$*.log \
	  flow/kps_top/lane_latency.tcl

$(TOP_BACKEND)/cts.inputs: top-backend-force $(TOP_BACKEND)/place.odb $(TOP_BACKEND_LANE_VIEWS) \
  $(TOP_BACKEND)/lane_latency_SS.txt $(TOP_BACKEND)/lane_latency_FF.txt \
  flow/kps_top/cts.tcl $(TOP_BACKEND_SETUP)
	$(top_backend_stamp)

$(TOP_BACKEND)/cts.odb: $(TOP_BACKEND)/cts.inputs
	DESIGN=kps_top $(TOP_BACKEND_TIME) $(TOP_BACKEND_OPENROAD) -log $(TOP_BACKEND)/cts.log \
	  flow/kps_top/cts.tcl

$(TOP_BACKEND)/groute.inputs: top-backend-force $(TOP_BACKEND)/cts.odb flow/kps_top/route.tcl \
  $(TOP_BACKEND_LANE_VIEWS) $(TOP_BACKEND_SETUP)
	$(top_backend_stamp)

$(TOP_BACKEND)/groute.odb: $(TOP_BACKEND)/groute.inputs
	DESIGN=kps_top $(TOP_BACKEND_TIME) $(TOP_BACKEND_OPENROAD) -log $(TOP_BACKEND)/groute.log \
	  flow/kps_top/route.tcl

$(TOP_BACKEND)/route.inputs: top-backend-force $(TOP_BACKEND)/groute.odb flow/kps_top/droute.tcl \
  $(TOP_BACKEND_SETUP)
	$(top_backend_stamp)

$(TOP_BACKEND)/route.odb: $(TOP_BACKEND)/route.inputs
	DESIGN=kps_top $(TOP_BACKEND_TIME) $(TOP_BACKEND_OPENROAD) -log $(TOP_BACKEND)/route.log \
	  flow/kps_top/droute.tcl

# Timing ECO on the routed layout, from parasitics extracted in a session
# of their own
$(TOP_BACKEND)/route_spef.inputs: top-backend-force $(TOP_BACKEND)/route.odb \
  flow/kps_top/eco_parasitics.tcl flow/kps_top/extract.tcl $(TOP_BACKEND_SETUP)
	$(top_backend_stamp)

$(TOP_BACKEND)/route.spef: $(TOP_BACKEND)/route_spef.inputs
	DESIGN=kps_top /usr/bin/time -f "%e s, %M kB" -o $(TOP_BACKEND)/route_spef.time \
	  $(TOP_BACKEND_OPENROAD) -log $(TOP_BACKEND)/route_spef.log flow/kps_top/eco_parasitics.tcl

$(TOP_BACKEND)/eco.inputs: top-backend-force $(TOP_BACKEND)/route.odb $(TOP_BACKEND)/route.spef \
  $(TOP_BACKEND)/lane_latency_SS.txt flow/kps_top/eco.tcl flow/kps_top/repeater.tcl $(TOP_BACKEND_LANE_VIEWS) $(TOP_BACKEND_SETUP)
	$(top_backend_stamp)

$(TOP_BACKEND)/eco.odb: $(TOP_BACKEND)/eco.inputs
	DESIGN=kps_top $(TOP_BACKEND_TIME) $(TOP_BACKEND_OPENROAD) -log $(TOP_BACKEND)/eco.log \
	  flow/kps_top/eco.tcl

# Threshold swaps on the ECO's layout, from its parasitics extracted in a
# session of their own
$(TOP_BACKEND)/eco_spef.inputs: top-backend-force $(TOP_BACKEND)/eco.odb \
  flow/kps_top/eco_parasitics.tcl flow/kps_top/extract.tcl $(TOP_BACKEND_SETUP)
	$(top_backend_stamp)

$(TOP_BACKEND)/eco.spef: $(TOP_BACKEND)/eco_spef.inputs
	DESIGN=kps_top STAGE=eco /usr/bin/time -f "%e s, %M kB" -o $(TOP_BACKEND)/eco_spef.time \
	  $(TOP_BACKEND_OPENROAD) -log $(TOP_BACKEND)/eco_spef.log flow/kps_top/eco_parasitics.tcl

$(TOP_BACKEND)/eco_vt.inputs: top-backend-force $(TOP_BACKEND)/eco.odb $(TOP_BACKEND)/eco.spef \
  flow/kps_top/eco_vt.tcl $(TOP_BACKEND_LANE_VIEWS) $(TOP_BACKEND_SETUP)
	$(top_backend_stamp)

$(TOP_BACKEND)/eco_vt.odb: $(TOP_BACKEND)/eco_vt.inputs
	DESIGN=kps_top $(TOP_BACKEND_TIME) $(TOP_BACKEND_OPENROAD) -log $(TOP_BACKEND)/eco_vt.log \
	  flow/kps_top/eco_vt.tcl

# Hold repair of the input ports for the flat reference, routing only the
# nets that it changes
$(TOP_BACKEND)/eco_hold.inputs: top-backend-force $(TOP_BACKEND)/eco_vt.odb $(TOP_BACKEND)/eco.spef \
  $(TOP_BACKEND)/lane_latency_SS.txt $(TOP_BACKEND)/lane_latency_FF.txt flow/kps_top/eco_hold.tcl flow/kps_top/repeater.tcl $(TOP_BACKEND_LANE_VIEWS) $(TOP_BACKEND_SETUP)
	$(top_backend_stamp)

$(TOP_BACKEND)/eco_hold.odb: $(TOP_BACKEND)/eco_hold.inputs
	DESIGN=kps_top $(TOP_BACKEND_TIME) $(TOP_BACKEND_OPENROAD) -log $(TOP_BACKEND)/eco_hold.log \
	  flow/kps_top/eco_hold.tcl

# Final database, netlist and SPEF
$(TOP_BACKEND)/final.inputs: top-backend-force $(TOP_BACKEND)/eco_hold.odb flow/kps_top/finish.tcl \
  flow/kps_top/extract.tcl $(TOP_BACKEND_SETUP)
	$(top_backend_stamp)

$(TOP_BACKEND)/final.odb: $(TOP_BACKEND)/final.inputs
	DESIGN=kps_top $(TOP_BACKEND_TIME) $(TOP_BACKEND_OPENROAD) -log $(TOP_BACKEND)/final.log \
	  flow/kps_top/finish.tcl

$(TOP_BACKEND)/final.def $(TOP_BACKEND)/final.v $(TOP_BACKEND)/final.spef \
  $(TOP_BACKEND)/views/kps_top.lef: $(TOP_BACKEND)/final.odb
	test -s $@

# Timing views, one session a corner
$(TOP_BACKEND)/views/kps_top_%.lib: $(TOP_BACKEND)/final.odb $(TOP_BACKEND)/final.spef
	@mkdir -p $(@D)
	DESIGN=kps_top CORNER=$* $(TOP_BACKEND_TIME) $(TOP_BACKEND_OPENROAD) \
	  -log $(TOP_BACKEND)/views/kps_top_$*.log flow/kps_top/finish.tcl

# Assembled GDS
# The lane's own GDS is merged with the kit's cells, and the SRAMs stay
# empty cells as in the lane.
TOP_LEFS := $(BACKEND_LEFS) $(BACKEND_VIEWS)/kps_lane.lef

$(TOP_BACKEND)/klayout.lyt: $(ASAP7)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TOP_LEFS) --reference-dir $(TOP_BACKEND)

$(TOP_BACKEND)/final.gds: $(TOP_BACKEND)/final.def $(TOP_BACKEND)/klayout.lyt $(BACKEND)/final.gds
	GDS_ALLOW_EMPTY=fakeram7_256x32 /usr/bin/time -f "%e s, %M kB" -o $(TOP_BACKEND)/final_gds.time \
	  klayout -zz -rd design_name=kps_top \
	  -rd in_def=$(TOP_BACKEND)/final.def -rd in_files="$(BACKEND_GDS) $(BACKEND)/final.gds" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(TOP_BACKEND)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_BACKEND)/final_gds.log 2>&1 \
	  || { tail -20 $(TOP_BACKEND)/final_gds.log; exit 1; }

# Full sign-off of the top, after the lane's own
top-signoff: $(TOP_BACKEND)/final.odb $(TOP_BACKEND)/final.gds $(TOP_BACKEND)/synth.v
	signoff run signoff/kps_top.toml --out build/signoff/kps_top -j 8
