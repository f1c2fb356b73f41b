# supply drop and current density at 1.25 times the sign-off power
# The check reads the ir results of a sign-off run, so a run with power and ir
# must come first, for example with --only power,ir.
POWER_GRID_SIGNOFF ?= $(BUILD)/signoff/minorca
POWER_GRID_DIR := $(BUILD)/power_grid
POWER_GRID_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
POWER_GRID_SHAPES = $(POWER_GRID_DIR)/$(notdir $(POWER_GRID_SIGNOFF)).shapes.txt
POWER_GRID_CHECK = python3 checks/power_grid/check.py

.PHONY: check-power-grid check-power-grid-bad
check-power-grid: SHELL := /bin/bash
check-power-grid: $(POWER_GRID_SHAPES)
	$(POWER_GRID_CHECK) $(POWER_GRID_SIGNOFF) $< $(POWER_GRID_LEF) | tee $(POWER_GRID_DIR)/report.txt; \
	  exit $${PIPESTATUS[0]}

$(POWER_GRID_SHAPES): $(POWER_GRID_SIGNOFF)/layout/final.odb checks/power_grid/shapes.tcl
	@mkdir -p $(POWER_GRID_DIR)
	POWER_GRID_DB=$< POWER_GRID_SHAPES=$@ openroad -no_init -threads 1 -exit checks/power_grid/shapes.tcl \
	  > $@.log 2>&1 || { tail -n 30 $@.log; exit 1; }

# the check must fail on currents 20 times the real ones, and on drops 10 times the real ones
POWER_GRID_BAD := $(POWER_GRID_DIR)/bad
check-power-grid-bad: SHELL := /bin/bash
check-power-grid-bad: $(POWER_GRID_SHAPES)
	@rm -rf $(POWER_GRID_BAD) && mkdir -p $(POWER_GRID_BAD)/current/ir $(POWER_GRID_BAD)/drop/ir
	@for net in VDD VSS; do \
	  awk -F, -v OFS=, 'NR > 1 { $$7 = $$7 * 20 } 1' $(POWER_GRID_SIGNOFF)/ir/$$net.current.csv > $(POWER_GRID_BAD)/current/ir/$$net.current.csv; \
	  cp $(POWER_GRID_SIGNOFF)/ir/$$net.voltage.csv $(POWER_GRID_BAD)/current/ir/; \
	  cp $(POWER_GRID_SIGNOFF)/ir/$$net.current.csv $(POWER_GRID_BAD)/drop/ir/; \
	done
	@awk -F, -v OFS=, 'NR > 1 { $$6 = 1.2 - 10 * (1.2 - $$6) } 1' $(POWER_GRID_SIGNOFF)/ir/VDD.voltage.csv > $(POWER_GRID_BAD)/drop/ir/VDD.voltage.csv
	@awk -F, -v OFS=, 'NR > 1 { $$6 = 10 * $$6 } 1' $(POWER_GRID_SIGNOFF)/ir/VSS.voltage.csv > $(POWER_GRID_BAD)/drop/ir/VSS.voltage.csv
	$(call expect_failure,check-power-grid-bad,currents 20 times too high,$(POWER_GRID_CHECK) $(POWER_GRID_BAD)/current $< $(POWER_GRID_LEF) > $(POWER_GRID_BAD)/current.txt)
	$(call expect_failure,check-power-grid-bad,drops 10 times too deep,$(POWER_GRID_CHECK) $(POWER_GRID_BAD)/drop $< $(POWER_GRID_LEF) > $(POWER_GRID_BAD)/drop.txt)
