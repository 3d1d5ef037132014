# Hand-off views
#
# Included by the project's Makefile after flow/flow.mk and flow/top.mk.
# make handoff collects both levels' views from their final databases into
# build/handoff/, writes the top's abstract and every mode's SDC, copies the
# technology set-up's products into build/handoff/baseline/, lists every
# file in build/handoff/manifest.txt and checks the views as a user reads
# them. HANDOFF_FROM=FOLDER takes the views of an existing build folder
# (with carrier/, top/ and carrier/abstract/ as build/ has them) without
# running its stages.

.PHONY: handoff handoff-views handoff-check handoff-fault

HANDOFF := build/handoff
HANDOFF_CHECK := build/handoff_check
HANDOFF_FAULT := build/handoff_fault
HANDOFF_FROM ?=
HANDOFF_MODES := func shift capture
HANDOFF_CORNERS := slow typical fast
HANDOFF_OPENROAD := openroad -exit -no_init -threads 2

handoff_build := $(or $(HANDOFF_FROM),build)
handoff_abstract := $(handoff_build)/carrier/abstract
handoff_carrier := $(handoff_build)/carrier/results/asap7/dlfb_carrier/eco
handoff_top := $(handoff_build)/top/results/asap7/dlfb_top/eco
handoff_stages := $(if $(HANDOFF_FROM),,carrier-eco top-eco carrier-abstract)

# A variable of the technology set-up, as the flow sees it
handoff_platform = $(shell MAKEFLAGS= $(MAKE) -s --no-print-directory \
  -f $(FLOW_PLATFORM)/config.mk PLATFORM_DIR=$(FLOW_PLATFORM) DESIGN_LEVEL=carrier \
  --eval 'print: ; @echo $$($(1))' print)

# The kit's views of each corner, with the SRAM's typical view in every one
HANDOFF_SRAM_LIB = $(FLOW_PLATFORM)/lib/NLDM/fakeram_256x64.lib
HANDOFF_SRAM_LEF = $(FLOW_PLATFORM)/lef/fakeram_256x64.lef
handoff_corner_slow := WC_NLDM_LIB_FILES
handoff_corner_typical := TC_NLDM_LIB_FILES
handoff_corner_fast := BC_NLDM_LIB_FILES
handoff_libs = $(call handoff_platform,$(handoff_corner_$(1))) $(HANDOFF_SRAM_LIB)
handoff_lefs = $(call handoff_platform,TECH_LEF) $(call handoff_platform,SC_LEF) \
  $(call handoff_platform,ADDITIONAL_LEFS) $(HANDOFF_SRAM_LEF)

# Commit of the checkout that ran a stage, as the stage rules note it
handoff_commit = $(handoff_build)/$(1)/stamps/$(2).commit

# Files of each level: name in the folder, source, stage, commit file
handoff_carrier_files = \
  dlfb_carrier.gds $(handoff_carrier)/6_final.gds carrier-eco $(call handoff_commit,carrier,eco) \
  dlfb_carrier.v $(handoff_carrier)/6_final.v carrier-eco $(call handoff_commit,carrier,eco) \
  dlfb_carrier.spef $(handoff_carrier)/6_final.spef carrier-eco $(call handoff_commit,carrier,eco) \
  dlfb_carrier.lef $(handoff_abstract)/dlfb_carrier.lef carrier-abstract $(call handoff_commit,carrier,abstract) \
  $(foreach corner,$(HANDOFF_CORNERS),dlfb_carrier_$(corner).lib $(handoff_abstract)/dlfb_carrier_$(corner).lib \
    carrier-abstract $(call handoff_commit,carrier,abstract))
handoff_top_files = \
  dlfb_top.gds $(handoff_top)/6_final.gds top-eco $(call handoff_commit,top,eco_fix) \
  dlfb_top.v $(handoff_top)/6_final.v top-eco $(call handoff_commit,top,eco_fix) \
  dlfb_top.spef $(handoff_top)/6_final.spef top-eco $(call handoff_commit,top,eco_fix)

# Products of the technology set-up for the next blocks
handoff_baseline = $(addprefix lists/,$(notdir $(wildcard $(FLOW_PLATFORM)/lists/*.txt))) \
  make_tracks_carrier.tcl make_tracks_top.tcl carrier.mk top.mk setRC.tcl derate.tcl config.mk

# Copy one file into the folder and list it: source, name, stage, commit file
define handoff_copy
	@cp $(2) $(HANDOFF)/$(1)
	@echo "$(1) $(3) $(4)" >> $(HANDOFF_CHECK)/files.txt

endef

# Collect and write the views
handoff-views: platform $(handoff_stages)
	@echo "handoff: views of $(handoff_build)"
	rm -rf $(HANDOFF) $(HANDOFF_CHECK)
	mkdir -p $(HANDOFF)/dlfb_carrier $(HANDOFF)/dlfb_top $(HANDOFF)/baseline/lists $(HANDOFF_CHECK)
	@: > $(HANDOFF_CHECK)/files.txt
	@# Copy the views of the final stages
	$(foreach level,carrier top,$(call handoff_copy_level,$(level)))
	@# Write the top's LEF and Liberty, one corner a session
	@set -e; for corner in $(HANDOFF_CORNERS); do \
	  echo "handoff: dlfb_top views at the $$corner corner"; \
	  libs="$(call handoff_libs,slow) $(handoff_abstract)/dlfb_carrier_slow.lib"; \
	  case $$corner in \
	    typical) libs="$(call handoff_libs,typical) $(handoff_abstract)/dlfb_carrier_typical.lib" ;; \
	    fast) libs="$(call handoff_libs,fast) $(handoff_abstract)/dlfb_carrier_fast.lib" ;; \
	  esac; \
	  HANDOFF_CORNER=$$corner HANDOFF_DESIGN=dlfb_top HANDOFF_DIR=$(HANDOFF)/dlfb_top HANDOFF_LIBS="$$libs" \
	    HANDOFF_DB=$(handoff_top)/6_final.odb HANDOFF_SPEF=$(handoff_top)/6_final.spef \
	    HANDOFF_SDC=flow/top/dlfb_top.sdc \
	    $(HANDOFF_OPENROAD) flow/handoff/top_views.tcl > $(HANDOFF_CHECK)/views_top_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_CHECK)/views_top_$$corner.log; exit 1; }; \
	  grep '^handoff_views: wrote' $(HANDOFF_CHECK)/views_top_$$corner.log; \
	  echo "dlfb_top/dlfb_top_$$corner.lib handoff -" >> $(HANDOFF_CHECK)/files.txt; \
	done
	@echo "dlfb_top/dlfb_top.lef handoff -" >> $(HANDOFF_CHECK)/files.txt
	@# Write each mode's constraints at both levels, on the layouts handed off
	@set -e; for level in carrier top; do for mode in $(HANDOFF_MODES); do \
	  echo "handoff: dlfb_$$level constraints of the $$mode mode"; \
	  libs="$(call handoff_libs,slow)"; \
	  layout=$(handoff_carrier); \
	  if [ $$level = top ]; then libs="$$libs $(handoff_abstract)/dlfb_carrier_slow.lib"; layout=$(handoff_top); fi; \
	  HANDOFF_MODE=$$mode HANDOFF_DESIGN=dlfb_$$level HANDOFF_OUT=$(HANDOFF)/dlfb_$$level/dlfb_$${level}_$$mode.sdc \
	    HANDOFF_LIBS="$$libs" HANDOFF_DB=$$layout/6_final.odb HANDOFF_SPEF=$$layout/6_final.spef \
	    HANDOFF_SDC=flow/$$level/dlfb_$$level.sdc \
	    $(HANDOFF_OPENROAD) flow/handoff/write_sdc.tcl > $(HANDOFF_CHECK)/sdc_$${level}_$$mode.log 2>&1 \
	    || { tail -20 $(HANDOFF_CHECK)/sdc_$${level}_$$mode.log; exit 1; }; \
	  echo "dlfb_$$level/dlfb_$${level}_$$mode.sdc handoff -" >> $(HANDOFF_CHECK)/files.txt; \
	done; done
	@# Copy the technology set-up's products
	@echo "handoff: technology set-up of $(FLOW_PLATFORM)"
	$(foreach file,$(handoff_baseline),$(call handoff_copy,baseline/$(file),$(FLOW_PLATFORM)/$(file),platform,$(FLOW_BUILD)/stamps/platform.commit))
	$(call handoff_copy,baseline/platform.tcl,flow/common/platform.tcl,source,-)
	flow/handoff/write_manifest $(HANDOFF) < $(HANDOFF_CHECK)/files.txt

# Copy a level's views from its final stages
handoff_copy_level = $(call handoff_copy_list,dlfb_$(1),$(handoff_$(1)_files))
handoff_copy_list = $(if $(2),$(call handoff_copy,$(1)/$(word 1,$(2)),$(word 2,$(2)),$(word 3,$(2)),$(word 4,$(2)))$(call handoff_copy_list,$(1),$(wordlist 5,$(words $(2)),$(2))))

# Read every view back as a user would
handoff-check: $(FLOW_PLATFORM)/config.mk
	@HANDOFF_LEFS="$(handoff_lefs)" HANDOFF_LIBS="$(call handoff_libs,slow)" \
	  HANDOFF_CHECK_WORK=$(HANDOFF_CHECK) scripts/check_handoff $(HANDOFF)

handoff: handoff-views
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-check

# The check must reject the partition's SPEF cut off before the net that
# follows its middle line. The SPEF still parses, so the annotation count
# must find the nets that it lost.
handoff-fault: $(FLOW_PLATFORM)/config.mk
	@[ -f $(HANDOFF)/dlfb_carrier/dlfb_carrier.spef ] || { echo "handoff-fault: run make handoff first"; exit 1; }
	rm -rf $(HANDOFF_FAULT) && mkdir -p $(HANDOFF_FAULT)/dlfb_carrier
	ln -s $(abspath $(HANDOFF))/dlfb_carrier/* $(HANDOFF_FAULT)/dlfb_carrier/
	rm $(HANDOFF_FAULT)/dlfb_carrier/dlfb_carrier.spef
	lines=$$(wc -l < $(HANDOFF)/dlfb_carrier/dlfb_carrier.spef); \
	  awk -v middle=$$(( lines / 2 )) 'NR > middle && /^\*D_NET/ {exit} {print}' \
	  $(HANDOFF)/dlfb_carrier/dlfb_carrier.spef > $(HANDOFF_FAULT)/dlfb_carrier/dlfb_carrier.spef
	@if HANDOFF_LEFS="$(handoff_lefs)" HANDOFF_LIBS="$(call handoff_libs,slow)" \
	    HANDOFF_CHECK_WORK=$(HANDOFF_FAULT)/check HANDOFF_LEVELS=dlfb_carrier \
	    scripts/check_handoff $(HANDOFF_FAULT) > $(HANDOFF_FAULT)/check.log 2>&1; then \
	  cat $(HANDOFF_FAULT)/check.log; echo "handoff-fault: the check passed a truncated SPEF"; exit 1; \
	fi
	@cat $(HANDOFF_FAULT)/check.log
	@if grep -q '^FAIL dlfb_carrier spef ' $(HANDOFF_FAULT)/check.log && \
	    grep -q 'loaded drivers unannotated' $(HANDOFF_FAULT)/check.log; then \
	  echo "handoff-fault: the check rejected the truncated SPEF, as it must"; \
	else \
	  echo "handoff-fault: the check failed without counting the SPEF's lost nets"; exit 1; \
	fi
