# B0 stepping rules

B0_BANK_BUILD := build/bank_b0
B0_TOP_BUILD := build/top_b0
B0_SCRATCH := build/b0
B0_CORNERS := SS FF
B0_BANK_SDC := constraints/bank_b0_func.sdc
B0_BANK_SHIFT_SDC := constraints/bank_b0_shift.sdc
B0_TOP_SDC := constraints/top_b0_func.sdc
B0_TOP_SHIFT_SDC := constraints/top_b0_shift.sdc

# A0 sign-off parasitics of each routed level, from signoff-bank and signoff-top
B0_BANK_PARASITICS ?= $(BANK_BUILD)/signoff/parasitics
B0_TOP_PARASITICS ?= $(TOP_BUILD)/signoff/parasitics

.PHONY: eco-bank eco-top dry-run-b0 signoff-bank-b0 signoff-top-b0

# Sequential Liberty as sign-off reads it
# The kit's clock gates carry a condition on their clock arc that passes no edge while an enable is held at 1,
# which leaves the registers behind them untimed in the shift mode. The copies drop that condition.
B0_KIT_LIB_DIR := $(shell echo 'source flow/common.tcl; puts $$lib_dir' | tclsh)
B0_LIBERTY := $(B0_SCRATCH)/liberty

$(B0_LIBERTY)/copied:
	mkdir -p $(@D)
	for library in $(B0_KIT_LIB_DIR)/asap7sc7p5t_SEQ_*_nldm_220123.lib; do \
		awk '{ if ($$0 ~ /^ *when : "\(ENA\) \+ \(!ENA \* SE\)";$$/ && previous ~ /timing_type : combinational/) \
			sub(/when.*/, ""); print; previous = $$0 }' $$library > $(@D)/$$(basename $$library); \
	done
	touch $@

# Dry run of the B0 constraints on the A0 layouts and their sign-off parasitics
# It counts the hold endpoints and slews that the ECO must mend, and the room around each, in both modes.
B0_DRY_RUN = DRY_MODE=$(1) DRY_DEF=$(2) DRY_PARASITICS=$(3) DRY_SDC=$(4) DRY_LEFS='$(5)' DRY_VIEWS='$(6)' \
	DRY_LIBERTY=$(B0_LIBERTY) DRY_OUT=$(B0_SCRATCH)/dry_run/$(7) \
	$(call layout_script,flow/b0_dry_run.tcl,$(B0_SCRATCH)/dry_run/$(7)_$(1).log) \
	|| { tail -20 $(B0_SCRATCH)/dry_run/$(7)_$(1).log; exit 1; }; \
	grep -h "^dry run:" $(B0_SCRATCH)/dry_run/$(7)_$(1).log
B0_DRY_BANK_DEF = $(BANK_BUILD)/signoff/layout/final.def
B0_DRY_TOP_DEF = $(TOP_BUILD)/signoff/layout/final.def
B0_DRY_BANK_VIEWS = SS $(BANK_BUILD)/final/spc_bank_slow.lib FF $(BANK_BUILD)/final/spc_bank_fast.lib

dry-run-b0: $(B0_LIBERTY)/copied
	@mkdir -p $(B0_SCRATCH)/dry_run
	@$(call B0_DRY_RUN,func,$(B0_DRY_BANK_DEF),$(B0_BANK_PARASITICS),$(B0_BANK_SDC),,SS {} FF {},bank)
	@$(call B0_DRY_RUN,shift,$(B0_DRY_BANK_DEF),$(B0_BANK_PARASITICS),$(B0_BANK_SHIFT_SDC),,SS {} FF {},bank)
	@$(call B0_DRY_RUN,func,$(B0_DRY_TOP_DEF),$(B0_TOP_PARASITICS),$(B0_TOP_SDC),$(BANK_LEF),$(B0_DRY_BANK_VIEWS),top)
	@$(call B0_DRY_RUN,shift,$(B0_DRY_TOP_DEF),$(B0_TOP_PARASITICS),$(B0_TOP_SHIFT_SDC),$(BANK_LEF),$(B0_DRY_BANK_VIEWS),top)

# ECO round on the routed bank
eco-bank: $(B0_BANK_BUILD)/final/spc_bank.def $(B0_BANK_BUILD)/final/spc_bank.gds \
	$(addprefix $(B0_BANK_BUILD)/final/spc_bank_,slow.lib typical.lib fast.lib) $(B0_BANK_BUILD)/final/spc_bank.lef

$(B0_BANK_BUILD)/final/inputs.sum: FORCE $(BANK_BUILD)/final/spc_bank.def
	@test -f $(B0_BANK_PARASITICS)/SS.spef || { echo "eco: no A0 sign-off parasitics in $(B0_BANK_PARASITICS)"; exit 1; }
	$(call stamp,$@,eco_b0 $(B0_CORNERS),$(BANK_BUILD)/final/spc_bank.odb $(B0_BANK_PARASITICS)/SS.spef \
		$(B0_BANK_SDC) $(BANK_FUNC_SDC) $(BANK_LAYOUT_COMMON) flow/bank/eco_b0.tcl)

$(B0_BANK_BUILD)/final/spc_bank.def: $(B0_BANK_BUILD)/final/inputs.sum $(BANK_BUILD)/final/spc_bank.def
	@echo "B0 ECO round of spc_bank"
	ECO_PARASITICS=$(B0_BANK_PARASITICS) LAYOUT_DB=$(BANK_BUILD)/final/spc_bank.odb LAYOUT_SDC=$(B0_BANK_SDC) \
		LAYOUT_CORNERS='$(B0_CORNERS)' LAYOUT_CLOCK_TREE=1 $(call layout,bank,eco_b0,$(@D),eco) \
		|| { tail -30 $(@D)/eco.log; exit 1; }
	@grep -h "^eco:" $(@D)/eco.log
	@cat $(@D)/figures.txt

# GDS of the B0 bank
$(B0_BANK_BUILD)/final/spc_bank.gds: $(B0_BANK_BUILD)/final/spc_bank.def flow/merge_gds.py flow/common.tcl
	@echo "GDS of the B0 spc_bank"
	$(KLAYOUT_PYTHON) flow/merge_gds.py --def $< --top spc_bank --technology $(LAYER_MAP) --lef $(KIT_LEFS) \
		--gds $(KIT_GDS) --empty 'fakeram_.*' --out $@ > $(@D)/merge.log 2>&1 || { tail -20 $(@D)/merge.log; exit 1; }
	@tail -1 $(@D)/merge.log

# Constraints of the B0 views: those of the A0 views, with the B0 margins
$(B0_BANK_BUILD)/final/views.sdc: $(BANK_BUILD)/final/views.sdc $(B0_BANK_SDC) $(B0_BANK_BUILD)/final/spc_bank.def
	{ cat $<; grep -v '^source constraints/' $(B0_BANK_SDC); } > $@

# Timing views of the B0 bank, each corner in a session of its own, and its abstract
$(B0_BANK_BUILD)/final/spc_bank_%.lib: $(B0_BANK_BUILD)/final/spc_bank.def $(B0_BANK_BUILD)/final/views.sdc \
	flow/bank/views.tcl
	@echo "$* timing view of the B0 spc_bank"
	LAYOUT_DB=$(B0_BANK_BUILD)/final/spc_bank.odb LAYOUT_SDC=$(B0_BANK_BUILD)/final/views.sdc \
		LAYOUT_CORNERS=$(BANK_VIEW_CORNER_$*) LAYOUT_CLOCK_TREE=1 $(call layout,bank,views,$(@D),views_$*) \
		|| { tail -30 $(@D)/views_$*.log; exit 1; }

$(B0_BANK_BUILD)/final/spc_bank.lef: $(B0_BANK_BUILD)/final/spc_bank.def flow/bank/abstract.tcl
	@echo "abstract of the B0 spc_bank"
	LAYOUT_DB=$(B0_BANK_BUILD)/final/spc_bank.odb LAYOUT_SDC=$(BANK_FUNC_SDC) LAYOUT_CLOCK_TREE=1 \
		$(call layout,bank,abstract,$(@D),abstract) || { tail -30 $(@D)/abstract.log; exit 1; }

# ECO round on the routed top, with the B0 bank's views
B0_BANK_LEF := $(B0_BANK_BUILD)/final/spc_bank.lef
B0_BANK_LIB := $(B0_BANK_BUILD)/final/spc_bank_slow.lib
B0_BANK_FAST_LIB := $(B0_BANK_BUILD)/final/spc_bank_fast.lib
B0_BANK_GDS := $(B0_BANK_BUILD)/final/spc_bank.gds

eco-top: $(B0_TOP_BUILD)/final/spc_top.def $(B0_TOP_BUILD)/final/spc_top.gds

$(B0_TOP_BUILD)/final/inputs.sum: FORCE $(TOP_BUILD)/final/spc_top.def $(B0_BANK_LEF) $(B0_BANK_LIB) \
	$(B0_BANK_FAST_LIB)
	@test -f $(B0_TOP_PARASITICS)/SS.spef || { echo "eco: no A0 sign-off parasitics in $(B0_TOP_PARASITICS)"; exit 1; }
	$(call stamp,$@,eco_b0 $(B0_CORNERS),$(TOP_BUILD)/final/spc_top.odb $(B0_TOP_PARASITICS)/SS.spef \
		$(B0_TOP_SDC) $(TOP_FUNC_SDC) $(B0_BANK_LEF) $(B0_BANK_LIB) $(B0_BANK_FAST_LIB) $(TOP_LAYOUT_COMMON) \
		flow/top/eco_b0.tcl)

$(B0_TOP_BUILD)/final/spc_top.def: $(B0_TOP_BUILD)/final/inputs.sum $(TOP_BUILD)/final/spc_top.def \
	$(B0_BANK_LEF) $(B0_BANK_LIB) $(B0_BANK_FAST_LIB)
	@echo "B0 ECO round of spc_top"
	BANK_LEF=$(B0_BANK_LEF) BANK_LIB=$(B0_BANK_LIB) BANK_FAST_LIB=$(B0_BANK_FAST_LIB) \
		ECO_PARASITICS=$(B0_TOP_PARASITICS) LAYOUT_DB=$(TOP_BUILD)/final/spc_top.odb LAYOUT_SDC=$(B0_TOP_SDC) \
		LAYOUT_CORNERS='$(B0_CORNERS)' $(call layout,top,eco_b0,$(@D),eco) \
		|| { tail -30 $(@D)/eco.log; exit 1; }
	@grep -h "^eco:" $(@D)/eco.log
	@cat $(@D)/figures.txt

# GDS of the B0 top, merged with the B0 bank's own
$(B0_TOP_BUILD)/final/spc_top.gds: $(B0_TOP_BUILD)/final/spc_top.def $(B0_BANK_GDS) $(B0_BANK_LEF) flow/top/gds.py
	@echo "GDS of the B0 spc_top"
	$(TOP_GDS_PYTHON) flow/top/gds.py --def $< --tech $(LAYER_MAP) --lef $(KIT_LEFS) $(B0_BANK_LEF) \
		--gds $(TOP_CELL_GDS) $(B0_BANK_GDS) --allow-empty 'fakeram_.*' --top spc_top --out $@ \
		> $(@D)/merge.log 2>&1 || { tail -20 $(@D)/merge.log; exit 1; }
	@tail -1 $(@D)/merge.log

# Whole sign-off runs of the B0 levels, each waiting for the heavy-run lock
# The top's configuration reads the bank's report from its output folder.
signoff-bank-b0: eco-bank
	flock $(HEAVY_LOCK) signoff run signoff/bank_b0.toml --out $(B0_BANK_BUILD)/signoff -j $(SIGNOFF_THREADS) $(call signoff_flags,bank_b0) \
		> $(B0_BANK_BUILD)/signoff.log 2>&1; status=$$?; tail -40 $(B0_BANK_BUILD)/signoff.log; exit $$status

signoff-top-b0: eco-top
	flock $(HEAVY_LOCK) signoff run signoff/top_b0.toml --out $(B0_TOP_BUILD)/signoff -j $(SIGNOFF_THREADS) $(call signoff_flags,top_b0) \
		> $(B0_TOP_BUILD)/signoff.log 2>&1; status=$$?; tail -40 $(B0_TOP_BUILD)/signoff.log; exit $$status
