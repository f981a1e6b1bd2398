# Project's own checks

include tools/own_checks.mk

OWN_BUILD := build/own_checks
OWN_LIBRARIES := $(filter-out %fakeram_256x128.lib %fakeram_256x64.lib,\
	$(shell echo 'source flow/common.tcl; puts [corner_libs SS {R L SL}]' | tclsh))
OWN_SRAM_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv
design_files = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(1)'))['files']))")

# Latest layout of each level, final before placed
latest_def = $(firstword $(wildcard build/$(1)/final/$(2).def) build/$(1)/place/$(2).def)
OWN_BANK_DEF = $(call latest_def,bank,spc_bank)
OWN_TOP_DEF = $(call latest_def,top,spc_top)
OWN_BANK_LEF = $(firstword $(wildcard build/bank/final/spc_bank.lef) build/bank/place/spc_bank.lef)

.PHONY: scan-shift xcheck xcheck-layout flat-timing flat-timing-estimate clock-figures targets targets-estimate \
	own-check-cases

# Netlists of the latest layouts
# Others' build products are never prerequisites here, so that a check runs on what exists and never starts
# a flow step. A missing layout stops the check with its path.
$(OWN_BUILD)/netlist/spc_bank.v: FORCE
	@test -f $(OWN_BANK_DEF) || { echo "own checks: no bank layout at $(OWN_BANK_DEF)"; exit 1; }
	@mkdir -p $(@D)
	@echo "netlist of $(OWN_BANK_DEF)"
	@NETLIST_DEF=$(OWN_BANK_DEF) NETLIST_LEFS= NETLIST_OUT=$@ \
		$(call layout_script,scripts/write_netlist.tcl,$(@D)/spc_bank.log) || { tail -5 $(@D)/spc_bank.log; exit 1; }

$(OWN_BUILD)/netlist/spc_top.v: FORCE
	@test -f $(OWN_TOP_DEF) || { echo "own checks: no top layout at $(OWN_TOP_DEF)"; exit 1; }
	@test -f $(OWN_BANK_LEF) || { echo "own checks: no bank abstract at $(OWN_BANK_LEF)"; exit 1; }
	@mkdir -p $(@D)
	@echo "netlist of $(OWN_TOP_DEF)"
	@NETLIST_DEF=$(OWN_TOP_DEF) NETLIST_LEFS=$(OWN_BANK_LEF) NETLIST_OUT=$@ \
		$(call layout_script,scripts/write_netlist.tcl,$(@D)/spc_top.log) || { tail -5 $(@D)/spc_top.log; exit 1; }

# Scan shift through every chain of both levels
SCAN_SHIFT = $(PYTHON) scripts/scan_shift.py --liberty $(OWN_LIBRARIES) --models $(OWN_SRAM_MODELS) \
	--bench tb/scan/scan_shift_tb.sv --simulate $(BENCH_TWO_STATE)

scan-shift: $(OWN_BUILD)/netlist/spc_bank.v $(OWN_BUILD)/netlist/spc_top.v
	@echo "scan shift of $(OWN_BANK_DEF) and $(OWN_TOP_DEF)"
	@status=0; \
	$(SCAN_SHIFT) --netlist $(OWN_BUILD)/netlist/spc_bank.v --top spc_bank --chains 16 \
		--out $(OWN_BUILD)/scan/bank || status=1; \
	$(SCAN_SHIFT) --netlist $(OWN_BUILD)/netlist/spc_top.v --netlist $(OWN_BUILD)/netlist/spc_bank.v \
		--top spc_top --chains 133 --out $(OWN_BUILD)/scan/top || status=1; \
	exit $$status

# Four-state reset of the RTL and the synthesized netlists
XCHECK = $(PYTHON) scripts/xcheck.py --liberty $(OWN_LIBRARIES) --simulate $(BENCH_FOUR_STATE)
XCHECK_BANK = $(XCHECK) --bench tb/xcheck/spc_bank_xcheck_tb.sv --top spc_bank_xcheck_tb
XCHECK_TOP = $(XCHECK) --bench tb/xcheck/spc_top_xcheck_tb.sv --top spc_top_xcheck_tb

xcheck:
	@echo "four-state reset of the RTL, build/bank/synth/spc_bank.v and build/top/synth/spc_top.v"
	@status=0; \
	$(XCHECK_BANK) --sources $(call design_files,designs/bank.json) $(OWN_SRAM_MODELS) \
		--out $(OWN_BUILD)/xcheck/bank_rtl || status=1; \
	$(XCHECK_BANK) --sources rtl/common/spc_pkg.sv build/bank/synth/spc_bank.v $(OWN_SRAM_MODELS) \
		--out $(OWN_BUILD)/xcheck/bank_synth || status=1; \
	$(XCHECK_TOP) --sources $(call design_files,design.json) $(OWN_SRAM_MODELS) \
		--out $(OWN_BUILD)/xcheck/top_rtl || status=1; \
	$(XCHECK_TOP) --sources rtl/common/spc_pkg.sv build/top/synth/spc_top.v build/bank/synth/spc_bank.v \
		$(OWN_SRAM_MODELS) --out $(OWN_BUILD)/xcheck/top_synth || status=1; \
	exit $$status

# The same on the netlists of the latest layouts, scan flops and clock trees included
xcheck-layout: $(OWN_BUILD)/netlist/spc_bank.v $(OWN_BUILD)/netlist/spc_top.v
	@status=0; \
	$(XCHECK_BANK) --sources rtl/common/spc_pkg.sv $(OWN_BUILD)/netlist/spc_bank.v $(OWN_SRAM_MODELS) \
		--out $(OWN_BUILD)/xcheck/bank_layout || status=1; \
	$(XCHECK_TOP) --sources rtl/common/spc_pkg.sv $(OWN_BUILD)/netlist/spc_top.v $(OWN_BUILD)/netlist/spc_bank.v \
		$(OWN_SRAM_MODELS) --out $(OWN_BUILD)/xcheck/top_layout || status=1; \
	exit $$status

# Flat timing of the final layouts with the sign-off parasitics of both levels
BANK_SIGNOFF_OUT ?= build/bank/signoff
TOP_SIGNOFF_OUT ?= build/top/signoff
FLAT_TIMING = $(PYTHON) scripts/flat_timing.py --top spc_top --block spc_bank --session "$(TIMING_SESSION)" \
	--mode func=constraints/top_func.sdc --mode shift=constraints/top_shift.sdc

flat-timing: $(OWN_BUILD)/netlist/spc_bank.v $(OWN_BUILD)/netlist/spc_top.v
	@$(FLAT_TIMING) --top-netlist $(OWN_BUILD)/netlist/spc_top.v --block-netlist $(OWN_BUILD)/netlist/spc_bank.v \
		--top-parasitics $(TOP_SIGNOFF_OUT)/parasitics --block-parasitics $(BANK_SIGNOFF_OUT)/parasitics \
		--out $(OWN_BUILD)/flat

# The same on the latest layouts with ideal clocks and no parasitics, an estimate until the sign-off runs exist
flat-timing-estimate: $(OWN_BUILD)/netlist/spc_bank.v $(OWN_BUILD)/netlist/spc_top.v
	@$(FLAT_TIMING) --top-netlist $(OWN_BUILD)/netlist/spc_top.v --block-netlist $(OWN_BUILD)/netlist/spc_bank.v \
		--estimate --out $(OWN_BUILD)/flat_estimate

# Insertion delay, skew and clock-pin slew of each clock and partition, timed flat on the sign-off exports
CLOCK_FIGURES = $(PYTHON) scripts/clock_figures.py --top spc_top --block spc_bank --session "$(TIMING_SESSION)" \
	--top-netlist $(TOP_SIGNOFF_OUT)/layout/final.v --block-netlist $(BANK_SIGNOFF_OUT)/layout/final.v \
	--top-parasitics $(TOP_SIGNOFF_OUT)/parasitics --block-parasitics $(BANK_SIGNOFF_OUT)/parasitics

clock-figures:
	@$(CLOCK_FIGURES) --sdc constraints/top_func.sdc --out $(OWN_BUILD)/clock

# Targets that sign-off does not measure, on the final layouts with the sign-off outputs of both levels
# The layouts are read as sign-off exported them, so that its parasitics match their nets. The export keeps the
# band's M6 blockage without its exception for supply nets, so the band is read from the flow's own layout.
OWN_LEFS := $(shell echo 'source flow/common.tcl; puts "$$tech_lef $$cell_lefs"' | tclsh)
TARGETS = $(PYTHON) scripts/targets.py --lef $(OWN_LEFS) --bank-sdc constraints/bank_func.sdc \
	--top-sdc constraints/top_func.sdc --session "$(TIMING_SESSION)"

targets:
	@$(TARGETS) --bank-def $(BANK_SIGNOFF_OUT)/layout/final.def --top-def $(TOP_SIGNOFF_OUT)/layout/final.def \
		--bank-flow-def build/bank/final/spc_bank.def --bank-lef build/bank/final/spc_bank.lef \
		--bank-lib SS=build/bank/final/spc_bank_slow.lib --bank-lib FF=build/bank/final/spc_bank_fast.lib \
		--bank-report $(BANK_SIGNOFF_OUT)/report.json --top-report $(TOP_SIGNOFF_OUT)/report.json \
		--bank-spef $(BANK_SIGNOFF_OUT)/parasitics --top-spef $(TOP_SIGNOFF_OUT)/parasitics --out $(OWN_BUILD)/targets

# The same on the latest layouts with estimated parasitics, ideal clocks and the placed partition's view
targets-estimate:
	@$(TARGETS) --bank-def $(OWN_BANK_DEF) --top-def $(OWN_TOP_DEF) --bank-lef $(OWN_BANK_LEF) \
		--bank-lib SS=build/bank/place/spc_bank_placed_slow.lib --bank-lib FF=build/bank/place/spc_bank_placed_slow.lib \
		--estimate --out $(OWN_BUILD)/targets_estimate

# Known bad inputs, each of which its check must refuse
own-check-cases: $(OWN_BUILD)/netlist/spc_bank.v $(OWN_BUILD)/netlist/spc_top.v
	@status=0; \
	for case in tests/cases/scan_shift/*.case; do \
		echo "== case $$case"; \
		if $(SCAN_SHIFT) --netlist $(OWN_BUILD)/netlist/spc_bank.v --top spc_bank --chains 16 --case $$case \
			--out $(OWN_BUILD)/cases/scan_$$(basename $$case .case); \
		then echo "case $$case: passed a bad input"; status=1; else echo "case $$case: refused"; fi; \
	done; \
	for case in tests/cases/xcheck/*.case; do \
		echo "== case $$case"; \
		if $(XCHECK_BANK) --sources $(call design_files,designs/bank.json) $(OWN_SRAM_MODELS) --case $$case \
			--out $(OWN_BUILD)/cases/xcheck_$$(basename $$case .case); \
		then echo "case $$case: passed a bad input"; status=1; else echo "case $$case: refused"; fi; \
	done; \
	echo "== case tests/cases/flat_timing/late_clock.sdc"; \
	if $(PYTHON) scripts/flat_timing.py --top spc_top --block spc_bank --session "$(TIMING_SESSION)" \
		--mode func=tests/cases/flat_timing/late_clock.sdc --top-netlist $(OWN_BUILD)/netlist/spc_top.v \
		--block-netlist $(OWN_BUILD)/netlist/spc_bank.v --estimate --out $(OWN_BUILD)/cases/flat_late_clock; \
	then echo "case late_clock.sdc: passed a bad input"; status=1; else echo "case late_clock.sdc: refused"; fi; \
	for case in tests/cases/clock/*.sdc; do \
		echo "== case $$case"; \
		$(CLOCK_FIGURES) --sdc $$case --corner TT --out $(OWN_BUILD)/cases/clock_$$(basename $$case .sdc); \
		result=$$?; \
		if [ $$result -eq 1 ]; then echo "case $$case: refused"; \
		elif [ $$result -eq 0 ]; then echo "case $$case: passed a bad input"; status=1; \
		else echo "case $$case: could not run"; status=1; fi; \
	done; \
	for case in tests/cases/targets/*.case; do \
		echo "== case $$case"; \
		if $(TARGETS) --bank-def $(OWN_BANK_DEF) --top-def $(OWN_TOP_DEF) --bank-lef $(OWN_BANK_LEF) --estimate \
			--case $$case --out $(OWN_BUILD)/cases/targets_$$(basename $$case .case); \
		then echo "case $$case: passed a bad input"; status=1; else echo "case $$case: refused"; fi; \
	done; \
	exit $$status

# B0 stepping
# Each ECO starts from its level's A0 routed layout, and the B0 sign-off runs give the final netlists and parasitics.
BANK_B0_START ?= build/bank/final/spc_bank.def
TOP_B0_START ?= build/top/final/spc_top.def
BANK_B0_FINAL ?= build/bank_b0/final/spc_bank.def
TOP_B0_FINAL ?= build/top_b0/final/spc_top.def
BANK_B0_SIGNOFF_OUT ?= build/bank_b0/signoff
TOP_B0_SIGNOFF_OUT ?= build/top_b0/signoff
TOP_B0_FUNC_SDC ?= constraints/top_b0_func.sdc
TOP_B0_SHIFT_SDC ?= constraints/top_b0_shift.sdc
ECO_CHECKS = $(PYTHON) scripts/eco_checks.py --lef $(OWN_LEFS) --session "$(TIMING_SESSION)" \
	$(if $(ECO_HOLD_PATTERN),--hold-pattern '$(ECO_HOLD_PATTERN)')

.PHONY: eco-checks-bank eco-checks-top eco-check-cases flat-timing-b0

# Change budget, moves and hold buffers of each level
# The slews of the partition's nets are judged in the flat run at the top, with the drivers and loads that the
# top puts on its pins.
eco-checks-bank:
	@$(ECO_CHECKS) --level bank --start $(BANK_B0_START) --final $(BANK_B0_FINAL) --only budget,moves,hold_area \
		--out $(OWN_BUILD)/eco/bank

eco-checks-top:
	@$(ECO_CHECKS) --level top --start $(TOP_B0_START) --final $(TOP_B0_FINAL) --top spc_top --sdc $(TOP_B0_FUNC_SDC) \
		--netlist $(TOP_B0_SIGNOFF_OUT)/layout/final.v --parasitics $(TOP_B0_SIGNOFF_OUT)/parasitics \
		--block-netlist $(BANK_B0_SIGNOFF_OUT)/layout/final.v --block-parasitics $(BANK_B0_SIGNOFF_OUT)/parasitics \
		--out $(OWN_BUILD)/eco/top

# Flat timing of both B0 levels with the raised hold uncertainty
flat-timing-b0:
	@$(PYTHON) scripts/flat_timing.py --top spc_top --block spc_bank --session "$(TIMING_SESSION)" \
		--mode func=$(TOP_B0_FUNC_SDC) --mode shift=$(TOP_B0_SHIFT_SDC) --hold-uncertainty-ps 10 \
		--top-netlist $(TOP_B0_SIGNOFF_OUT)/layout/final.v --block-netlist $(BANK_B0_SIGNOFF_OUT)/layout/final.v \
		--top-parasitics $(TOP_B0_SIGNOFF_OUT)/parasitics --block-parasitics $(BANK_B0_SIGNOFF_OUT)/parasitics \
		--out $(OWN_BUILD)/flat_b0

# Known bad inputs of the ECO checks, each made from the partition's A0 layout and sign-off run
# Exit 1 is a refusal. Any other failure means that the case could not be judged.
eco-check-cases:
	@status=0; \
	for case in tests/cases/eco/*.case; do \
		echo "== case $$case"; \
		$(ECO_CHECKS) --level bank --start $(BANK_B0_START) --final $(BANK_B0_START) --top spc_bank \
			--netlist $(BANK_SIGNOFF_OUT)/layout/final.v --parasitics $(BANK_SIGNOFF_OUT)/parasitics \
			--sdc constraints/bank_func.sdc --case $$case --out $(OWN_BUILD)/cases/eco_$$(basename $$case .case); \
		result=$$?; \
		if [ $$result -eq 1 ]; then echo "case $$case: refused"; \
		elif [ $$result -eq 0 ]; then echo "case $$case: passed a bad input"; status=1; \
		else echo "case $$case: could not run"; status=1; fi; \
	done; \
	case=tests/cases/eco/short_hold_uncertainty.sdc; \
	echo "== case $$case"; \
	mkdir -p $(OWN_BUILD)/cases; \
	$(PYTHON) scripts/flat_timing.py --top spc_top --block spc_bank --session "$(TIMING_SESSION)" \
		--mode func=$$case --hold-uncertainty-ps 10 --top-netlist $(TOP_SIGNOFF_OUT)/layout/final.v \
		--block-netlist $(BANK_SIGNOFF_OUT)/layout/final.v --estimate --out $(OWN_BUILD)/cases/eco_short_hold_uncertainty \
		| tee $(OWN_BUILD)/cases/eco_short_hold_uncertainty.log; \
	if grep -q "sessions lack the hold uncertainty" $(OWN_BUILD)/cases/eco_short_hold_uncertainty.log; \
	then echo "case $$case: refused"; else echo "case $$case: passed a bad input or could not run"; status=1; fi; \
	exit $$status
