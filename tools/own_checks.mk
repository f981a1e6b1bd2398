# Tool command lines of the project's own checks

# Two-state bench build and run, with FOLDER TOP FILELIST and bench parameters
BENCH_TWO_STATE := tools/bench_two_state.sh

# Four-state bench run, with LOG TOP FILELIST
BENCH_FOUR_STATE := tools/bench_four_state.sh

# Layout session of one script: $(call layout_script,script,log)
layout_script = $(LAYOUT_TOOL) -threads $(TOOL_THREADS) -no_splash -exit -log $(2) $(1) > /dev/null

# Timing session of a script, followed by LOG SCRIPT
TIMING_SESSION := $(LAYOUT_TOOL) -threads $(TOOL_THREADS) -no_splash -exit -log
