# hand-off views of both levels, from the sign-off build's final databases
# The slice's LEF, Liberty and clock reports are copied, not written again, because the top was
# built and signed off on exactly those files; the manifest holds their sources' digests.
HANDOFF_OUT ?= $(BUILD)/handoff
HANDOFF_SLICE ?= $(BUILD)/fxagg_slice
HANDOFF_SLICE_VIEWS ?= $(SIGNOFF_SLICE_VIEWS)
HANDOFF_TOP ?= $(SIGNOFF_TOP)
HANDOFF_THREADS ?= 2

HANDOFF_SLICE_DB = $(HANDOFF_SLICE)/results/asap7/fxagg_slice/base
HANDOFF_TOP_DB = $(HANDOFF_TOP)/orfs/results/asap7/fxagg/signoff_eco
HANDOFF_SLICE_OUT = $(abspath $(HANDOFF_OUT))/fxagg_slice
HANDOFF_TOP_OUT = $(abspath $(HANDOFF_OUT))/fxagg
HANDOFF_SLICE_VIEW_FILES = fxagg_slice.lef fxagg_slice_slow.lib fxagg_slice_typical.lib fxagg_slice_fast.lib \
  clock_slow.rpt clock_typical.rpt clock_fast.rpt
HANDOFF_RCX_RULES = $(ASAP7)/rcx_patterns.rules

# one session of the router: $(1) settings, $(2) script, $(3) log
handoff_run = echo "handoff: $(2) > $(3)" && $(1) laypnr -exit -no_init -threads $(HANDOFF_THREADS) flow/handoff/$(2) > $(3) 2>&1 \
  || { tail -20 $(3); exit 1; }

# copies a file and records its source's digest: $(1) source, $(2) folder, $(3) name
handoff_copy = test -s $(1) && cp $(1) $(2)/$(3) && echo "$$(sha256sum < $(1) | cut -c1-64)  $(3)" >> $(2)/manifest.sha256

# one extraction, written under each corner's name: $(1) design, $(2) database, $(3) folder
handoff_extract = $(call handoff_run,HANDOFF_DB=$(2) HANDOFF_RCX_RULES=$(HANDOFF_RCX_RULES) \
  HANDOFF_SPEFS="$(foreach corner,slow typical fast,$(3)/$(1)_$(corner).spef)",extract.tcl,$(3)/logs/extract.log)

# one mode's constraints as read on the extracted layout at the slow corner: $(1) design, $(2) mode,
# $(3) database, $(4) folder, $(5) more libraries
handoff_sdc = $(call handoff_run,HANDOFF_DB=$(3) HANDOFF_LIBS="$(call corner_libs,SS) $(5)" \
  HANDOFF_SPEF=$(4)/$(1)_slow.spef HANDOFF_SDC=flow/constraints/$(1)_$(2).sdc HANDOFF_SDC_OUT=$(4)/$(1)_$(2).sdc \
  ,mode_sdc.tcl,$(4)/logs/sdc_$(2).log)

# the top's timing view of one corner: $(1) corner, $(2) library corner, $(3) LEF to write
handoff_top_view = $(call handoff_run,HANDOFF_DB=$(HANDOFF_TOP_DB)/6_final.odb PLATFORM_DIR=$(ASAP7) \
  HANDOFF_LIBS="$(call corner_libs,$(2)) $(HANDOFF_SLICE_VIEWS)/fxagg_slice_$(1).lib" \
  HANDOFF_SPEF=$(HANDOFF_TOP_DB)/6_final.spef HANDOFF_SDC=flow/constraints/fxagg_func.sdc \
  HANDOFF_LIBRARY=fxagg_$(1) HANDOFF_LIB_OUT=$(HANDOFF_TOP_OUT)/fxagg_$(1).lib HANDOFF_LEF_OUT=$(3) \
  HANDOFF_CLOCK_REPORT=$(HANDOFF_TOP_OUT)/clock_$(1).rpt \
  ,timing_view.tcl,$(HANDOFF_TOP_OUT)/logs/view_$(1).log)

.PHONY: handoff handoff-slice handoff-top handoff-check

handoff: handoff-slice handoff-top
	$(MAKE) --no-print-directory handoff-check

handoff-slice:
	rm -rf $(HANDOFF_SLICE_OUT) && mkdir -p $(HANDOFF_SLICE_OUT)/logs
	@$(call handoff_copy,$(HANDOFF_SLICE)/final.gds,$(HANDOFF_SLICE_OUT),fxagg_slice.gds)
	@$(call handoff_copy,$(HANDOFF_SLICE)/final.v,$(HANDOFF_SLICE_OUT),fxagg_slice.v)
	@for view in $(HANDOFF_SLICE_VIEW_FILES); do \
	  $(call handoff_copy,$(HANDOFF_SLICE_VIEWS)/$$view,$(HANDOFF_SLICE_OUT),$$view) || exit 1; \
	done
	@$(call handoff_extract,fxagg_slice,$(HANDOFF_SLICE_DB)/6_final.odb,$(HANDOFF_SLICE_OUT))
	@$(call handoff_sdc,fxagg_slice,func,$(HANDOFF_SLICE_DB)/6_final.odb,$(HANDOFF_SLICE_OUT))
	@$(call handoff_sdc,fxagg_slice,shift,$(HANDOFF_SLICE_DB)/6_final.odb,$(HANDOFF_SLICE_OUT))
	@$(call handoff_sdc,fxagg_slice,bist,$(HANDOFF_SLICE_DB)/6_final.odb,$(HANDOFF_SLICE_OUT))
	cd $(HANDOFF_SLICE_OUT) && sha256sum fxagg_slice_*.spef fxagg_slice_func.sdc fxagg_slice_shift.sdc \
	  fxagg_slice_bist.sdc >> manifest.sha256 && sha256sum -c --quiet manifest.sha256

handoff-top:
	rm -rf $(HANDOFF_TOP_OUT) && mkdir -p $(HANDOFF_TOP_OUT)/logs
	@$(call handoff_copy,$(HANDOFF_TOP)/final.gds,$(HANDOFF_TOP_OUT),fxagg.gds)
	@$(call handoff_copy,$(HANDOFF_TOP)/final.v,$(HANDOFF_TOP_OUT),fxagg.v)
	@$(call handoff_extract,fxagg,$(HANDOFF_TOP_DB)/6_final.odb,$(HANDOFF_TOP_OUT))
	@$(call handoff_top_view,slow,SS,$(HANDOFF_TOP_OUT)/fxagg.lef)
	@$(call handoff_top_view,typical,TT,)
	@$(call handoff_top_view,fast,FF,)
	@$(call handoff_sdc,fxagg,func,$(HANDOFF_TOP_DB)/6_final.odb,$(HANDOFF_TOP_OUT),$(HANDOFF_SLICE_VIEWS)/fxagg_slice_slow.lib)
	@$(call handoff_sdc,fxagg,shift,$(HANDOFF_TOP_DB)/6_final.odb,$(HANDOFF_TOP_OUT),$(HANDOFF_SLICE_VIEWS)/fxagg_slice_slow.lib)
	@$(call handoff_sdc,fxagg,bist,$(HANDOFF_TOP_DB)/6_final.odb,$(HANDOFF_TOP_OUT),$(HANDOFF_SLICE_VIEWS)/fxagg_slice_slow.lib)
	cd $(HANDOFF_TOP_OUT) && sha256sum fxagg.lef fxagg_slow.lib fxagg_typical.lib fxagg_fast.lib fxagg_*.spef \
	  fxagg_func.sdc fxagg_shift.sdc fxagg_bist.sdc clock_slow.rpt clock_typical.rpt clock_fast.rpt >> manifest.sha256 && sha256sum -c --quiet manifest.sha256

# Every file is read back: digests and sizes, the slice's views against those the top was signed
# off on, each GDS by KLayout, and the rest in one OpenROAD session, with the top linked over the
# slice's netlist.
HANDOFF_CHECK_LEFS = $(ASAP7)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7)/lef/fakeram_256x128.lef $(ASAP7)/lef/fakeram7_128x64.lef \
  $(HANDOFF_SLICE_OUT)/fxagg_slice.lef $(HANDOFF_TOP_OUT)/fxagg.lef

handoff-check:
	for design in fxagg_slice fxagg; do \
	  cd $(abspath $(HANDOFF_OUT))/$$design && sha256sum -c --quiet manifest.sha256 || exit 1; \
	  for file in $$(cut -c67- manifest.sha256); do \
	    test -s $$file || { echo "handoff check: $$design/$$file is empty"; exit 1; }; \
	  done; \
	done
	cd $(HANDOFF_SLICE_VIEWS) && for view in $(HANDOFF_SLICE_VIEW_FILES); do \
	  grep -x ".\{64\}  $$view" $(HANDOFF_SLICE_OUT)/manifest.sha256; \
	done | sha256sum -c --quiet
	$(PYTHON) flow/handoff/gds_top.py $(HANDOFF_SLICE_OUT)/fxagg_slice.gds fxagg_slice
	$(PYTHON) flow/handoff/gds_top.py $(HANDOFF_TOP_OUT)/fxagg.gds fxagg fxagg_slice
	@echo "handoff: read_back.tcl > $(abspath $(HANDOFF_OUT))/read_back.log"
	@CHECK_LEFS="$(HANDOFF_CHECK_LEFS)" CHECK_CELL_LIBS="$(call corner_libs,SS)" \
	CHECK_VIEW_LIBS="$(foreach corner,slow typical fast,$(HANDOFF_SLICE_OUT)/fxagg_slice_$(corner).lib $(HANDOFF_TOP_OUT)/fxagg_$(corner).lib)" \
	CHECK_SLICE_NETLIST=$(HANDOFF_SLICE_OUT)/fxagg_slice.v CHECK_TOP_NETLIST=$(HANDOFF_TOP_OUT)/fxagg.v \
	CHECK_TOP_SPEFS="$(foreach corner,slow typical fast,$(HANDOFF_TOP_OUT)/fxagg_$(corner).spef)" \
	CHECK_SLICE_SPEFS="$(foreach corner,slow typical fast,$(HANDOFF_SLICE_OUT)/fxagg_slice_$(corner).spef)" \
	CHECK_TOP_SDCS="$(foreach mode,func shift bist,$(HANDOFF_TOP_OUT)/fxagg_$(mode).sdc)" \
	  openroad -exit -no_init -threads $(HANDOFF_THREADS) flow/handoff/read_back.tcl > $(abspath $(HANDOFF_OUT))/read_back.log 2>&1 \
	  || { tail -20 $(abspath $(HANDOFF_OUT))/read_back.log; exit 1; }
	grep '^handoff check' $(abspath $(HANDOFF_OUT))/read_back.log
