# kps_lane back end: clock tree, routing, final layout, views and sign-off

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

BACKEND := build/kps_lane
BACKEND_VIEWS := $(BACKEND)/views
BACKEND_OPENROAD := openroad -no_init -no_splash -exit
BACKEND_TIME = /usr/bin/time -f "%e s, %M kB" -o $(basename $@).time
BACKEND_SETUP := flow/common/platform.tcl flow/common/setup.tcl flow/kps_lane/setup.tcl \
  constraints/kps_lane.sdc
ASAP7 := $(FLOW_HOME)/platforms/asap7

.PHONY: backend-force lane-cts lane-route lane-eco lane-final lane-final-views lane-gds lane-signoff
backend-force:

lane-cts: $(BACKEND)/cts.odb
lane-route: $(BACKEND)/route.odb
lane-eco: $(BACKEND)/eco_hold.odb
lane-final: $(BACKEND)/final.odb $(BACKEND)/final.gds lane-final-views
lane-final-views: $(BACKEND_VIEWS)/kps_lane_SS.lib $(BACKEND_VIEWS)/kps_lane_TT.lib \
  $(BACKEND_VIEWS)/kps_lane_FF.lib

# Each stage reruns only when the content of one of its inputs changes, as in
# the front-end stages: the .inputs file holds their hashes.
define backend_stamp
	@mkdir -p $(@D)
	@sha256sum $(sort $(filter-out backend-force,$^)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# backend_stage STAGE INPUTS: runs flow/kps_lane/STAGE.tcl
define backend_stage
$(BACKEND)/$(1).inputs: backend-force $(2) flow/kps_lane/$(1).tcl $(BACKEND_SETUP)
	$$(backend_stamp)

$(BACKEND)/$(1).odb: $(BACKEND)/$(1).inputs
	DESIGN=kps_lane $$(BACKEND_TIME) $$(BACKEND_OPENROAD) -log $(BACKEND)/$(1).log \
	  flow/kps_lane/$(1).tcl
endef

$(eval $(call backend_stage,cts,$(BACKEND)/place.odb))
$(eval $(call backend_stage,route,$(BACKEND)/cts.odb))

# Hold repair on the routed layout, from the route stage's extracted parasitics
$(BACKEND)/route.spef: $(BACKEND)/route.odb
	test -s $@

$(eval $(call backend_stage,eco_hold,$(BACKEND)/route.odb $(BACKEND)/route.spef))

# Final database, netlist, SPEF and abstract
$(BACKEND)/final.inputs: backend-force $(BACKEND)/eco_hold.odb flow/kps_lane/finish.tcl $(BACKEND_SETUP)
	$(backend_stamp)

$(BACKEND)/final.odb: $(BACKEND)/final.inputs
	DESIGN=kps_lane $(BACKEND_TIME) $(BACKEND_OPENROAD) -log $(BACKEND)/final.log \
	  flow/kps_lane/finish.tcl

$(BACKEND)/final.def $(BACKEND)/final.v $(BACKEND)/final.spef $(BACKEND_VIEWS)/kps_lane.lef: \
  $(BACKEND)/final.odb
	test -s $@

# Timing views, one session a corner
$(BACKEND_VIEWS)/kps_lane_%.lib: $(BACKEND)/final.odb $(BACKEND)/final.spef
	DESIGN=kps_lane CORNER=$* $(BACKEND_TIME) $(BACKEND_OPENROAD) \
	  -log $(BACKEND_VIEWS)/kps_lane_$*.log flow/kps_lane/finish.tcl

# The top reads the lane by level-neutral names: copies of the routed views.
$(BACKEND)/kps_lane.lef: $(BACKEND_VIEWS)/kps_lane.lef
	cp $< $@

$(BACKEND)/kps_lane_slow.lib: $(BACKEND_VIEWS)/kps_lane_SS.lib
	cp $< $@

$(BACKEND)/kps_lane_typical.lib: $(BACKEND_VIEWS)/kps_lane_TT.lib
	cp $< $@

$(BACKEND)/kps_lane_fast.lib: $(BACKEND_VIEWS)/kps_lane_FF.lib
	cp $< $@

# GDS
# The KLayout technology lists the LEFs relative to the DEF's folder, and
# the stream keeps the kit's cells as instances. The kit's SRAM has no
# layout and stays an empty cell.
BACKEND_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(ASAP7)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(ASAP7)/lef/fakeram7_256x32.lef
BACKEND_GDS := $(ASAP7)/gds/asap7sc7p5t_28_L_220121a.gds $(ASAP7)/gds/asap7sc7p5t_28_R_220121a.gds

$(BACKEND)/klayout.lyt: $(ASAP7)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(BACKEND_LEFS) --reference-dir $(BACKEND)

$(BACKEND)/final.gds: $(BACKEND)/final.def $(BACKEND)/klayout.lyt
	GDS_ALLOW_EMPTY=fakeram7_256x32 /usr/bin/time -f "%e s, %M kB" -o $(BACKEND)/final_gds.time \
	  klayout -zz -rd design_name=kps_lane \
	  -rd in_def=$(BACKEND)/final.def -rd in_files="$(BACKEND_GDS)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(BACKEND)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BACKEND)/final_gds.log 2>&1 \
	  || { tail -20 $(BACKEND)/final_gds.log; exit 1; }

lane-gds: $(BACKEND)/final.gds

# Full sign-off of the lane
lane-signoff: $(BACKEND)/final.odb $(BACKEND)/final.gds $(BACKEND)/synth.v
	signoff run signoff/kps_lane.toml --out build/signoff/kps_lane -j 4
