# ==============================================================================
# Makefile: Crawfish-FECD flow, abstracts and early sign-off
# ==============================================================================

NUM_CORES     ?= 4
FLOW_HOME     ?= /opt/orfs/flow
BUILD         ?= $(CURDIR)/build/flow
LEVELS         = fecd_slice fecd fecd_revb
TOPS           = fecd fecd_revb

# The platform sets DONT_USE_CELLS itself, so it is passed on make's command
# line. DFFHQx4 has no scan twin.
DONT_USE       = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

orfs           = $(MAKE) -C $(FLOW_HOME) --no-print-directory \
                   DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
                   WORK_HOME=$(BUILD)/$(1) \
                   NUM_CORES=$(NUM_CORES) \
                   DONT_USE_CELLS='$(DONT_USE)' \
                   SLICE_RESULTS=$(call results,fecd_slice) \
                   $(if $(FECD_RTL),FECD_RTL=$(FECD_RTL))
results        = $(BUILD)/$(1)/results/asap7/$(1)/base

.PHONY: all synth floorplan place abstract early check $(LEVELS)
all: place

# ------------------------------------------------------------------------------
# Slice
# ------------------------------------------------------------------------------

.PHONY: fecd_slice-synth fecd_slice-floorplan fecd_slice-place fecd_slice-abstract
fecd_slice-synth:
	$(call orfs,fecd_slice) synth

fecd_slice-floorplan:
	$(call orfs,fecd_slice) floorplan

fecd_slice-place:
	$(call orfs,fecd_slice) place

# Each corner's view is written in a session of its own, because with several
# corners loaded the fast view takes the slow clock-to-output.
fecd_slice-abstract: fecd_slice-place
	$(MAKE) $(call results,fecd_slice)/fecd_slice.lef

$(call results,fecd_slice)/fecd_slice.lef: $(call results,fecd_slice)/3_place.odb
	$(foreach corner,slow typ fast,$(call orfs,fecd_slice) run RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl \
	  CORNERS=$(corner) ABSTRACT_CORNER=$(corner) RUN_LOG_NAME_STEM=abstract_$(corner) &&) true

# ------------------------------------------------------------------------------
# Tops
# ------------------------------------------------------------------------------

define top_rules
.PHONY: $(1)-synth $(1)-floorplan $(1)-place
$(1)-synth:
	$$(call orfs,$(1)) $(call results,$(1))/1_2_yosys.v

$(1)-floorplan: fecd_slice-abstract
	$$(call orfs,$(1)) floorplan

$(1)-place: fecd_slice-abstract
	$$(call orfs,$(1)) place
endef
$(foreach top,$(TOPS),$(eval $(call top_rules,$(top))))

# ------------------------------------------------------------------------------
# Stages over every level
# ------------------------------------------------------------------------------

synth: $(addsuffix -synth,$(LEVELS))
floorplan: $(addsuffix -floorplan,$(LEVELS))
place: $(addsuffix -place,$(LEVELS))
abstract: fecd_slice-abstract

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# The slice is judged on its placed database, the tops on their netlists
.PHONY: early-fecd_slice early-fecd early-fecd_revb
early: early-fecd_slice early-fecd early-fecd_revb
early-fecd_slice: fecd_slice-place
	signoff run signoff/fecd_slice.toml --early $(call results,fecd_slice)/3_place.odb

early-fecd early-fecd_revb: early-%: %-synth
	signoff run signoff/$*.toml --early $(call results,$*)/1_2_yosys.v

.PHONY: report-fecd_slice report-fecd report-fecd_revb
report-fecd_slice report-fecd report-fecd_revb: report-%:
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/scripts/report_place.tcl RUN_LOG_NAME_STEM=report_place

.PHONY: check-fecd_slice check-fecd check-fecd_revb
check: check-fecd_slice
check-fecd_slice check-fecd check-fecd_revb: check-%:
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	  CHECK_ODB=$(or $(CHECK_ODB),$(call results,$*)/3_place.odb) RUN_LOG_NAME_STEM=check_floorplan \
	  $(if $(filter fecd_revb,$*),REFERENCE_ODB=$(call results,fecd)/3_place.odb)

# ------------------------------------------------------------------------------
# Tests (the README's test command)
# ------------------------------------------------------------------------------

.PHONY: test model-check bench
test: model-check bench

model-check:
	python3 model/test_model.py

# Testbench on the RTL, with its mutants, at the base top
bench:
	signoff lock
	signoff run signoff/fecd.toml --only lock,design,bench,mutants -j $(NUM_CORES) --out build/signoff/fecd.bench

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

.PHONY: pictures
pictures:
	mkdir -p doc/pictures
	$(foreach level,$(LEVELS),QT_QPA_PLATFORM=offscreen \
	  PICTURE_ODB=$(call results,$(level))/3_place.odb PICTURE_PNG=doc/pictures/$(level)_place.png \
	  openroad -no_init -exit scripts/layout_picture.tcl && \
	  convert doc/pictures/$(level)_place.png -resize '800x800>' -colors 64 doc/pictures/$(level)_place.png &&) true

.PHONY: clean
clean:
	rm -rf $(BUILD)
