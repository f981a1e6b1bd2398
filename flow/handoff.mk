# Hand-off views

HANDOFF_BUILD := build/handoff
HANDOFF_WORK := $(HANDOFF_BUILD)/work
HANDOFF_STEPPINGS := a0 b0
HANDOFF_LEVELS := bank top
HANDOFF_MODES := func shift
HANDOFF_VIEWS := slow typical fast
HANDOFF_SPEF_CORNERS := SS TT FF

# Layouts and sign-off outputs of each stepping
handoff_final_bank_a0 := $(BANK_BUILD)/final
handoff_final_top_a0 := $(TOP_BUILD)/final
handoff_signoff_bank_a0 := $(BANK_BUILD)/signoff
handoff_signoff_top_a0 := $(TOP_BUILD)/signoff
handoff_final_bank_b0 := $(B0_BANK_BUILD)/final
handoff_final_top_b0 := $(B0_TOP_BUILD)/final
handoff_signoff_bank_b0 := $(B0_BANK_BUILD)/signoff
handoff_signoff_top_b0 := $(B0_TOP_BUILD)/signoff

# Targets that make them, for the message when one is missing
handoff_layout_target_bank_a0 := route-bank
handoff_layout_target_top_a0 := route-top
handoff_gds_target_bank_a0 := gds-bank
handoff_gds_target_top_a0 := gds-top
handoff_views_target_a0 := views-bank
handoff_signoff_target_bank_a0 := signoff-bank
handoff_signoff_target_top_a0 := signoff-top
handoff_layout_target_bank_b0 := eco-bank
handoff_layout_target_top_b0 := eco-top
handoff_gds_target_bank_b0 := eco-bank
handoff_gds_target_top_b0 := eco-top
handoff_views_target_b0 := eco-bank
handoff_signoff_target_bank_b0 := signoff-bank-b0
handoff_signoff_target_top_b0 := signoff-top-b0

# Constraints of each mode
# The B0 files source the A0 ones and add the B0 margins.
handoff_sdc_bank_func_a0 := $(BANK_FUNC_SDC)
handoff_sdc_bank_shift_a0 := $(BANK_SHIFT_SDC)
handoff_sdc_top_func_a0 := $(TOP_FUNC_SDC)
handoff_sdc_top_shift_a0 := $(TOP_SHIFT_SDC)
handoff_sdc_bank_func_b0 := $(B0_BANK_SDC)
handoff_sdc_bank_shift_b0 := $(B0_BANK_SHIFT_SDC)
handoff_sdc_top_func_b0 := $(B0_TOP_SDC)
handoff_sdc_top_shift_b0 := $(B0_TOP_SHIFT_SDC)
handoff_sdc_sources_a0 := $(TOP_FUNC_SDC)
handoff_sdc_sources_b0 := $(TOP_FUNC_SDC) $(B0_TOP_SDC)

# Layout scripts that each level's sessions read
handoff_common_bank := $(BANK_LAYOUT_COMMON)
handoff_common_top := $(TOP_LAYOUT_COMMON)

# Stop unless a file exists: $(call handoff_need,file,target)
# Hand-off takes the layouts, views and sign-off exports as their own rules left them and makes none of them, so a
# missing one stops the rule with the target that makes it.
handoff_need = test -f $(1) || { echo "handoff: $(1) is missing, made by make $(2)"; exit 1; }

# Session of a level on the routed layout of a stepping: $(call handoff_session_LEVEL,stepping)
handoff_session_bank = LAYOUT_DB=$(handoff_final_bank_$(1))/spc_bank.odb LAYOUT_CLOCK_TREE=1
handoff_session_top = BANK_LEF=$(handoff_final_bank_$(1))/spc_bank.lef \
	BANK_LIB=$(handoff_final_bank_$(1))/spc_bank_slow.lib LAYOUT_DB=$(handoff_final_top_$(1))/spc_top.odb
handoff_inputs_bank = $(handoff_final_bank_$(1))/spc_bank.odb
handoff_inputs_top = $(handoff_final_top_$(1))/spc_top.odb $(handoff_final_bank_$(1))/spc_bank.lef \
	$(handoff_final_bank_$(1))/spc_bank_slow.lib
handoff_needs_bank = $(call handoff_need,$(handoff_final_bank_$(1))/spc_bank.odb,$(handoff_layout_target_bank_$(1)))
handoff_needs_top = $(call handoff_need,$(handoff_final_top_$(1))/spc_top.odb,$(handoff_layout_target_top_$(1))) \
	&& $(call handoff_need,$(handoff_final_bank_$(1))/spc_bank.lef,$(handoff_views_target_$(1))) \
	&& $(call handoff_need,$(handoff_final_bank_$(1))/spc_bank_slow.lib,$(handoff_views_target_$(1)))

# Compare the worst slacks of two sessions: $(call handoff_same_slack,written,read back)
# The written SDC must give the slack of the constraints that it was written from to within 0.1 ps.
handoff_same_slack = paste $(1) $(2) | awk '$$1 != $$3 { bad = 1; next } { gap = $$2 - $$4; \
	printf "sdc check: worst %s slack %.4f ps written, %.4f ps read back\n", $$1, $$2, $$4; \
	if (gap > 0.1 || gap < -0.1) bad = 1 } END { if (NR != 3) bad = 1; exit bad }'

.PHONY: handoff handoff-a0 handoff-b0 handoff-check-cases

# Copy of a file that another rule made: $(call handoff_copy,stepping,name,source,target)
define handoff_copy
$(HANDOFF_WORK)/$(1)/$(2).sum: FORCE
	@$$(call handoff_need,$(strip $(3)),$(strip $(4)))
	$$(call stamp,$$@,$(strip $(3)),$(strip $(3)))

$(HANDOFF_BUILD)/$(1)/$(2): $(HANDOFF_WORK)/$(1)/$(2).sum
	@mkdir -p $$(@D)
	cp $(strip $(3)) $$@

HANDOFF_FILES_$(1) += $(HANDOFF_BUILD)/$(1)/$(2)
endef

# SDC of a mode, written from a timing session of the routed level and read back in a fresh one:
# $(call handoff_sdc,stepping,level,mode)
define handoff_sdc
$(HANDOFF_WORK)/$(1)/spc_$(2)_$(3).sdc.sum: FORCE
	@$$(call handoff_needs_$(2),$(1))
	$$(call stamp,$$@,sdc $(3) SS,$$(call handoff_inputs_$(2),$(1)) $$(handoff_sdc_$(2)_$(3)_a0) \
		$$(handoff_sdc_$(2)_$(3)_$(1)) $$(handoff_common_$(2)) flow/$(2)/sdc.tcl)

$(HANDOFF_BUILD)/$(1)/spc_$(2)_$(3).sdc: $(HANDOFF_WORK)/$(1)/spc_$(2)_$(3).sdc.sum
	@echo "$(3) constraints of spc_$(2), $(1)"
	@mkdir -p $$(@D)
	$$(call handoff_session_$(2),$(1)) LAYOUT_SDC=$$(handoff_sdc_$(2)_$(3)_$(1)) \
		SDC_OUT=$(HANDOFF_WORK)/$(1)/spc_$(2)_$(3).sdc SDC_SLACK=$(HANDOFF_WORK)/$(1)/spc_$(2)_$(3).written \
		$$(call layout,$(2),sdc,$(HANDOFF_WORK)/$(1),sdc_$(2)_$(3)_write) \
		|| { tail -30 $(HANDOFF_WORK)/$(1)/sdc_$(2)_$(3)_write.log; exit 1; }
	@echo "reading back $(HANDOFF_WORK)/$(1)/spc_$(2)_$(3).sdc in a fresh session"
	$$(call handoff_session_$(2),$(1)) LAYOUT_SDC=$(HANDOFF_WORK)/$(1)/spc_$(2)_$(3).sdc \
		SDC_SLACK=$(HANDOFF_WORK)/$(1)/spc_$(2)_$(3).read \
		$$(call layout,$(2),sdc,$(HANDOFF_WORK)/$(1),sdc_$(2)_$(3)_read) \
		|| { tail -30 $(HANDOFF_WORK)/$(1)/sdc_$(2)_$(3)_read.log; exit 1; }
	@$$(call handoff_same_slack,$(HANDOFF_WORK)/$(1)/spc_$(2)_$(3).written,$(HANDOFF_WORK)/$(1)/spc_$(2)_$(3).read)
	cp $(HANDOFF_WORK)/$(1)/spc_$(2)_$(3).sdc $$@

HANDOFF_FILES_$(1) += $(HANDOFF_BUILD)/$(1)/spc_$(2)_$(3).sdc
endef

# Timing view of the top at one corner, with the banks' view of the same corner: $(call handoff_top_view,stepping,view)
define handoff_top_view
$(HANDOFF_WORK)/$(1)/spc_top_$(2).lib.sum: FORCE $(HANDOFF_WORK)/$(1)/views.sdc
	@$$(call handoff_need,$(handoff_final_top_$(1))/spc_top.odb,$(handoff_layout_target_top_$(1)))
	@$$(call handoff_need,$(handoff_final_bank_$(1))/spc_bank.lef,$(handoff_views_target_$(1)))
	@$$(call handoff_need,$(handoff_final_bank_$(1))/spc_bank_$(2).lib,$(handoff_views_target_$(1)))
	$$(call stamp,$$@,views $(2),$(handoff_final_top_$(1))/spc_top.odb $(handoff_final_bank_$(1))/spc_bank.lef \
		$(handoff_final_bank_$(1))/spc_bank_$(2).lib $(HANDOFF_WORK)/$(1)/views.sdc $$(TOP_LAYOUT_COMMON) \
		flow/top/views.tcl flow/check_liberty.tcl)

$(HANDOFF_BUILD)/$(1)/spc_top_$(2).lib: $(HANDOFF_WORK)/$(1)/spc_top_$(2).lib.sum
	@echo "$(2) timing view of spc_top, $(1)"
	@mkdir -p $$(@D)
	BANK_LEF=$(handoff_final_bank_$(1))/spc_bank.lef BANK_LIB=$(handoff_final_bank_$(1))/spc_bank_$(2).lib \
		LAYOUT_DB=$(handoff_final_top_$(1))/spc_top.odb LAYOUT_SDC=$(HANDOFF_WORK)/$(1)/views.sdc \
		LAYOUT_CORNERS=$$(BANK_VIEW_CORNER_$(2)) $$(call layout,top,views,$(HANDOFF_WORK)/$(1),views_$(2)) \
		|| { tail -30 $(HANDOFF_WORK)/$(1)/views_$(2).log; exit 1; }
	CHECK_LIBERTY=$(HANDOFF_WORK)/$(1)/spc_top_$(2).lib CHECK_CELL=spc_top \
		$$(call layout_script,flow/check_liberty.tcl,$(HANDOFF_WORK)/$(1)/check_$(2).log) \
		|| { tail -10 $(HANDOFF_WORK)/$(1)/check_$(2).log; exit 1; }
	@grep -h "^liberty:" $(HANDOFF_WORK)/$(1)/check_$(2).log
	mv $(HANDOFF_WORK)/$(1)/spc_top_$(2).lib $$@

HANDOFF_FILES_$(1) += $(HANDOFF_BUILD)/$(1)/spc_top_$(2).lib
endef

# Every view of one stepping: $(call handoff_stepping,stepping)
define handoff_stepping
# Bank GDS, abstract and timing views, as the bank's rules made them
$$(eval $$(call handoff_copy,$(1),spc_bank.gds,$(handoff_final_bank_$(1))/spc_bank.gds,$(handoff_gds_target_bank_$(1))))
$$(eval $$(call handoff_copy,$(1),spc_bank.lef,$(handoff_final_bank_$(1))/spc_bank.lef,$(handoff_views_target_$(1))))
$$(foreach view,$(HANDOFF_VIEWS),$$(eval $$(call handoff_copy,$(1),spc_bank_$$(view).lib,\
	$(handoff_final_bank_$(1))/spc_bank_$$(view).lib,$(handoff_views_target_$(1)))))

# Top GDS, merged with the bank's own
$$(eval $$(call handoff_copy,$(1),spc_top.gds,$(handoff_final_top_$(1))/spc_top.gds,$(handoff_gds_target_top_$(1))))

# Netlists and parasitics that sign-off judged
$$(foreach level,$(HANDOFF_LEVELS),\
	$$(eval $$(call handoff_copy,$(1),spc_$$(level).v,$$(handoff_signoff_$$(level)_$(1))/layout/final.v,\
		$$(handoff_signoff_target_$$(level)_$(1))))\
	$$(eval $$(call handoff_copy,$(1),spc_$$(level).pg.v,$$(handoff_signoff_$$(level)_$(1))/layout/final.pg.v,\
		$$(handoff_signoff_target_$$(level)_$(1))))\
	$$(foreach corner,$(HANDOFF_SPEF_CORNERS),\
		$$(eval $$(call handoff_copy,$(1),spc_$$(level)_$$(corner).spef,\
			$$(handoff_signoff_$$(level)_$(1))/parasitics/$$(corner).spef,$$(handoff_signoff_target_$$(level)_$(1))))))

# Constraints of each mode
$$(foreach level,$(HANDOFF_LEVELS),$$(foreach mode,$(HANDOFF_MODES),$$(eval $$(call handoff_sdc,$(1),$$(level),$$(mode)))))

# Constraints of the top's views
# A driving cell on a clock port would be counted into every arc of the views, so the clock ports are left without
# one, as for the bank's views.
$(HANDOFF_WORK)/$(1)/views.sdc: $(handoff_sdc_sources_$(1))
	@mkdir -p $$(@D)
	for sdc in $$^; do grep -v '^source constraints/' $$$$sdc; done \
		| sed 's/^\(set_driving_cell .*\)\[all_inputs\]$$$$/\1[all_inputs -no_clocks]/' > $$@
	@grep -q '^set_driving_cell .*\[all_inputs -no_clocks\]$$$$' $$@ || { echo "handoff: no driving cell line in $$^"; exit 1; }

# Top timing views, each corner in a session of its own
$$(foreach view,$(HANDOFF_VIEWS),$$(eval $$(call handoff_top_view,$(1),$$(view))))

# Top abstract, with as many pins as the routed top
$(HANDOFF_WORK)/$(1)/spc_top.lef.sum: FORCE
	@$$(call handoff_need,$(handoff_final_top_$(1))/spc_top.odb,$(handoff_layout_target_top_$(1)))
	@$$(call handoff_need,$(handoff_final_top_$(1))/spc_top.def,$(handoff_layout_target_top_$(1)))
	@$$(call handoff_need,$(handoff_final_bank_$(1))/spc_bank.lef,$(handoff_views_target_$(1)))
	$$(call stamp,$$@,abstract,$(handoff_final_top_$(1))/spc_top.odb $(handoff_final_top_$(1))/spc_top.def \
		$(handoff_final_bank_$(1))/spc_bank.lef $(handoff_sdc_top_func_$(1)) $$(TOP_FUNC_SDC) $$(TOP_LAYOUT_COMMON) \
		flow/top/abstract.tcl)

$(HANDOFF_BUILD)/$(1)/spc_top.lef: $(HANDOFF_WORK)/$(1)/spc_top.lef.sum
	@echo "abstract of spc_top, $(1)"
	@mkdir -p $$(@D)
	BANK_LEF=$(handoff_final_bank_$(1))/spc_bank.lef LAYOUT_DB=$(handoff_final_top_$(1))/spc_top.odb \
		LAYOUT_SDC=$(handoff_sdc_top_func_$(1)) $$(call layout,top,abstract,$(HANDOFF_WORK)/$(1),abstract) \
		|| { tail -30 $(HANDOFF_WORK)/$(1)/abstract.log; exit 1; }
	@def_pins=$$$$(awk '$$$$1 == "PINS" { print $$$$2; exit }' $(handoff_final_top_$(1))/spc_top.def); \
		lef_pins=$$$$(grep -c '^ *PIN ' $(HANDOFF_WORK)/$(1)/spc_top.lef); \
		echo "abstract: $$$$lef_pins pins in the abstract, $$$$def_pins in the routed top"; \
		test "$$$$lef_pins" = "$$$$def_pins" || { echo "abstract: pin counts differ"; exit 1; }
	mv $(HANDOFF_WORK)/$(1)/spc_top.lef $$@

HANDOFF_FILES_$(1) += $(HANDOFF_BUILD)/$(1)/spc_top.lef

# Every view of the stepping, with their sizes
handoff-$(1): $$(HANDOFF_FILES_$(1))
	@echo "hand-off views of $(1) in $(HANDOFF_BUILD)/$(1):"
	@cd $(HANDOFF_BUILD)/$(1) && ls -l $$(notdir $$(HANDOFF_FILES_$(1))) | awk '{ printf "  %-24s %12d bytes\n", $$$$9, $$$$5 }'
endef
$(foreach stepping,$(HANDOFF_STEPPINGS),$(eval $(call handoff_stepping,$(stepping))))

handoff: handoff-a0 handoff-b0

# Known bad inputs, each of which the read-back check must refuse
# Each case is a sed script that changes one line of the A0 bank's written functional SDC.
HANDOFF_CASE_WORK := $(HANDOFF_WORK)/cases

handoff-check-cases:
	@$(call handoff_need,$(HANDOFF_WORK)/a0/spc_bank_func.sdc,handoff-a0)
	@$(call handoff_need,$(HANDOFF_WORK)/a0/spc_bank_func.written,handoff-a0)
	@mkdir -p $(HANDOFF_CASE_WORK)
	@status=0; \
	for case in tests/cases/handoff/*.sed; do \
		name=$$(basename $$case .sed); \
		echo "== case $$case"; \
		sed -f $$case $(HANDOFF_WORK)/a0/spc_bank_func.sdc > $(HANDOFF_CASE_WORK)/$$name.sdc; \
		changed=$$(diff $(HANDOFF_WORK)/a0/spc_bank_func.sdc $(HANDOFF_CASE_WORK)/$$name.sdc | grep -c '^>'); \
		if [ "$$changed" != 1 ]; then echo "case $$case: changed $$changed lines, not one"; status=1; continue; fi; \
		$(call handoff_session_bank,a0) LAYOUT_SDC=$(HANDOFF_CASE_WORK)/$$name.sdc SDC_SLACK=$(HANDOFF_CASE_WORK)/$$name.read \
			$(call layout,bank,sdc,$(HANDOFF_CASE_WORK),$$name) \
			|| { echo "case $$case: could not run"; status=1; continue; }; \
		if $(call handoff_same_slack,$(HANDOFF_WORK)/a0/spc_bank_func.written,$(HANDOFF_CASE_WORK)/$$name.read); \
		then echo "case $$case: passed a bad input"; status=1; else echo "case $$case: refused"; fi; \
	done; \
	exit $$status
