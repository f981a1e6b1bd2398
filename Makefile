# Clarkia-SPC build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE

PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/tools.mk

# List helpers
comma := ,
space := $(subst ,, )
quoted_list = $(subst $(space),$(comma)$(space),$(foreach item,$(1),"$(item)"))

# Liberty of the slow corner, as the flow reads it
SLOW_LIBRARIES := $(shell echo 'source flow/common.tcl; puts [corner_libs SS $$vt_flavours]' | tclsh)

# Physical views and layouts of the kit, for the GDS merge
KIT_LEFS := $(shell echo 'source flow/common.tcl; puts [concat $$tech_lef $$cell_lefs]' | tclsh)
KIT_GDS := $(shell echo 'source flow/common.tcl; puts $$cell_gds' | tclsh)
LAYER_MAP := $(shell echo 'source flow/common.tcl; puts $$layer_map' | tclsh)
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# Whole sign-off runs
# They take up to 8 threads and over 20 GB, so each waits for a lock that every heavy run on the machine takes.
HEAVY_LOCK ?= $(abspath build)/heavy.lock
SIGNOFF_THREADS ?= 8
# Options added to each whole sign-off run, and the configurations whose run writes its figures to
# runs/signoff.csv (--record), such as one that has no row yet: make signoff SIGNOFF_RECORD=top_b0
SIGNOFF_FLAGS ?=
SIGNOFF_RECORD ?=
signoff_flags = $(SIGNOFF_FLAGS) $(if $(filter $(1),$(SIGNOFF_RECORD)),--record)

# Write a content stamp: $(call stamp,file,words,files)
# The stamp is rewritten only when the words or the files' contents change, so that rules which depend on
# it are redone for a change of content and never for a date alone.
define stamp
	@mkdir -p $(dir $(1))
	@{ printf '%s\n' '$(2)'; sha256sum $(3) /dev/null; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "changed: $(1)"; fi
endef

include flow/bank.mk
-include flow/top.mk
include scripts/checks.mk
include flow/b0.mk
include flow/handoff.mk

# Protocol models
ifneq ($(wildcard model/murphi/model.mk),)
include model/murphi/model.mk
else
.PHONY: model
model:
	@echo "model: model/murphi/model.mk is missing"; exit 1
endif

# Continuous integration
.PHONY: ci
ci:
	scripts/ci.sh

# Every level from a clean checkout to GDS, the sign-off command on each, then the project's own checks
# A0 and its own checks come first, since B0 starts from the A0 layouts and their sign-off outputs. A failing step
# does not stop the others, so that one run shows every miss.
.PHONY: signoff
signoff:
	@mkdir -p build; status=0; \
	for target in signoff-bank signoff-top scan-shift xcheck flat-timing clock-figures targets \
		signoff-bank-b0 signoff-top-b0 eco-checks-bank eco-checks-top flat-timing-b0; do \
		echo "== $$target"; $(MAKE) $$target || { status=1; echo "== $$target failed"; }; \
	done; exit $$status
