.PHONY: top top-views top-synth top-floorplan top-pins top-pdn top-place top-groute top-picture clean-top

# tile views, from the placed tile until the routed one exists
TILE_VIEW_SOURCE ?= build/dne_tile/4_place.odb
tile_views := build/dne_tile/views

$(tile_views)/views.sha: $(TILE_VIEW_SOURCE) FORCE
	$(call stamp,$< $(call settings,dne_tile) flow/sdc/dne_tile.sdc flow/scripts/abstract.tcl)
$(tile_views)/dne_tile.odb: LEVEL = dne_tile
$(tile_views)/dne_tile.odb: $(tile_views)/views.sha
	$(call run,views,env VIEW_SOURCE=$(TILE_VIEW_SOURCE) $(OPENROAD) flow/scripts/abstract.tcl)

$(tile_views)/dne_tile_%.lib: LEVEL = dne_tile
$(tile_views)/dne_tile_%.lib: $(tile_views)/dne_tile.odb
	$(call run,views_$*,env VIEW_CORNER=$* $(OPENROAD) flow/scripts/abstract.tcl)

# the slow corner's session also writes the abstract
$(tile_views)/dne_tile.lef: $(tile_views)/dne_tile_slow.lib
	@test -f $@

tile_view_files := $(tile_views)/dne_tile.lef $(foreach corner,slow typical fast,$(tile_views)/dne_tile_$(corner).lib)
top_views := $(tile_views)/dne_tile.lef $(tile_views)/dne_tile_slow.lib

# top stages
top_build := build/dne_top

$(top_build)/1_synth.sha: FORCE
	$(call stamp,$(call rtl_files,dne_top) $(call settings,dne_top) flow/scripts/top_synth.tcl)
$(top_build)/1_synth.v: LEVEL = dne_top
$(top_build)/1_synth.v: $(top_build)/1_synth.sha
	$(call run,synth,$(YOSYS) -c flow/scripts/top_synth.tcl)
	@mv $(top_build)/1_synth.tmp.v $@

$(top_build)/2_1_floorplan.sha: $(top_build)/1_synth.v $(top_views) FORCE
	$(call stamp,$< $(top_views) $(call settings,dne_top) flow/scripts/top_floorplan.tcl)
$(top_build)/2_1_floorplan.odb: LEVEL = dne_top
$(top_build)/2_1_floorplan.odb: $(top_build)/2_1_floorplan.sha
	$(call run,floorplan,$(OPENROAD) flow/scripts/top_floorplan.tcl)

$(top_build)/2_2_pins.sha: $(top_build)/2_1_floorplan.odb FORCE
	$(call stamp,$< $(call settings,dne_top) flow/scripts/top_pins.tcl)
$(top_build)/2_2_pins.odb: LEVEL = dne_top
$(top_build)/2_2_pins.odb: $(top_build)/2_2_pins.sha
	$(call run,pins,$(OPENROAD) flow/scripts/top_pins.tcl)

$(top_build)/3_pdn.sha: $(top_build)/2_2_pins.odb FORCE
	$(call stamp,$< $(call settings,dne_top) flow/scripts/top_pdn.tcl)
$(top_build)/3_pdn.odb: LEVEL = dne_top
$(top_build)/3_pdn.odb: $(top_build)/3_pdn.sha
	$(call run,pdn,$(OPENROAD) flow/scripts/top_pdn.tcl)

$(top_build)/4_place.sha: $(top_build)/3_pdn.odb $(top_views) FORCE
	$(call stamp,$< $(top_views) $(call settings,dne_top) $(call constraints,dne_top) flow/scripts/top_place.tcl)
$(top_build)/4_place.odb: LEVEL = dne_top
$(top_build)/4_place.odb: $(top_build)/4_place.sha
	$(call run,place,$(OPENROAD) flow/scripts/top_place.tcl)

# constraints, endpoints, macros and supplies of the placed top, by the tile's own checks
$(top_build)/4_checks.sha: $(top_build)/4_place.odb FORCE
	$(call stamp,$< $(top_views) $(call settings,dne_top) $(call constraints,dne_top) flow/scripts/checks.tcl flow/scripts/top_checks.tcl)
$(top_build)/4_checks.txt: LEVEL = dne_top
$(top_build)/4_checks.txt: $(top_build)/4_checks.sha
	$(call run,checks,env CHECK_DB=$(top_build)/4_place.odb $(OPENROAD) flow/scripts/top_checks.tcl)

$(top_build)/5_1_groute.odb: LEVEL = dne_top
$(top_build)/5_1_groute.odb: $(top_build)/4_place.odb
	$(call run,groute,$(OPENROAD) flow/scripts/top_groute.tcl)

$(top_build)/reports/place.png: LEVEL = dne_top
$(top_build)/reports/place.png: $(top_build)/4_place.odb
	$(call run,picture,env QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/scripts/top_picture.tcl)

top: top-place
top-views: $(tile_view_files)
top-synth: $(top_build)/1_synth.v
top-floorplan: $(top_build)/2_1_floorplan.odb
top-pins: $(top_build)/2_2_pins.odb
top-pdn: $(top_build)/3_pdn.odb
top-place: $(top_build)/4_checks.txt
top-groute: $(top_build)/5_1_groute.odb
top-picture: $(top_build)/reports/place.png

clean-top:
	rm -rf $(top_build) $(tile_views)
