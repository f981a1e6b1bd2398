# Bank partition rules

BANK_BUILD := build/bank
BANK_SCRATCH := build/flow_bank
BANK_RTL = rtl/common/spc_pkg.sv $(filter-out rtl/common/spc_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
	$(sort $(wildcard rtl/bank/*.sv))
BANK_FUNC_SDC := constraints/bank_func.sdc
BANK_SHIFT_SDC := constraints/bank_shift.sdc
BANK_FLOOR_STAGES := floorplan macros taps pins grid scan_swap
BANK_PLACE_STAGES := global_place scan_stitch timing_place reports
BANK_LAYOUT_COMMON := flow/common.tcl flow/layout.tcl flow/bank/settings.tcl tools/tools.mk

.PHONY: synth-bank floorplan-bank place-bank eqcheck-bank early-bank check-floorplan-bank \
	check-floorplan-bank-cases picture-bank flow-bank-ci

# Synthesis
synth-bank: $(BANK_BUILD)/synth/spc_bank.v

$(BANK_BUILD)/synth/inputs.sum: FORCE
	$(call stamp,$@,$(BANK_RTL),$(BANK_RTL) $(BANK_FUNC_SDC) flow/common.tcl flow/bank/settings.tcl tools/synth.tcl tools/tools.mk)

$(BANK_BUILD)/synth/spc_bank.v: $(BANK_BUILD)/synth/inputs.sum
	@echo "synthesis of spc_bank"
	rm -rf $(@D)/stages
	mkdir -p $(@D)
	$(call synthesize,bank,spc_bank,$(BANK_RTL),$(BANK_FUNC_SDC),$(@D))
	@grep -h "FLOW-040" $(@D)/synth.log | head -1

# Floorplan, macros, taps, pins, grid and scan swap
floorplan-bank: $(BANK_BUILD)/floorplan/spc_bank.odb

$(BANK_BUILD)/floorplan/inputs.sum: FORCE $(BANK_BUILD)/synth/spc_bank.v
	$(call stamp,$@,$(BANK_FLOOR_STAGES),$(BANK_BUILD)/synth/spc_bank.v $(BANK_FUNC_SDC) $(BANK_LAYOUT_COMMON) \
		$(addprefix flow/bank/,$(addsuffix .tcl,$(BANK_FLOOR_STAGES))))

$(BANK_BUILD)/floorplan/spc_bank.odb: $(BANK_BUILD)/floorplan/inputs.sum $(BANK_BUILD)/synth/spc_bank.v
	@echo "floorplan of spc_bank"
	LAYOUT_NETLIST=$(BANK_BUILD)/synth/spc_bank.v LAYOUT_SDC=$(BANK_FUNC_SDC) \
		$(call layout,bank,$(BANK_FLOOR_STAGES),$(@D),floorplan) \
		|| { tail -30 $(@D)/floorplan.log; exit 1; }
	@grep -h "^floorplan:\|^grid:\|^scan swap:" $(@D)/floorplan.log

# Placement, scan stitch and reports
place-bank: $(BANK_BUILD)/place/spc_bank.def

$(BANK_BUILD)/place/inputs.sum: FORCE $(BANK_BUILD)/floorplan/spc_bank.odb
	$(call stamp,$@,$(BANK_PLACE_STAGES),$(BANK_BUILD)/floorplan/spc_bank.odb $(BANK_FUNC_SDC) $(BANK_LAYOUT_COMMON) \
		$(addprefix flow/bank/,$(addsuffix .tcl,$(BANK_PLACE_STAGES))))

$(BANK_BUILD)/place/spc_bank.def: $(BANK_BUILD)/place/inputs.sum $(BANK_BUILD)/floorplan/spc_bank.odb
	@echo "placement of spc_bank"
	LAYOUT_DB=$(BANK_BUILD)/floorplan/spc_bank.odb LAYOUT_SDC=$(BANK_FUNC_SDC) \
		$(call layout,bank,$(BANK_PLACE_STAGES),$(@D),place) \
		|| { tail -30 $(@D)/place.log; exit 1; }
	@cat $(@D)/figures.txt

# Equivalence of the placed netlist with the RTL
eqcheck-bank: $(BANK_BUILD)/eqcheck/passed

$(BANK_BUILD)/eqcheck/inputs.sum: FORCE $(BANK_BUILD)/place/spc_bank.def
	$(call stamp,$@,$(BANK_RTL),$(BANK_RTL) $(BANK_BUILD)/place/spc_bank.def tools/equivalence.yaml.in tools/tools.mk \
		scripts/remove_ports.py)

$(BANK_BUILD)/eqcheck/passed: $(BANK_BUILD)/eqcheck/inputs.sum $(BANK_BUILD)/place/spc_bank.def
	@echo "equivalence of the placed spc_bank with the RTL"
	rm -rf $(@D)/in $@
	mkdir -p $(@D)/in
	cp -r $(BANK_BUILD)/synth/stages $(@D)/in/stages
	$(call reference,spc_bank,$(BANK_RTL),$(SLOW_LIBRARIES),$(@D)/in/reference.v,scan_out) > $(@D)/reference.log 2>&1
	$(PYTHON) scripts/remove_ports.py $(BANK_BUILD)/place/spc_bank.v $(@D)/in/netlist.v scan_out
	$(call equivalence_job,spc_bank,$(call quoted_list,$(SLOW_LIBRARIES)),clk,scan_en: 0,$(@D)/job.yaml)
	$(call equivalence,$(@D)) || { tail -20 $(@D)/run.log; exit 1; }
	@tail -3 $(@D)/run.log
	touch $@

# Constraints and taps on the placed design
early-bank: $(BANK_BUILD)/place/spc_bank.def
	signoff run signoff/bank.toml --early $< --out $(BANK_SCRATCH)/early -j $(TOOL_THREADS)

# Floorplan and scan targets on the placed design
check-floorplan-bank: $(BANK_BUILD)/place/spc_bank.def
	$(PYTHON) scripts/check_floorplan.py --def $< --settings flow/bank/settings.tcl

# Known bad inputs, each of which the floorplan check must refuse
check-floorplan-bank-cases: $(BANK_BUILD)/place/spc_bank.def
	$(PYTHON) scripts/check_floorplan.py --def $< --settings flow/bank/settings.tcl --cases tests/cases/floorplan

# Layout picture
picture-bank: doc/images/bank_placed.png

doc/images/bank_placed.png: $(BANK_BUILD)/place/spc_bank.def flow/picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ openroad -no_splash -exit flow/picture.tcl \
		> $(BANK_SCRATCH)/picture.log 2>&1

# Flow steps of continuous integration, in order
flow-bank-ci:
	$(MAKE) place-bank
	$(MAKE) eqcheck-bank
	$(MAKE) early-bank
	$(MAKE) check-floorplan-bank
