# Top level rules

TOP_BUILD := build/top
TOP_SCRATCH := build/flow_top
TOP_SOURCES = rtl/common/spc_pkg.sv rtl/common/spc_reset_sync.sv rtl/common/spc_clock_gate.sv \
	$(sort $(wildcard rtl/top/*.sv))
TOP_FUNC_SDC := constraints/top_func.sdc
TOP_SHIFT_SDC := constraints/top_shift.sdc
TOP_FLOOR_STAGES := floorplan pins grid taps scan_swap
TOP_PLACE_STAGES := global_place scan_stitch timing_place reports
TOP_LAYOUT_COMMON := flow/common.tcl flow/layout.tcl flow/top/settings.tcl tools/tools.mk

# Bank views from the bank flow; name others on the command line to try the top before they exist
BANK_LEF ?= build/bank/final/spc_bank.lef
BANK_LIB ?= build/bank/final/spc_bank_slow.lib
TOP_BANK_VIEWS = $(BANK_LEF) $(wildcard $(BANK_LIB))

.PHONY: synth-top floorplan-top place-top early-top early-top-synth picture-top flow-top-ci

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

$(TOP_BUILD)/floorplan/inputs.sum: FORCE
	$(call stamp,$@,$(TOP_FLOOR_STAGES) $(TOP_BANK_VIEWS),$(TOP_BUILD)/synth/spc_top.v $(TOP_FUNC_SDC) \
		$(TOP_BANK_VIEWS) $(TOP_LAYOUT_COMMON) $(addprefix flow/top/,$(addsuffix .tcl,$(TOP_FLOOR_STAGES))))

$(TOP_BUILD)/floorplan/spc_top.odb: $(TOP_BUILD)/synth/spc_top.v $(TOP_BUILD)/floorplan/inputs.sum
	@echo "floorplan of spc_top"
	BANK_LEF=$(BANK_LEF) BANK_LIB=$(BANK_LIB) LAYOUT_NETLIST=$(TOP_BUILD)/synth/spc_top.v LAYOUT_SDC=$(TOP_FUNC_SDC) \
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
	BANK_LEF=$(BANK_LEF) BANK_LIB=$(BANK_LIB) LAYOUT_DB=$(TOP_BUILD)/floorplan/spc_top.odb LAYOUT_SDC=$(TOP_FUNC_SDC) \
		$(call layout,top,$(TOP_PLACE_STAGES),$(@D),place) \
		|| { tail -30 $(@D)/place.log; exit 1; }
	@cat $(@D)/figures.txt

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

# Flow steps of continuous integration, in order
flow-top-ci:
	$(MAKE) early-top-synth
