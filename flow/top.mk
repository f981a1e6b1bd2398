# Top level rules

TOP_BUILD := build/top
TOP_SCRATCH := build/backend_top
TOP_SOURCES = rtl/common/spc_pkg.sv rtl/common/spc_reset_sync.sv rtl/common/spc_clock_gate.sv \
	$(sort $(wildcard rtl/top/*.sv))
TOP_FUNC_SDC := constraints/top_func.sdc
TOP_SHIFT_SDC := constraints/top_shift.sdc
TOP_FLOOR_STAGES := floorplan pins grid taps scan_swap
TOP_PLACE_STAGES := global_place scan_stitch timing_place reports
TOP_CTS_STAGES := cts reports
TOP_GROUTE_STAGES := groute reports
TOP_ROUTE_STAGES := droute
TOP_CORNERS := SS FF
TOP_LAYOUT_COMMON := flow/common.tcl flow/layout.tcl flow/top/settings.tcl tools/tools.mk tools/layout_hooks.tcl tools/top_hooks.tcl

# Bank views from the bank flow; name others on the command line to try the top before they exist
# The floorplan, placement, clock trees and routing read the bank's planning views, made before its clock pin
# stage; the top's own clock pin stage, its GDS and sign-off read the final views.
BANK_LEF ?= build/bank/final/spc_bank.lef
BANK_LIB ?= build/bank/final/spc_bank_slow.lib
BANK_FAST_LIB ?= build/bank/final/spc_bank_fast.lib
BANK_PLAN_LEF ?= build/bank/plan/spc_bank.lef
BANK_PLAN_LIB ?= build/bank/plan/spc_bank_slow.lib
BANK_PLAN_FAST_LIB ?= build/bank/plan/spc_bank_fast.lib
TOP_BANK_VIEWS = $(BANK_PLAN_LEF) $(BANK_PLAN_LIB)
TOP_BANK_CORNER_VIEWS = $(BANK_PLAN_LEF) $(BANK_PLAN_LIB) $(BANK_PLAN_FAST_LIB)
TOP_BANK_FINAL_VIEWS = $(BANK_LEF) $(BANK_LIB) $(BANK_FAST_LIB)

.PHONY: synth-top floorplan-top place-top cts-top groute-top route-top gds-top timing-top signoff-top early-top \
	early-top-synth picture-top picture-top-routed flow-top-ci

# Synthesis, with each bank a black box made from its port header
synth-top: $(TOP_BUILD)/synth/spc_top.v

$(TOP_BUILD)/synth/inputs.sum: FORCE
	$(call stamp,$@,$(TOP_SOURCES),$(TOP_SOURCES) rtl/bank/spc_bank.sv $(TOP_FUNC_SDC) flow/common.tcl \
		tools/synth.tcl tools/tools.mk)

$(TOP_BUILD)/synth/spc_top.v: $(TOP_BUILD)/synth/inputs.sum
	@echo "synthesis of spc_top, banks as black boxes"
	rm -rf $(@D)/stages
	{ echo '// Black box of spc_bank, made by flow/top.mk from its port header'; echo '(* blackbox *)'; \
		sed -n '/^module spc_bank/,/^);/p' rtl/bank/spc_bank.sv; echo 'endmodule'; } > $(@D)/spc_bank_box.sv
	$(call synthesize,top,spc_top,$(TOP_SOURCES) $(@D)/spc_bank_box.sv,$(TOP_FUNC_SDC),$(@D))
	@grep -h "cells," $(@D)/synth.log || true

# Floorplan, pins, grid, taps and scan swap
floorplan-top: $(TOP_BUILD)/floorplan/spc_top.odb

$(TOP_BUILD)/floorplan/inputs.sum: FORCE $(TOP_BANK_CORNER_VIEWS)
	$(call stamp,$@,$(TOP_FLOOR_STAGES) $(TOP_BANK_VIEWS),$(TOP_BUILD)/synth/spc_top.v $(TOP_FUNC_SDC) \
		$(TOP_BANK_VIEWS) $(TOP_LAYOUT_COMMON) $(addprefix flow/top/,$(addsuffix .tcl,$(TOP_FLOOR_STAGES))))

$(TOP_BUILD)/floorplan/spc_top.odb: $(TOP_BUILD)/synth/spc_top.v $(TOP_BUILD)/floorplan/inputs.sum
	@echo "floorplan of spc_top"
	BANK_LEF=$(BANK_PLAN_LEF) BANK_LIB=$(BANK_PLAN_LIB) LAYOUT_NETLIST=$(TOP_BUILD)/synth/spc_top.v LAYOUT_SDC=$(TOP_FUNC_SDC) \
		$(call layout,top,$(TOP_FLOOR_STAGES),$(@D),floorplan) \
		|| { tail -30 $(@D)/floorplan.log; exit 1; }
	@grep -h "^floorplan:\|^pins:\|^scan:" $(@D)/floorplan.log

# Placement, scan stitch and reports
place-top: $(TOP_BUILD)/place/spc_top.def

$(TOP_BUILD)/place/inputs.sum: FORCE
	$(call stamp,$@,$(TOP_PLACE_STAGES) $(TOP_BANK_VIEWS),$(TOP_BUILD)/floorplan/spc_top.odb $(TOP_FUNC_SDC) \
		$(TOP_BANK_VIEWS) $(TOP_LAYOUT_COMMON) $(addprefix flow/top/,$(addsuffix .tcl,$(TOP_PLACE_STAGES))))

$(TOP_BUILD)/place/spc_top.def: $(TOP_BUILD)/floorplan/spc_top.odb $(TOP_BUILD)/place/inputs.sum
	@echo "placement of spc_top"
	BANK_LEF=$(BANK_PLAN_LEF) BANK_LIB=$(BANK_PLAN_LIB) LAYOUT_DB=$(TOP_BUILD)/floorplan/spc_top.odb LAYOUT_SDC=$(TOP_FUNC_SDC) \
		$(call layout,top,$(TOP_PLACE_STAGES),$(@D),place) \
		|| { tail -30 $(@D)/place.log; exit 1; }
	@cat $(@D)/figures.txt

# Clock trees and repair at both corners
cts-top: $(TOP_BUILD)/cts/spc_top.def

$(TOP_BUILD)/cts/inputs.sum: FORCE
	$(call stamp,$@,$(TOP_CTS_STAGES) $(TOP_CORNERS) $(TOP_BANK_CORNER_VIEWS),$(TOP_BUILD)/place/spc_top.odb \
		$(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) $(TOP_BANK_CORNER_VIEWS) $(TOP_LAYOUT_COMMON) flow/top/shift_hold.tcl \
		$(addprefix flow/top/,$(addsuffix .tcl,$(TOP_CTS_STAGES))))

$(TOP_BUILD)/cts/spc_top.def: $(TOP_BUILD)/place/spc_top.def $(TOP_BUILD)/cts/inputs.sum
	@echo "clock trees of spc_top"
	BANK_LEF=$(BANK_PLAN_LEF) BANK_LIB=$(BANK_PLAN_LIB) BANK_FAST_LIB=$(BANK_PLAN_FAST_LIB) LAYOUT_DB=$(TOP_BUILD)/place/spc_top.odb \
		LAYOUT_SDC=$(TOP_FUNC_SDC) LAYOUT_CORNERS='$(TOP_CORNERS)' \
		$(call layout,top,$(TOP_CTS_STAGES),$(@D),cts) \
		|| { tail -30 $(@D)/cts.log; exit 1; }
	@grep -h "^cts:" $(@D)/cts.log
	@cat $(@D)/figures.txt
	@echo "hold repair of spc_top in the shift mode"
	BANK_LEF=$(BANK_PLAN_LEF) BANK_LIB=$(BANK_PLAN_LIB) BANK_FAST_LIB=$(BANK_PLAN_FAST_LIB) LAYOUT_DB=$(@D)/spc_top.odb \
		LAYOUT_SDC=$(TOP_SHIFT_SDC) LAYOUT_CORNERS='$(TOP_CORNERS)' \
		$(call layout,top,shift_hold,$(@D),shift) \
		|| { tail -30 $(@D)/shift.log; exit 1; }
	@grep -h "^shift_hold:" $(@D)/shift.log

# Global route and repair on its parasitics
groute-top: $(TOP_BUILD)/groute/spc_top.def

$(TOP_BUILD)/groute/inputs.sum: FORCE
	$(call stamp,$@,$(TOP_GROUTE_STAGES) $(TOP_CORNERS) $(TOP_BANK_CORNER_VIEWS),$(TOP_BUILD)/cts/spc_top.odb \
		$(TOP_FUNC_SDC) $(TOP_BANK_CORNER_VIEWS) $(TOP_LAYOUT_COMMON) \
		$(addprefix flow/top/,$(addsuffix .tcl,$(TOP_GROUTE_STAGES))))

$(TOP_BUILD)/groute/spc_top.def: $(TOP_BUILD)/cts/spc_top.def $(TOP_BUILD)/groute/inputs.sum
	@echo "global route of spc_top"
	BANK_LEF=$(BANK_PLAN_LEF) BANK_LIB=$(BANK_PLAN_LIB) BANK_FAST_LIB=$(BANK_PLAN_FAST_LIB) LAYOUT_DB=$(TOP_BUILD)/cts/spc_top.odb \
		LAYOUT_SDC=$(TOP_FUNC_SDC) LAYOUT_CORNERS='$(TOP_CORNERS)' \
		$(call layout,top,$(TOP_GROUTE_STAGES),$(@D),groute) \
		|| { tail -30 $(@D)/groute.log; exit 1; }
	@cat $(@D)/figures.txt

# Detailed route and fill
route-top: $(TOP_BUILD)/final/spc_top.def

$(TOP_BUILD)/route/inputs.sum: FORCE
	$(call stamp,$@,$(TOP_ROUTE_STAGES) $(TOP_CORNERS) $(TOP_BANK_CORNER_VIEWS),$(TOP_BUILD)/groute/spc_top.odb $(TOP_FUNC_SDC) \
		$(TOP_BANK_CORNER_VIEWS) $(TOP_LAYOUT_COMMON) $(addprefix flow/top/,$(addsuffix .tcl,$(TOP_ROUTE_STAGES))))

$(TOP_BUILD)/route/spc_top.def: $(TOP_BUILD)/groute/spc_top.def $(TOP_BUILD)/route/inputs.sum
	@echo "detailed route of spc_top"
	BANK_LEF=$(BANK_PLAN_LEF) BANK_LIB=$(BANK_PLAN_LIB) BANK_FAST_LIB=$(BANK_PLAN_FAST_LIB) LAYOUT_DB=$(TOP_BUILD)/groute/spc_top.odb \
		LAYOUT_SDC=$(TOP_FUNC_SDC) LAYOUT_CORNERS='$(TOP_CORNERS)' \
		$(call layout,top,$(TOP_ROUTE_STAGES),$(@D),route) \
		|| { tail -30 $(@D)/route.log; exit 1; }
	@grep -h "DRT-9910\|droute:" $(@D)/route.log | tail -3

# Final DEF and the GDS merged with the banks' own
gds-top: $(TOP_BUILD)/final/spc_top.gds

BANK_GDS ?= build/bank/final/spc_bank.gds
TOP_GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
TOP_CELL_GDS = $(addprefix $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_,$(addsuffix _220121a.gds,R L SL))
TOP_LEFS = $(shell echo 'source flow/common.tcl; puts "$$tech_lef $$cell_lefs"' | tclsh) $(BANK_LEF)

# Clock pin stage on the routed top, with the bank's final views
$(TOP_BUILD)/clock_pins/inputs.sum: FORCE $(TOP_BUILD)/route/spc_top.def $(TOP_BANK_FINAL_VIEWS)
	$(call stamp,$@,clock_pins $(TOP_CORNERS) $(TOP_BANK_FINAL_VIEWS),$(TOP_BUILD)/route/spc_top.odb \
		$(TOP_FUNC_SDC) $(TOP_BANK_FINAL_VIEWS) $(TOP_LAYOUT_COMMON) flow/clock_pins.tcl flow/top/clock_pins.tcl)

$(TOP_BUILD)/clock_pins/spc_top.def: $(TOP_BUILD)/clock_pins/inputs.sum $(TOP_BUILD)/route/spc_top.def \
	$(TOP_BANK_FINAL_VIEWS)
	@echo "clock pin stage of spc_top"
	BANK_LEF=$(BANK_LEF) BANK_LIB=$(BANK_LIB) BANK_FAST_LIB=$(BANK_FAST_LIB) LAYOUT_DB=$(TOP_BUILD)/route/spc_top.odb \
		LAYOUT_SDC=$(TOP_FUNC_SDC) LAYOUT_CORNERS='$(TOP_CORNERS)' \
		$(call layout,top,clock_pins,$(@D),clock_pins) \
		|| { tail -30 $(@D)/clock_pins.log; exit 1; }
	@grep -h "^clock pins:" $(@D)/clock_pins.log

# Output margin and hold on the routed top
$(TOP_BUILD)/closure/inputs.sum: FORCE $(TOP_BUILD)/clock_pins/spc_top.def $(TOP_BANK_FINAL_VIEWS)
	$(call stamp,$@,closure $(TOP_CORNERS) $(TOP_BANK_FINAL_VIEWS),$(TOP_BUILD)/clock_pins/spc_top.odb \
		$(TOP_FUNC_SDC) $(TOP_BANK_FINAL_VIEWS) $(TOP_LAYOUT_COMMON) flow/top/closure.tcl)

$(TOP_BUILD)/closure/spc_top.def: $(TOP_BUILD)/closure/inputs.sum $(TOP_BUILD)/clock_pins/spc_top.def \
	$(TOP_BANK_FINAL_VIEWS)
	@echo "closure stage of spc_top"
	BANK_LEF=$(BANK_LEF) BANK_LIB=$(BANK_LIB) BANK_FAST_LIB=$(BANK_FAST_LIB) \
		LAYOUT_DB=$(TOP_BUILD)/clock_pins/spc_top.odb LAYOUT_SDC=$(TOP_FUNC_SDC) LAYOUT_CORNERS='$(TOP_CORNERS)' \
		$(call layout,top,closure,$(@D),final) \
		|| { tail -30 $(@D)/final.log; exit 1; }
	@grep -h "^closure:" $(@D)/final.log

# Setup ECO on the routed top, by threshold flavours alone
$(TOP_BUILD)/final/inputs.sum: FORCE $(TOP_BUILD)/closure/spc_top.def $(TOP_BANK_FINAL_VIEWS)
	$(call stamp,$@,setup_eco $(TOP_CORNERS) $(TOP_BANK_FINAL_VIEWS),$(TOP_BUILD)/closure/spc_top.odb \
		$(TOP_FUNC_SDC) $(TOP_BANK_FINAL_VIEWS) $(TOP_LAYOUT_COMMON) flow/top/setup_eco.tcl)

$(TOP_BUILD)/final/spc_top.def: $(TOP_BUILD)/final/inputs.sum $(TOP_BUILD)/closure/spc_top.def \
	$(TOP_BANK_FINAL_VIEWS)
	@echo "setup ECO of spc_top"
	BANK_LEF=$(BANK_LEF) BANK_LIB=$(BANK_LIB) BANK_FAST_LIB=$(BANK_FAST_LIB) \
		LAYOUT_DB=$(TOP_BUILD)/closure/spc_top.odb LAYOUT_SDC=$(TOP_FUNC_SDC) LAYOUT_CORNERS='$(TOP_CORNERS)' \
		$(call layout,top,setup_eco,$(@D),setup_eco) \
		|| { tail -30 $(@D)/setup_eco.log; exit 1; }
	@grep -h "^setup eco:" $(@D)/setup_eco.log

$(TOP_BUILD)/final/spc_top.gds: $(TOP_BUILD)/final/spc_top.def $(BANK_GDS) $(BANK_LEF) flow/top/gds.py
	$(TOP_GDS_PYTHON) flow/top/gds.py --def $< --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --lef $(TOP_LEFS) \
		--gds $(TOP_CELL_GDS) $(BANK_GDS) --allow-empty 'fakeram_.*' --top spc_top --out $@

# Timing, electrical and clock checks of sign-off between layouts
timing-top: $(TOP_BUILD)/final/spc_top.def
	signoff run signoff/top.toml --only slack,electrical,clocks --out $(TOP_SCRATCH)/signoff-timing -j $(TOOL_THREADS)

# Whole sign-off run, one heavy run on the machine at a time
signoff-top: $(TOP_BUILD)/final/spc_top.gds $(BANK_VIEWS)
	flock $(HEAVY_LOCK) signoff run signoff/top.toml --out $(TOP_BUILD)/signoff -j $(SIGNOFF_THREADS) $(call signoff_flags,top) \
		> $(TOP_BUILD)/signoff.log 2>&1; status=$$?; tail -40 $(TOP_BUILD)/signoff.log; exit $$status

# Constraints on the synthesized netlist, and constraints and taps on the placed design
early-top-synth: $(TOP_BUILD)/synth/spc_top.v
	signoff run signoff/top.toml --early $< --out $(TOP_SCRATCH)/early -j $(TOOL_THREADS)

early-top: $(TOP_BUILD)/place/spc_top.def
	signoff run signoff/top.toml --early $< --out $(TOP_SCRATCH)/early-placed -j $(TOOL_THREADS)

# Layout picture
picture-top: doc/images/top_placed.png

doc/images/top_placed.png: $(TOP_BUILD)/place/spc_top.def flow/top/picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen BANK_LEF=$(BANK_LEF) PICTURE_DEF=$< PICTURE_FILE=$@ openroad -no_splash -exit flow/top/picture.tcl \
		> $(TOP_SCRATCH)/picture.log 2>&1

picture-top-routed: doc/images/top_routed.png

doc/images/top_routed.png: $(TOP_BUILD)/final/spc_top.def flow/top/picture.tcl
	mkdir -p $(@D) $(TOP_SCRATCH)
	QT_QPA_PLATFORM=offscreen BANK_LEF=$(BANK_LEF) PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_ROUTED=1 \
		openroad -no_splash -exit flow/top/picture.tcl > $(TOP_SCRATCH)/picture_routed.log 2>&1

# Flow steps of continuous integration, in order
flow-top-ci:
	$(MAKE) early-top-synth
