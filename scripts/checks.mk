# Checks of our own on the final layouts: grid current density, hold cell share, IR drop of both levels

CHECK_LEVELS := mda_channel mda_top
CHECK_BUILD := $(BUILD)/checks
CHECK_JOBS ?= 4

.PHONY: current-density hold-share power-report

# Current density of the supply grid
# The segment currents come from sign-off's static drop run. A full sign-off
# folder is used when its currents are newer than the level's DEF, else our
# own ir run, which is redone when it is older than the DEF.
# $1 levels (a configuration signoff/NAME.toml, as NAME, or as NAME=DEF for a
# DEF other than build/NAME/final/NAME.def), $2 report folder
define current_density
	@mkdir -p $(2)
	@status=0; \
	for entry in $(1); do \
	  level=$${entry%%=*}; \
	  def=$${entry#*=}; \
	  [ "$$def" != "$$entry" ] || def=$(BUILD)/$$level/final/$$level.def; \
	  ir=; \
	  for folder in $(BUILD)/signoff/$$level/ir $(BUILD)/signoff-ir/$$level/ir; do \
	    if ls $$folder/*.current.csv > /dev/null 2>&1 && \
	       [ -z "$$(find $$folder -name '*.current.csv' ! -newer $$def)" ]; then ir=$$folder; break; fi; \
	  done; \
	  if [ -z "$$ir" ]; then \
	    echo "signoff run signoff/$$level.toml --only ir > $(2)/$$level.signoff.log"; \
	    signoff run signoff/$$level.toml --only ir --out $(BUILD)/signoff-ir/$$level -j $(CHECK_JOBS) \
	      > $(2)/$$level.signoff.log 2>&1 || \
	      echo "$$level: the ir run exited non-zero, its currents are read as they stand"; \
	    ir=$(BUILD)/signoff-ir/$$level/ir; \
	  fi; \
	  python3 scripts/check_current_density.py $$level --ir $$ir --def $$def \
	    --report $(2)/$$level.txt || status=1; \
	done; \
	exit $$status
endef

current-density:
	$(call current_density,$(CHECK_LEVELS),$(CHECK_BUILD)/current_density)

# Hold cells in the standard-cell area of each level
hold-share:
	python3 scripts/check_hold_share.py $(CHECK_LEVELS) --report $(CHECK_BUILD)/hold_share/hold_share.txt

# Static IR drop of both levels against the rail limit they share, and the
# grid's current density, from the drop runs of each level's sign-off. For
# drop runs of their own: signoff run signoff/LEVEL.toml --only ir --out
# DIR/LEVEL, then make power-report POWER_SIGNOFF=DIR.
POWER_SIGNOFF ?= $(BUILD)/signoff
power-report:
	python3 scripts/power_report.py --signoff $(POWER_SIGNOFF) --out $(CHECK_BUILD)/power
