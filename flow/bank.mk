# Bank partition rules

BANK_BUILD := build/bank
BANK_SCRATCH := build/flow_bank
BANK_PLAN := $(BANK_BUILD)/plan
BANK_RTL = rtl/common/spc_pkg.sv $(filter-out rtl/common/spc_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
	$(sort $(wildcard rtl/bank/*.sv))
BANK_FUNC_SDC := constraints/bank_func.sdc
BANK_SHIFT_SDC := constraints/bank_shift.sdc
BANK_FLOOR_STAGES := floorplan macros taps pins grid scan_swap
BANK_PLACE_STAGES := global_place scan_stitch timing_place reports
BANK_CTS_STAGES := clock_tree
BANK_GROUTE_STAGES := global_route
BANK_ROUTE_STAGES := detail_route
BANK_FINAL_STAGES := clock_pins final
BANK_CORNERS := SS FF
BANK_LAYOUT_COMMON := flow/common.tcl flow/layout.tcl flow/bank/settings.tcl tools/tools.mk tools/layout_hooks.tcl

.PHONY: synth-bank floorplan-bank place-bank cts-bank groute-bank route-bank gds-bank views-bank signoff-bank \
	equivalence-bank early-bank check-floorplan-bank \
	check-floorplan-bank-cases picture-bank picture-bank-routed flow-bank-ci

# Synthesis
synth-bank: $(BANK_BUILD)/synth/spc_bank.v

$(BANK_BUILD)/synth/inputs.sum: FORCE
	$(call stamp,$@,$(BANK_RTL),$(BANK_RTL) $(BANK_FUNC_SDC) flow/common.tcl flow/bank/settings.tcl tools/synth.tcl tools/tools.mk)

$(BANK_BUILD)/synth/spc_bank.v: $(BANK_BUILD)/synth/inputs.sum
	@echo "synthesis of spc_bank"
	rm -rf $(@D)/stages
	mkdir -p $(@D)
	$(call synthesize,bank,spc_bank,$(BANK_RTL),$(BANK_FUNC_SDC),$(@D))
	@grep -h "\[FLOW-040\]" $(@D)/synth.log | head -1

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

# Clock tree and repair at both corners
cts-bank: $(BANK_BUILD)/cts/spc_bank.def

$(BANK_BUILD)/cts/inputs.sum: FORCE $(BANK_BUILD)/place/spc_bank.def
	$(call stamp,$@,$(BANK_CTS_STAGES) $(BANK_CORNERS),$(BANK_BUILD)/place/spc_bank.odb $(BANK_FUNC_SDC) \
		$(BANK_LAYOUT_COMMON) $(addprefix flow/bank/,$(addsuffix .tcl,$(BANK_CTS_STAGES))))

$(BANK_BUILD)/cts/spc_bank.def: $(BANK_BUILD)/cts/inputs.sum $(BANK_BUILD)/place/spc_bank.def
	@echo "clock tree of spc_bank"
	LAYOUT_DB=$(BANK_BUILD)/place/spc_bank.odb LAYOUT_SDC=$(BANK_FUNC_SDC) LAYOUT_CORNERS='$(BANK_CORNERS)' \
		$(call layout,bank,$(BANK_CTS_STAGES),$(@D),cts) \
		|| { tail -30 $(@D)/cts.log; exit 1; }
	@grep -h "^clock tree:" $(@D)/cts.log

# Global route and repair at both corners
groute-bank: $(BANK_BUILD)/groute/spc_bank.def

$(BANK_BUILD)/groute/inputs.sum: FORCE $(BANK_BUILD)/cts/spc_bank.def
	$(call stamp,$@,$(BANK_GROUTE_STAGES) $(BANK_CORNERS),$(BANK_BUILD)/cts/spc_bank.odb $(BANK_FUNC_SDC) \
		$(BANK_LAYOUT_COMMON) $(addprefix flow/bank/,$(addsuffix .tcl,$(BANK_GROUTE_STAGES))))

$(BANK_BUILD)/groute/spc_bank.def: $(BANK_BUILD)/groute/inputs.sum $(BANK_BUILD)/cts/spc_bank.def
	@echo "global route of spc_bank"
	LAYOUT_DB=$(BANK_BUILD)/cts/spc_bank.odb LAYOUT_SDC=$(BANK_FUNC_SDC) LAYOUT_CORNERS='$(BANK_CORNERS)' \
		LAYOUT_CLOCK_TREE=1 $(call layout,bank,$(BANK_GROUTE_STAGES),$(@D),groute) \
		|| { tail -30 $(@D)/groute.log; exit 1; }
	@grep -h "^global route:\|GRT-0096\|Total  " $(@D)/groute.log

# Detailed route
$(BANK_BUILD)/route/inputs.sum: FORCE $(BANK_BUILD)/groute/spc_bank.def
	$(call stamp,$@,$(BANK_ROUTE_STAGES) $(BANK_CORNERS),$(BANK_BUILD)/groute/spc_bank.odb $(BANK_FUNC_SDC) \
		$(BANK_LAYOUT_COMMON) $(addprefix flow/bank/,$(addsuffix .tcl,$(BANK_ROUTE_STAGES))))

$(BANK_BUILD)/route/spc_bank.def: $(BANK_BUILD)/route/inputs.sum $(BANK_BUILD)/groute/spc_bank.def
	@echo "detailed route of spc_bank"
	LAYOUT_DB=$(BANK_BUILD)/groute/spc_bank.odb LAYOUT_SDC=$(BANK_FUNC_SDC) LAYOUT_CORNERS='$(BANK_CORNERS)' \
		LAYOUT_CLOCK_TREE=1 $(call layout,bank,$(BANK_ROUTE_STAGES),$(@D),route) \
		|| { tail -30 $(@D)/route.log; exit 1; }
	@grep -h "^detailed route:" $(@D)/route.log

# Fill, final database, netlist and extracted timing at both corners
route-bank: $(BANK_BUILD)/final/spc_bank.def

$(BANK_BUILD)/final/inputs.sum: FORCE $(BANK_BUILD)/route/spc_bank.def
	$(call stamp,$@,$(BANK_FINAL_STAGES) $(BANK_CORNERS),$(BANK_BUILD)/route/spc_bank.odb $(BANK_FUNC_SDC) \
		$(BANK_LAYOUT_COMMON) flow/clock_pins.tcl $(addprefix flow/bank/,$(addsuffix .tcl,$(BANK_FINAL_STAGES))))

$(BANK_BUILD)/final/spc_bank.def: $(BANK_BUILD)/final/inputs.sum $(BANK_BUILD)/route/spc_bank.def
	@echo "final stage of spc_bank"
	LAYOUT_DB=$(BANK_BUILD)/route/spc_bank.odb LAYOUT_SDC=$(BANK_FUNC_SDC) LAYOUT_CORNERS='$(BANK_CORNERS)' \
		LAYOUT_CLOCK_TREE=1 $(call layout,bank,$(BANK_FINAL_STAGES),$(@D),final) \
		|| { tail -30 $(@D)/final.log; exit 1; }
	@cat $(@D)/figures.txt

# GDS of the routed partition
gds-bank: $(BANK_BUILD)/final/spc_bank.gds

$(BANK_BUILD)/final/spc_bank.gds: $(BANK_BUILD)/final/spc_bank.def flow/merge_gds.py flow/common.tcl
	@echo "GDS of spc_bank"
	$(KLAYOUT_PYTHON) flow/merge_gds.py --def $< --top spc_bank --technology $(LAYER_MAP) --lef $(KIT_LEFS) \
		--gds $(KIT_GDS) --empty 'fakeram_.*' --out $@ > $(@D)/merge.log 2>&1 || { tail -20 $(@D)/merge.log; exit 1; }
	@tail -1 $(@D)/merge.log

# Timing views, each corner in a session of its own, and the abstract, for a folder that holds a final layout
# A driving cell on the clock port would be counted into every arc of the views, so the clock port is left
# without one. The data ports keep theirs, which the views' tables index by input slew.
BANK_VIEW_CORNER_slow := SS
BANK_VIEW_CORNER_typical := TT
BANK_VIEW_CORNER_fast := FF
define bank_views
$(1)/views.sdc: $$(BANK_FUNC_SDC) $(1)/spc_bank.def
	sed 's/^\(set_driving_cell .*\)\[all_inputs\]$$$$/\1[all_inputs -no_clocks]/' $$< > $$@
	@grep -q '^set_driving_cell .*\[all_inputs -no_clocks\]$$$$' $$@ || { echo "views: no driving cell line to keep off the clock in $$<"; exit 1; }

$(1)/spc_bank_%.lib: $(1)/spc_bank.def $(1)/views.sdc flow/bank/views.tcl
	@echo "$$* timing view of spc_bank in $(1)"
	LAYOUT_DB=$(1)/spc_bank.odb LAYOUT_SDC=$(1)/views.sdc \
		LAYOUT_CORNERS=$$(BANK_VIEW_CORNER_$$*) LAYOUT_CLOCK_TREE=1 $$(call layout,bank,views,$(1),views_$$*) \
		|| { tail -30 $(1)/views_$$*.log; exit 1; }

$(1)/spc_bank.lef: $(1)/spc_bank.def flow/bank/abstract.tcl
	@echo "abstract of spc_bank in $(1)"
	LAYOUT_DB=$(1)/spc_bank.odb LAYOUT_SDC=$$(BANK_FUNC_SDC) LAYOUT_CLOCK_TREE=1 \
		$$(call layout,bank,abstract,$(1),abstract) || { tail -30 $(1)/abstract.log; exit 1; }
endef
$(eval $(call bank_views,$(BANK_BUILD)/final))
$(eval $(call bank_views,$(BANK_PLAN)))
BANK_VIEWS := $(addprefix $(BANK_BUILD)/final/spc_bank_,slow.lib typical.lib fast.lib) $(BANK_BUILD)/final/spc_bank.lef
views-bank: $(BANK_VIEWS)

# Planning views of the bank, for the top's placement, clock trees and routing
# These are the views of the routed bank before its clock pin stage: the route stage's layout with fill only. The
# clock pin stage resizes six SRAM clock buffers and moves the views' port arcs by at most 1.4 ps (bank route 7),
# but the top's timing-driven placement reads every arc and starts from a different placement for any change,
# so the top is placed and routed on these views and takes the final ones in its own clock pin stage and in
# sign-off. The views of the slow and fast corners and the abstract are made; the top reads no typical view.
BANK_PLAN_VIEWS := $(addprefix $(BANK_PLAN)/spc_bank_,slow.lib fast.lib) $(BANK_PLAN)/spc_bank.lef

$(BANK_PLAN)/inputs.sum: FORCE $(BANK_BUILD)/route/spc_bank.def
	$(call stamp,$@,final $(BANK_CORNERS),$(BANK_BUILD)/route/spc_bank.odb $(BANK_FUNC_SDC) \
		$(BANK_LAYOUT_COMMON) flow/bank/final.tcl)

$(BANK_PLAN)/spc_bank.def: $(BANK_PLAN)/inputs.sum $(BANK_BUILD)/route/spc_bank.def
	@echo "planning layout of spc_bank"
	LAYOUT_DB=$(BANK_BUILD)/route/spc_bank.odb LAYOUT_SDC=$(BANK_FUNC_SDC) LAYOUT_CORNERS='$(BANK_CORNERS)' \
		LAYOUT_CLOCK_TREE=1 $(call layout,bank,final,$(@D),final) \
		|| { tail -30 $(@D)/final.log; exit 1; }

# Whole sign-off run of the routed partition
# Runs of this size share the machine's memory, so each waits for the heavy-run lock.
signoff-bank: $(BANK_BUILD)/final/spc_bank.gds $(BANK_VIEWS)
	flock $(HEAVY_LOCK) signoff run signoff/bank.toml --out $(BANK_BUILD)/signoff -j $(SIGNOFF_THREADS) $(call signoff_flags,bank) \
		> $(BANK_BUILD)/signoff.log 2>&1; status=$$?; tail -40 $(BANK_BUILD)/signoff.log; exit $$status

# Equivalence of the placed netlist with the RTL
equivalence-bank: $(BANK_BUILD)/equivalence/passed

$(BANK_BUILD)/equivalence/inputs.sum: FORCE $(BANK_BUILD)/place/spc_bank.def
	$(call stamp,$@,$(BANK_RTL),$(BANK_RTL) $(BANK_BUILD)/place/spc_bank.def tools/equivalence.yaml.in tools/tools.mk \
		scripts/remove_ports.py)

$(BANK_BUILD)/equivalence/passed: $(BANK_BUILD)/equivalence/inputs.sum $(BANK_BUILD)/place/spc_bank.def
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

# Picture of the routed partition
picture-bank-routed: doc/images/bank_routed.png

doc/images/bank_routed.png: $(BANK_BUILD)/final/spc_bank.def flow/picture.tcl
	mkdir -p $(@D) $(BANK_SCRATCH)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_ROUTED=1 openroad -no_splash -exit flow/picture.tcl \
		> $(BANK_SCRATCH)/picture_routed.log 2>&1

# Flow steps of continuous integration, in order
flow-bank-ci:
	$(MAKE) place-bank
	$(MAKE) equivalence-bank
	$(MAKE) early-bank
	$(MAKE) check-floorplan-bank
