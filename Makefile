# ----------------------------------------------------------------------------
# Makefile  Implementation flow of the fpc block
# ----------------------------------------------------------------------------
TOP          := fpc
BUILD        ?= build/$(TOP)
THREADS      ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
RTL_FILES    := $(sort $(wildcard rtl/*.sv))
SDC_FILE     := flow/fpc.sdc

export TOP BUILD THREADS PLATFORM_DIR SRAM_DIR SDC_FILE
export RTL_FILES := $(RTL_FILES)
export SYNTH_DIR := $(BUILD)/synth
export TMPDIR    := /tmp

# Stages redo when the content of a script or source changes, not its date:
# each input is represented by a hash file that is rewritten only when the
# hash differs.
hashed = $(foreach f,$(1),$(BUILD)/hash/$(f).sha256)

$(BUILD)/hash/%.sha256: FORCE
	@mkdir -p $(dir $@)
	@sha256sum $* > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

.PHONY: FORCE
FORCE:

OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
STAGE     = mkdir -p $(BUILD)/logs $(BUILD)/reports && $(OPENROAD) -log $(BUILD)/logs/$(1).log flow/$(1).tcl

# ============================================================================
# Stages
# ============================================================================
.PHONY: synth floorplan place cts route eco finish views signoff ci-flow check-floorplan check-floorplan-bad clean-flow

synth: $(SYNTH_DIR)/$(TOP).v
floorplan: $(BUILD)/2_5_pdn.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
eco: $(BUILD)/5_eco.odb
finish: $(BUILD)/6_final.odb

$(SYNTH_DIR)/$(TOP).v: $(call hashed,$(RTL_FILES) flow/synth.tcl)
	mkdir -p $(SYNTH_DIR)
	CLOCK_PERIOD_PS=7140 yosys -q -l $(SYNTH_DIR)/yosys.log -c flow/synth.tcl

$(BUILD)/2_1_scan.odb: $(SYNTH_DIR)/$(TOP).v $(call hashed,flow/setup.tcl flow/scan_replace.tcl $(SDC_FILE))
	$(call STAGE,scan_replace)

$(BUILD)/2_2_floorplan.odb: $(BUILD)/2_1_scan.odb $(call hashed,flow/floorplan.tcl)
	$(call STAGE,floorplan)

$(BUILD)/2_3_macros.odb: $(BUILD)/2_2_floorplan.odb $(call hashed,flow/macros.tcl)
	$(call STAGE,macros)

$(BUILD)/2_4_pins.odb: $(BUILD)/2_3_macros.odb $(call hashed,flow/pins.tcl)
	$(call STAGE,pins)

$(BUILD)/2_5_pdn.odb: $(BUILD)/2_4_pins.odb $(call hashed,flow/pdn.tcl)
	$(call STAGE,pdn)

$(BUILD)/3_place.odb: $(BUILD)/2_5_pdn.odb $(call hashed,flow/place.tcl flow/scan_stitch.tcl)
	$(call STAGE,place)
	klayout -zz -r flow/picture.py -rd def_file=$(BUILD)/3_place.def -rd out=runs/fpc_place.png \
	    -rd lefs="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef"

$(BUILD)/4_cts.odb: $(BUILD)/3_place.odb $(call hashed,flow/clock.tcl flow/report.tcl)
	$(call STAGE,clock)

# Routing fails on global-route overflow unless FORCE_ROUTE=1.
$(BUILD)/5_route.odb: $(BUILD)/4_cts.odb $(call hashed,flow/route.tcl flow/report.tcl)
	$(call STAGE,route)

$(BUILD)/5_eco.odb: $(BUILD)/5_route.odb $(call hashed,flow/eco.tcl flow/report.tcl)
	$(call STAGE,eco)

$(BUILD)/6_final.odb $(BUILD)/6_final.gds &: $(BUILD)/5_eco.odb $(call hashed,flow/finish.tcl flow/report.tcl)
	$(call STAGE,finish)
	klayout -zz -r flow/picture.py -rd def_file=$(BUILD)/6_final.def -rd out=runs/fpc_final.png \
	    -rd lefs="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef"

# Hand-off views: abstract LEF, Liberty at the slow and fast corners (each
# in a session of its own), netlist, SDC, SPEF and GDS in $(BUILD)/views.
views: $(BUILD)/6_final.odb $(call hashed,flow/views.tcl)
	VIEW_CORNER=slow $(OPENROAD) -log $(BUILD)/logs/views_slow.log flow/views.tcl
	VIEW_CORNER=fast $(OPENROAD) -log $(BUILD)/logs/views_fast.log flow/views.tcl

# ============================================================================
# Checks
# ============================================================================
check-floorplan: $(BUILD)/3_place.odb
	$(OPENROAD) -python scripts/check_floorplan.py --floorplan $(BUILD)/2_5_pdn.odb \
	    --global-placement $(BUILD)/3_1_gpl.odb --placed $(BUILD)/3_place.odb

ci-flow: check-floorplan check-floorplan-bad
	$(OPENROAD) -log $(BUILD)/logs/ci_checks.log flow/ci_checks.tcl

# The checker must reject a placed block with known faults.
check-floorplan-bad: $(BUILD)/3_place.odb
	mkdir -p $(BUILD)/floorplan_bad
	PLACED_ODB=$(BUILD)/3_place.odb BAD_ODB=$(BUILD)/floorplan_bad/3_place.odb \
	    $(OPENROAD) tests/cases/floorplan_bad/mutate.tcl
	if $(OPENROAD) -python scripts/check_floorplan.py --floorplan $(BUILD)/2_5_pdn.odb \
	    --global-placement $(BUILD)/3_1_gpl.odb --placed $(BUILD)/floorplan_bad/3_place.odb \
	    > $(BUILD)/floorplan_bad/check.log; then \
	    echo "check_floorplan passed a faulty floorplan"; exit 1; fi
	grep -q "u_sts_ram1/u_macro is R0" $(BUILD)/floorplan_bad/check.log
	grep -q "pin sts_valid is not on the notch edge" $(BUILD)/floorplan_bad/check.log
	grep -q "scan flops in no chain" $(BUILD)/floorplan_bad/check.log
	echo "check_floorplan rejects the faulty floorplan"

# ============================================================================
# Sign-off
# ============================================================================
# The sign-off configuration reads build/fpc. Every check runs, and the
# target fails at the end if any of them failed. SIGNOFF_ARGS=--record
# renews runs/signoff.csv after a change that moves the main figures.
signoff: $(BUILD)/6_final.gds
	test "$(BUILD)" = "build/$(TOP)" || { echo "signoff reads build/$(TOP), not $(BUILD)"; exit 1; }
	status=0; \
	signoff run signoff/$(TOP).toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(OPENROAD) -python scripts/check_floorplan.py --floorplan $(BUILD)/2_5_pdn.odb \
	    --global-placement $(BUILD)/3_1_gpl.odb --placed $(BUILD)/3_place.odb || status=1; \
	python3 scripts/check_gating.py $(SYNTH_DIR)/$(TOP).v --min-width 8 || status=1; \
	scripts/run_xcheck.sh $(BUILD)/6_final.v || status=1; \
	SCAN_OUT=$(BUILD)/scan-final SCAN_THREADS=$(THREADS) scripts/run_scan_shift.sh $(BUILD)/6_final.odb || status=1; \
	openroad -python -no_splash -exit scripts/measure_clock.py --odb $(BUILD)/6_final.odb \
	    --spef '$(BUILD)/6_final_{corner}.spef' || status=1; \
	exit $$status

clean-flow:
	rm -rf $(BUILD)
