# Tool command lines
# Every rule outside tools/ reaches the four tools through these names.

SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIVALENCE_TOOL := eqcheck
SIMULATOR := poppy
TOOL_THREADS := 4

# Synthesis: $(call synthesize,level,top,sources,constraints,folder)
synthesize = SYNTH_LEVEL='$(1)' SYNTH_TOP='$(2)' SYNTH_FILES='$(3)' SYNTH_SDC='$(4)' SYNTH_OUT='$(5)' \
	$(SYNTHESIS_TOOL) tools/synth.tcl > $(5)/synth.log 2>&1

# Equivalence reference: $(call reference,top,sources,libraries,file,removed ports)
reference = $(SYNTHESIS_TOOL) ref --top $(1) $(addprefix --lib ,$(3)) $(addprefix --remove-port ,$(5)) \
	--threads $(TOOL_THREADS) --findings $(4).findings -o $(4) $(2)

# Layout session: $(call layout,level,stages,folder,log name), with LAYOUT_NETLIST or LAYOUT_DB and LAYOUT_SDC set
# The session sources the hooks, which wrap the steps that OpenROAD's own commands do not cover.
layout = LAYOUT_LEVEL='$(1)' LAYOUT_STAGES='$(2)' LAYOUT_OUT='$(3)' LAYOUT_HOOKS=tools/layout_hooks.tcl \
	$(LAYOUT_TOOL) -threads $(TOOL_THREADS) -no_splash -exit -log $(3)/$(4).log flow/layout.tcl > /dev/null

# Equivalence job: $(call equivalence_job,top,libraries,clock,constants,job file)
equivalence_job = sed -e 's|@TOP@|$(1)|g' -e 's|@LIBRARIES@|$(2)|g' -e 's|@CLOCK@|$(3)|g' \
	-e 's|@CONSTANTS@|$(4)|g' -e 's|@THREADS@|$(TOOL_THREADS)|g' tools/equivalence.yaml.in > $(5)

# Equivalence run in the job's real folder: $(call equivalence,folder)
equivalence = (cd $(realpath $(1)) && $(EQUIVALENCE_TOOL) --config job.yaml > run.log 2>&1)

# Versions
tool-versions:
	@$(SYNTHESIS_TOOL) --version
	@$(LAYOUT_TOOL) -version
	@$(EQUIVALENCE_TOOL) --version
	@$(SIMULATOR) --version

# Cells of each bank unit, from a synthesis that keeps every module
UNIT_CELLS_OUT ?= build/bank/unit_cells

.PHONY: unit-cells-bank
unit-cells-bank:
	@echo "synthesis of spc_bank by module into $(UNIT_CELLS_OUT)"
	mkdir -p $(UNIT_CELLS_OUT)
	SYNTH_LEVEL=bank SYNTH_TOP=spc_bank SYNTH_FILES='$(BANK_RTL)' SYNTH_SDC='$(BANK_FUNC_SDC)' SYNTH_OUT='$(UNIT_CELLS_OUT)' \
		$(SYNTHESIS_TOOL) tools/unit_cells.tcl > $(UNIT_CELLS_OUT)/synth.log 2>&1 || { tail -20 $(UNIT_CELLS_OUT)/synth.log; exit 1; }
	@grep -h "\[FLOW-040\]" $(UNIT_CELLS_OUT)/synth.log
