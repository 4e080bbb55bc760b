# Project checks beyond sign-off

# The speed grade whose level the workload activity and the power figures rest on: GRADE=115 (design.json, the
# default) or GRADE=125 (design_fast.json). The level's design file gives the workload run's vectors (its +vectors,
# else the testbench's default tests/cases/bench/workload.vec) and the clk period, and each grade has a checks folder
# of its own. ACTIVITY_VECTORS and ACTIVITY_PERIOD_NS may still be set by hand.
GRADE          ?= 115
ifeq ($(GRADE),115)
CHECK_LEVEL    ?= design.json
CHECKS_DIR     ?= build/checks
else ifeq ($(GRADE),125)
CHECK_LEVEL    ?= design_fast.json
CHECKS_DIR     ?= build/checks_fast
else
$(error GRADE is 115 or 125, not $(GRADE))
endif
CHECK_LEVEL_WORKLOAD := $(shell python3 -c 'import json, re, sys; d = json.load(open(sys.argv[1])); \
  runs = [r for r in d["bench"]["plusargs"] if re.search(r"(^| )\+test=workload( |$$)", r)]; \
  v = re.search(r"\+vectors=(\S+)", runs[0]) if runs else None; \
  print(v.group(1) if v else "tests/cases/bench/workload.vec", "%.3f" % d["clocks"][0]["period_ns"])' $(CHECK_LEVEL) 2>/dev/null)
ACTIVITY_VECTORS   ?= $(word 1,$(CHECK_LEVEL_WORKLOAD))
ACTIVITY_PERIOD_NS ?= $(word 2,$(CHECK_LEVEL_WORKLOAD))
ifeq ($(strip $(ACTIVITY_VECTORS)$(ACTIVITY_PERIOD_NS)),)
$(error checks: $(CHECK_LEVEL) gives no workload run or clk period)
endif
CHECK_POWER_ENV = POWER_VECTORS=$(ACTIVITY_VECTORS) POWER_PERIOD_NS=$(ACTIVITY_PERIOD_NS)

CHECK_THREADS  ?= 3
CHECK_STAGES    = 6_final 5_route 4_cts 3_place
CHECK_STAGE    ?= $(firstword $(foreach stage,$(CHECK_STAGES),$(wildcard $(RESULTS)/$(stage).odb)))
CHECK_ODB       = $(CHECKS_DIR)/stage/stage.odb
CHECK_SPEF      = $(CHECKS_DIR)/stage/stage.spef
CHECK_SYNTH     = $(CHECKS_DIR)/stage/synth.v
CHECK_NETLIST   = $(CHECKS_DIR)/stage/spc_chip_sim.v
# The grade's clk period reaches constraints/func.sdc in every layout check
CHECK_ENV       = SPC_ROOT=$(SPC_ROOT) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 CLK_PERIOD_NS=$(ACTIVITY_PERIOD_NS)
CHECK_LAYOUT    = $(LAYOUT_TOOL) -threads $(CHECK_THREADS) -exit
BOARD_CASES    ?= po_clk1_data10 po_clk10_data1 po_clk1_data7 po_clk7_data1 ph_edge3p0
BOARD_CORNERS   = slow typ fast
BOARD_RESET    ?= 2
CHECK_TARGETS  ?= check-reset4 check-clock check-power check-power-breakdown check-board check-board-settings check-scan \
                  check-top-layer check-decap check-targets
DECAP_CELLS     = sg13g2_decap_8 0.0355 sg13g2_decap_4 0.0179
DECAP_TARGET_PF = $(shell sed -n 's/^export DECAP_TARGET_PF *= *//p' flow/config.mk)

.PHONY: checks $(CHECK_TARGETS) check-stage check-power-breakdown

# Run every check, write each one's verdict to verdicts.txt and list the ones that failed
checks:
	@mkdir -p $(CHECKS_DIR); rm -f $(CHECKS_DIR)/verdicts.txt; failed=""; for check in $(CHECK_TARGETS); do \
	  echo "== $$check"; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check; then verdict=pass; \
	  else verdict=FAIL; failed="$$failed $$check"; fi; \
	  echo "$$check $$verdict" >> $(CHECKS_DIR)/verdicts.txt; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: FAILED:$$failed"; exit 1; fi; echo "checks: all passed"

# Copy the latest stage, so that every figure comes from one database while the flow goes on. The stage is
# named by its file and date instead of being a prerequisite, so that no check ever starts the flow. The
# synthesised netlist is the flow's own copy from the run that made the stage.
ifneq ($(CHECK_STAGE),)
CHECK_STAGE_STAMP = $(CHECKS_DIR)/stage/$(notdir $(CHECK_STAGE))-$(shell date -r $(CHECK_STAGE) +%Y%m%d%H%M%S).copied
else
CHECK_STAGE_STAMP = $(CHECKS_DIR)/stage/no-stage
endif

check-stage: $(CHECK_ODB)

$(CHECK_ODB): $(CHECK_STAGE_STAMP) ;

$(CHECK_STAGE_STAMP):
	@[ -n "$(CHECK_STAGE)" ] || { echo "checks: no stage database in $(RESULTS)"; exit 1; }
	@[ $(RESULTS)/1_2_yosys.v -ot $(CHECK_STAGE) ] || { echo "checks: synthesis is newer than $(CHECK_STAGE)"; exit 1; }
	mkdir -p $(dir $@)
	rm -f $(dir $@)*.copied $(CHECK_SPEF)
	cp $(CHECK_STAGE) $(CHECK_ODB).part
	cp $(RESULTS)/1_2_yosys.v $(CHECK_SYNTH)
	if [ -f $(basename $(CHECK_STAGE)).spef ] && [ $(basename $(CHECK_STAGE)).spef -nt $(CHECK_STAGE) ]; then \
	  cp $(basename $(CHECK_STAGE)).spef $(CHECK_SPEF); fi
	mv $(CHECK_ODB).part $(CHECK_ODB)
	@echo "checks: stage $(CHECK_STAGE) of $$(date -r $(CHECK_STAGE) '+%Y-%m-%d %H:%M'), parasitics" \
	  "$$([ -f $(CHECK_SPEF) ] && echo 'from its SPEF' || echo 'not extracted')" | tee $(dir $@)source.txt
	touch $@

$(CHECK_NETLIST): $(CHECK_ODB) flow/sim_netlist.tcl
	SIM_ODB=$(CHECK_ODB) SIM_NETLIST=$(abspath $@) $(CHECK_LAYOUT) flow/sim_netlist.tcl > $@.log 2>&1 \
	  || { tail -5 $@.log; exit 1; }
	@grep "^Netlist:" $@.log

$(CHECKS_DIR)/stage/stage.def: $(CHECK_ODB) flow/stage_def.tcl
	STAGE_ODB=$(CHECK_ODB) STAGE_DEF=$(abspath $@) $(CHECK_LAYOUT) flow/stage_def.tcl > $@.log 2>&1 \
	  || { tail -5 $@.log; exit 1; }

# Four-state reset simulation of the RTL, the synthesised netlist and the stage's netlist
check-reset4: $(CHECK_NETLIST)
	@status=0; \
	RESET4_DIR=$(CHECKS_DIR)/reset4 bash tools/reset4.sh rtl || status=1; \
	RESET4_DIR=$(CHECKS_DIR)/reset4 bash tools/reset4.sh netlist $(SYNTH_NETLIST) synth || status=1; \
	RESET4_DIR=$(CHECKS_DIR)/reset4 bash tools/reset4.sh netlist $(CHECK_NETLIST) stage || status=1; \
	exit $$status

# Clock insertion and skew at both corners
check-clock: $(CHECK_ODB) flow/clock_report.tcl flow/stage_parasitics.tcl
	@status=0; for corner in slow fast; do \
	  $(CHECK_ENV) CLOCK_CORNER=$$corner CLOCK_ODB=$(CHECK_ODB) CLOCK_SPEF=$(CHECK_SPEF) \
	    CLOCK_FIGURES=$(CHECKS_DIR)/clock_$$corner.txt \
	    $(CHECK_LAYOUT) flow/clock_report.tcl > $(CHECKS_DIR)/clock_$$corner.log 2>&1 || status=1; \
	  grep -E "^Clock: (insertion|skew|SRAM lead|flop spread|the position|[0-9]+ clock delay|FAILED|passed)|Error" $(CHECKS_DIR)/clock_$$corner.log; \
	done; exit $$status

# Workload activity of the stage's netlist, then power of each window. The bench's verdict on the run goes to
# bench.txt, and the targets check fails the figures unless it passed.
CHECK_ACTIVITY = $(addprefix $(CHECKS_DIR)/activity/,saif/full.saif saif/idle.saif bench.txt activity.txt)

$(CHECK_ACTIVITY) &: $(CHECK_NETLIST) tb/spc_tb.sv $(ACTIVITY_VECTORS) tools/workload_activity.sh \
    scripts/activity_main.cpp scripts/saif_window.py
	ACTIVITY_THREADS=$(CHECK_THREADS) ACTIVITY_VECTORS=$(ACTIVITY_VECTORS) ACTIVITY_PERIOD_NS=$(ACTIVITY_PERIOD_NS) \
	  bash tools/workload_activity.sh $(CHECK_NETLIST) $(CHECKS_DIR)/activity

check-power: $(CHECK_ACTIVITY) flow/power_report.tcl flow/power_load.tcl flow/stage_parasitics.tcl flow/supply_drop.tcl
	@status=0; for window in full idle; do \
	  $(CHECK_ENV) $(CHECK_POWER_ENV) POWER_WINDOW=$$window POWER_ODB=$(CHECK_ODB) POWER_SPEF=$(CHECK_SPEF) \
	    POWER_SAIF=$(CHECKS_DIR)/activity/saif/$$window.saif POWER_FIGURES=$(CHECKS_DIR)/power_$$window.txt \
	    POWER_DROP_DIR=$(CHECKS_DIR)/drop_$$window \
	    $(CHECK_LAYOUT) flow/power_report.tcl > $(CHECKS_DIR)/power_$$window.log 2>&1 || status=1; \
	  grep -E "^Power: (.* window|.*annotated|activity from)|^Drop: |Error" $(CHECKS_DIR)/power_$$window.log; \
	done; exit $$status

# Power of each window by group and by unit from every instance's power, loaded as check-power loads it, then the
# tables of both windows side by side. The groups must add up to report_power's standard cells and total.
check-power-breakdown: $(CHECK_ACTIVITY) flow/power_breakdown.tcl flow/power_load.tcl flow/stage_parasitics.tcl \
    scripts/power_breakdown.py
	@status=0; for window in full idle; do \
	  $(CHECK_ENV) $(CHECK_POWER_ENV) POWER_WINDOW=$$window POWER_ODB=$(CHECK_ODB) POWER_SPEF=$(CHECK_SPEF) \
	    POWER_SAIF=$(CHECKS_DIR)/activity/saif/$$window.saif POWER_INSTANCES=$(CHECKS_DIR)/power_instances_$$window.txt \
	    $(CHECK_LAYOUT) flow/power_breakdown.tcl > $(CHECKS_DIR)/power_breakdown_$$window.log 2>&1 || status=1; \
	  grep -E "^Breakdown: (window|.*instances and)|Error" $(CHECKS_DIR)/power_breakdown_$$window.log; \
	done; \
	[ $$status -eq 0 ] && python3 scripts/power_breakdown.py \
	  --instances $(CHECKS_DIR)/power_instances_full.txt $(CHECKS_DIR)/power_instances_idle.txt \
	  --figures '$(CHECKS_DIR)/power_breakdown_{window}.txt' --rst $(CHECKS_DIR)/power_breakdown.rst || status=1; \
	exit $$status

# Board cases of both links at both corners
check-board: $(CHECK_ODB) flow/board_timing.tcl flow/stage_parasitics.tcl
	@status=0; for board in $(BOARD_CASES); do for corner in slow fast; do \
	  $(CHECK_ENV) BOARD_CASE=$$board BOARD_CORNER=$$corner BOARD_ODB=$(CHECK_ODB) BOARD_SPEF=$(CHECK_SPEF) \
	    BOARD_FIGURES=$(CHECKS_DIR)/board_$${board}_$$corner.txt \
	    $(CHECK_LAYOUT) flow/board_timing.tcl > $(CHECKS_DIR)/board_$${board}_$$corner.log 2>&1 || status=1; \
	  grep -E "^Board: (setup|hold|.*pad rise|.*FAILED|.*passed)|Error" $(CHECKS_DIR)/board_$${board}_$$corner.log; \
	done; done; exit $$status

# PO_DELAY settings over the board loads at every corner, then the table of settings over all three
check-board-settings: $(CHECK_ODB) flow/board_settings.tcl flow/stage_parasitics.tcl scripts/board_settings.py
	@mkdir -p $(CHECKS_DIR); status=0; for corner in $(BOARD_CORNERS); do \
	  $(CHECK_ENV) BOARD_CORNER=$$corner BOARD_ODB=$(CHECK_ODB) BOARD_SPEF=$(CHECK_SPEF) \
	    BOARD_FIGURES=$(CHECKS_DIR)/board_settings_$$corner.txt \
	    $(CHECK_LAYOUT) flow/board_settings.tcl > $(CHECKS_DIR)/board_settings_$$corner.log 2>&1 || status=1; \
	  grep -E "^Board settings: (setting|wrote)|Error" $(CHECKS_DIR)/board_settings_$$corner.log; \
	done; \
	python3 scripts/board_settings.py --figures '$(CHECKS_DIR)/board_settings_{corner}.txt' \
	  --corners $(BOARD_CORNERS) --reset $(BOARD_RESET) --out $(CHECKS_DIR)/board_settings.txt || status=1; \
	exit $$status

# Scan shift through every chain of the stage's netlist
check-scan: $(CHECK_ODB) flow/sim_netlist.tcl scripts/scan_chains.py tests/scan/scan_tb.sv tools/scan_shift.sh
	mkdir -p $(CHECKS_DIR)/scan
	SIM_SCAN_STITCHED=1 SIM_ODB=$(CHECK_ODB) SIM_NETLIST=$(abspath $(CHECKS_DIR)/scan/spc_chip_scan.v) \
	  $(CHECK_LAYOUT) flow/sim_netlist.tcl > $(CHECKS_DIR)/scan/netlist.log 2>&1 \
	  || { tail -5 $(CHECKS_DIR)/scan/netlist.log; exit 1; }
	python3 scripts/scan_chains.py $(CHECKS_DIR)/scan/spc_chip_scan.v --out $(CHECKS_DIR)/scan/chains.txt
	bash tools/scan_shift.sh $(CHECKS_DIR)/scan/spc_chip_scan.v $(CHECKS_DIR)/scan/chains.txt $(CHECKS_DIR)/scan

# No signal or clock wire or via above Metal5 in the stage's routing. Sign-off's own item counts the bond
# pads' TopMetal2 ports as routing, so this check stands in for it.
check-top-layer: $(CHECKS_DIR)/stage/stage.def scripts/check_top_layer.py
	python3 scripts/check_top_layer.py $(CHECKS_DIR)/stage/stage.def --top-layer Metal5 \
	  --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

# Decap capacitance in the stage's layout
check-decap: $(CHECKS_DIR)/stage/stage.def scripts/check_decap.py
	python3 scripts/check_decap.py $(CHECKS_DIR)/stage/stage.def --cells "$(DECAP_CELLS)" --target-pf $(DECAP_TARGET_PF)

# Targets from the layout and the figures above
check-targets: $(CHECKS_DIR)/stage/stage.def
	python3 scripts/check_targets.py --def $(CHECKS_DIR)/stage/stage.def --database $(CHECK_ODB) \
	  --netlist $(CHECK_SYNTH) $(if $(START_NETLIST),--start-netlist $(START_NETLIST)) --clock $(CHECKS_DIR)/clock_slow.txt --clock $(CHECKS_DIR)/clock_fast.txt \
	  --power-full $(CHECKS_DIR)/power_full.txt --power-idle $(CHECKS_DIR)/power_idle.txt \
	  --workload $(CHECKS_DIR)/activity/bench.txt --vectors $(ACTIVITY_VECTORS) --period-ns $(ACTIVITY_PERIOD_NS) \
	  --source $(CHECKS_DIR)/stage/source.txt --out $(CHECKS_DIR)/targets.txt
