SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

export TMPDIR := /tmp
export FLOW_HOME ?= /opt/orfs/flow

YOSYS := yosys
OPENROAD := openroad -no_init -exit
TOOL_VERSIONS := $(shell $(YOSYS) -V; openroad -version)

all: tile

FORCE:

.PHONY: all FORCE tile tile-synth tile-floorplan tile-pins tile-pdn tile-place tile-scan tile-cts tile-groute tile-route \
	tile-final tile-gds tile-views tile-picture tile-floorplan-check tile-final-check signoff-tile clean-tile

# stage inputs
rtl_files = $(shell echo 'source flow/$(1).tcl; puts $$rtl_files' | tclsh)
settings = flow/$(1).tcl flow/scripts/kit.tcl flow/scripts/setup.tcl
constraints = flow/sdc/$(1).sdc /opt/signoff/sdc.tcl

# A stage reruns when the content of its inputs changes, not their dates, since a new
# checkout lays every file anew. Each stamp is rewritten only when its checksum changes.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(TOOL_VERSIONS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run
	@mkdir -p $(@D)/logs $(@D)/reports
	@echo "$(LEVEL) $(1)"
	@LEVEL=$(LEVEL) BUILD_DIR=$(@D) /usr/bin/time -f "$(1) %e s" -o $(@D)/logs/$(1).time \
	    $(2) > $(@D)/logs/$(1).log 2>&1 || { tail -n 20 $(@D)/logs/$(1).log; exit 1; }
endef

# stages of one level
define level_stages
$(2)/1_synth.sha: FORCE
	$$(call stamp,$$(call rtl_files,$(1)) $$(call settings,$(1)) flow/scripts/synth.tcl)
$(2)/1_synth.v: LEVEL = $(1)
$(2)/1_synth.v: $(2)/1_synth.sha
	$$(call run,synth,$(YOSYS) -c flow/scripts/synth.tcl)
	@mv $(2)/1_synth.tmp.v $$@

$(2)/2_1_floorplan.sha: $(2)/1_synth.v FORCE
	$$(call stamp,$$< $$(call settings,$(1)) flow/scripts/floorplan.tcl)
$(2)/2_1_floorplan.odb: LEVEL = $(1)
$(2)/2_1_floorplan.odb: $(2)/2_1_floorplan.sha
	$$(call run,floorplan,$(OPENROAD) flow/scripts/floorplan.tcl)

$(2)/2_2_pins.sha: $(2)/2_1_floorplan.odb FORCE
	$$(call stamp,$$< $$(call settings,$(1)) flow/scripts/pins.tcl)
$(2)/2_2_pins.odb: LEVEL = $(1)
$(2)/2_2_pins.odb: $(2)/2_2_pins.sha
	$$(call run,pins,$(OPENROAD) flow/scripts/pins.tcl)

$(2)/3_pdn.sha: $(2)/2_2_pins.odb FORCE
	$$(call stamp,$$< $$(call settings,$(1)) flow/scripts/pdn.tcl)
$(2)/3_pdn.odb: LEVEL = $(1)
$(2)/3_pdn.odb: $(2)/3_pdn.sha
	$$(call run,pdn,$(OPENROAD) flow/scripts/pdn.tcl)

$(2)/4_place.sha: $(2)/3_pdn.odb FORCE
	$$(call stamp,$$< $$(call settings,$(1)) $$(call constraints,$(1)) flow/scripts/place.tcl)
$(2)/4_place.odb: LEVEL = $(1)
$(2)/4_place.odb: $(2)/4_place.sha
	$$(call run,place,$(OPENROAD) flow/scripts/place.tcl)

# constraints, endpoints, macros and supplies of the placed design
$(2)/4_checks.sha: $(2)/4_place.odb FORCE
	$$(call stamp,$$< $$(call settings,$(1)) $$(call constraints,$(1)) flow/scripts/checks.tcl)
$(2)/4_checks.txt: LEVEL = $(1)
$(2)/4_checks.txt: $(2)/4_checks.sha
	$$(call run,checks,env CHECK_DB=$(2)/4_place.odb $(OPENROAD) flow/scripts/checks.tcl)

$(2)/4_scan.sha: $(2)/4_place.odb FORCE
	$$(call stamp,$$< $$(call settings,$(1)) $$(call constraints,$(1)) flow/scripts/scan.tcl)
$(2)/4_scan.odb: LEVEL = $(1)
$(2)/4_scan.odb: $(2)/4_scan.sha
	$$(call run,scan,$(OPENROAD) flow/scripts/scan.tcl)

$(2)/5_cts.sha: $(2)/4_scan.odb FORCE
	$$(call stamp,$$< $$(call settings,$(1)) $$(call constraints,$(1)) flow/scripts/cts.tcl)
$(2)/5_cts.odb: LEVEL = $(1)
$(2)/5_cts.odb: $(2)/5_cts.sha
	$$(call run,cts,$(OPENROAD) flow/scripts/cts.tcl)

$(2)/6_1_groute.sha: $(2)/5_cts.odb FORCE
	$$(call stamp,$$< $$(call settings,$(1)) $$(call constraints,$(1)) flow/scripts/groute.tcl)
$(2)/6_1_groute.odb: LEVEL = $(1)
$(2)/6_1_groute.odb: $(2)/6_1_groute.sha
	$$(call run,groute,$(OPENROAD) flow/scripts/groute.tcl)

$(2)/6_2_route.sha: $(2)/6_1_groute.odb FORCE
	$$(call stamp,$$< $$(call settings,$(1)) $$(call constraints,$(1)) flow/scripts/route.tcl)
$(2)/6_2_route.odb: LEVEL = $(1)
$(2)/6_2_route.odb: $(2)/6_2_route.sha
	$$(call run,route,$(OPENROAD) flow/scripts/route.tcl)

# database, DEF, netlist, SPEF and SDC
$(2)/6_final.sha: $(2)/6_2_route.odb FORCE
	$$(call stamp,$$< $$(call settings,$(1)) $$(call constraints,$(1)) flow/scripts/finish.tcl)
$(2)/6_final.odb: LEVEL = $(1)
$(2)/6_final.odb: $(2)/6_final.sha
	$$(call run,finish,$(OPENROAD) flow/scripts/finish.tcl)

$(2)/6_final.gds.sha: $(2)/6_final.odb FORCE
	$$(call stamp,$$< flow/scripts/stream.py flow/scripts/gds_places.py)
$(2)/6_final.gds: LEVEL = $(1)
$(2)/6_final.gds: $(2)/6_final.gds.sha
	$$(call run,gds,$(PYTHON_EXE) flow/scripts/stream.py $(1) $(2)/6_final.def $$@)

# abstract and timing views, one corner a session
$(2)/6_views.sha: $(2)/6_final.odb FORCE
	$$(call stamp,$$< $$(call settings,$(1)) $$(call constraints,$(1)) flow/scripts/views.tcl)
$(2)/6_views.txt: LEVEL = $(1)
$(2)/6_views.txt: $(2)/6_views.sha
	$$(call run,views_slow,env VIEW_CORNER=slow $(OPENROAD) flow/scripts/views.tcl)
	$$(call run,views_typical,env VIEW_CORNER=typical $(OPENROAD) flow/scripts/views.tcl)
	$$(call run,views_fast,env VIEW_CORNER=fast $(OPENROAD) flow/scripts/views.tcl)
	@ls -l $(2)/views/$(1).lef $(2)/views/$(1)_*.lib > $$@
endef

$(eval $(call level_stages,dne_tile,build/dne_tile))

tile: tile-gds tile-views
tile-synth: build/dne_tile/1_synth.v
tile-floorplan: build/dne_tile/2_1_floorplan.odb
tile-pins: build/dne_tile/2_2_pins.odb
tile-pdn: build/dne_tile/3_pdn.odb
tile-place: build/dne_tile/4_checks.txt
tile-scan: build/dne_tile/4_scan.odb
tile-cts: build/dne_tile/5_cts.odb
tile-groute: build/dne_tile/6_1_groute.odb
tile-route: build/dne_tile/6_2_route.odb
tile-final: build/dne_tile/6_final.odb
tile-gds: build/dne_tile/6_final.gds
tile-views: build/dne_tile/6_views.txt

# placement targets, scan chains and Vt mix of the scanned design
tile-floorplan-check: build/dne_tile/4_place.odb build/dne_tile/4_scan.odb
	LEVEL=dne_tile $(OPENROAD) scripts/floorplan_check.tcl

# the same on the final layout, and a shift through every chain of its netlist
tile-final-check: build/dne_tile/6_final.odb
	LEVEL=dne_tile CHECK_DB=build/dne_tile/6_final.odb $(OPENROAD) scripts/floorplan_check.tcl
	scripts/scan_shift.sh build/dne_tile/6_final.v build/dne_tile/reports/scan_chains.txt

# picture of the routed tile
build/dne_tile/reports/final.png: LEVEL = dne_tile
build/dne_tile/reports/final.png: build/dne_tile/6_final.odb
	$(call run,picture,env QT_QPA_PLATFORM=offscreen PICTURE_DB=$< PICTURE_OUT=$@ $(OPENROAD) flow/scripts/picture.tcl)
tile-picture: build/dne_tile/reports/final.png

signoff-tile: tile
	signoff run signoff/dne_tile.toml -j 8 --out build/signoff/dne_tile

clean-tile:
	rm -rf build/dne_tile

# verification
.PHONY: test model-test cases-check bench latency four-state function-tile function-top early-tile early-top ci

model-test:
	python3 -m pytest -q model

cases-check:
	python3 model/gen_cases.py > /dev/null
	git diff --exit-code --stat -- tests/cases

bench:
	tb/run_bench.sh

latency:
	scripts/latency_check.sh

four-state:
	scripts/four_state_check.sh

test: model-test cases-check bench

function-tile:
	signoff run signoff/dne_tile.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/dne_tile.function

function-top:
	signoff run signoff/dne_top.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/dne_top.function

early-tile: tile-place
	signoff run signoff/dne_tile.toml --early build/dne_tile/4_place.odb --out build/signoff/dne_tile.early

early-top: build/dne_top/1_synth.v
	signoff run signoff/dne_top.toml --early build/dne_top/1_synth.v --out build/signoff/dne_top.early

# landing checks, run by .ci/run on a clean checkout
ci: model-test cases-check
	tb/run_bench.sh tile sram
	$(MAKE) function-tile
	$(MAKE) function-top
	$(MAKE) tile-place tile-floorplan-check
	$(MAKE) early-tile
	$(MAKE) early-top

-include flow/top.mk
-include flow/signoff.mk
