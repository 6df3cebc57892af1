# ------------------------------------------------------------------
# eco.mk
# Release 1.5 ECO: patched sources, synthesis, layout and sign-off
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------

# The committed RTL, testbench and model stay those of release 1.4. The
# ECO's versions are the committed files with the patches of eco/
# applied, in a copy that every ECO target reads.
ECO_SOURCE  := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-sources

eco-sources: $(ECO_SOURCE)/patched.sha256

$(ECO_SOURCE)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@scripts/stamp.sh $@ -- rtl tb model $(ECO_PATCHES)

$(ECO_SOURCE)/patched.sha256: $(ECO_SOURCE)/inputs.sha256
	@echo "ECO sources: $(notdir $(ECO_PATCHES)) on a copy of rtl, tb and model"
	@rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_SOURCE)/model
	@cp -r rtl tb model $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SOURCE) -p1 -s --no-backup-if-mismatch -r - < $$patch \
	        || { echo "$$patch does not apply"; exit 1; }; \
	done
	@cp $< $@
