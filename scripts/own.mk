# ============================================================================
# own.mk : the project's own sign-off checks and their self-tests
# ============================================================================

BUILD        ?= build/chip
OWN_BUILD    ?= build/own$(VARIANT)
OWN_FLOW_DIR ?= flow
OWN_OPENROAD ?= openroad -no_init -exit
OWN_DB       ?= $(BUILD)/final.odb
OWN_SIGNOFF  ?= build/signoff/$(NAME)
OWN_CHAINS   ?= $(BASE_BUILD)/reports/scan_chains.txt
OWN_GDS      ?= $(BUILD)/final.gds
OWN_DEF      ?= $(BUILD)/final.def
OWN_PYTHON   ?= $(PYTHON_EXE)

# 1 lets the clock checks read an unrouted database with estimated wires
OWN_ALLOW_ESTIMATE ?= 0

# Current files of the sustained run and of a BIST power run
EM_CURRENTS      ?= $(OWN_SIGNOFF)/ir
EM_BIST_CURRENTS ?= build/signoff/$(NAME)-bist/ir

# Netlists: sign-off's final one once it exists, else the placed database's
# for the chains and the synthesized one for the reset simulation
OWN_FINAL_NETLIST := $(OWN_SIGNOFF)/layout/final.v
SCAN_NETLIST  ?= $(if $(wildcard $(OWN_FINAL_NETLIST)),$(OWN_FINAL_NETLIST),$(OWN_BUILD)/scan/6_place.v)
XPROP_NETLIST ?= $(if $(wildcard $(OWN_FINAL_NETLIST)),$(OWN_FINAL_NETLIST),$(BUILD)/1_synth.v)

TREE_CORNERS := slow typ fast
TREE_MODES   := func shift bist

OWN_CHECKS    := clock-rule-vias em-grid em-grid-bist clock-trunk clock-trunk-tree clock-tree clock-tree-signoff scan-shift xprop-reset xprop-reset-netlist \
                 floorplan-routed signal-layers keepout-gds macro-cuts duty-term
OWN_SELFTESTS := flow-gap-selftest clock-rule-vias-selftest em-grid-selftest clock-trunk-selftest clock-trunk-tree-selftest clock-tree-selftest scan-shift-selftest xprop-reset-selftest \
                 signal-layers-selftest keepout-gds-selftest macro-cuts-selftest duty-term-selftest

# Each check's log is kept, its summary lines are shown and its own exit
# status is the recipe's
own_run = mkdir -p $(OWN_BUILD); status=0; $(1) > $(OWN_BUILD)/$(2).log 2>&1 || status=$$?; \
  grep -E '^($(3)|MISS)' $(OWN_BUILD)/$(2).log || true; exit $$status

.PHONY: $(OWN_CHECKS) $(OWN_SELFTESTS) own-selftests

# ============================================================================
# Checks
# ============================================================================
em-grid:
	@$(call own_run,FLOW_DIR=$(OWN_FLOW_DIR) EM_DB=$(OWN_DB) EM_CURRENTS=$(EM_CURRENTS) EM_WINDOW=sustained \
	  EM_REPORT=$(OWN_BUILD)/em_grid.rpt $(OWN_OPENROAD) scripts/em_grid.tcl,em_grid,em_grid|EM GRID)

# The BIST window's currents come from a power run of its own
bist-power:
	signoff run $(SIGNOFF_CONFIG) --only power,ir -D activity=test=bist,seed=8 -D activity_mode=bist \
	  --out build/signoff/$(NAME)-bist

em-grid-bist: bist-power
	@$(call own_run,FLOW_DIR=$(OWN_FLOW_DIR) EM_DB=$(OWN_DB) EM_CURRENTS=$(EM_BIST_CURRENTS) EM_WINDOW=BIST \
	  EM_REPORT=$(OWN_BUILD)/em_grid_bist.rpt $(OWN_OPENROAD) scripts/em_grid.tcl,em_grid_bist,em_grid|EM GRID)

clock-trunk:
	@$(call own_run,FLOW_DIR=$(OWN_FLOW_DIR) ALLOW_ESTIMATE=$(OWN_ALLOW_ESTIMATE) TRUNK_DB=$(OWN_DB) TRUNK_SDC=constraints/sfrx_chip.func.sdc \
	  TRUNK_REPORT=$(OWN_BUILD)/clock_trunk.rpt $(OWN_OPENROAD) scripts/clock_trunk.tcl,clock_trunk,clock_trunk|CLOCK TRUNK)

# The same check on each input clock's trunk followed through its single
# buffers to the first net that fans out: for core_clk the tree stage's
# root, trunk and tap nets
clock-trunk-tree:
	@$(call own_run,FLOW_DIR=$(OWN_FLOW_DIR) ALLOW_ESTIMATE=$(OWN_ALLOW_ESTIMATE) TRUNK_FOLLOW=1 TRUNK_DB=$(OWN_DB) \
	  TRUNK_SDC=constraints/sfrx_chip.func.sdc TRUNK_REPORT=$(OWN_BUILD)/clock_trunk_tree.rpt $(OWN_OPENROAD) scripts/clock_trunk.tcl,clock_trunk_tree,clock_trunk|CLOCK TRUNK)

# One session for each corner and mode. The first mode of a corner extracts
# its SPEF and the others read it.
clock-tree:
	@mkdir -p $(OWN_BUILD)/clock_tree
	@status=0; \
	for corner in $(TREE_CORNERS); do \
	  for mode in $(TREE_MODES); do \
	    log=$(OWN_BUILD)/clock_tree/$${mode}_$$corner.log; \
	    FLOW_DIR=$(OWN_FLOW_DIR) ALLOW_ESTIMATE=$(OWN_ALLOW_ESTIMATE) TREE_DB=$(OWN_DB) TREE_MODE=$$mode TREE_SDC=constraints/sfrx_chip.$$mode.sdc \
	      TREE_CORNER=$$corner TREE_SPEF=$(OWN_BUILD)/clock_tree/$$corner.spef \
	      TREE_REPORT=$(OWN_BUILD)/clock_tree/$${mode}_$$corner.rpt \
	      $(OWN_OPENROAD) scripts/clock_tree.tcl > $$log 2>&1 || status=1; \
	    grep -E '^(clock_tree|MISS|CLOCK TREE)' $$log || status=1; \
	  done; \
	done; \
	exit $$status

# The same measurement on sign-off's own extraction of each corner
signoff_spef.slow := slow_1p08V_125C
signoff_spef.typ  := typ_1p20V_25C
signoff_spef.fast := fast_1p32V_m40C

clock-tree-signoff:
	@mkdir -p $(OWN_BUILD)/clock_tree_signoff
	@status=0; \
	for corner in $(TREE_CORNERS); do \
	  spef=$$(case $$corner in slow) echo $(signoff_spef.slow);; typ) echo $(signoff_spef.typ);; fast) echo $(signoff_spef.fast);; esac); \
	  for mode in $(TREE_MODES); do \
	    log=$(OWN_BUILD)/clock_tree_signoff/$${mode}_$$corner.log; \
	    FLOW_DIR=$(OWN_FLOW_DIR) TREE_DB=$(OWN_DB) TREE_MODE=$$mode TREE_SDC=constraints/sfrx_chip.$$mode.sdc \
	      TREE_CORNER=$$corner TREE_SPEF=$(OWN_SIGNOFF)/parasitics/$$spef.spef TREE_SPEF_GIVEN=1 \
	      TREE_REPORT=$(OWN_BUILD)/clock_tree_signoff/$${mode}_$$corner.rpt \
	      $(OWN_OPENROAD) scripts/clock_tree.tcl > $$log 2>&1 || status=1; \
	    grep -E '^(clock_tree|MISS|CLOCK TREE)' $$log || status=1; \
	  done; \
	done; \
	exit $$status

$(OWN_BUILD)/scan/6_place.v: $(BUILD)/6_place.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_OUT=$@ $(OWN_OPENROAD) scripts/write_netlist.tcl > $(@D)/write_netlist.log 2>&1

scan-shift: $(SCAN_NETLIST)
	@$(call own_run,python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(OWN_CHAINS) \
	  --build $(OWN_BUILD)/scan/run,scan_shift,scan_shift|SCAN SHIFT)

xprop-reset:
	@$(call own_run,python3 scripts/xprop_reset.py --design $(DESIGN) --build $(OWN_BUILD)/xprop/rtl,xprop_reset,xprop_reset|XPROP RESET)

# CI's floorplan and scan check, on the routed database
floorplan-routed:
	@$(call own_run,CHECK_DB=$(OWN_DB) FLOW_DIR=$(OWN_FLOW_DIR) BUILD=$(BUILD) $(OWN_OPENROAD) scripts/check_floorplan.tcl,floorplan_routed,FLOORPLAN|utilization|scan)

xprop-reset-netlist:
	@$(call own_run,python3 scripts/xprop_reset.py --netlist $(XPROP_NETLIST) --build $(OWN_BUILD)/xprop/netlist,xprop_reset_netlist,xprop_reset|XPROP RESET)

# Signal and clock routing on Metal1 to Metal5, read from the wires, since
# sign-off's top-layer count takes each port's bond pad for a net
signal-layers:
	@$(call own_run,LAYERS_DB=$(OWN_DB) $(OWN_OPENROAD) scripts/check_signal_layers.tcl,signal_layers,signal_layers|SIGNAL LAYERS)

# Nothing below TopMetal2 in the keep-out of the final layout
keepout-gds:
	@$(call own_run,$(OWN_PYTHON) scripts/check_keepout_gds.py --gds $(OWN_GDS) --def $(OWN_DEF),keepout_gds,keepout_gds|KEEPOUT GDS)

# The kit's main and maximal decks on windows around the pads and SRAMs,
# which sign-off reads as black boxes
MACRO_CUTS_THREADS ?= 8
macro-cuts:
	@$(call own_run,$(OWN_PYTHON) scripts/check_macro_cuts.py $(OWN_GDS) $(TOP) $(OWN_BUILD)/macro_cuts \
	  --threads $(MACRO_CUTS_THREADS),macro_cuts,[0-9]+ windows|main|maximal|  |MACRO CUTS)

# ============================================================================
# Reports
# ============================================================================
# Worst path of each path group and crossing bound at the slow corner, timed
# with sign-off's own libraries, database, extraction and SDC
PATH_GROUP_MODES := func bist

.PHONY: path-groups
path-groups:
	@mkdir -p $(OWN_BUILD); status=0; \
	for mode in $(PATH_GROUP_MODES); do \
	  FLOW_DIR=$(OWN_FLOW_DIR) PATHS_MODE=$$mode PATHS_TIMING=$(OWN_SIGNOFF)/timing/$$mode/slow_1p08V_125C \
	  $(if $(COUNT),PATHS_SRAM_READ=1) \
	    PATHS_REPORT=$(OWN_BUILD)/path_groups_$$mode.rpt $(OWN_OPENROAD) scripts/path_groups.tcl \
	    > $(OWN_BUILD)/path_groups_$$mode.log 2>&1 || status=1; \
	  grep -E '^path_groups' $(OWN_BUILD)/path_groups_$$mode.log || status=1; \
	done; \
	exit $$status

# Routed wire over, beside and above each SRAM off the columns
.PHONY: sram-surroundings
sram-surroundings:
	@$(call own_run,python3 scripts/sram_surroundings.py --def $(OWN_DEF) --report $(OWN_BUILD)/sram_surroundings.txt,sram_surroundings,sram_surroundings|gen_channel|SRAM SURROUNDINGS)

# Scan-in and scan-out wire of each chain
.PHONY: scan-nets
scan-nets:
	@$(call own_run,SCAN_DB=$(OWN_DB) FLOW_DIR=$(OWN_FLOW_DIR) $(OWN_OPENROAD) scripts/scan_nets.tcl,scan_nets,scan_nets|SCAN NETS)

# The flow's last timing against sign-off's, mode by mode, and its worst
# setup path point by point
.PHONY: flow-gap flow-gap-selftest
flow-gap:
	@$(call own_run,python3 scripts/flow_gap.py --reports $(BUILD)/reports --stage $(LAST_STAGE) --signoff $(OWN_SIGNOFF) \
	  --out $(OWN_BUILD)/flow_gap.txt,flow_gap,FLOW GAP)

# Double-cut vias from Via2 to Via4 and short pin tapers on the clock-rule nets
.PHONY: clock-rule-vias clock-rule-vias-selftest
CLOCK_RULE_LEFS := --lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef

clock-rule-vias:
	@$(call own_run,python3 scripts/clock_rule_vias.py --def $(OWN_DEF) $(CLOCK_RULE_LEFS) \
	  --report $(OWN_BUILD)/clock_rule_vias.txt,clock_rule_vias,CLOCK RULE VIAS)

# Tracks taken by the clock-rule nets around the tap and in the pin channels
.PHONY: clock-rule-tracks
clock-rule-tracks:
	@$(call own_run,python3 scripts/clock_rule_tracks.py --def $(OWN_DEF) \
	  --report $(OWN_BUILD)/clock_rule_tracks.txt,clock_rule_tracks,CLOCK RULE TRACKS)

# ============================================================================
# Self-tests
# ============================================================================
# Each builds a bad input from the placed or synthesized design and passes
# only if its check fails there for the reason that was planted.
OWN_CASES := $(OWN_BUILD)/selftest

own-selftests: $(OWN_SELFTESTS)

# One rule net of the case has a single-cut Via2 and another a 40 um Metal3
# taper, and each must fail the check
clock-rule-vias-selftest:
	@mkdir -p $(OWN_CASES)
	@if python3 scripts/clock_rule_vias.py --def tests/cases/clock_rule_vias_faults.def $(CLOCK_RULE_LEFS) \
	  --report $(OWN_CASES)/clock_rule_vias.txt > $(OWN_CASES)/clock_rule_vias.log; then \
	  echo "clock_rule_vias passed a single-cut Via2 on a rule net"; exit 1; fi
	@grep "^MISS rule_net_single: single-cut Via2_YX" $(OWN_CASES)/clock_rule_vias.log
	@grep "^MISS rule_net_taper: taper Metal3 40.00 um" $(OWN_CASES)/clock_rule_vias.log
	@if grep -q "rule_net_double\|default_net" $(OWN_CASES)/clock_rule_vias.log; then \
	  echo "clock_rule_vias counted a double-cut or default net as a miss"; exit 1; fi
	@echo "clock_rule_vias fails on the single-cut Via2 and the 40 um Metal3 taper, as it must"

# The case holds run R23's figures, which agree. One sign-off figure is
# moved by 0.2 ns, then one point of the path, and each must fail.
FLOW_GAP_CASE := tests/cases/flow_gap

flow-gap-selftest:
	@mkdir -p $(OWN_CASES)
	python3 scripts/flow_gap.py --reports $(FLOW_GAP_CASE)/reports --signoff $(FLOW_GAP_CASE)/signoff \
	  --out $(OWN_CASES)/flow_gap_good.txt > $(OWN_CASES)/flow_gap_good.log
	rm -rf $(OWN_CASES)/flow_gap_bad && cp -r $(FLOW_GAP_CASE)/signoff $(OWN_CASES)/flow_gap_bad
	python3 -c 'import json, sys; p = sys.argv[1]; d = json.load(open(p)); \
	  d["figures"]["hold_slack_shift_fast_1p32V_m40C_ns"] += 0.2; json.dump(d, open(p, "w"))' \
	  $(OWN_CASES)/flow_gap_bad/report.json
	@if python3 scripts/flow_gap.py --reports $(FLOW_GAP_CASE)/reports --signoff $(OWN_CASES)/flow_gap_bad \
	  --out $(OWN_CASES)/flow_gap_bad.txt > $(OWN_CASES)/flow_gap_bad.log; then \
	  echo "flow_gap passed a hold gap of 0.2 ns"; exit 1; fi
	@grep "^MISS hold shift fast gap" $(OWN_CASES)/flow_gap_bad.log
	cp -r $(FLOW_GAP_CASE)/signoff/. $(OWN_CASES)/flow_gap_bad/
	sed -i 's/^\(.*\) 2\.0018 \^ core_clk_registers_north_west/\1 2.3018 ^ core_clk_registers_north_west/' \
	  $(OWN_CASES)/flow_gap_bad/timing/func/slow_1p08V_125C/setup.rpt
	sed -i 's/^\( *\)0\.2702   slack/\1-0.0298   slack/' $(OWN_CASES)/flow_gap_bad/timing/func/slow_1p08V_125C/setup.rpt
	@if python3 scripts/flow_gap.py --reports $(FLOW_GAP_CASE)/reports --signoff $(OWN_CASES)/flow_gap_bad \
	  --out $(OWN_CASES)/flow_gap_bad.txt > $(OWN_CASES)/flow_gap_path.log; then \
	  echo "flow_gap passed a path 0.3 ns apart"; exit 1; fi
	@grep "^MISS worst path slack" $(OWN_CASES)/flow_gap_path.log
	@echo "flow_gap fails on a 0.2 ns hold gap and on a path 0.3 ns apart, as it must"

em-grid-selftest: $(BUILD)/6_place.odb
	@mkdir -p $(OWN_CASES)
	SOURCE_DB=$< CASE_DIR=$(OWN_CASES)/em_overload $(OWN_OPENROAD) tests/cases/em_overload.tcl > $(OWN_CASES)/em_overload.log 2>&1
	@if FLOW_DIR=$(OWN_FLOW_DIR) EM_DB=$< EM_CURRENTS=$(OWN_CASES)/em_overload EM_WINDOW=case \
	  EM_REPORT=$(OWN_CASES)/em_grid.rpt $(OWN_OPENROAD) scripts/em_grid.tcl > $(OWN_CASES)/em_grid.log 2>&1; then \
	  echo "em_grid passed currents with an overloaded Metal5 strap"; exit 1; fi
	@grep "^MISS VDD Metal5" $(OWN_CASES)/em_grid.log
	@echo "em_grid fails on the overloaded Metal5 strap, as it must"

clock-trunk-selftest: $(BUILD)/6_place.odb
	@mkdir -p $(OWN_CASES)
	FLOW_DIR=$(OWN_FLOW_DIR) SOURCE_DB=$< BAD_DB=$(OWN_CASES)/trunk_unbuffered.odb \
	  $(OWN_OPENROAD) tests/cases/trunk_unbuffered.tcl > $(OWN_CASES)/trunk_unbuffered.log 2>&1
	@if FLOW_DIR=$(OWN_FLOW_DIR) ALLOW_ESTIMATE=1 TRUNK_DB=$(OWN_CASES)/trunk_unbuffered.odb TRUNK_SDC=constraints/sfrx_chip.func.sdc \
	  TRUNK_REPORT=$(OWN_CASES)/clock_trunk.rpt $(OWN_OPENROAD) scripts/clock_trunk.tcl > $(OWN_CASES)/clock_trunk.log 2>&1; then \
	  echo "clock_trunk passed registers hung on the core_clk pad"; exit 1; fi
	@grep -m 3 "^MISS core_clk" $(OWN_CASES)/clock_trunk.log
	@echo "clock_trunk fails on the unbuffered core_clk trunk, as it must"

# The core_clk pad's net passes once a buffer stands between it and the
# registers (lane_clk's registers still hang on its pad in this placed
# database); the followed check must find the registers behind that buffer
clock-trunk-tree-selftest: clock-trunk-selftest
	FLOW_DIR=$(OWN_FLOW_DIR) SOURCE_DB=$(OWN_CASES)/trunk_unbuffered.odb BAD_DB=$(OWN_CASES)/trunk_one_buffer.odb \
	  $(OWN_OPENROAD) tests/cases/trunk_one_buffer.tcl > $(OWN_CASES)/trunk_one_buffer.log 2>&1
	-FLOW_DIR=$(OWN_FLOW_DIR) ALLOW_ESTIMATE=1 TRUNK_DB=$(OWN_CASES)/trunk_one_buffer.odb TRUNK_SDC=constraints/sfrx_chip.func.sdc \
	  TRUNK_REPORT=$(OWN_CASES)/clock_trunk_pad.rpt $(OWN_OPENROAD) scripts/clock_trunk.tcl > $(OWN_CASES)/clock_trunk_pad.log 2>&1
	@grep -q "^clock_trunk core_clk" $(OWN_CASES)/clock_trunk_pad.log
	@if grep "^MISS core_clk" $(OWN_CASES)/clock_trunk_pad.log; then \
	  echo "clock_trunk without following already misses on core_clk"; exit 1; fi
	@if FLOW_DIR=$(OWN_FLOW_DIR) ALLOW_ESTIMATE=1 TRUNK_FOLLOW=1 TRUNK_DB=$(OWN_CASES)/trunk_one_buffer.odb TRUNK_SDC=constraints/sfrx_chip.func.sdc \
	  TRUNK_REPORT=$(OWN_CASES)/clock_trunk_tree.rpt $(OWN_OPENROAD) scripts/clock_trunk.tcl > $(OWN_CASES)/clock_trunk_tree.log 2>&1; then \
	  echo "clock_trunk with TRUNK_FOLLOW passed registers behind one buffer"; exit 1; fi
	@grep -m 3 "^MISS core_clk" $(OWN_CASES)/clock_trunk_tree.log
	@echo "clock_trunk with TRUNK_FOLLOW fails on the registers behind one buffer, as it must"

clock-tree-selftest: $(BUILD)/6_place.odb
	@mkdir -p $(OWN_CASES)
	FLOW_DIR=$(OWN_FLOW_DIR) SOURCE_DB=$< BAD_DB=$(OWN_CASES)/clock_detour.odb \
	  $(OWN_OPENROAD) tests/cases/clock_detour.tcl > $(OWN_CASES)/clock_detour.log 2>&1
	@if FLOW_DIR=$(OWN_FLOW_DIR) ALLOW_ESTIMATE=1 TREE_DB=$(OWN_CASES)/clock_detour.odb TREE_MODE=func \
	  TREE_SDC=constraints/sfrx_chip.func.sdc TREE_CORNER=slow TREE_SPEF=$(OWN_CASES)/clock_tree/slow.spef \
	  TREE_REPORT=$(OWN_CASES)/clock_tree/func_slow.rpt $(OWN_OPENROAD) scripts/clock_tree.tcl > $(OWN_CASES)/clock_tree.log 2>&1; then \
	  echo "clock_tree passed a register behind ten delay cells"; exit 1; fi
	@grep "^MISS func slow core_clk: insertion delay .* at u_core.u_host_tx.divider_sample_q_reg/CLK" $(OWN_CASES)/clock_tree.log
	@echo "clock_tree fails on the delayed register, as it must"

scan-shift-selftest: $(BUILD)/6_place.odb
	@mkdir -p $(OWN_CASES)
	FLOW_DIR=$(OWN_FLOW_DIR) SOURCE_DB=$< BAD_NETLIST=$(OWN_CASES)/scan_short.v \
	  $(OWN_OPENROAD) tests/cases/scan_short.tcl > $(OWN_CASES)/scan_short.log 2>&1
	@if python3 scripts/scan_shift.py --netlist $(OWN_CASES)/scan_short.v --chains $(OWN_CHAINS) \
	  --build $(OWN_CASES)/scan > $(OWN_CASES)/scan_shift.log 2>&1; then \
	  echo "scan_shift passed a chain one register short"; exit 1; fi
	@grep "^scan_shift chain 3 .* arrives after" $(OWN_CASES)/scan_shift.log
	@echo "scan_shift fails on the short chain, as it must"

xprop-reset-selftest: $(BUILD)/1_synth.v
	@mkdir -p $(OWN_CASES)
	python3 tests/cases/xprop_unreset.py $< $(OWN_CASES)/xprop_unreset.v > $(OWN_CASES)/xprop_unreset.log 2>&1
	@if python3 scripts/xprop_reset.py --netlist $(OWN_CASES)/xprop_unreset.v \
	  --build $(OWN_CASES)/xprop > $(OWN_CASES)/xprop_reset.log 2>&1; then \
	  echo "xprop_reset passed a host_valid register without reset"; exit 1; fi
	@grep "host_valid unknown" $(OWN_CASES)/xprop_reset.log
	@echo "xprop_reset fails on the unreset host_valid register, as it must"

signal-layers-selftest: $(OWN_DB)
	@mkdir -p $(OWN_CASES)
	FLOW_DIR=$(OWN_FLOW_DIR) SOURCE_DB=$< BAD_DB=$(OWN_CASES)/signal_wire_topmetal.odb \
	  $(OWN_OPENROAD) tests/cases/signal_wire_topmetal.tcl > $(OWN_CASES)/signal_wire_topmetal.log 2>&1
	@if LAYERS_DB=$(OWN_CASES)/signal_wire_topmetal.odb $(OWN_OPENROAD) scripts/check_signal_layers.tcl \
	  > $(OWN_CASES)/signal_layers.log 2>&1; then \
	  echo "check_signal_layers passed a signal net with a TopMetal1 segment"; exit 1; fi
	@grep "^MISS .*: special wire on TopMetal1 at" $(OWN_CASES)/signal_layers.log
	@echo "check_signal_layers fails on the TopMetal1 segment, as it must"

# A TopVia2 array over a VDD pad's own cuts, judged on the VDD pads' windows
# by the main deck alone
macro-cuts-selftest: $(OWN_GDS)
	@mkdir -p $(OWN_CASES)
	$(OWN_PYTHON) tests/cases/pad_via_array.py $(OWN_GDS) $(TOP) $(OWN_CASES)/pad_via_array.gds \
	  > $(OWN_CASES)/pad_via_array.log 2>&1
	@if $(OWN_PYTHON) scripts/check_macro_cuts.py $(OWN_CASES)/pad_via_array.gds $(TOP) $(OWN_CASES)/macro_cuts \
	  --cells '^sg13g2_IOPadVdd$$' --decks main --threads $(MACRO_CUTS_THREADS) > $(OWN_CASES)/macro_cuts.log 2>&1; then \
	  echo "check_macro_cuts passed a TopVia2 array over a pad's own cuts"; exit 1; fi
	@grep "^MISS main TV2.a" $(OWN_CASES)/macro_cuts.log
	@grep "^MISS main TV2.b" $(OWN_CASES)/macro_cuts.log
	@echo "check_macro_cuts fails on the TopVia2 array over the pad's cuts, as it must"

keepout-gds-selftest: $(OWN_GDS) $(OWN_DEF)
	@mkdir -p $(OWN_CASES)
	$(OWN_PYTHON) tests/cases/keepout_shape.py $(OWN_GDS) $(OWN_DEF) $(OWN_CASES)/keepout_shape.gds \
	  > $(OWN_CASES)/keepout_shape.log 2>&1
	@if $(OWN_PYTHON) scripts/check_keepout_gds.py --gds $(OWN_CASES)/keepout_shape.gds --def $(OWN_DEF) \
	  > $(OWN_CASES)/keepout_gds.log 2>&1; then \
	  echo "check_keepout_gds passed a Metal3 rectangle in the keep-out"; exit 1; fi
	@grep "^MISS keep-out: 30/0 Metal3.drawing: 1 shapes inside" $(OWN_CASES)/keepout_gds.log
	@echo "check_keepout_gds fails on the Metal3 rectangle, as it must"

# ============================================================================
# Wire-pair extraction
# ============================================================================
# Coupling, capacitance and resistance of wire pairs from sign-off's pattern
# rules, the kit's magic-derived rules, magic itself and the magic deck's
# formula: the two Metal3 pairs and the clock rule's pairs on Metal2 to Metal5
TWO_WIRES_BUILD         ?= build/two_wires
TWO_WIRES_KIT           ?= $(PDK_ROOT)/ihp-sg13g2
TWO_WIRES_SIGNOFF_RULES ?= $(TWO_WIRES_KIT)/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
TWO_WIRES_MAGIC_RULES   ?= $(TWO_WIRES_KIT)/libs.tech/librelane/openrcx/ihp-sg13g2.nom.magic.rules
TWO_WIRES_TECH_LEF      ?= $(TWO_WIRES_KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef

.PHONY: two-wire-extraction
two-wire-extraction:
	@rm -rf $(TWO_WIRES_BUILD) && mkdir -p $(TWO_WIRES_BUILD)
	python3 -B tests/cases/two_wires_clock_rule.py $(TWO_WIRES_TECH_LEF) $(TWO_WIRES_BUILD)/two_wires_clock_rule.def
	python3 -B scripts/extract_two_wires.py --def tests/cases/two_wires_metal3.def \
	  --def $(TWO_WIRES_BUILD)/two_wires_clock_rule.def --tech-lef $(TWO_WIRES_TECH_LEF) \
	  --signoff-rules $(TWO_WIRES_SIGNOFF_RULES) --magic-rules $(TWO_WIRES_MAGIC_RULES) \
	  --magicrc $(TWO_WIRES_KIT)/libs.tech/magic/ihp-sg13g2.magicrc \
	  --magic-tech $(TWO_WIRES_KIT)/libs.tech/magic/ihp-sg13g2-extract.tech \
	  --build $(TWO_WIRES_BUILD) --report runs/two_wires.txt

# ============================================================================
# core_clk duty-cycle term
# ============================================================================
# Runs on the placed database in CI. The self-test strips the term from a
# copy of the constraints, which the check must then fail.
.PHONY: duty-term duty-term-func duty-term-bist duty-term-selftest
DUTY_DB ?= $(BUILD)/5_gplace.odb

duty-term: duty-term-func duty-term-bist

duty-term-func duty-term-bist: duty-term-%: $(DUTY_DB)
	@$(call own_run,FLOW_DIR=$(OWN_FLOW_DIR) DUTY_DB=$(DUTY_DB) DUTY_MODE=$* DUTY_REPORT=$(OWN_BUILD)/duty_term_$*.txt \
	  $(OWN_OPENROAD) scripts/check_duty_term.tcl,duty_term_$*,DUTY TERM)

duty-term-selftest: $(DUTY_DB)
	@rm -rf $(OWN_CASES)/duty_term && mkdir -p $(OWN_CASES)/duty_term/constraints
	@cp constraints/*.sdc $(OWN_CASES)/duty_term/constraints/
	@sed -i -e '/core_duty_shift/d' -e '/^foreach {from_edge to_edge}/,/^}/d' $(OWN_CASES)/duty_term/constraints/clocks.sdc
	@sed -i '/core_duty_shift/d' $(OWN_CASES)/duty_term/constraints/host.sdc
	@if grep -q 'core_duty_shift\|from_edge' $(OWN_CASES)/duty_term/constraints/*.sdc; then \
	  echo "duty term self-test: the term is still in the stripped copy"; exit 1; fi
	@if (cd $(OWN_CASES)/duty_term && FLOW_DIR=$(CURDIR)/$(OWN_FLOW_DIR) DUTY_DB=$(CURDIR)/$(DUTY_DB) DUTY_MODE=func \
	  DUTY_REPORT=duty_term.txt $(OWN_OPENROAD) $(CURDIR)/scripts/check_duty_term.tcl > duty_term.log 2>&1); then \
	  echo "check_duty_term passed constraints without the duty-cycle term"; exit 1; fi
	@grep -q "^DUTY TERM FAIL: func, 6 checks" $(OWN_CASES)/duty_term/duty_term.log || { \
	  echo "check_duty_term did not report all 6 missing terms"; tail -5 $(OWN_CASES)/duty_term/duty_term.log; exit 1; }
	@echo "DUTY TERM SELFTEST PASS: 6 of 6 missing terms reported in mode func"
