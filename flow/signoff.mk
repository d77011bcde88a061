.PHONY: signoff signoff-run-tile signoff-run-top signoff-summary own-checks flat-timing clock-check-tile clock-check-top \
	vt-share

OPENROAD ?= openroad -no_init -exit
STA := sta -no_init -no_splash -threads 4 -exit

signoff_out := build/signoff
own_out := $(signoff_out)/own
own_summary := $(signoff_out)/own_checks.txt

# The checks read sign-off's own copy of each final layout and its extracted parasitics, so that
# they see the database that the command judged, ECOs included.
layout = $(signoff_out)/$(1)/layout/final.$(2)
parasitics = $(signoff_out)/$(1)/parasitics/$(2).spef
corner_slow := SS
corner_fast := FF

# one check, logged to own/NAME.log, with its verdict and the log's last line in own/NAME.result
define own_check
	@mkdir -p $(own_out)
	@echo "check $@"
	@if $(1) > $(own_out)/$@.log 2>&1; then verdict=pass; else verdict=FAIL; fi; \
	    echo "$$verdict $@: $$(grep -v '^[[:space:]]*$$' $(own_out)/$@.log | tail -n 1)" > $(own_out)/$@.result; \
	    cat $(own_out)/$@.result; \
	    [[ $$verdict == pass ]]
endef

# sign-off of one level, which passes only with the verdict SIGNOFF PASS
define signoff_run
	@mkdir -p $(own_out)
	@echo "signoff run $(1)"
	@status=0; signoff run signoff/$(1).toml -j 8 --out $(signoff_out)/$(1) > $(own_out)/$@.log 2>&1 || status=$$?; \
	    last=$$(grep -v '^[[:space:]]*$$' $(own_out)/$@.log | tail -n 1); \
	    if [[ $$status -eq 0 && $$last == "SIGNOFF PASS"* ]]; then verdict=pass; else verdict=FAIL; fi; \
	    echo "$$verdict $@: $$last" > $(own_out)/$@.result; \
	    cat $(own_out)/$@.result; \
	    [[ $$verdict == pass ]]
endef

signoff-run-tile:
	$(call signoff_run,dne_tile)

signoff-run-top:
	$(call signoff_run,dne_top)

# scan shift through every chain of each final netlist, the top's with every tile's chains in place
scan-shift-tile:
	$(call own_check,env SCAN_SHIFT_DIR=$(own_out)/scan_shift_tile scripts/scan_shift.sh \
	    $(call layout,dne_tile,v) build/dne_tile/reports/scan_chains.txt)

scan-shift-top:
	$(call own_check,env SCAN_SHIFT_DIR=$(own_out)/scan_shift_top scripts/scan_shift.sh \
	    $(call layout,dne_top,v) build/dne_top/reports/scan_chains.txt $(call layout,dne_tile,v))

# the proof for the false setup path from scan_in in func mode (flow/sdc/dne_top.sdc)
scan-in-paths:
	$(call own_check,scripts/scan_in_paths.py $(call layout,dne_top,v) $(call layout,dne_tile,v))

four-state-check:
	$(call own_check,scripts/four_state_check.sh)

latency-check:
	$(call own_check,scripts/latency_check.sh)

# flat timing of both levels, one corner a session
flat-timing-slow flat-timing-fast: flat-timing-%:
	$(call own_check,env CORNER=$* REPORT_DIR=$(own_out)/flat_timing \
	    TOP_NETLIST=$(call layout,dne_top,v) TOP_SPEF=$(call parasitics,dne_top,$(corner_$*)) \
	    TILE_NETLIST=$(call layout,dne_tile,v) TILE_SPEF=$(call parasitics,dne_tile,$(corner_$*)) \
	    $(STA) scripts/flat_timing.tcl)

flat-timing: flat-timing-slow flat-timing-fast

# clock slew, skew and insertion delay, one corner and mode a session
clock_sessions := slow-func slow-shift fast-func fast-shift

define clock_check
clock-check-$(1)-$(2)-$(3):
	$$(call own_check,env LEVEL=dne_$(1) CORNER=$(2) SIGNOFF_MODE=$(3) REPORT_DIR=$(own_out)/clock_$(1) \
	    CHECK_DB=$$(call layout,dne_$(1),odb) CHECK_SPEF=$$(call parasitics,dne_$(1),$(corner_$(2))) \
	    $(OPENROAD) scripts/clock_check.tcl)
endef
$(foreach level,tile top,$(foreach session,$(clock_sessions),\
    $(eval $(call clock_check,$(level),$(word 1,$(subst -, ,$(session))),$(word 2,$(subst -, ,$(session)))))))

clock-check-tile: $(addprefix clock-check-tile-,$(clock_sessions))
clock-check-top: $(addprefix clock-check-top-,$(clock_sessions))

# SLVT share of each level
vt-share-tile vt-share-top: vt-share-%:
	$(call own_check,env LEVEL=dne_$* CHECK_DB=$(call layout,dne_$*,odb) $(OPENROAD) scripts/vt_share.tcl)

vt-share: vt-share-tile vt-share-top

# floorplan targets of each level on its final layout
floorplan-check-tile:
	$(call own_check,env LEVEL=dne_tile CHECK_DB=$(call layout,dne_tile,odb) $(OPENROAD) scripts/floorplan_check.tcl)

top-floorplan-check:
	$(call own_check,env CHECK_DB=$(call layout,dne_top,odb) $(OPENROAD) scripts/top_floorplan_check.tcl)

own_checks := scan-shift-tile scan-shift-top scan-in-paths four-state-check latency-check flat-timing-slow flat-timing-fast \
	$(addprefix clock-check-tile-,$(clock_sessions)) $(addprefix clock-check-top-,$(clock_sessions)) \
	vt-share-tile vt-share-top floorplan-check-tile top-floorplan-check

own-checks: $(own_checks)

.PHONY: $(own_checks)

# summary of the verdicts, in which a missing one is a failure
signoff-summary:
	@for check in signoff-run-tile signoff-run-top $(own_checks); do \
	    cat $(own_out)/$$check.result 2> /dev/null || echo "FAIL $$check: did not run"; \
	done > $(own_summary)
	@cat $(own_summary)
	@! grep -qv '^pass ' $(own_summary)

# Every level is signed off before the checks start, since they read its layout and parasitics, and
# the tile before the top, whose check of the levels reads the tile's run. Every check runs even
# after a failure.
signoff: tile top
	@rm -rf $(own_out) $(own_summary)
	-@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory signoff-run-tile
	-@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory signoff-run-top
	-@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k $(own_checks)
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory signoff-summary
