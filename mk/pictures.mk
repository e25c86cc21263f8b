# Layout pictures of the placed and routed levels for runs/

PYTHON_EXE ?= /opt/eda/bin/python3

.PHONY: pictures
pictures: runs/kps_lane_place.png runs/kps_top_place.png

build/pictures/%_place.def: build/%/place.odb scripts/write_def.tcl
	@mkdir -p $(@D)
	DATABASE=$< DEF=$@ openroad -no_init -no_splash -exit scripts/write_def.tcl > $@.log 2>&1

runs/kps_lane_place.png: build/pictures/kps_lane_place.def scripts/layout_png.py
	$(PYTHON_EXE) scripts/layout_png.py $< $@

runs/kps_top_place.png: build/pictures/kps_top_place.def scripts/layout_png.py build/kps_lane/kps_lane.lef
	$(PYTHON_EXE) scripts/layout_png.py $< $@ $(abspath build/kps_lane/kps_lane.lef)

# Routed levels, from the final DEF, as floorplans with cells coloured by unit
.PHONY: final-pictures
final-pictures: runs/kps_lane_final.png runs/kps_top_final.png

runs/kps_lane_final.png: build/kps_lane/final.def scripts/floorplan_png.py
	$(PYTHON_EXE) scripts/floorplan_png.py $< $@

runs/kps_top_final.png: build/kps_top/final.def build/kps_lane/final.def build/kps_lane/kps_lane.lef scripts/floorplan_png.py
	$(PYTHON_EXE) scripts/floorplan_png.py $< $@ --lef build/kps_lane/kps_lane.lef --block kps_lane=build/kps_lane/final.def
