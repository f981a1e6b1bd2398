# Hand-off views

HANDOFF_BUILD := build/handoff
HANDOFF_WORK := $(HANDOFF_BUILD)/work
HANDOFF_STEPPINGS := a0 b0
HANDOFF_LEVELS := bank
HANDOFF_MODES := func shift
HANDOFF_VIEWS := slow typical fast
HANDOFF_SPEF_CORNERS := SS TT FF

# Layouts and sign-off outputs of each stepping
handoff_final_bank_a0 := $(BANK_BUILD)/final
handoff_signoff_bank_a0 := $(BANK_BUILD)/signoff
handoff_final_bank_b0 := $(B0_BANK_BUILD)/final
handoff_signoff_bank_b0 := $(B0_BANK_BUILD)/signoff

# Targets that make them, for the message when one is missing
handoff_layout_target_bank_a0 := route-bank
handoff_gds_target_bank_a0 := gds-bank
handoff_views_target_a0 := views-bank
handoff_signoff_target_bank_a0 := signoff-bank
handoff_layout_target_bank_b0 := eco-bank
handoff_gds_target_bank_b0 := eco-bank
handoff_views_target_b0 := eco-bank
handoff_signoff_target_bank_b0 := signoff-bank-b0

# Constraints of each mode
# The B0 files source the A0 ones and add the B0 margins.
handoff_sdc_bank_func_a0 := $(BANK_FUNC_SDC)
handoff_sdc_bank_shift_a0 := $(BANK_SHIFT_SDC)
handoff_sdc_bank_func_b0 := $(B0_BANK_SDC)
handoff_sdc_bank_shift_b0 := $(B0_BANK_SHIFT_SDC)

# Layout scripts that the sessions read
handoff_common_bank := $(BANK_LAYOUT_COMMON)

# Stop unless a file exists: $(call handoff_need,file,target)
# Hand-off takes the layouts, views and sign-off exports as their own rules left them and makes none of them, so a
# missing one stops the rule with the target that makes it.
handoff_need = test -f $(1) || { echo "handoff: $(1) is missing, made by make $(2)"; exit 1; }

# Session of a level on the routed layout of a stepping: $(call handoff_session_LEVEL,stepping)
handoff_session_bank = LAYOUT_DB=$(handoff_final_bank_$(1))/spc_bank.odb LAYOUT_CLOCK_TREE=1
handoff_inputs_bank = $(handoff_final_bank_$(1))/spc_bank.odb
handoff_needs_bank = $(call handoff_need,$(handoff_final_bank_$(1))/spc_bank.odb,$(handoff_layout_target_bank_$(1)))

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

# Every view of one stepping: $(call handoff_stepping,stepping)
define handoff_stepping
# Bank GDS, abstract and timing views, as the bank's rules made them
$$(eval $$(call handoff_copy,$(1),spc_bank.gds,$(handoff_final_bank_$(1))/spc_bank.gds,$(handoff_gds_target_bank_$(1))))
$$(eval $$(call handoff_copy,$(1),spc_bank.lef,$(handoff_final_bank_$(1))/spc_bank.lef,$(handoff_views_target_$(1))))
$$(foreach view,$(HANDOFF_VIEWS),$$(eval $$(call handoff_copy,$(1),spc_bank_$$(view).lib,\
	$(handoff_final_bank_$(1))/spc_bank_$$(view).lib,$(handoff_views_target_$(1)))))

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
