# supply drop and current density of both peak workloads, each at 1.25 times its own core-supply power
# The check reads the power and ir results of the whole sign-off run (BIST) and of the storm's
# own run (make power-storm), which must both come from the same database.
POWER_GRID_SIGNOFF ?= $(BUILD)/signoff/$(CHIP)
POWER_GRID_STORM ?= $(BUILD)/signoff/$(CHIP)_storm
POWER_GRID_RUNS = bist=$(POWER_GRID_SIGNOFF) storm=$(POWER_GRID_STORM)
POWER_GRID_DIR := $(BUILD)/power_grid
POWER_GRID_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
POWER_GRID_SHAPES = $(POWER_GRID_DIR)/$(notdir $(POWER_GRID_SIGNOFF)).shapes.txt
POWER_GRID_CHECK = python3 checks/power_grid/check.py $(POWER_GRID_SHAPES) $(POWER_GRID_LEF)

# storm workload, power and drop only
.PHONY: power-storm
power-storm:
	signoff run signoff/$(CHIP)_storm.toml --only power,ir -j $(THREADS) --out $(POWER_GRID_STORM)

.PHONY: check-power-grid check-power-grid-bad drop-pictures
check-power-grid: SHELL := /bin/bash
check-power-grid: $(POWER_GRID_SHAPES)
	$(POWER_GRID_CHECK) $(POWER_GRID_RUNS) | tee $(POWER_GRID_DIR)/report.txt; exit $${PIPESTATUS[0]}

$(POWER_GRID_SHAPES): $(POWER_GRID_SIGNOFF)/layout/final.odb checks/power_grid/shapes.tcl
	@mkdir -p $(POWER_GRID_DIR)
	POWER_GRID_DB=$< POWER_GRID_SHAPES=$@ openroad -no_init -threads 1 -exit checks/power_grid/shapes.tcl \
	  > $@.log 2>&1 || { tail -n 30 $@.log; exit 1; }

# Each workload in turn gets currents 20 times the real ones, then drops 10 times the real ones,
# beside the other workload's real results. The check must fail on all four.
POWER_GRID_BAD := $(POWER_GRID_DIR)/bad
check-power-grid-bad: SHELL := /bin/bash
check-power-grid-bad: $(POWER_GRID_SHAPES)
	@rm -rf $(POWER_GRID_BAD)
	@set -e; for run in $(POWER_GRID_RUNS); do \
	  name=$${run%%=*}; real=$$(realpath $${run#*=}); \
	  for case in current drop; do \
	    mkdir -p $(POWER_GRID_BAD)/$$name-$$case/ir; \
	    ln -s $$real/report.json $(POWER_GRID_BAD)/$$name-$$case/; \
	    for file in $$real/ir/*.log $$real/ir/*.csv; do ln -s $$file $(POWER_GRID_BAD)/$$name-$$case/ir/; done; \
	  done; \
	  for net in VDD VSS; do \
	    rm $(POWER_GRID_BAD)/$$name-current/ir/$$net.current.csv; \
	    awk -F, -v OFS=, 'NR > 1 { $$7 = $$7 * 20 } 1' $$real/ir/$$net.current.csv > $(POWER_GRID_BAD)/$$name-current/ir/$$net.current.csv; \
	    rm $(POWER_GRID_BAD)/$$name-drop/ir/$$net.voltage.csv; \
	  done; \
	  awk -F, -v OFS=, 'NR > 1 { $$6 = 1.2 - 10 * (1.2 - $$6) } 1' $$real/ir/VDD.voltage.csv > $(POWER_GRID_BAD)/$$name-drop/ir/VDD.voltage.csv; \
	  awk -F, -v OFS=, 'NR > 1 { $$6 = 10 * $$6 } 1' $$real/ir/VSS.voltage.csv > $(POWER_GRID_BAD)/$$name-drop/ir/VSS.voltage.csv; \
	done
	$(call expect_failure,check-power-grid-bad,BIST currents 20 times too high,$(POWER_GRID_CHECK) bist=$(POWER_GRID_BAD)/bist-current storm=$(POWER_GRID_STORM) > $(POWER_GRID_BAD)/bist-current.txt)
	$(call expect_failure,check-power-grid-bad,BIST drops 10 times too deep,$(POWER_GRID_CHECK) bist=$(POWER_GRID_BAD)/bist-drop storm=$(POWER_GRID_STORM) > $(POWER_GRID_BAD)/bist-drop.txt)
	$(call expect_failure,check-power-grid-bad,storm currents 20 times too high,$(POWER_GRID_CHECK) bist=$(POWER_GRID_SIGNOFF) storm=$(POWER_GRID_BAD)/storm-current > $(POWER_GRID_BAD)/storm-current.txt)
	$(call expect_failure,check-power-grid-bad,storm drops 10 times too deep,$(POWER_GRID_CHECK) bist=$(POWER_GRID_SIGNOFF) storm=$(POWER_GRID_BAD)/storm-drop > $(POWER_GRID_BAD)/storm-drop.txt)
	@grep -h '^power grid' $(POWER_GRID_BAD)/*.txt

# static drop of each rail over the core, at the worse workload
drop-pictures: $(POWER_GRID_SHAPES)
	python3 -B checks/power_grid/drop_map.py $< $(RUNS) $(POWER_GRID_RUNS)
