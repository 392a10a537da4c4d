LAYOUT_TOOL    ?= laypnr
LAYOUT_THREADS ?= 8
LAYOUT_INPUTS  := tools/layout.mk

# Run at the start of every stage. The repair then closes every end within
# reach, not only up to the worst one: the top's longest wires over the
# slices can stay out of reach until routing, and the repair would stop at
# them.
# The timer times the inputs of a gate that carry one signal one by one, as
# sign-off's timer does. Timed as switching together (laypnr's default), the
# multiplier paths of release 1.0's top read setup at SS up to 74 ps worse
# than sign-off on the same parasitics.
LAYOUT_SETTINGS := set_opt_config -close_reachable 1; set_joint_inputs 0

# Hold repair mends the ends under each stage's margin and keeps nothing in
# hand at those that meet it. By default laypnr pads ends that meet hold
# narrowly, against crosstalk and variation that sign-off does not time: at
# release 1.0's slice that padding put 1,183 delay cells in at global route,
# where 40 ends missed.
LAYOUT_HOLD_OPTIONS := -hold_missed_only

# The tree builder spends skew on timing unless bounded; registers on port
# paths must lie within 25 ps of their mean.
LAYOUT_CLOCK_OPTIONS := -max_skew 25

# run_layout(block, stage, script, settings): one tool session for one stage,
# with its own log, whose end is shown when the stage fails
run_layout = mkdir -p $(BUILD_DIR)/$1/logs && \
  env $($1_ENV) $4 RESULTS_DIR=$(BUILD_DIR)/$1 STAGE=$2 PLATFORM_DIR=$(PLATFORM_DIR) \
  LAYOUT_SETTINGS='$(LAYOUT_SETTINGS)' CLOCK_TREE_OPTIONS='$(LAYOUT_CLOCK_OPTIONS)' \
  HOLD_REPAIR_OPTIONS='$(LAYOUT_HOLD_OPTIONS)' \
  $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_splash -exit -log $(BUILD_DIR)/$1/logs/$2.log $3 \
  > /dev/null || { tail -20 $(BUILD_DIR)/$1/logs/$2.log; exit 1; }
