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

.PHONY: all FORCE tile tile-synth tile-floorplan tile-pins tile-pdn tile-place tile-floorplan-check clean-tile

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
endef

$(eval $(call level_stages,dne_tile,build/dne_tile))

tile: tile-place
tile-synth: build/dne_tile/1_synth.v
tile-floorplan: build/dne_tile/2_1_floorplan.odb
tile-pins: build/dne_tile/2_2_pins.odb
tile-pdn: build/dne_tile/3_pdn.odb
tile-place: build/dne_tile/4_checks.txt

tile-floorplan-check: build/dne_tile/4_place.odb
	LEVEL=dne_tile $(OPENROAD) scripts/floorplan_check.tcl

clean-tile:
	rm -rf build/dne_tile

-include flow/top.mk
