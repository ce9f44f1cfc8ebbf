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
.PHONY: synth floorplan place cts route eco finish views pin-order power-breakdown test-power signoff ci-flow check-floorplan check-floorplan-bad check-spares check-spares-bad check-views check-liberty check-power-bad check-paths-bad antenna-strict antenna-strict-bad clean-flow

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

$(BUILD)/3_place.odb: $(BUILD)/2_5_pdn.odb $(call hashed,flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl)
	$(call STAGE,place)
	klayout -zz -r flow/picture.py -rd def_file=$(BUILD)/3_place.def -rd out=runs/fpc_place.png \
	    -rd lefs="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef"

$(BUILD)/4_cts.odb: $(BUILD)/3_place.odb $(call hashed,flow/clock.tcl flow/clock_tree.tcl flow/report.tcl)
	$(call STAGE,clock)

# Routing fails on global-route overflow unless FORCE_ROUTE=1.
$(BUILD)/5_route.odb: $(BUILD)/4_cts.odb $(call hashed,flow/route.tcl flow/report.tcl)
	$(call STAGE,route)

$(BUILD)/5_eco.odb: $(BUILD)/5_route.odb $(call hashed,flow/eco.tcl flow/clock_tree.tcl flow/report.tcl)
	$(call STAGE,eco)

$(BUILD)/6_final.odb $(BUILD)/6_final.gds &: $(BUILD)/5_eco.odb $(call hashed,flow/finish.tcl flow/report.tcl)
	$(call STAGE,finish)
	klayout -zz -r flow/picture.py -rd def_file=$(BUILD)/6_final.def -rd out=runs/fpc_final.png \
	    -rd lefs="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef"

# Hand-off views in $(BUILD)/views: abstract LEF with antenna values,
# Liberty at three corners and SDC by mode (each in a session of its own),
# netlist, GDS and the SPEF of the sign-off extraction, which `signoff run`
# writes beforehand.
PARASITICS   ?= $(dir $(BUILD))signoff/$(TOP)/parasitics
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
export PARASITICS

views: $(BUILD)/6_final.odb $(call hashed,flow/views.tcl scripts/fix_lef.py scripts/lef_antenna.py)
	for corner in $(VIEW_CORNERS); do \
	    test -f $(PARASITICS)/$$corner.spef || \
	    { echo "views: no sign-off extraction $(PARASITICS)/$$corner.spef, run signoff run first"; exit 1; }; \
	done
	rm -rf $(BUILD)/views
	mkdir -p $(BUILD)/views $(BUILD)/logs
	VIEW_CORNER=slow $(OPENROAD) -log $(BUILD)/logs/views_slow.log flow/views.tcl
	VIEW_CORNER=typ  $(OPENROAD) -log $(BUILD)/logs/views_typ.log flow/views.tcl
	VIEW_CORNER=fast $(OPENROAD) -log $(BUILD)/logs/views_fast.log flow/views.tcl
	VIEW_MODE=func   $(OPENROAD) -log $(BUILD)/logs/views_func.log flow/views.tcl
	VIEW_MODE=shift  $(OPENROAD) -log $(BUILD)/logs/views_shift.log flow/views.tcl
	python3 scripts/fix_lef.py $(BUILD)/6_final_abstract.lef $(BUILD)/6_final.def $(BUILD)/views/$(TOP).lef
	$(OPENROAD) -python scripts/lef_antenna.py --odb $(BUILD)/6_final.odb \
	    --cell-lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --cell-lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
	    --lef-in $(BUILD)/views/$(TOP).lef --lef-out $(BUILD)/views/$(TOP).lef
	cp $(BUILD)/6_final.v $(BUILD)/views/$(TOP).v
	cp $(BUILD)/6_final.gds $(BUILD)/views/$(TOP).gds
	for corner in $(VIEW_CORNERS); do cp $(PARASITICS)/$$corner.spef $(BUILD)/views/$(TOP)_$$corner.spef; done
	python3 scripts/check_lef.py --lef $(BUILD)/views/$(TOP).lef --netlist $(BUILD)/views/$(TOP).v

# Pin order table of the integration notes, from the final database. RUN
# names the run in the table's note.
pin-order: $(BUILD)/6_final.odb
	test -n "$(RUN)" || { echo "pin-order: name the run, e.g. RUN=signoff-4"; exit 1; }
	$(OPENROAD) -python scripts/pin_order.py --odb $(BUILD)/6_final.odb --run "$(RUN)" --doc doc/integration.rst

# Power of a whole sign-off run folder by cell kind and top-level unit. RUN
# names the folder, e.g. RUN=build/signoff/fpc.
power-breakdown:
	test -d "$(RUN)" || { echo "power-breakdown: name a sign-off run folder, e.g. RUN=build/signoff/$(TOP)"; exit 1; }
	mkdir -p $(BUILD)/reports
	python3 scripts/power_breakdown.py $(RUN) > $(BUILD)/reports/power_breakdown.txt; \
	    status=$$?; cat $(BUILD)/reports/power_breakdown.txt; exit $$status

# Power of the memory test at the typical corner: sign-off's power group run
# on the fault-free memory test run, over its first passing test, in a folder
# of its own. Needs the final database.
TEST_POWER_OUT ?= $(dir $(BUILD))signoff-test-power

test-power:
	test -f $(BUILD)/6_final.odb || { echo "test-power: no final database in $(BUILD)"; exit 1; }
	signoff run signoff/fpc_test_power.toml --only power --out $(TEST_POWER_OUT)
	python3 -c "import json, sys; figures = json.load(open(sys.argv[1]))['figures']; \
	    [print(f'{key:32} {figures[key]}') for key in sorted(figures) if 'power' in key or 'workload' in key]" \
	    $(TEST_POWER_OUT)/report.json

# ============================================================================
# Checks
# ============================================================================
check-floorplan: $(BUILD)/3_place.odb
	$(OPENROAD) -python scripts/check_floorplan.py --floorplan $(BUILD)/2_5_pdn.odb \
	    --global-placement $(BUILD)/3_1_gpl.odb --placed $(BUILD)/3_place.odb

ci-flow: check-floorplan check-floorplan-bad check-spares-bad
	$(OPENROAD) -python scripts/check_spares.py --odb $(BUILD)/3_place.odb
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
	grep -q "u_ipt_bist_stage register u_ipt_bist_stage/bist_enable_q.*lies outside the ipt channel" $(BUILD)/floorplan_bad/check.log
	grep -q "pin sts_valid is not on the notch edge" $(BUILD)/floorplan_bad/check.log
	grep -q "scan flops in no chain" $(BUILD)/floorplan_bad/check.log
	grep -q "core_clk is not under the south-west quadrant" $(BUILD)/floorplan_bad/check.log
	echo "check_floorplan rejects the faulty floorplan"

# Spares after placement and in the final layout, by kind and region. The
# checker must reject a placed block with one spare deleted, one loaded and
# one with an open input.
check-spares: $(BUILD)/3_place.odb $(BUILD)/6_final.odb
	$(OPENROAD) -python scripts/check_spares.py --odb $(BUILD)/3_place.odb
	$(OPENROAD) -python scripts/check_spares.py --odb $(BUILD)/6_final.odb

check-spares-bad: $(BUILD)/3_place.odb
	mkdir -p $(BUILD)/spares_bad
	PLACED_ODB=$(BUILD)/3_place.odb BAD_ODB=$(BUILD)/spares_bad/3_place.odb \
	    $(OPENROAD) tests/cases/spares_bad/mutate.tcl
	if $(OPENROAD) -python scripts/check_spares.py --odb $(BUILD)/spares_bad/3_place.odb \
	    > $(BUILD)/spares_bad/check.log; then \
	    echo "check_spares passed faulty spares"; exit 1; fi
	grep -q "SPARES FAIL spare_xor2_5 is missing" $(BUILD)/spares_bad/check.log
	grep -q "SPARES FAIL spare_inv_7 output Y is loaded by" $(BUILD)/spares_bad/check.log
	grep -q "SPARES FAIL spare_nor2_9 input B is floating" $(BUILD)/spares_bad/check.log
	echo "check_spares rejects the faulty spares"

# The abstract must leave the notch and TopMetal2 to the chip, and the
# checker must reject an abstract with known faults.
check-views:
	python3 scripts/check_lef.py --lef $(BUILD)/views/$(TOP).lef --netlist $(BUILD)/views/$(TOP).v
	mkdir -p $(BUILD)/lef_bad
	python3 tests/cases/lef_bad/mutate.py $(BUILD)/views/$(TOP).lef $(BUILD)/lef_bad/$(TOP).lef
	if python3 scripts/check_lef.py --lef $(BUILD)/lef_bad/$(TOP).lef --netlist $(BUILD)/views/$(TOP).v \
	    > $(BUILD)/lef_bad/check.log; then \
	    echo "check_lef passed a faulty abstract"; exit 1; fi
	grep -q "OBS on Metal3 at .* reaches into the notch" $(BUILD)/lef_bad/check.log
	grep -q "pin VSS has a TopMetal1 shape in the notch" $(BUILD)/lef_bad/check.log
	grep -q "OBS has a shape on TopMetal2" $(BUILD)/lef_bad/check.log
	grep -q "pin sts_valid lies on the west edge, not the notch west edge" $(BUILD)/lef_bad/check.log
	grep -q "port vrd_ready of the netlist has no pin in the abstract" $(BUILD)/lef_bad/check.log
	grep -q "unparsed: POLYGON" $(BUILD)/lef_bad/check.log
	grep -q "pin apb_paddr\[0\] has no ANTENNAGATEAREA" $(BUILD)/lef_bad/check.log
	echo "check_lef rejects the faulty abstract"

# Read-back of the Liberty views in a one-instance top against the flat
# block with sign-off's extraction, at slow for setup, typical for both and
# fast for hold. It must also reject a slow and a typical view whose
# vrd_data[51] clock-to-output arc is 100 ps late.
check-liberty: export LIBERTY_VIEWS   ?= $(BUILD)/views
check-liberty: export LIBERTY_NETLIST ?= $(BUILD)/6_final.v
check-liberty: export LIBERTY_SPEF    ?= $(BUILD)/views
check-liberty: export LIBERTY_REPORTS ?= $(BUILD)/reports
check-liberty:
	mkdir -p $(BUILD)/logs $(BUILD)/liberty_bad
	status=0; \
	for corner in slow typ fast; do \
	    LIBERTY_CORNER=$$corner $(OPENROAD) -log $(BUILD)/logs/check_liberty_$$corner.log \
	        scripts/check_liberty.tcl || status=1; \
	done; \
	tclsh tests/cases/liberty_bad/mutate.tcl $(LIBERTY_VIEWS)/$(TOP)_slow_1p08V_125C.lib \
	    $(BUILD)/liberty_bad/$(TOP)_slow_1p08V_125C.lib 'vrd_data[51]' 0.1 || exit 1; \
	if LIBERTY_CORNER=slow LIBERTY_VIEWS=$(BUILD)/liberty_bad LIBERTY_REPORTS=$(BUILD)/liberty_bad \
	    $(OPENROAD) scripts/check_liberty.tcl > $(BUILD)/liberty_bad/check.log; then \
	    echo "check_liberty passed a faulty view"; exit 1; fi; \
	grep -q "by more than 25 ps on .*core_clk register to port" $(BUILD)/liberty_bad/check.log || exit 1; \
	echo "check_liberty rejects the faulty view"; \
	tclsh tests/cases/liberty_bad/mutate.tcl $(LIBERTY_VIEWS)/$(TOP)_typ_1p20V_25C.lib \
	    $(BUILD)/liberty_bad/$(TOP)_typ_1p20V_25C.lib 'vrd_data[51]' 0.1 || exit 1; \
	if LIBERTY_CORNER=typ LIBERTY_VIEWS=$(BUILD)/liberty_bad LIBERTY_REPORTS=$(BUILD)/liberty_bad \
	    $(OPENROAD) scripts/check_liberty.tcl > $(BUILD)/liberty_bad/check_typ.log; then \
	    echo "check_liberty passed a faulty typical view"; exit 1; fi; \
	grep -q "core_clk register to port (setup), core_clk register to port (hold)" $(BUILD)/liberty_bad/check_typ.log || exit 1; \
	echo "check_liberty rejects the faulty typical view at setup and hold"; \
	exit $$status

# The power breakdown must reject a copy of the run folder RUN whose power
# table has a truncated line.
check-power-bad:
	test -d "$(RUN)" || { echo "check-power-bad: name a sign-off run folder, e.g. RUN=build/signoff/$(TOP)"; exit 1; }
	rm -rf $(BUILD)/power_bad
	python3 tests/cases/power_bad/mutate.py $(RUN) $(BUILD)/power_bad
	if python3 scripts/power_breakdown.py $(BUILD)/power_bad > $(BUILD)/power_bad/check.log; then \
	    echo "power_breakdown passed a faulty run folder"; exit 1; fi
	grep -q "^POWER FAIL instances.tsv line [0-9]*: unparsed" $(BUILD)/power_bad/check.log
	echo "power_breakdown rejects the faulty run folder"

# The path excerpts of a release record must reject a copy of the sign-off
# folder RUN whose setup report is cut inside a path.
check-paths-bad:
	test -d "$(RUN)" || { echo "check-paths-bad: name a sign-off run folder, e.g. RUN=build/signoff/$(TOP)"; exit 1; }
	rm -rf $(BUILD)/path_bad
	python3 tests/cases/path_bad/mutate.py $(RUN) $(BUILD)/path_bad
	if python3 scripts/path_excerpts.py $(BUILD)/path_bad > $(BUILD)/path_bad/check.log; then \
	    echo "path_excerpts passed a faulty run folder"; exit 1; fi
	grep -q "^PATHS FAIL .*ends before its slack line" $(BUILD)/path_bad/check.log
	echo "path_excerpts rejects the faulty run folder"

# Stricter antenna deck of the sign-off notes on the final GDS, derived from
# the kit's deck at run time into $(BUILD)/antenna_strict. It took 11 minutes
# on one thread for the routed block, so CI leaves it out. ANTENNA_GDS reads
# the GDS of another build.
ANTENNA_GDS ?= $(BUILD)/6_final.gds

antenna-strict:
	python3 scripts/antenna_strict.py --gds $(ANTENNA_GDS) --top $(TOP) \
	    --out $(BUILD)/antenna_strict --summary $(BUILD)/reports/antenna_strict.txt

# The strict deck must pass a generated layout whose nets are protected or
# within the allowance, and reject one with a long Metal1 net without a
# diode and one whose diode joins only through Metal2. It also fails on a
# missing GDS.
antenna-strict-bad:
	rm -rf $(BUILD)/antenna_bad
	python3 tests/antenna/generate_bad.py --clean $(BUILD)/antenna_bad/clean.gds
	python3 tests/antenna/generate_bad.py $(BUILD)/antenna_bad/bad.gds
	python3 scripts/antenna_strict.py --gds $(BUILD)/antenna_bad/clean.gds --top antenna_bad \
	    --out $(BUILD)/antenna_bad/clean --summary $(BUILD)/antenna_bad/clean.txt
	if python3 scripts/antenna_strict.py --gds $(BUILD)/antenna_bad/bad.gds --top antenna_bad \
	    --out $(BUILD)/antenna_bad/bad --summary $(BUILD)/antenna_bad/bad.txt > $(BUILD)/antenna_bad/check.log; then \
	    echo "antenna_strict passed a faulty layout"; exit 1; fi
	grep -q "^ *0.000 *40.250 *614.5 *violation *Ant.b_Metal1," $(BUILD)/antenna_bad/bad.txt
	grep -q "^ *0.000 *60.250 *615.4 *violation *Ant.b_Metal1," $(BUILD)/antenna_bad/bad.txt
	grep -q "^ *0.000 *0.250 *210.7 *allowed " $(BUILD)/antenna_bad/bad.txt
	grep -q "^ANTENNA FAIL: 14 items on 2 gates over the limit" $(BUILD)/antenna_bad/bad.txt
	if python3 scripts/antenna_strict.py --gds $(BUILD)/antenna_bad/missing.gds --top antenna_bad \
	    --out $(BUILD)/antenna_bad/missing --summary $(BUILD)/antenna_bad/missing.txt > /dev/null; then \
	    echo "antenna_strict passed a missing GDS"; exit 1; fi
	grep -q "^ANTENNA FAIL no GDS .*missing.gds" $(BUILD)/antenna_bad/missing.txt
	echo "antenna_strict rejects the faulty layout and the missing GDS"

# ============================================================================
# Sign-off
# ============================================================================
# The sign-off configuration reads build/fpc. Every check runs, then the
# views are written from sign-off's extraction and checked, and the target
# fails at the end if any of them failed. SIGNOFF_ARGS=--record renews
# runs/signoff.csv after a change that moves the main figures. RUN names the
# run in the generated pin-order table.
RUN ?= make signoff at $(shell git rev-parse --short HEAD 2>/dev/null)
signoff: $(BUILD)/6_final.gds
	test "$(BUILD)" = "build/$(TOP)" || { echo "signoff reads build/$(TOP), not $(BUILD)"; exit 1; }
	status=0; \
	signoff run signoff/$(TOP).toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) power-breakdown RUN=build/signoff/$(TOP) || status=1; \
	$(MAKE) views || status=1; \
	$(MAKE) check-views || status=1; \
	$(MAKE) check-liberty || status=1; \
	$(MAKE) pin-order RUN="$(RUN)" || status=1; \
	$(OPENROAD) -python scripts/check_floorplan.py --floorplan $(BUILD)/2_5_pdn.odb \
	    --global-placement $(BUILD)/3_1_gpl.odb --placed $(BUILD)/3_place.odb || status=1; \
	$(MAKE) check-spares || status=1; \
	python3 scripts/check_gating.py $(SYNTH_DIR)/$(TOP).v --min-width 8 || status=1; \
	scripts/run_xcheck.sh $(BUILD)/6_final.v || status=1; \
	SCAN_OUT=$(BUILD)/scan-final SCAN_THREADS=$(THREADS) scripts/run_scan_shift.sh $(BUILD)/6_final.odb || status=1; \
	openroad -python -no_splash -exit scripts/measure_clock.py --odb $(BUILD)/6_final.odb \
	    --spef '$(BUILD)/6_final_{corner}.spef' || status=1; \
	exit $$status

clean-flow:
	rm -rf $(BUILD)
