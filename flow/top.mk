.PHONY: top top-views top-synth top-floorplan top-pins top-pdn top-place top-scan top-cts top-groute top-route \
	top-eco top-final top-gds top-picture top-final-picture top-congestion top-rudy clean-top

# tile views, from the routed tile
tile_views := build/dne_tile/views
tile_view_files := $(tile_views)/dne_tile.lef $(foreach corner,slow typical fast,$(tile_views)/dne_tile_$(corner).lib)
$(tile_view_files): build/dne_tile/6_views.txt
	@test -f $@
tile_views_for_top := $(tile_view_files)

# top stages
top_build := build/dne_top

$(top_build)/1_synth.sha: FORCE
	$(call stamp,$(call rtl_files,dne_top) $(call settings,dne_top) flow/scripts/top_synth.tcl)
$(top_build)/1_synth.v: LEVEL = dne_top
$(top_build)/1_synth.v: $(top_build)/1_synth.sha
	$(call run,synth,$(YOSYS) -c flow/scripts/top_synth.tcl)
	@mv $(top_build)/1_synth.tmp.v $@

$(top_build)/2_1_floorplan.sha: $(top_build)/1_synth.v $(tile_views_for_top) FORCE
	$(call stamp,$< $(tile_views_for_top) $(call settings,dne_top) flow/scripts/top_floorplan.tcl)
$(top_build)/2_1_floorplan.odb: LEVEL = dne_top
$(top_build)/2_1_floorplan.odb: $(top_build)/2_1_floorplan.sha
	$(call run,floorplan,$(OPENROAD) flow/scripts/top_floorplan.tcl)

$(top_build)/2_2_pins.sha: $(top_build)/2_1_floorplan.odb FORCE
	$(call stamp,$< $(call settings,dne_top) flow/scripts/top_pins.tcl)
$(top_build)/2_2_pins.odb: LEVEL = dne_top
$(top_build)/2_2_pins.odb: $(top_build)/2_2_pins.sha
	$(call run,pins,$(OPENROAD) flow/scripts/top_pins.tcl)

$(top_build)/3_pdn.sha: $(top_build)/2_2_pins.odb FORCE
	$(call stamp,$< $(call settings,dne_top) flow/scripts/top_pdn.tcl flow/scripts/supply_stacks.tcl)
$(top_build)/3_pdn.odb: LEVEL = dne_top
$(top_build)/3_pdn.odb: $(top_build)/3_pdn.sha
	$(call run,pdn,$(OPENROAD) flow/scripts/top_pdn.tcl)

$(top_build)/4_place.sha: $(top_build)/3_pdn.odb $(tile_views_for_top) FORCE
	$(call stamp,$< $(tile_views_for_top) $(call settings,dne_top) $(call constraints,dne_top) flow/scripts/top_place.tcl)
$(top_build)/4_place.odb: LEVEL = dne_top
$(top_build)/4_place.odb: $(top_build)/4_place.sha
	$(call run,place,$(OPENROAD) flow/scripts/top_place.tcl)

# constraints, endpoints, macros and supplies of the placed top, by the tile's own checks
$(top_build)/4_checks.sha: $(top_build)/4_place.odb FORCE
	$(call stamp,$< $(tile_views_for_top) $(call settings,dne_top) $(call constraints,dne_top) flow/scripts/checks.tcl flow/scripts/top_checks.tcl)
$(top_build)/4_checks.txt: LEVEL = dne_top
$(top_build)/4_checks.txt: $(top_build)/4_checks.sha
	$(call run,checks,env CHECK_DB=$(top_build)/4_place.odb $(OPENROAD) flow/scripts/top_checks.tcl)

$(top_build)/4_scan.sha: $(top_build)/4_place.odb $(tile_views_for_top) build/dne_tile/6_final.odb FORCE
	$(call stamp,$< $(tile_views_for_top) build/dne_tile/reports/scan_chains.txt $(call settings,dne_top) $(call constraints,dne_top) \
	    flow/scripts/top_scan.tcl)
$(top_build)/4_scan.odb: LEVEL = dne_top
$(top_build)/4_scan.odb: $(top_build)/4_scan.sha
	$(call run,scan,$(OPENROAD) flow/scripts/top_scan.tcl)

$(top_build)/5_cts.sha: $(top_build)/4_scan.odb $(tile_views_for_top) FORCE
	$(call stamp,$< $(tile_views_for_top) $(call settings,dne_top) $(call constraints,dne_top) flow/scripts/top_cts.tcl flow/scripts/clock_nets.tcl flow/scripts/clock_trunk.tcl flow/scripts/shift_hold.tcl \
	    flow/scripts/clock_split.tcl)
$(top_build)/5_cts.odb: LEVEL = dne_top
$(top_build)/5_cts.odb: $(top_build)/5_cts.sha
	$(call run,cts,$(OPENROAD) flow/scripts/top_cts.tcl)

# the global route, saved before repair, and the repair in a session of its own
$(top_build)/6_0_groute.sha: $(top_build)/5_cts.odb FORCE
	$(call stamp,$< $(tile_views_for_top) $(call settings,dne_top) $(call constraints,dne_top) flow/scripts/top_groute.tcl \
	    flow/scripts/top_groute_session.tcl flow/scripts/clock_nets.tcl flow/scripts/port_registers.tcl \
	    flow/scripts/heatmap.tcl scripts/heatmap_summary.py)
$(top_build)/6_0_groute.odb: LEVEL = dne_top
$(top_build)/6_0_groute.odb: $(top_build)/6_0_groute.sha
	$(call run,groute,env QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit flow/scripts/top_groute.tcl)

$(top_build)/6_1_groute.sha: $(top_build)/6_0_groute.odb FORCE
	$(call stamp,$< $(tile_views_for_top) $(call settings,dne_top) $(call constraints,dne_top) flow/scripts/top_groute_repair.tcl \
	    flow/scripts/top_groute_session.tcl flow/scripts/clock_nets.tcl)
$(top_build)/6_1_groute.odb: LEVEL = dne_top
$(top_build)/6_1_groute.odb: $(top_build)/6_1_groute.sha
	$(call run,groute_repair,$(OPENROAD) flow/scripts/top_groute_repair.tcl)

$(top_build)/6_2_route.sha: $(top_build)/6_1_groute.odb FORCE
	$(call stamp,$< $(tile_views_for_top) $(call settings,dne_top) $(call constraints,dne_top) flow/scripts/top_route.tcl flow/scripts/route_rounds.tcl \
	    flow/scripts/net_names.tcl flow/scripts/clock_nets.tcl)
$(top_build)/6_2_route.odb: LEVEL = dne_top
$(top_build)/6_2_route.odb: $(top_build)/6_2_route.sha
	$(call run,route_schedule,env ROUTE_SCHEDULE_ONLY=1 $(OPENROAD) flow/scripts/top_route.tcl)
	$(call run,route,$(OPENROAD) flow/scripts/top_route.tcl)

# the ECO on the routed database, judged on its extraction (top_eco.tcl)
$(top_build)/6_3_eco.sha: $(top_build)/6_2_route.odb FORCE
	$(call stamp,$< $(tile_views_for_top) $(call settings,dne_top) $(call constraints,dne_top) flow/scripts/top_eco.tcl flow/scripts/extract_spef.tcl flow/scripts/eco_edits.tcl \
	    flow/scripts/top_groute_session.tcl flow/scripts/route_rounds.tcl flow/scripts/net_names.tcl flow/scripts/clock_nets.tcl)
$(top_build)/6_3_eco.odb: LEVEL = dne_top
$(top_build)/6_3_eco.odb: $(top_build)/6_3_eco.sha
	$(call run,eco,$(OPENROAD) flow/scripts/top_eco.tcl)

$(top_build)/6_final.sha: $(top_build)/6_3_eco.odb FORCE
	$(call stamp,$< $(tile_views_for_top) $(call settings,dne_top) $(call constraints,dne_top) flow/scripts/finish.tcl)
$(top_build)/6_final.odb: LEVEL = dne_top
$(top_build)/6_final.odb: $(top_build)/6_final.sha
	$(call run,finish,env FINISH_FROM=$(top_build)/6_3_eco.odb $(OPENROAD) flow/scripts/finish.tcl)

# the SRAM model has no layout, and the tiles come from their own GDS
$(top_build)/6_final.gds.sha: $(top_build)/6_final.odb build/dne_tile/6_final.gds FORCE
	$(call stamp,$< build/dne_tile/6_final.gds $(tile_views)/dne_tile.lef flow/scripts/stream.py flow/scripts/gds_places.py)
$(top_build)/6_final.gds: LEVEL = dne_top
$(top_build)/6_final.gds: $(top_build)/6_final.gds.sha
	$(call run,gds,$(PYTHON_EXE) flow/scripts/stream.py dne_top $(top_build)/6_final.def $@ \
	    --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef --lef $(tile_views)/dne_tile.lef \
	    --gds build/dne_tile/6_final.gds --empty 'fakeram7_*')

# abstract and timing views of the final top, one corner a session, with the tiles' views at the same corner
$(top_build)/6_views.sha: $(top_build)/6_final.odb $(tile_views_for_top) FORCE
	$(call stamp,$< $(top_build)/6_final.spef $(tile_views_for_top) $(call settings,dne_top) $(call constraints,dne_top) \
	    flow/scripts/views.tcl)
$(top_build)/6_views.txt: LEVEL = dne_top
$(top_build)/6_views.txt: $(top_build)/6_views.sha
	$(call run,views_slow,env VIEW_CORNER=slow $(OPENROAD) flow/scripts/views.tcl)
	$(call run,views_typical,env VIEW_CORNER=typical $(OPENROAD) flow/scripts/views.tcl)
	$(call run,views_fast,env VIEW_CORNER=fast $(OPENROAD) flow/scripts/views.tcl)
	@ls -l $(top_build)/views/dne_top.lef $(top_build)/views/dne_top_*.lib > $@

# congestion map of the global route, with the stage's router settings
$(top_build)/6_1_congestion.sha: $(top_build)/6_1_groute.odb FORCE
	$(call stamp,$< $(tile_views_for_top) $(call settings,dne_top) $(call constraints,dne_top) flow/scripts/top_congestion.tcl \
	    flow/scripts/top_groute_session.tcl flow/scripts/clock_nets.tcl \
	    flow/scripts/heatmap.tcl scripts/heatmap_summary.py)
$(top_build)/6_1_congestion.png: LEVEL = dne_top
$(top_build)/6_1_congestion.png: $(top_build)/6_1_congestion.sha
	$(call run,congestion,env QT_QPA_PLATFORM=offscreen openroad -gui -no_init flow/scripts/top_congestion.tcl)

# the placer's routing-demand estimate (RUDY) of the placed top, with a summary outside the macros:
# a placement judged in minutes, before a global route
$(top_build)/reports/place_rudy.txt: LEVEL = dne_top
$(top_build)/reports/place_rudy.txt: $(top_build)/4_place.odb flow/scripts/top_rudy.tcl flow/scripts/heatmap.tcl \
	    scripts/heatmap_summary.py
	$(call run,rudy,env QT_QPA_PLATFORM=offscreen RUDY_DB=$< RUDY_OUT=$(top_build)/reports/place_rudy \
	    openroad -gui -no_init -exit flow/scripts/top_rudy.tcl)

$(top_build)/reports/place.png: LEVEL = dne_top
$(top_build)/reports/place.png: $(top_build)/4_place.odb
	$(call run,picture,env QT_QPA_PLATFORM=offscreen PICTURE_DB=$< PICTURE_OUT=$@ PICTURE_RESOLUTION=0.5 $(OPENROAD) flow/scripts/picture.tcl)

$(top_build)/reports/final.png: LEVEL = dne_top
$(top_build)/reports/final.png: $(top_build)/6_final.odb
	$(call run,picture,env QT_QPA_PLATFORM=offscreen PICTURE_DB=$< PICTURE_OUT=$@ PICTURE_RESOLUTION=0.5 $(OPENROAD) flow/scripts/picture.tcl)

top: top-gds top-views
top-views: $(top_build)/6_views.txt
top-synth: $(top_build)/1_synth.v
top-floorplan: $(top_build)/2_1_floorplan.odb
top-pins: $(top_build)/2_2_pins.odb
top-pdn: $(top_build)/3_pdn.odb
top-place: $(top_build)/4_checks.txt
top-scan: $(top_build)/4_scan.odb
top-cts: $(top_build)/5_cts.odb
top-groute: $(top_build)/6_1_groute.odb
top-route: $(top_build)/6_2_route.odb
top-eco: $(top_build)/6_3_eco.odb
top-final: $(top_build)/6_final.odb
top-gds: $(top_build)/6_final.gds
top-picture: $(top_build)/reports/place.png
top-final-picture: $(top_build)/reports/final.png
top-congestion: $(top_build)/6_1_congestion.png
top-rudy: $(top_build)/reports/place_rudy.txt

clean-top:
	rm -rf $(top_build)
