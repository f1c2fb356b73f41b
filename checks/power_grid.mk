# supply drop and current density of both peak workloads at the slow, typical and fast corners,
# each at 1.25 times its own core-supply power
# At the typical corner the check reads the whole sign-off run (BIST) and the storm's own run
# (make power-storm), and at the others a power and drop run of each workload. All six must
# come from the same database.
POWER_GRID_SIGNOFF ?= $(BUILD)/signoff/$(CHIP)
POWER_GRID_STORM ?= $(BUILD)/signoff/$(CHIP)_storm
power_grid_folder = $(BUILD)/signoff/$(CHIP)_$(1)_$(2)
POWER_GRID_RUNS = bist.typical=$(POWER_GRID_SIGNOFF) storm.typical=$(POWER_GRID_STORM) \
  $(foreach workload,bist storm,$(foreach corner,slow fast,$(workload).$(corner)=$(call power_grid_folder,$(workload),$(corner))))
POWER_GRID_DIR := $(BUILD)/power_grid
POWER_GRID_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
POWER_GRID_SHAPES = $(POWER_GRID_DIR)/$(notdir $(POWER_GRID_SIGNOFF)).shapes.txt
POWER_GRID_LIMITS := signoff/$(CHIP).limits.toml
POWER_GRID_CHECK = python3 checks/power_grid/check.py $(POWER_GRID_SHAPES) $(POWER_GRID_LEF) $(POWER_GRID_LIMITS)

# storm workload, power and drop only
.PHONY: power-storm
power-storm:
	signoff run signoff/$(CHIP)_storm.toml --only power,ir -j $(THREADS) --out $(POWER_GRID_STORM)

# both workloads at the slow and fast corners, power and drop only
POWER_GRID_CONFIG_bist = signoff/$(CHIP).toml
POWER_GRID_CONFIG_storm = signoff/$(CHIP)_storm.toml
POWER_GRID_CORNER_slow := slow_1p08V_125C
POWER_GRID_CORNER_fast := fast_1p32V_m40C

define power_grid_corner
.PHONY: power-$(1)-$(2)
power-$(1)-$(2):
	signoff run $$(POWER_GRID_CONFIG_$(1)) -D supply_corner=$$(POWER_GRID_CORNER_$(2)) --only power,ir -j $$(THREADS) \
	  --out $$(call power_grid_folder,$(1),$(2))
endef
$(foreach workload,bist storm,$(foreach corner,slow fast,$(eval $(call power_grid_corner,$(workload),$(corner)))))

.PHONY: power-corners
power-corners: power-bist-slow power-bist-fast power-storm-slow power-storm-fast

.PHONY: check-power-grid check-power-grid-bad drop-pictures
check-power-grid: SHELL := /bin/bash
check-power-grid: $(POWER_GRID_SHAPES)
	$(POWER_GRID_CHECK) $(POWER_GRID_RUNS) | tee $(POWER_GRID_DIR)/report.txt; exit $${PIPESTATUS[0]}

$(POWER_GRID_SHAPES): $(POWER_GRID_SIGNOFF)/layout/final.odb checks/power_grid/shapes.tcl
	@mkdir -p $(POWER_GRID_DIR)
	POWER_GRID_DB=$< POWER_GRID_SHAPES=$@ openroad -no_init -threads 1 -exit checks/power_grid/shapes.tcl \
	  > $@.log 2>&1 || { tail -n 30 $@.log; exit 1; }

# Each case gives one run currents 20 times the real ones or drops 10 times the real ones,
# beside the other five runs' real results. The check must fail on all six cases.
POWER_GRID_BAD := $(POWER_GRID_DIR)/bad
POWER_GRID_BAD_CASES := bist.typical-current bist.typical-drop storm.typical-current storm.typical-drop \
  bist.slow-drop storm.fast-current
power_grid_with = $(foreach run,$(POWER_GRID_RUNS),$(if $(filter $(1)=%,$(run)),$(1)=$(POWER_GRID_BAD)/$(1)-$(2),$(run)))
check-power-grid-bad: SHELL := /bin/bash
check-power-grid-bad: $(POWER_GRID_SHAPES)
	@rm -rf $(POWER_GRID_BAD)
	@set -e; for case in $(POWER_GRID_BAD_CASES); do \
	  label=$${case%-*}; bad=$(POWER_GRID_BAD)/$$case; real=; \
	  for run in $(POWER_GRID_RUNS); do \
	    if [ $${run%%=*} = $$label ]; then real=$$(realpath $${run#*=}); fi; \
	  done; \
	  mkdir -p $$bad/ir; \
	  ln -s $$real/report.json $$bad/; \
	  for file in $$real/ir/*.log $$real/ir/*.csv; do ln -s $$file $$bad/ir/; done; \
	  if [ $${case##*-} = current ]; then \
	    for net in VDD VSS; do \
	      rm $$bad/ir/$$net.current.csv; \
	      awk -F, -v OFS=, 'NR > 1 { $$7 = $$7 * 20 } 1' $$real/ir/$$net.current.csv > $$bad/ir/$$net.current.csv; \
	    done; \
	  else \
	    supply=$$(awk '/^Supply voltage/ { print $$4 }' $$real/ir/VDD.log); \
	    [ -n "$$supply" ] || { echo "$$real/ir/VDD.log: no supply voltage"; exit 2; }; \
	    rm $$bad/ir/VDD.voltage.csv $$bad/ir/VSS.voltage.csv; \
	    awk -F, -v OFS=, -v supply=$$supply 'NR > 1 { $$6 = supply - 10 * (supply - $$6) } 1' \
	      $$real/ir/VDD.voltage.csv > $$bad/ir/VDD.voltage.csv; \
	    awk -F, -v OFS=, 'NR > 1 { $$6 = 10 * $$6 } 1' $$real/ir/VSS.voltage.csv > $$bad/ir/VSS.voltage.csv; \
	  fi; \
	done
	$(call expect_failure,check-power-grid-bad,typical BIST currents 20 times too high,$(POWER_GRID_CHECK) $(call power_grid_with,bist.typical,current) > $(POWER_GRID_BAD)/bist.typical-current.txt)
	$(call expect_failure,check-power-grid-bad,typical BIST drops 10 times too deep,$(POWER_GRID_CHECK) $(call power_grid_with,bist.typical,drop) > $(POWER_GRID_BAD)/bist.typical-drop.txt)
	$(call expect_failure,check-power-grid-bad,typical storm currents 20 times too high,$(POWER_GRID_CHECK) $(call power_grid_with,storm.typical,current) > $(POWER_GRID_BAD)/storm.typical-current.txt)
	$(call expect_failure,check-power-grid-bad,typical storm drops 10 times too deep,$(POWER_GRID_CHECK) $(call power_grid_with,storm.typical,drop) > $(POWER_GRID_BAD)/storm.typical-drop.txt)
	$(call expect_failure,check-power-grid-bad,slow BIST drops 10 times too deep,$(POWER_GRID_CHECK) $(call power_grid_with,bist.slow,drop) > $(POWER_GRID_BAD)/bist.slow-drop.txt)
	$(call expect_failure,check-power-grid-bad,fast storm currents 20 times too high,$(POWER_GRID_CHECK) $(call power_grid_with,storm.fast,current) > $(POWER_GRID_BAD)/storm.fast-current.txt)
	@grep -h '^power grid: FAIL' $(POWER_GRID_BAD)/*.txt

# static drop of each rail over the core, at the worse workload of the typical corner or of a deeper one
drop-pictures: $(POWER_GRID_SHAPES)
	python3 -B checks/power_grid/drop_map.py $< $(RUNS) $(POWER_GRID_LIMITS) $(POWER_GRID_RUNS)
