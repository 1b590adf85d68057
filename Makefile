# ============================================================================
# Makefile : build and check targets of the Goji-SFRX chip
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

# Tool and kit locations of the design machine, unless the environment sets them
export PDK_ROOT   ?= /opt/pdk
export FLOW_HOME  ?= /opt/orfs/flow
export PYTHON_EXE ?= /opt/eda/bin/python3

TOP := sfrx_chip

# Channel count of the build. Each count has its own design description,
# sign-off configuration and build folder; 8 is the chip, 10 its derivative.
CHANNELS ?= 8
COUNT    := $(if $(filter-out 8,$(CHANNELS)),_c$(CHANNELS))

# A metal-only ECO on a count's base (make ECO=eco1) has its own design
# description, configuration and build folder. The base is built as usual
# in its own folder, from which the ECO starts.
ECO        ?=
VARIANT    := $(COUNT)$(if $(ECO),_$(ECO))
NAME       := $(TOP)$(VARIANT)
DESIGN     := design$(VARIANT).json
BUILD      ?= build/chip$(VARIANT)
BASE_BUILD := build/chip$(COUNT)
LOGS       := $(BUILD)/logs

ifeq ($(wildcard $(DESIGN)),)
$(error no design description $(DESIGN) for $(CHANNELS) channels)
endif

export TOP BUILD CHANNELS
export FLOW_DIR := flow
export SDC      := constraints/$(TOP).func.sdc

# Sources named by the design description
RTL_FILES    := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
RTL_INCLUDES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["inc"]))')
RTL_DEFINES  := $(shell python3 -c 'import json; d = json.load(open("$(DESIGN)")).get("defines") or {}; \
                  print(" ".join(f"{k}={v}" for k, v in d.items()))')
export RTL_FILES RTL_INCLUDES RTL_DEFINES

YOSYS    := yosys -q
OPENROAD := openroad -no_init -exit

FLOW_COMMON := $(FLOW_DIR)/common.tcl $(FLOW_DIR)/config.tcl
SDC_FILES   := $(wildcard constraints/*.sdc)

# Content stamp: the stamp file changes only when the md5 of its inputs does,
# so a checkout laid anew rebuilds nothing while a changed input rebuilds
# its stage and every stage after it. A channel count other than 8 is part
# of every stamp.
define stamp
mkdir -p $(@D)
md5sum $(filter-out FORCE,$^) > $@.new
$(if $(filter-out 8,$(CHANNELS)),echo "CHANNELS $(CHANNELS)" >> $@.new)
if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE help
FORCE:

help:
	@echo "Flow stages (BUILD=$(BUILD)):"
	@echo "  synth                    Yosys synthesis, $(BUILD)/1_synth.v"
	@echo "  floorplan                outline, pads, SRAMs, keep-out, $(BUILD)/2_floorplan.odb"
	@echo "  scan                     scan flop replacement, $(BUILD)/3_scan.odb"
	@echo "  pdn                      power grid, $(BUILD)/4_pdn.odb"
	@echo "  gplace                   global placement and scan chains, $(BUILD)/5_gplace.odb"
	@echo "  place                    repair and detailed placement, $(BUILD)/6_place.odb"
	@echo "  cts                      clock trees and repair, $(BUILD)/7_cts.odb"
	@echo "  groute                   SRAM diodes, global route, repair, fill, $(BUILD)/8_groute.odb"
	@echo "  route                    detailed route, $(BUILD)/8_route.odb"
	@echo "  eco                      three rounds of repair and a sizing round on extracted wires, $(BUILD)/12_eco.odb"
	@echo "  arm                      legs for a core_clk arm that routing left late, the arm into the logic, final.odb, final.def"
	@echo "  gds                      layout with seal ring and fill, $(BUILD)/final.gds"
	@echo "  handoff                  GDS, LEF, Liberty, netlist, SPEF, SDC, pinout and current reports, $(HANDOFF)"
	@echo "  signoff                  every stage to GDS, the hand-off views, then the sign-off command and own-checks"
	@echo "  own-checks               the project's own sign-off scripts"
	@echo "  run-table                stage figures of the run, $(BUILD)/reports/run_table.txt"
	@echo "  spare-cells              spare clusters with their mix, free and used, $(BUILD)/reports/spare_cells.txt"
	@echo "Checks:"
	@echo "  flow-ci                  flow through global placement with its checks, for CI"
	@echo "  check-constraints        every mode's SDC read strictly, check_setup clean"
	@echo "  check-floorplan          placed database against the floorplan and scan targets"
	@echo "  check-floorplan-selftest the floorplan check must fail on a moved SRAM and a bypassed lockup latch,"
	@echo "                           the pad via check on a TopVia2 array over a pad's own cuts"
	@echo "  check-pad-vias           no supply TopVia2 array over a pad's own cuts (final or power-grid database)"
	@echo "  fault-checks             the bench at ten channels must fail on each patch of tests/faults/ (outside CI)"

# ============================================================================
# Flow stages
# ============================================================================
.PHONY: synth floorplan scan pdn gplace place

synth:     $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
scan:      $(BUILD)/3_scan.odb
pdn:       $(BUILD)/4_pdn.odb
gplace:    $(BUILD)/5_gplace.odb
place:     $(BUILD)/6_place.odb

$(BUILD)/1_synth.md5: $(DESIGN) $(RTL_FILES) $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/common.tcl FORCE
	@$(stamp)
$(BUILD)/1_synth.v: $(BUILD)/1_synth.md5
	@mkdir -p $(LOGS)
	$(YOSYS) -l $(LOGS)/1_synth.log -c $(FLOW_DIR)/synth.tcl
	mv $@.tmp $@

$(BUILD)/2_floorplan.md5: $(BUILD)/1_synth.v $(FLOW_DIR)/floorplan.tcl $(FLOW_COMMON) FORCE
	@$(stamp)
$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.md5
	@mkdir -p $(LOGS)
	$(OPENROAD) $(FLOW_DIR)/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log > /dev/null

$(BUILD)/3_scan.md5: $(BUILD)/2_floorplan.odb $(FLOW_DIR)/scan.tcl $(FLOW_COMMON) FORCE
	@$(stamp)
$(BUILD)/3_scan.odb: $(BUILD)/3_scan.md5
	@mkdir -p $(LOGS)
	$(OPENROAD) $(FLOW_DIR)/scan.tcl 2>&1 | tee $(LOGS)/3_scan.log > /dev/null

$(BUILD)/4_pdn.md5: $(BUILD)/3_scan.odb $(FLOW_DIR)/pdn.tcl $(FLOW_COMMON) FORCE
	@$(stamp)
$(BUILD)/4_pdn.odb: $(BUILD)/4_pdn.md5
	@mkdir -p $(LOGS)
	$(OPENROAD) $(FLOW_DIR)/pdn.tcl 2>&1 | tee $(LOGS)/4_pdn.log > /dev/null

$(BUILD)/5_gplace.md5: $(BUILD)/4_pdn.odb $(FLOW_DIR)/gplace.tcl $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/spares.tcl \
                       $(FLOW_DIR)/parasitics.tcl $(FLOW_COMMON) $(SDC_FILES) FORCE
	@$(stamp)
$(BUILD)/5_gplace.odb: $(BUILD)/5_gplace.md5
	@mkdir -p $(LOGS)
	$(OPENROAD) $(FLOW_DIR)/gplace.tcl 2>&1 | tee $(LOGS)/5_gplace.log > /dev/null

$(BUILD)/6_place.md5: $(BUILD)/5_gplace.odb $(FLOW_DIR)/place.tcl $(FLOW_DIR)/parasitics.tcl \
                      $(FLOW_DIR)/timing.tcl $(FLOW_COMMON) $(SDC_FILES) FORCE
	@$(stamp)
$(BUILD)/6_place.odb: $(BUILD)/6_place.md5
	@mkdir -p $(LOGS)
	$(OPENROAD) $(FLOW_DIR)/place.tcl 2>&1 | tee $(LOGS)/6_place.log > /dev/null

# ----------------------------------------------------------------------------
# Clock tree, routing and layout
# ----------------------------------------------------------------------------
.PHONY: cts groute route eco arm slew gds

cts:    $(BUILD)/7_cts.odb
groute: $(BUILD)/8_groute.odb
route:  $(BUILD)/8_route.odb
eco:    $(BUILD)/12_eco.odb
arm:    $(BUILD)/13_arm.odb
slew:   $(BUILD)/14_slew.odb
gds:    $(BUILD)/final.gds

STAGE_TCL := $(FLOW_DIR)/timing.tcl $(FLOW_DIR)/parasitics.tcl $(FLOW_COMMON) $(SDC_FILES)

# Timing of a stage, one corner a session. A placed stage is estimated; a
# routed one reads sign-off's own extraction of its database, written by
# signoff_parasitics into STAGE_signoff/parasitics. The last stage is also
# reported in the shift and BIST modes.
define corner_reports
for mode in $(or $(4),func); do \
  for corner in slow fast; do \
    STAGE=$(1) CORNER=$$corner MODE=$$mode STAGE_DB=$(2) PARASITICS=$(3) \
      SDC=constraints/$(TOP).$$mode.sdc $(OPENROAD) $(FLOW_DIR)/report_corner.tcl 2>&1 \
      | tee $(LOGS)/$(1)_$${mode}_$$corner.log > /dev/null; \
  done; \
done
endef

# Sign-off's extraction of a routed database. The parasitics check itself
# may fail (it judges the final database); whoever reads the SPEFs stops if
# one is missing.
define signoff_parasitics
signoff run $(SIGNOFF_CONFIG) --only parasitics -j 8 -D chip=$(BUILD) -D database=$(1) \
  --out $(BUILD)/$(1)_signoff > $(LOGS)/$(1)_signoff.log 2>&1 || true
endef

$(BUILD)/7_cts.md5: $(BUILD)/6_place.odb $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/host_hold.tcl $(FLOW_DIR)/report_corner.tcl \
                    $(STAGE_TCL) FORCE
	@$(stamp)
$(BUILD)/7_cts.odb: $(BUILD)/7_cts.md5
	@mkdir -p $(LOGS)
	$(OPENROAD) $(FLOW_DIR)/cts.tcl 2>&1 | tee $(LOGS)/7_cts.log > /dev/null
	$(OPENROAD) $(FLOW_DIR)/host_hold.tcl 2>&1 | tee $(LOGS)/7_host_hold.log > /dev/null
	$(call corner_reports,cts,$@,estimate)

$(BUILD)/8_groute.md5: $(BUILD)/7_cts.odb $(FLOW_DIR)/global_route.tcl $(STAGE_TCL) FORCE
	@$(stamp)
$(BUILD)/8_groute.odb: $(BUILD)/8_groute.md5
	@mkdir -p $(LOGS)
	$(OPENROAD) $(FLOW_DIR)/global_route.tcl 2>&1 | tee $(LOGS)/8_groute.log > /dev/null

$(BUILD)/8_route.md5: $(BUILD)/8_groute.odb $(FLOW_DIR)/route.tcl $(FLOW_DIR)/report_corner.tcl $(STAGE_TCL) FORCE
	@$(stamp)
$(BUILD)/8_route.odb: $(BUILD)/8_route.md5
	@mkdir -p $(LOGS)
	$(OPENROAD) $(FLOW_DIR)/route.tcl 2>&1 | tee $(LOGS)/8_route.log > /dev/null
	$(call signoff_parasitics,8_route)
	$(call corner_reports,route,$@,$(BUILD)/8_route_signoff/parasitics)

# Three ECO rounds and a sizing round, one script for all four, each on
# sign-off's own extraction of the database before it. The sizing round
# writes final.odb with its DEF for sign-off and the layout.
define eco_round
ECO_ROUND=$(1) ECO_PARASITICS=$(BUILD)/$(2)_signoff/parasitics $(OPENROAD) $(FLOW_DIR)/eco.tcl 2>&1 \
  | tee $(LOGS)/$(3).log > /dev/null
$(call signoff_parasitics,$(3))
endef

$(BUILD)/9_eco.md5: $(BUILD)/8_route.odb $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/report_corner.tcl $(STAGE_TCL) FORCE
	@$(stamp)
$(BUILD)/9_eco.odb: $(BUILD)/9_eco.md5
	@mkdir -p $(LOGS)
	$(call eco_round,1,8_route,9_eco)
	$(call corner_reports,eco,$@,$(BUILD)/9_eco_signoff/parasitics)

$(BUILD)/10_eco.md5: $(BUILD)/9_eco.odb $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/report_corner.tcl $(STAGE_TCL) FORCE
	@$(stamp)
$(BUILD)/10_eco.odb: $(BUILD)/10_eco.md5
	@mkdir -p $(LOGS)
	$(call eco_round,2,9_eco,10_eco)
	$(call corner_reports,eco2,$@,$(BUILD)/10_eco_signoff/parasitics)

$(BUILD)/11_eco.md5: $(BUILD)/10_eco.odb $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/report_corner.tcl $(STAGE_TCL) FORCE
	@$(stamp)
$(BUILD)/11_eco.odb: $(BUILD)/11_eco.md5
	@mkdir -p $(LOGS)
	$(call eco_round,3,10_eco,11_eco)
	$(call corner_reports,eco3,$@,$(BUILD)/11_eco_signoff/parasitics)

# In an ECO build the final database comes from the ECO's own stages
ifeq ($(ECO),)
$(BUILD)/12_eco.md5: $(BUILD)/11_eco.odb $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/report_corner.tcl $(STAGE_TCL) FORCE
	@$(stamp)
$(BUILD)/12_eco.odb: $(BUILD)/12_eco.md5
	@mkdir -p $(LOGS)
	$(call eco_round,4,11_eco,12_eco)
	$(call corner_reports,eco4,$@,$(BUILD)/12_eco_signoff/parasitics,$(MODES))

# A core_clk arm whose branches routing left late gets leg buffers and moves
# into the logic (flow/clock_arm.tcl), on sign-off's extraction of the sizing
# round; with no late arm the database is copied unchanged. The stage writes
# final.odb with its DEF.
$(BUILD)/13_arm.md5: $(BUILD)/12_eco.odb $(FLOW_DIR)/clock_arm.tcl $(FLOW_DIR)/report_corner.tcl $(STAGE_TCL) FORCE
	@$(stamp)
$(BUILD)/13_arm.odb: $(BUILD)/13_arm.md5
	@mkdir -p $(LOGS)
	ARM_PARASITICS=$(BUILD)/12_eco_signoff/parasitics $(OPENROAD) $(FLOW_DIR)/clock_arm.tcl 2>&1 \
	  | tee $(LOGS)/13_arm.log > /dev/null
	$(call signoff_parasitics,13_arm)
	$(call corner_reports,arm,$@,$(BUILD)/13_arm_signoff/parasitics,$(MODES))

# A net with a pin over its slew limit on sign-off's extraction of the arm
# stage gets a buffer at its driver and is routed afresh (flow/slew_eco.tcl);
# with none the database is copied unchanged. A changed layout is written to
# final.odb with its DEF.
$(BUILD)/14_slew.md5: $(BUILD)/13_arm.odb $(FLOW_DIR)/slew_eco.tcl $(FLOW_DIR)/report_corner.tcl $(STAGE_TCL) FORCE
	@$(stamp)
$(BUILD)/14_slew.odb: $(BUILD)/14_slew.md5
	@mkdir -p $(LOGS)
	SLEW_PARASITICS=$(BUILD)/13_arm_signoff/parasitics $(OPENROAD) $(FLOW_DIR)/slew_eco.tcl 2>&1 \
	  | tee $(LOGS)/14_slew.log > /dev/null
	$(call signoff_parasitics,14_slew)
	$(call corner_reports,slew,$@,$(BUILD)/14_slew_signoff/parasitics,$(MODES))
LAST_STAGE_DB := $(BUILD)/14_slew.odb
LAST_STAGE    := slew
else
include eco/layout.mk
LAST_STAGE_DB := $(BUILD)/12_eco.odb
LAST_STAGE    := eco
endif

# Layout: the DEF streamed with the kit's layouts, then the kit's seal ring
# and top-metal fill, then the own Metal1 to Metal5 fill and the own Activ
# and GatPoly fill. The kit's Activ fill takes far too long at this die
# size, and its metal fill left the logic under the windows' 25%. The
# streaming step writes the keep-out's box, and every fill step leaves the
# layers below TopMetal2 empty inside it.
KLAYOUT_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KLAYOUT     := PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_KIT) klayout -n sg13g2 -zz
DIE_SIDE     = $$(awk '/^DIEAREA/ {print $$7 / 1000}' $(BUILD)/final.def)

$(BUILD)/final.md5: $(LAST_STAGE_DB) $(FLOW_DIR)/gds.py $(FLOW_DIR)/fill_metal.py $(FLOW_DIR)/fill_feol.py FORCE
	@$(stamp)
$(BUILD)/final.gds: $(BUILD)/final.md5
	@mkdir -p $(LOGS)
	$(PYTHON_EXE) $(FLOW_DIR)/gds.py > $(LOGS)/9_gds.log 2>&1
	$(KLAYOUT) -r $(KLAYOUT_KIT)/tech/scripts/sealring.py -rd input=$(BUILD)/final_stream.gds \
	  -rd width=$(DIE_SIDE) -rd height=$(DIE_SIDE) -rd output=$(BUILD)/final_sealed.gds >> $(LOGS)/9_gds.log 2>&1
	$(KLAYOUT) -r $(KLAYOUT_KIT)/tech/scripts/filler.py -rd output_file=$(BUILD)/final_topmetal.gds \
	  -rd no_activ -rd no_metal $(BUILD)/final_sealed.gds >> $(LOGS)/9_gds.log 2>&1
	$(PYTHON_EXE) $(FLOW_DIR)/fill_metal.py $(BUILD)/final_topmetal.gds $(BUILD)/final_metal.gds \
	  $(BUILD)/keepout.txt >> $(LOGS)/9_gds.log 2>&1
	$(PYTHON_EXE) $(FLOW_DIR)/fill_feol.py $(BUILD)/final_metal.gds $@.tmp $(BUILD)/keepout.txt >> $(LOGS)/9_gds.log 2>&1
	mv $@.tmp $@

# ============================================================================
# Checks
# ============================================================================
.PHONY: check-constraints check-floorplan check-floorplan-selftest check-pad-vias flow-ci

MODES := func shift bist

check-constraints: $(BUILD)/5_gplace.odb
	@mkdir -p $(LOGS)
	for mode in $(MODES); do \
	  CHECK_DB=$< SDC=constraints/$(TOP).$$mode.sdc MODE=$$mode \
	    $(OPENROAD) $(FLOW_DIR)/check_constraints.tcl 2>&1 | tee $(LOGS)/check_constraints_$$mode.log > /dev/null; \
	done

CHECK_DB ?= $(BUILD)/5_gplace.odb

check-floorplan: $(CHECK_DB)
	@mkdir -p $(LOGS)
	CHECK_DB=$(CHECK_DB) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log | grep -E "^(MISS|FLOORPLAN|utilization|scan)"

# No supply TopVia2 array over a pad's own cuts (the pads are black boxes to
# sign-off's decks); on the final database once it exists
PAD_VIAS_DB ?= $(if $(wildcard $(BUILD)/final.odb),$(BUILD)/final.odb,$(BUILD)/4_pdn.odb)
.PHONY: check-pad-vias
check-pad-vias: $(BUILD)/4_pdn.odb
	@mkdir -p $(LOGS)
	PAD_VIAS_DB=$(PAD_VIAS_DB) $(OPENROAD) scripts/check_pad_vias.tcl 2>&1 | tee $(LOGS)/check_pad_vias.log | grep -E "^(MISS|PAD VIAS)"

SELFTEST := $(BUILD)/selftest

check-floorplan-selftest: $(BUILD)/5_gplace.odb
	@mkdir -p $(SELFTEST)
	SOURCE_DB=$< BAD_DB=$(SELFTEST)/pad_via_over_cuts.odb $(OPENROAD) tests/cases/pad_via_over_cuts.tcl \
	  > $(SELFTEST)/make_pad_via_case.log 2>&1
	if PAD_VIAS_DB=$(SELFTEST)/pad_via_over_cuts.odb $(OPENROAD) scripts/check_pad_vias.tcl > $(SELFTEST)/pad_vias.log 2>&1; then \
	  echo "check_pad_vias passed a TopVia2 array over a VDD pad's own cuts"; exit 1; fi
	grep "^MISS VDD TopVia2 array at .* over the cuts of pad" $(SELFTEST)/pad_vias.log
	@echo "check_pad_vias fails on the TopVia2 array over the pad's cuts, as it must"
	SOURCE_DB=$< BAD_DB=$(SELFTEST)/sram_moved.odb $(OPENROAD) tests/cases/sram_moved.tcl > $(SELFTEST)/make_case.log 2>&1
	if CHECK_DB=$(SELFTEST)/sram_moved.odb $(OPENROAD) scripts/check_floorplan.tcl > $(SELFTEST)/check.log 2>&1; then \
	  echo "check_floorplan passed a database with a moved and a flipped SRAM"; exit 1; fi
	grep -q "^MISS SRAMs: .* at (" $(SELFTEST)/check.log
	grep -q "^MISS SRAMs: .* is MX, planned R0" $(SELFTEST)/check.log
	grep "^MISS" $(SELFTEST)/check.log
	@echo "check_floorplan fails on the moved and flipped SRAM, as it must"
	SOURCE_DB=$< BAD_DB=$(SELFTEST)/lockup_bypassed.odb $(OPENROAD) tests/cases/lockup_bypassed.tcl > $(SELFTEST)/make_lockup_case.log 2>&1
	if CHECK_DB=$(SELFTEST)/lockup_bypassed.odb $(OPENROAD) scripts/check_floorplan.tcl > $(SELFTEST)/lockup_check.log 2>&1; then \
	  echo "check_floorplan passed a chain that ends on a falling-edge flop without its lockup latch"; exit 1; fi
	grep "^MISS scan: chain .* without a lockup latch" $(SELFTEST)/lockup_check.log
	@echo "check_floorplan fails on the bypassed lockup latch, as it must"

# Synthesis through global placement, then every check that needs no route
flow-ci:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory gplace check-constraints check-floorplan check-pad-vias; \
	echo "flow-ci wall time $$(( $$(date +%s) - start )) s"

# Run-table figures of each stage reached. Placement has ideal clocks and
# one session; from the tree on, setup is the slow corner's and hold the
# worse of the slow and fast corners, each judged in a session of its own.
# Spare cells by cluster and function, free and used
.PHONY: spare-cells
SPARE_DB ?= $(BUILD)/final.odb
spare-cells: $(SPARE_DB)
	@mkdir -p $(BUILD)/reports
	CHECK_DB=$(SPARE_DB) REPORT=$(BUILD)/reports/spare_cells.txt $(OPENROAD) scripts/spare_cells.tcl \
	  > $(LOGS)/spare_cells.log 2>&1 || { tail -5 $(LOGS)/spare_cells.log; exit 1; }
	@cat $(BUILD)/reports/spare_cells.txt

.PHONY: run-table
run-table:
	@cd $(BUILD)/reports && { \
	  printf "%-6s %9s %10s %9s %9s %7s %10s %10s\n" stage "WNS (ns)" "TNS (ns)" "hold (ns)" overflow DRC "area um2" instances; \
	  for stage in place cts route eco eco2 eco3 eco4 arm slew; do \
	    [ -f figures_$$stage.txt ] || continue; \
	    awk -v stage=$$stage ' \
	      FILENAME ~ /^figures/ { value[$$1] = $$2 } \
	      FILENAME ~ /_slow_timing/ && $$1 == "setup_wns_ns" { value["setup_wns_ns"] = $$2 } \
	      FILENAME ~ /_slow_timing/ && $$1 == "setup_tns_ns" { value["setup_tns_ns"] = $$2 } \
	      FILENAME ~ /_(slow|fast)_timing/ && $$1 == "hold_wns_ns" { hold = (hold == "" || $$2 < hold) ? $$2 : hold } \
	      END { if (hold != "") value["hold_wns_ns"] = hold; \
	        printf "%-6s %9s %10s %9s %9s %7s %10s %10s\n", stage, value["setup_wns_ns"], value["setup_tns_ns"], \
	          value["hold_wns_ns"], value["gr_overflow"], value["drc_markers"], value["cell_area_um2"], value["cell_instances"] }' \
	      figures_$$stage.txt $$(ls $${stage}_slow_timing.txt $${stage}_fast_timing.txt 2>/dev/null); \
	  done; } | tee run_table.txt

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The layout is rebuilt from whichever stage changed, then judged by the
# sign-off command and by the project's own checks. Both always run, and
# either one's failure fails the target.
include scripts/own.mk
include scripts/layers.mk
include eco/eco.mk
include eco/bench.mk

SIGNOFF_CONFIG := signoff/$(NAME).toml

.PHONY: signoff own-checks
own-checks: $(OWN_CHECKS) check-pad-vias

# A closing run renews runs/signoff.csv: make signoff SIGNOFF_FLAGS=--record
SIGNOFF_FLAGS ?=

# The IR feed points are written from the routed database into the sources
# file that the configuration includes (committed with each closing run)
POWER_SOURCES := signoff/$(NAME).sources.toml

.PHONY: power-sources
power-sources: $(LAST_STAGE_DB)
	@mkdir -p $(LOGS)
	SOURCES_DB=$(BUILD)/final.odb SOURCES_OUT=$(POWER_SOURCES) $(OPENROAD) scripts/power_sources.tcl 2>&1 \
	  | tee $(LOGS)/power_sources.log | grep "^power_sources"

# The hand-off views are built first, so that sign-off compares them with
# the committed copies
include scripts/handoff.mk

handoff: power-sources
own-selftests: handoff-lef-selftest

# An ECO build also needs its patched RTL's synthesis and bench, and is
# compared with its base
ECO_CHECKS := $(if $(ECO),compare-layers eco-base-sums eco-unit-bench eco-unit-bench-base)

signoff: $(BUILD)/final.gds power-sources $(if $(ECO),$(BUILD)/1_synth.v eco-tb)
	@mkdir -p $(LOGS)
	@status=0; \
	$(MAKE) --no-print-directory handoff || status=1; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) 2>&1 | tee $(LOGS)/signoff.log || status=1; \
	$(MAKE) --no-print-directory -k own-checks $(ECO_CHECKS) || status=1; \
	$(MAKE) --no-print-directory path-groups scan-nets flow-gap clock-rule-tracks spare-cells $(if $(COUNT),sram-surroundings) || status=1; \
	$(MAKE) --no-print-directory sram-enable-check SRAM_CHECK_MODELS=$(OWN_SIGNOFF)/bench/models.sv || status=1; \
	$(MAKE) --no-print-directory run-table; \
	exit $$status

# ----------------------------------------------------------------------------
# Protocol models (outside CI, about five minutes)
# ----------------------------------------------------------------------------
.PHONY: model model-selftest
model:
	$(MAKE) -C models model

model-selftest:
	$(MAKE) -C models model-selftest

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The function checks run on the sources alone; the early run holds the
# placed database's constraints to the specification's limits in every mode.
CI_OUT := build/ci$(VARIANT)

.PHONY: ci ci-function ci-early
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants,faults --out $(CI_OUT)/function

ci-early: $(BUILD)/5_gplace.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/5_gplace.odb

# SRAM enables around each BIST_EN change (design review R4). The bound
# assertions reach inside the design, which the sign-off bench refuses, so
# they are built apart, with the pad and SRAM models that the bench run wrote.
SRAM_CHECK_MODELS ?= $(CI_OUT)/function/bench/models.sv
SRAM_CHECK_BUILD  := build/sram_checks$(VARIANT)
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["bench"]["files"]))')

.PHONY: sram-enable-check
sram-enable-check:
	@test -f $(SRAM_CHECK_MODELS) || { echo "no bench models $(SRAM_CHECK_MODELS): run the bench first"; exit 2; }
	@mkdir -p $(SRAM_CHECK_BUILD)
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --timescale 1ns/1ps --top-module sfrx_tb -Mdir $(SRAM_CHECK_BUILD)/obj -j 4 \
	  $(addprefix -D,$(RTL_DEFINES)) $(SRAM_CHECK_MODELS) $(RTL_FILES) $(BENCH_FILES) tb/sram_enable_checks.sv > $(SRAM_CHECK_BUILD)/build.log 2>&1
	for run in "bist +seed=8" "hazards +seed=12"; do \
	  $(SRAM_CHECK_BUILD)/obj/Vsfrx_tb +test=$${run% *} $${run#* } +period_ns=9.434 \
	    > $(SRAM_CHECK_BUILD)/$${run% *}.log 2>&1 || { grep -m 3 "Error" $(SRAM_CHECK_BUILD)/$${run% *}.log; \
	    echo "SRAM ENABLE CHECK FAIL: $${run% *}"; exit 1; }; \
	  grep -q "^BENCH PASS" $(SRAM_CHECK_BUILD)/$${run% *}.log || { echo "SRAM ENABLE CHECK FAIL: $${run% *} did not pass"; exit 1; }; \
	done
	@echo "SRAM ENABLE CHECK PASS: bist and hazards runs, 4 assertions on $(CHANNELS) SRAMs"

# ----------------------------------------------------------------------------
# Faults of the ten-channel checks (outside CI, about two and a half minutes)
# ----------------------------------------------------------------------------
# Each patch breaks one item that only ten channels show. It is applied to a
# copy of rtl/, the bench is built at ten channels as sign-off builds it, and
# the named run must fail with the named message. A patch that does not
# apply, a build that fails and a run that passes all fail the target.
FAULT_DIR    ?= tests/faults
FAULT_NAMES  ?= id_count enable_reset bist_fail_high host_chan_high
FAULT_BUILD  ?= build/faults
FAULT_MODELS ?= build/ci_c10/function/bench/models.sv

fault_run_id_count        ?= registers +seed=7
fault_run_enable_reset    ?= registers +seed=7 +error_limit=1000
fault_run_bist_fail_high  ?= bist +seed=8
fault_run_host_chan_high  ?= registers +seed=7
fault_kill_id_count       ?= ID: register 000 reads
fault_kill_enable_reset   ?= CHAN_ENABLE reset value: register 003 reads
fault_kill_bist_fail_high ?= march with inverted expectation: STATUS reads
fault_kill_host_chan_high ?= on channel 0 with no committed frame

.PHONY: fault-checks
fault-checks: $(addprefix fault-check-,$(FAULT_NAMES))
	@echo "FAULT CHECKS PASS: $(words $(FAULT_NAMES)) faults killed at 10 channels"

fault-check-%:
	@test -f $(FAULT_MODELS) || { echo "no bench models $(FAULT_MODELS): run make ci-derivative first"; exit 2; }
	@test -n "$(fault_run_$*)" -a -n "$(fault_kill_$*)" || { echo "FAULT CHECK FAIL: no run or message for $*"; exit 1; }
	rm -rf $(FAULT_BUILD)/$*
	mkdir -p $(FAULT_BUILD)/$*
	cp -r rtl $(FAULT_BUILD)/$*/rtl
	patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(FAULT_BUILD)/$* < $(FAULT_DIR)/$*.patch \
	  || { echo "FAULT CHECK FAIL: $* does not apply"; exit 1; }
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -DSFRX_CHANNELS=10 --x-initial unique --x-assign unique \
	  --output-groups 4 --output-split-cfuncs 1000 \
	  --cc --main --exe --prefix Vbench --top-module sfrx_tb -o bench -Mdir $(FAULT_BUILD)/$*/obj -Itb -I$(FAULT_BUILD)/$*/rtl \
	  $(FAULT_MODELS) $(patsubst rtl/%,$(FAULT_BUILD)/$*/rtl/%,$(RTL_FILES)) $(BENCH_FILES) > $(FAULT_BUILD)/$*/build.log 2>&1
	$(MAKE) -s -C $(FAULT_BUILD)/$*/obj -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> $(FAULT_BUILD)/$*/build.log 2>&1
	run="$(fault_run_$*)"; \
	$(FAULT_BUILD)/$*/obj/bench +test=$${run%% *} $${run#* } +period_ns=9.434 > $(FAULT_BUILD)/$*/run.log 2>&1 || true; \
	if grep -q "^BENCH PASS" $(FAULT_BUILD)/$*/run.log; then echo "FAULT CHECK FAIL: $* survives the $${run%% *} run"; exit 1; fi; \
	grep "^BENCH FAIL" $(FAULT_BUILD)/$*/run.log | grep -m 1 -F "$(fault_kill_$*)" \
	  || { echo "FAULT CHECK FAIL: $* not caught by its check in the $${run%% *} run"; exit 1; }
	@echo "FAULT CHECK PASS: $* killed by the $(word 1,$(fault_run_$*)) run"

# The ten-channel derivative's function checks and SRAM enable check
.PHONY: ci-derivative
ci-derivative:
	$(MAKE) --no-print-directory CHANNELS=10 ci-function sram-enable-check

ci: ci-function flow-ci ci-early duty-term duty-term-selftest check-floorplan-selftest flow-gap-selftest clock-rule-vias-selftest \
    sram-enable-check handoff-lef-selftest ci-derivative
