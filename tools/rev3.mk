# ------------------------------------------------------------------------------
# rev3.mk
# Revision 3 of the 1.0 GHz engine: sources and synthesis
# ------------------------------------------------------------------------------

# Included by the project's Makefile after grade.mk. Revision 3 is release
# 1.4: the 1.0 GHz grade's sources with eco/rev3_rtl.patch and
# eco/rev3_bench.patch applied, in a copy of their own, so that the grade
# (release 1.3) still builds from build/1ghz/src. Its layout is a metal-only
# change of the grade's routed top (tools/grade_eco.mk). The configuration
# signoff/pfe_top_1ghz_eco.toml names build/1ghz_eco, so this folder does not
# follow BUILD.

REV3         := $(PROJECT)/build/1ghz_eco
REV3_SOURCE  := $(REV3)/src
REV3_SYNTH   := $(REV3)/synth
REV3_PATCHES := $(PROJECT)/eco/rev3_rtl.patch $(PROJECT)/eco/rev3_bench.patch

.PHONY: rev3-source rev3-inputs rev3-synth

rev3-source: $(REV3)/design.json

# Written again only when the content of the grade's copy, of a revision 3
# patch or of the description script changes
$(REV3)/inputs.sha256: rev3-inputs
	@mkdir -p $(@D)
	@{ cat $(GRADE)/inputs.sha256 && cd $(PROJECT) && \
	   sha256sum $(patsubst $(PROJECT)/%,%,$(REV3_PATCHES)) scripts/eco_design.py; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

rev3-inputs: $(GRADE)/design.json

# The grade's copy with the revision 3 patches. A patch that does not apply
# exactly fails the target and leaves no description. A file of the copy is
# replaced only where its content changes.
$(REV3)/design.json: $(REV3)/inputs.sha256
	rm -rf $(REV3_SOURCE).part $@ && mkdir -p $(REV3_SOURCE)
	cp -r $(GRADE_SOURCE) $(REV3_SOURCE).part
	for patch in $(REV3_PATCHES); do \
	  test -f $$patch || { echo "rev3-source: missing $$patch"; exit 1; }; \
	  patch --batch --fuzz=0 --no-backup-if-mismatch -s -p1 -d $(REV3_SOURCE).part -i $$patch || exit 1; \
	done
	cd $(REV3_SOURCE) && find . -type f | while read -r file; do \
	  test -f $(REV3_SOURCE).part/$$file || rm $$file; done
	cd $(REV3_SOURCE).part && find . -type f | while read -r file; do \
	  cmp -s $$file $(REV3_SOURCE)/$$file || { mkdir -p $$(dirname $(REV3_SOURCE)/$$file) && cp $$file $(REV3_SOURCE)/$$file; } \
	  || exit 1; done
	rm -rf $(REV3_SOURCE).part
	cd $(PROJECT) && python3 scripts/eco_design.py --design design.json --source build/1ghz_eco/src \
	  $(GRADE_DESIGN) $(addprefix --file ,$(GRADE_ADDED_RTL)) --out $@

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The revision 3 RTL synthesized as the grade's top is, at the grade's clock
# and against the grade slice's views. It is the sign-off's files.synth, so
# that the equivalence check proves the metal fix against the new RTL.
REV3_RTL  = $(REV3_SOURCE)/rtl/pfe_pkg.sv $(sort $(wildcard $(REV3_SOURCE)/rtl/lib/*.sv)) \
            $(sort $(wildcard $(REV3_SOURCE)/rtl/slice/*.sv)) $(sort $(wildcard $(REV3_SOURCE)/rtl/top/*.sv))
REV3_LIBS := $(SLOW_LIBS) $(NLDM)/fakeram_256x64.lib $(NLDM)/fakeram7_64x256.lib \
             $(GRADE)/pfe_slice/views/pfe_slice_slow.lib
REV3_LEFS := $(CELL_LEFS) $(KIT)/lef/fakeram_256x64.lef $(KIT)/lef/fakeram7_64x256.lef \
             $(GRADE)/pfe_slice/views/pfe_slice.lef

rev3-synth: $(REV3_SYNTH)/pfe_top.v

# The source rule runs first, so that the file list below is read from the
# patched copy
$(REV3_SYNTH)/pfe_top.v: $(REV3)/design.json $(PROJECT)/constraints/pfe_top.sdc \
                         $(PROJECT)/constraints/pfe_top.flow.sdc $(PROJECT)/tools/synth.tcl
	$(GRADE_VARS) $(MAKE) --no-print-directory rev3-synth-run

.PHONY: rev3-synth-run
rev3-synth-run:
	$(call synthesize,pfe_top,$(REV3_RTL),$(PROJECT)/constraints/pfe_top.flow.sdc,$(REV3_LIBS),$(REV3_LEFS),pfe_slice,$(REV3_SYNTH))
